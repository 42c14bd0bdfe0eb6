// Reset synchronizer

module fdlm_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] sync_q;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_q <= 2'b00;
    end else begin
      sync_q <= {sync_q[0], 1'b1};
    end
  end

  // Bypass both stages in test mode, so that scan never drives a reset pin
  assign rst_sync_n = test_mode ? rst_n : sync_q[1];

endmodule
