// AHB-Lite register port

module fdlm_ahb (
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic        core_ready,
  output logic        address_load,
  output logic [12:0] address,
  output logic        write,
  output logic        request,
  output logic [31:0] wdata,
  input  logic        response,
  input  logic [31:0] response_data
);

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT,
    ERROR
  } state_t;

  state_t state_q;
  logic   hreadyout_q;
  logic   hresp_q;

  // Decode the address phase
  logic transfer;
  logic top_window;
  logic partition_window;
  logic legal;

  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign top_window = (ahb_haddr[15:8] == 8'h00);
  assign partition_window = !ahb_haddr[15] && (ahb_haddr[14:12] != 3'd0) && (ahb_haddr[14:12] <= 3'd4);
  assign legal = (ahb_hsize == 3'b010) && (ahb_haddr[1:0] == 2'b00) && (top_window || partition_window) && core_ready;

  // Sequence the data phase
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (transfer && legal) begin
            state_q <= ISSUE;
            hreadyout_q <= 1'b0;
            hresp_q <= 1'b0;
          end else if (transfer) begin
            state_q <= ERROR;
            hreadyout_q <= 1'b0;
            hresp_q <= 1'b1;
          end else begin
            hreadyout_q <= 1'b1;
            hresp_q <= 1'b0;
          end
        end
        ISSUE: begin
          if (core_ready) begin
            state_q <= WAIT;
          end else begin
            state_q <= ERROR;
            hresp_q <= 1'b1;
          end
        end
        WAIT: begin
          if (!core_ready) begin
            state_q <= ERROR;
            hresp_q <= 1'b1;
          end else if (response) begin
            state_q <= IDLE;
            hreadyout_q <= 1'b1;
          end
        end
        default: begin
          state_q <= IDLE;
          hreadyout_q <= 1'b1;
        end
      endcase
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = response_data;

  // Hand the transfer to the bridge
  assign address_load = transfer && legal && (state_q == IDLE);
  assign address = ahb_haddr[14:2];
  assign write = ahb_hwrite;
  assign request = (state_q == ISSUE) && core_ready;
  assign wdata = ahb_hwdata;

endmodule
