// Register bus clock-domain bridge

module fdlm_bridge (
  input  logic        hclk,
  input  logic        fabric_rst_n,
  input  logic        address_load,
  input  logic [12:0] address,
  input  logic        write,
  input  logic        request,
  input  logic [31:0] wdata,
  output logic        response,
  output logic [31:0] response_data,
  output logic        core_ready,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        bus_open,
  output logic        bus_request,
  output logic [12:0] bus_address,
  output logic        bus_write,
  output logic [31:0] bus_wdata,
  input  logic        bus_response,
  input  logic [31:0] bus_rdata
);

  // Fabric side
  logic        fabric_alive_q;
  logic        request_tag_q;
  logic        pending_q;
  logic [12:0] address_q;
  logic        write_q;
  logic [31:0] wdata_q;
  logic [31:0] response_data_q;
  logic        response_tag_fabric;
  logic        response_tag_late_q;
  logic        response_tag_settled_q;

  // Core side
  logic        alive_q;
  logic        taken_tag_q;
  logic        response_tag_q;
  logic        fabric_up;
  logic        echo;
  logic        request_tag_core;
  logic        request_tag_late_q;
  logic        request_tag_settled_q;
  logic        accept;

  // Synchronize the core side's state into hclk
  fdlm_sync u_sync_alive (
    .clk   (hclk),
    .rst_n (fabric_rst_n),
    .d     (alive_q),
    .q     (core_ready)
  );

  fdlm_sync u_sync_response (
    .clk   (hclk),
    .rst_n (fabric_rst_n),
    .d     (response_tag_q),
    .q     (response_tag_fabric)
  );

  // Delay the synchronized response tag by two more stages. A core reset clears
  // alive_q and response_tag_q together. Their crossings may differ by one hclk
  // cycle, and a synchronizer whose first stage goes metastable may lose one
  // more, so the tag could otherwise arrive ahead of core_ready and end the
  // transfer with OKAY.
  always_ff @(posedge hclk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      response_tag_late_q <= 1'b0;
      response_tag_settled_q <= 1'b0;
    end else begin
      response_tag_late_q <= response_tag_fabric;
      response_tag_settled_q <= response_tag_late_q;
    end
  end

  assign response = pending_q && (response_tag_settled_q == request_tag_q);

  // Mark the fabric side up, for the core side to synchronize
  always_ff @(posedge hclk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      fabric_alive_q <= 1'b0;
    end else begin
      fabric_alive_q <= 1'b1;
    end
  end

  // Toggle the tag for each request, cleared while the core side is down
  always_ff @(posedge hclk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      request_tag_q <= 1'b0;
      pending_q <= 1'b0;
    end else if (!core_ready) begin
      request_tag_q <= 1'b0;
      pending_q <= 1'b0;
    end else if (request) begin
      request_tag_q <= !request_tag_q;
      pending_q <= 1'b1;
    end else if (response) begin
      pending_q <= 1'b0;
    end
  end

  // Hold the payload and the response
  always_ff @(posedge hclk) begin
    if (address_load) begin
      address_q <= address;
      write_q <= write;
    end
    if (request) begin
      wdata_q <= wdata;
    end
    if (response) begin
      response_data_q <= bus_rdata;
    end
  end

  assign response_data = response_data_q;

  // Synchronize the fabric side's state into core_clk
  fdlm_sync u_sync_fabric (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (fabric_alive_q),
    .q     (fabric_up)
  );

  // The echo resets to 1, so that after a core reset the core side waits
  // until the fabric side has seen it go down before it comes up again.
  fdlm_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_echo (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (core_ready),
    .q     (echo)
  );

  fdlm_sync u_sync_request (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request_tag_q),
    .q     (request_tag_core)
  );

  // Delay the synchronized request tag by two more stages. A fabric reset
  // clears request_tag_q and core_ready together. Their crossings may differ by
  // one core cycle, and a metastable first stage may lose one more, so the tag
  // could otherwise arrive ahead of echo and start an access from the held
  // payload that the fabric never issued.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_tag_late_q <= 1'b0;
      request_tag_settled_q <= 1'b0;
    end else begin
      request_tag_late_q <= request_tag_core;
      request_tag_settled_q <= request_tag_late_q;
    end
  end

  // Take a new request only once the bus has nothing open
  assign accept = alive_q && echo && (request_tag_settled_q != taken_tag_q) && !bus_open;

  // Answer with the tag of the request taken. After a clear both tags are 0,
  // so a response still due from before it leaves the tag as it was.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      alive_q <= 1'b0;
      taken_tag_q <= 1'b0;
      response_tag_q <= 1'b0;
    end else if (!fabric_up) begin
      alive_q <= 1'b0;
      taken_tag_q <= 1'b0;
      response_tag_q <= 1'b0;
    end else begin
      if (!alive_q && !echo) begin
        alive_q <= 1'b1;
      end
      if (accept) begin
        taken_tag_q <= request_tag_settled_q;
      end else if (bus_response) begin
        response_tag_q <= taken_tag_q;
      end
    end
  end

  assign bus_request = accept;
  assign bus_address = address_q;
  assign bus_write = write_q;
  assign bus_wdata = wdata_q;

endmodule
