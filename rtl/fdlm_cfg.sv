// Core-side register bus

module fdlm_cfg (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             request,
  input  logic [12:0]      address,
  input  logic             write,
  input  logic [31:0]      wdata,
  output logic             open,
  output logic             response,
  output logic [31:0]      response_data,
  input  logic [7:0]       step,
  input  logic [3:0]       active_enable,
  input  logic [7:0]       active_partner,
  input  logic             order_error,
  input  logic             disabled_beat,
  output logic [3:0]       pending_enable,
  output logic [7:0]       pending_partner,
  output logic [3:0]       part_valid,
  output logic [3:0]       part_write,
  output logic [3:0][9:0]  part_addr,
  output logic [3:0][31:0] part_wdata,
  input  logic [3:0]       part_ack,
  input  logic [3:0][31:0] part_rdata
);

  localparam logic [31:0] IDENTITY = 32'h4644_4C4D;

  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_ENABLE = 10'd1;
  localparam logic [9:0] WORD_PARTNER = 10'd2;
  localparam logic [9:0] WORD_STEP = 10'd3;
  localparam logic [9:0] WORD_ERRORS = 10'd4;

  logic             open_q;
  logic             top_q;
  logic [3:0]       stage_valid_q;
  logic             stage_write_q;
  logic [9:0]       stage_word_q;
  logic [31:0]      stage_wdata_q;
  logic [3:0]       part_valid_q;
  logic [3:0]       part_write_q;
  logic [3:0][9:0]  part_addr_q;
  logic [3:0][31:0] part_wdata_q;
  logic [3:0]       ack_q;
  logic [3:0][31:0] rdata_q;
  logic             response_q;
  logic [31:0]      response_data_q;
  logic [3:0]       pending_enable_q;
  logic [7:0]       pending_partner_q;
  logic [1:0]       errors_q;

  // Stage the request beside the bridge
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      top_q <= 1'b0;
      stage_valid_q <= '0;
    end else begin
      top_q <= request && (address[12:10] == 3'd0);
      for (int p = 0; p < 4; p++) begin
        stage_valid_q[p] <= request && (address[12:10] == 3'(p + 1));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (request) begin
      stage_write_q <= write;
      stage_word_q <= address[9:0];
      stage_wdata_q <= wdata;
    end
  end

  // Keep one access open at a time
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= 1'b0;
    end else if (request) begin
      open_q <= 1'b1;
    end else if (top_q || (ack_q != 4'd0)) begin
      open_q <= 1'b0;
    end
  end

  assign open = open_q;

  // Register the request again beside each partition, loading only the
  // addressed copy so that synthesis keeps the four apart
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid_q <= '0;
    end else begin
      part_valid_q <= stage_valid_q;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (stage_valid_q[p]) begin
        part_write_q[p] <= stage_write_q;
        part_addr_q[p] <= stage_word_q;
        part_wdata_q[p] <= stage_wdata_q;
      end
    end
  end

  assign part_valid = part_valid_q;
  assign part_write = part_write_q;
  assign part_addr = part_addr_q;
  assign part_wdata = part_wdata_q;

  // Register each partition's answer beside it
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= '0;
    end else begin
      ack_q <= part_ack;
    end
  end

  always_ff @(posedge core_clk) begin
    rdata_q <= part_rdata;
  end

  // Write the top registers
  logic top_write;

  assign top_write = top_q && stage_write_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_enable_q <= '0;
      pending_partner_q <= '0;
      errors_q <= '0;
    end else begin
      if (top_write && (stage_word_q == WORD_ENABLE)) begin
        pending_enable_q <= stage_wdata_q[3:0];
      end
      if (top_write && (stage_word_q == WORD_PARTNER)) begin
        pending_partner_q <= stage_wdata_q[7:0];
      end
      if (top_write && (stage_word_q == WORD_ERRORS)) begin
        errors_q <= (errors_q & ~stage_wdata_q[1:0]) | {disabled_beat, order_error};
      end else begin
        errors_q <= errors_q | {disabled_beat, order_error};
      end
    end
  end

  assign pending_enable = pending_enable_q;
  assign pending_partner = pending_partner_q;

  // Read the top registers
  logic [31:0] top_rdata;

  always_comb begin
    case (stage_word_q)
      WORD_ID: top_rdata = IDENTITY;
      WORD_ENABLE: top_rdata = {28'd0, pending_enable_q};
      WORD_PARTNER: top_rdata = {24'd0, pending_partner_q};
      WORD_STEP: top_rdata = {8'd0, active_partner, 4'd0, active_enable, step};
      WORD_ERRORS: top_rdata = {30'd0, errors_q};
      default: top_rdata = 32'd0;
    endcase
  end

  // Merge the answers into one held response
  logic [31:0] part_rdata_merged;

  always_comb begin
    part_rdata_merged = 32'd0;
    for (int p = 0; p < 4; p++) begin
      part_rdata_merged = part_rdata_merged | (rdata_q[p] & {32{ack_q[p]}});
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      response_q <= 1'b0;
    end else begin
      response_q <= top_q || (ack_q != 4'd0);
    end
  end

  always_ff @(posedge core_clk) begin
    if (top_q) begin
      response_data_q <= top_rdata;
    end else if (ack_q != 4'd0) begin
      response_data_q <= part_rdata_merged;
    end
  end

  assign response = response_q;
  assign response_data = response_data_q;

endmodule
