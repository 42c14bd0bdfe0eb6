// Split 16 x 24 multiplier stage

module fdlm_mul (
  input  logic               core_clk,
  input  logic               enable,
  input  logic signed [15:0] a,
  input  logic signed [15:0] a_low,
  input  logic signed [23:0] b,
  output logic signed [27:0] high,
  output logic signed [27:0] low
);

  logic signed [27:0] high_q;
  logic signed [27:0] low_q;

  // Multiply by the upper and lower halves of b
  // The lower half is unsigned, and its product always fits 28 bits. A user may drive the lower half from a copy of
  // a of its own, which must hold the same value.
  always_ff @(posedge core_clk) begin
    if (enable) begin
      high_q <= a * signed'(b[23:12]);
      low_q <= 28'(a_low * signed'({1'b0, b[11:0]}));
    end
  end

  assign high = high_q;
  assign low = low_q;

endmodule
