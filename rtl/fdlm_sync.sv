// Two-stage synchronizer

module fdlm_sync #(
  parameter int WIDTH = 1,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] capture_q;
  logic [WIDTH-1:0] sync_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_q <= {WIDTH{RESET_VALUE}};
      sync_q <= {WIDTH{RESET_VALUE}};
    end else begin
      capture_q <= d;
      sync_q <= capture_q;
    end
  end

  assign q = sync_q;

endmodule
