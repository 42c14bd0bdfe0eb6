// Pole-entry lane

module fdlm_lane #(
  parameter int LANE = 0
) (
  input  logic               core_clk,
  input  logic               rst_n,
  input  logic               frame_start,
  input  logic               frame_stop,
  input  logic               entry_active,
  input  logic               drain_active,
  input  logic               restart,
  input  logic [11:0][23:0]  inputs,
  input  logic [11:0]        input_select,
  input  logic [3:0]         nibble,
  input  logic               load_coef,
  input  logic               load_exponent,
  input  logic [63:0]        coef_data,
  input  logic               load_state,
  input  logic [47:0]        state_data,
  output logic signed [40:0] contribution,
  output logic [47:0]        new_state
);

  // Count the cycles of the lane's frame, one bit each
  // Lane l runs l cycles behind lane 0, whose frame begins in the cycle of the start. Lane 0 also takes its first
  // operands in that cycle.
  localparam logic [5:0] ENTRY_SLOT = 6'd1 << ((7 - LANE) % 6);

  logic [5:0] tau;
  logic       first;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      tau <= '0;
    end else if (frame_stop) begin
      tau <= '0;
    end else begin
      tau <= {tau[4:0], tau[5]} | (frame_start ? ENTRY_SLOT : 6'd0);
    end
  end

  assign first = (LANE == 0) && frame_start;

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
  // The state update reads a copy of the restart flag taken in the frame's second cycle, which lies close to the
  // lane's adders. Its first use comes later in the same frame.
  logic               restart_q;
  logic [47:0]        state;
  logic signed [23:0] zr;
  logic signed [23:0] zi;

  always_ff @(posedge core_clk) begin
    if (tau[1]) begin
      restart_q <= restart;
    end
  end

  assign state = restart_q ? 48'd0 : state_q;
  assign zr = state[47:24];
  assign zi = state[23:0];

  // Take the exponent once the previous entry no longer needs it
  // The word of a new block can arrive as late as the end of the entry's second cycle, so the first shift takes the
  // exponent straight from the word. The finer part of the shift is kept as one bit for each of its four values.
  logic [3:0] exponent_word;
  logic [1:0] coarse_q;
  logic [3:0] fine_q;
  logic [1:0] coarse_step;

  assign exponent_word = exponent_word_q[4 * nibble +: 4];
  assign coarse_step = tau[2] ? exponent_word[3:2] : coarse_q;

  always_ff @(posedge core_clk) begin
    if (tau[2]) begin
      coarse_q <= exponent_word[3:2];
      fine_q <= 4'd1 << exponent_word[1:0];
    end
  end

  // Take the input of the next entry in the cycle before its frame
  // The inputs hold their values of the next cycle, so that the first entry of a pass can take the beat's inputs
  // in the beat's cycle. Lane 0 takes its first input straight in the cycle of the start, so that the start need
  // not wait a cycle more for a result that the direct unit writes in the cycle before.
  logic signed [23:0] u;
  logic signed [23:0] u_q;

  always_comb begin
    u = '0;
    for (int s = 0; s < 12; s++) begin
      if (input_select[s]) begin
        u = u | inputs[s];
      end
    end
  end

  // Form d = sat(u - zr), which is u after a restart, from the taken input and for lane 0's first entry from the
  // input itself
  logic signed [24:0] difference;
  logic signed [23:0] d;
  logic signed [24:0] first_difference;
  logic signed [23:0] first_d;
  logic signed [23:0] first_operand;

  assign difference = 25'(u_q) - 25'(signed'(state_q[47:24]));
  assign d = (difference[24] == difference[23]) ? difference[23:0] : {difference[24], {23{difference[23]}}};
  assign first_difference = 25'(u) - 25'(signed'(state_q[47:24]));
  assign first_d = (first_difference[24] == first_difference[23]) ? first_difference[23:0] :
                   {first_difference[24], {23{first_difference[23]}}};
  assign first_operand = restart ? u : first_d;

  // Register the operands of the next cycle's product
  // The frame multiplies br zi, bi d, br d and bi zi of its entry, then kr zr' of the entry before and ki zi' of its
  // own. The first product of an entry takes the words as they arrive, or as the prefetch left them while the lanes
  // wait for a beat. A real entry gets ki = 0, since its zi' is not written.
  logic signed [15:0] operand_a_q;
  logic signed [23:0] operand_b_q;
  logic signed [23:0] new_real;
  logic signed [23:0] new_imag_q;
  logic signed [23:0] complex_result;
  logic               waiting;
  logic signed [15:0] next_br;
  logic signed [23:0] next_zi;

  assign waiting = (tau == 6'd0) && !first;
  assign next_br = load_coef ? coef_data[15:0] : br;
  assign next_zi = load_state ? state_data[23:0] : state_q[23:0];

  always_ff @(posedge core_clk) begin
    if (tau[5] || waiting) begin
      u_q <= u;
    end
  end

  // The first cycle of the frame comes first, so that d passes a single selection
  always_ff @(posedge core_clk) begin
    if (tau[0] || first) begin
      operand_a_q <= bi;
      operand_b_q <= first ? first_operand : (restart ? u_q : d);
    end else if (tau[5] || waiting) begin
      operand_a_q <= next_br;
      operand_b_q <= next_zi;
    end else if (tau[1]) begin
      operand_a_q <= br;
    end else if (tau[2]) begin
      operand_a_q <= bi;
      operand_b_q <= zi;
    end else if (tau[3]) begin
      operand_a_q <= kr_last_q;
      operand_b_q <= new_real;
    end else begin
      operand_a_q <= real_pole ? 16'sd0 : ki;
      operand_b_q <= complex_result;
    end
  end

  // Keep a second copy of the first operand for the lower product
  // Each copy then drives one half of the multiplier. The copy is written as a selection by the one-hot frame
  // cycle, so that synthesis does not merge it with the first.
  logic signed [15:0] operand_a_low_q;

  always_ff @(posedge core_clk) begin
    operand_a_low_q <= ({16{tau[5] || waiting}} & next_br) | ({16{tau[0] || first || tau[2]}} & bi) |
                       ({16{tau[1]}} & br) | ({16{tau[3]}} & kr_last_q) | ({16{tau[4] && !real_pole}} & ki);
  end

  // Multiply in two halves
  logic signed [27:0] high;
  logic signed [27:0] low;

  fdlm_mul u_mul (
    .core_clk (core_clk),
    .enable   (!waiting),
    .a        (operand_a_q),
    .a_low    (operand_a_low_q),
    .b        (operand_b_q),
    .high     (high),
    .low      (low)
  );

  // Decode the selects of the wide adders a cycle ahead
  // Each is a register of its own, so that the frame's slot registers do not also drive the adders' inputs.
  logic negate_q;
  logic real_base_q;

  always_ff @(posedge core_clk) begin
    negate_q <= tau[5] || tau[0] || first;
    real_base_q <= tau[4] && real_pole;
  end

  // Add or subtract the product in one sum of three terms
  // The adder negates -br zi, and -ki zi' for the hold, by inverting both halves and adding 2. At the end of a frame
  // it adds kr zr' of the entry before to that hold, which is then the entry's contribution to its group.
  logic               negate;
  logic signed [40:0] base_q;
  logic signed [40:0] high_term;
  logic signed [40:0] low_term;
  logic signed [40:0] total;

  assign negate = negate_q;
  assign high_term = negate ? ~(41'(high) <<< 12) : (41'(high) <<< 12);
  assign low_term = negate ? ~41'(low) : 41'(low);
  assign total = base_q + high_term + low_term + 41'({negate, 1'b0});

  // Keep each sum between its two products as the next base, or the hold before kr zr', and zero otherwise
  logic signed [40:0] hold_q;

  always_ff @(posedge core_clk) begin
    if (tau[1]) begin
      base_q <= restart ? 41'sd0 : total;
    end else if (tau[3]) begin
      base_q <= total;
    end else if (tau[4] && drain_active) begin
      base_q <= hold_q;
    end else begin
      base_q <= 41'sd0;
    end
  end

  // Keep each complete sum scaled for the state update
  // A complete sum is scaled by 2^(9 - e) in two steps: by a multiple of four here, and by the rest in the update.
  // The bit below the kept ones goes along for the rounding of a real state.
  logic signed [50:0] sum_q;
  logic signed [49:0] widened;
  logic signed [49:0] coarse;
  logic               guard;

  assign widened = 50'(total) <<< 9;
  assign coarse = widened >>> {coarse_step, 2'b00};
  assign guard = (coarse_step == 2'd0) ? 1'b0 : widened[6'({coarse_step, 2'b00}) - 6'd1];

  always_ff @(posedge core_clk) begin
    if (tau[2] || tau[4]) begin
      sum_q <= {coarse, guard};
    end
  end

  // Finish the scaling and add the sum to the old state
  // A complex state is placed at bit 24 with a rounding bit at bit 23, so that one adder serves both kinds.
  logic signed [49:0] coarse_sum;
  logic signed [50:0] shifted;
  logic               round_bit;
  logic signed [50:0] update_base_q;

  assign coarse_sum = signed'(sum_q[50:1]);

  always_comb begin
    shifted = '0;
    round_bit = 1'b0;
    for (int f = 0; f < 4; f++) begin
      if (fine_q[f]) begin
        shifted = shifted | 51'(coarse_sum >>> f);
        round_bit = round_bit | sum_q[f];
      end
    end
    round_bit = round_bit && real_base_q;
  end

  // Take the old state a cycle ahead, since it holds until the end of the frame
  always_ff @(posedge core_clk) begin
    if (tau[2] || tau[4]) begin
      update_base_q <= (tau[4] && real_pole) ? 51'(signed'(state)) :
                       51'(signed'({(tau[2] && !real_pole) ? zi : zr, 1'b1, 23'd0}));
    end
  end

  // Add the lower part, and the upper part for both of its carries
  logic [25:0] lower;
  logic [25:0] upper_0;
  logic [25:0] upper_1;

  assign lower = 26'(update_base_q[24:0]) + 26'(shifted[24:0]) + 26'(round_bit);
  assign upper_0 = update_base_q[50:25] + shifted[50:25];
  assign upper_1 = update_base_q[50:25] + shifted[50:25] + 26'd1;

  // Register the parts, and pick the upper part and saturate in the next cycle
  // The imaginary sum is registered in the frame's fourth cycle and the real one in its last. The real result is not
  // stored again, since the registers keep it through the state write and the kr zr' operand of the next frame.
  logic [24:0] lower_q;
  logic        carry_q;
  logic [25:0] upper_0_q;
  logic [25:0] upper_1_q;
  logic        update_real_q;
  logic [50:0] update;

  always_ff @(posedge core_clk) begin
    if (tau[3] || tau[5]) begin
      lower_q <= lower[24:0];
      carry_q <= lower[25];
      upper_0_q <= upper_0;
      upper_1_q <= upper_1;
    end
    if (tau[5]) begin
      update_real_q <= real_pole;
    end
  end

  assign update = {carry_q ? upper_1_q : upper_0_q, lower_q};

  // Saturate from the top four bits of the 51-bit sum, for both kinds
  logic               overflow;
  logic               sign;
  logic signed [47:0] real_result;
  logic signed [23:0] new_imag;

  assign sign = update[50];
  assign overflow = (update[50:47] != 4'b0000) && (update[50:47] != 4'b1111);
  assign complex_result = overflow ? {sign, {23{!sign}}} : update[47:24];
  assign real_result = overflow ? {sign, {47{!sign}}} : update[47:0];
  assign new_real = update_real_q ? real_result[47:24] : complex_result;
  assign new_imag = update_real_q ? real_result[23:0] : new_imag_q;

  always_ff @(posedge core_clk) begin
    if (tau[4] && entry_active && !real_pole) begin
      new_imag_q <= complex_result;
    end
  end

  // Hold -ki zi' until kr zr' of the same entry is added
  always_ff @(posedge core_clk) begin
    if (tau[0] && drain_active) begin
      hold_q <= total;
    end
  end

  // Offer the contribution to the group adder in the cycle after the frame, and zero in every other cycle
  // The adder then merges the lanes without a select, since only one lane offers a contribution at a time.
  logic signed [40:0] contribution_q;

  always_ff @(posedge core_clk) begin
    contribution_q <= (tau[5] && drain_active) ? total : 41'sd0;
  end

  // Drive the lane outputs
  assign contribution = contribution_q;
  assign new_state = {new_real, new_imag};

endmodule
