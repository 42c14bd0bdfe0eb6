// Pole-entry lane

module fdlm_lane (
  input  logic               core_clk,
  input  logic [5:0]         tau,
  input  logic               entry_active,
  input  logic               drain_active,
  input  logic               restart,
  input  logic [11:0][23:0]  inputs,
  input  logic [3:0]         input_select,
  input  logic [3:0]         nibble,
  input  logic               load_coef,
  input  logic               load_exponent,
  input  logic [63:0]        coef_data,
  input  logic               load_state,
  input  logic [47:0]        state_data,
  output logic signed [39:0] hold,
  output logic signed [27:0] product_high,
  output logic signed [27:0] product_low,
  output logic [47:0]        new_state
);

  // Load the entry words
  logic [63:0]        coef_q;
  logic [47:0]        state_q;
  logic [63:0]        exponent_word_q;
  logic signed [15:0] kr_last_q;

  always_ff @(posedge core_clk) begin
    if (load_coef) begin
      coef_q <= coef_data;
    end
    if (load_state) begin
      state_q <= state_data;
    end
    if (load_exponent) begin
      exponent_word_q <= coef_data;
    end
  end

  // Split the coefficient word
  logic signed [15:0] br;
  logic signed [15:0] bi;
  logic signed [15:0] kr;
  logic signed [15:0] ki;
  logic               real_pole;

  assign br = coef_q[15:0];
  assign bi = coef_q[31:16];
  assign kr = coef_q[47:32];
  assign ki = coef_q[63:48];
  assign real_pole = (bi == 16'sd0);

  // Keep kr for the product that finishes the entry in the next frame
  always_ff @(posedge core_clk) begin
    if (tau[5] && entry_active) begin
      kr_last_q <= kr;
    end
  end

  // Read every old state as zero after a restart
  logic [47:0]        state;
  logic signed [23:0] zr;
  logic signed [23:0] zi;

  assign state = restart ? 48'd0 : state_q;
  assign zr = state[47:24];
  assign zi = state[23:0];

  // Take the exponent once the previous entry no longer needs it
  logic [3:0] exponent_q;

  always_ff @(posedge core_clk) begin
    if (tau[2]) begin
      exponent_q <= exponent_word_q[4 * nibble +: 4];
    end
  end

  // Form d = sat(u - zr)
  logic signed [23:0] u;
  logic signed [24:0] difference;
  logic signed [23:0] d_q;

  assign u = inputs[input_select];
  assign difference = 25'(u) - 25'(zr);

  always_ff @(posedge core_clk) begin
    if (tau[0]) begin
      d_q <= saturate_24(27'(difference));
    end
  end

  // Select the six products of the frame
  // The frame multiplies br zi, bi d, br d and bi zi of its entry, then kr zr' of the entry before and ki zi'
  // of its own. A real entry gets a zero product for ki zi', since its ki is unused and its zi' not yet written.
  logic signed [15:0] operand_a;
  logic signed [23:0] operand_b;
  logic signed [23:0] new_real_q;
  logic signed [23:0] new_imag_q;

  assign operand_a = (tau[0] || tau[2]) ? br : (tau[1] || tau[3]) ? bi : tau[4] ? kr_last_q : real_pole ? 16'sd0 : ki;
  assign operand_b = (tau[0] || tau[3]) ? zi : (tau[1] || tau[2]) ? d_q : tau[4] ? new_real_q : real_pole ? 24'sd0 : new_imag_q;

  // Multiply in two stages
  logic signed [27:0] high;
  logic signed [27:0] low;
  logic signed [39:0] product;

  fdlm_mul u_mul (
    .core_clk (core_clk),
    .enable   (tau != 6'd0),
    .a        (operand_a),
    .b        (operand_b),
    .high     (high),
    .low      (low)
  );

  assign product = (40'(high) <<< 12) + 40'(low);

  // Accumulate bi d - br zi, then br d + bi zi
  logic signed [40:0] sum_q;
  logic signed [40:0] sum_base;

  assign sum_base = (tau[2] || tau[4]) ? sum_q : 41'sd0;

  always_ff @(posedge core_clk) begin
    if (tau[1]) begin
      sum_q <= sum_base - 41'(product);
    end else if (tau[2] || tau[3] || tau[4]) begin
      sum_q <= sum_base + 41'(product);
    end
  end

  // Scale the sum by 2^(9 - e) and add it to the old state
  // A complex state is placed at bit 24 with a rounding bit at bit 23, so that one adder serves both kinds.
  logic signed [49:0] widened;
  logic signed [49:0] shifted;
  logic               round_bit;
  logic               real_update;
  logic signed [47:0] update_base;
  logic signed [50:0] update;
  logic signed [23:0] complex_result;
  logic signed [47:0] real_result;

  assign widened = 50'(sum_q) <<< 9;
  assign shifted = widened >>> exponent_q;
  assign round_bit = (exponent_q == 4'd0) ? 1'b0 : widened[{2'b00, exponent_q} - 6'd1];
  assign real_update = tau[5] && real_pole;

  always_comb begin
    if (real_update) begin
      update_base = state;
    end else if (tau[3]) begin
      update_base = {zi, 1'b1, 23'd0};
    end else begin
      update_base = {zr, 1'b1, 23'd0};
    end
  end

  assign update = 51'(update_base) + 51'(shifted) + 51'(real_update && round_bit);
  assign complex_result = saturate_24(update[50:24]);
  assign real_result = saturate_48(update);

  always_ff @(posedge core_clk) begin
    if (tau[3] && entry_active && !real_pole) begin
      new_imag_q <= complex_result;
    end
    if (tau[5] && entry_active) begin
      new_real_q <= real_pole ? real_result[47:24] : complex_result;
      if (real_pole) begin
        new_imag_q <= real_result[23:0];
      end
    end
  end

  // Hold -ki zi' until kr zr' of the same entry reaches the group sums
  logic signed [39:0] hold_q;

  always_ff @(posedge core_clk) begin
    if (tau[0] && drain_active) begin
      hold_q <= -product;
    end
  end

  // Drive the lane outputs
  assign hold = hold_q;
  assign product_high = high;
  assign product_low = low;
  assign new_state = {new_real_q, new_imag_q};

  // Saturate to 24 and 48 bits
  function automatic logic signed [23:0] saturate_24(input logic signed [26:0] value);
    if (value > 27'sd8388607) begin
      return 24'sh7FFFFF;
    end
    if (value < -27'sd8388608) begin
      return 24'sh800000;
    end
    return value[23:0];
  endfunction

  function automatic logic signed [47:0] saturate_48(input logic signed [50:0] value);
    if (value > 51'sh7FFF_FFFF_FFFF) begin
      return 48'sh7FFF_FFFF_FFFF;
    end
    if (value < -51'sh8000_0000_0000) begin
      return 48'sh8000_0000_0000;
    end
    return value[47:0];
  endfunction

endmodule
