// Direct unit and delayed-wave interpolation

module fdlm_direct (
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              beat,
  input  logic              beat_restart,
  input  logic [2:0][23:0]  vp,
  input  logic [74:0][15:0] constants,
  input  logic [11:0][23:0] groups,
  input  logic [2:0][15:0]  fractions,
  input  logic              sample_valid,
  input  logic [1:0]        sample_mode,
  input  logic [20:0]       newer,
  input  logic [20:0]       older,
  input  logic              shift,
  input  logic [6:0]        constant_index,
  output logic              constant_free,
  output logic [15:0]       constant_value,
  output logic [11:0][23:0] lane_inputs,
  output logic [2:0]        vm_ready,
  output logic [2:0]        im_ready,
  output logic [2:0]        vm_settled,
  output logic [2:0]        im_settled,
  output logic              current_valid,
  output logic [2:0][23:0]  current,
  output logic              wave_valid,
  output logic [1:0]        wave_mode,
  output logic [20:0]       wave,
  output logic              done,
  output logic              group_hold,
  output logic              history_done
);

  // Constant indexes
  localparam int DTV = 0;
  localparam int DYC = 9;
  localparam int DH = 12;
  localparam int EH = 15;
  localparam int EYC = 18;
  localparam int ETV = 21;
  localparam int DTI = 30;
  localparam int ETI = 39;
  localparam int FOLD_F = 48;
  localparam int FOLD_GM = 57;
  localparam int FOLD_K = 66;

  localparam logic [4:0] LAST_CYCLE = 5'd27;

  // Count the cycles of the beat's schedule, cycle 1 being the one in which the beat is in the input register
  logic [4:0] cycle_q;
  logic [4:0] cycle;
  logic [4:0] cycle_next;

  assign cycle = beat ? 5'd1 : cycle_q;
  assign cycle_next = ((cycle != 5'd0) && (cycle != LAST_CYCLE)) ? cycle + 5'd1 : 5'd0;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_q <= '0;
    end else begin
      cycle_q <= cycle_next;
    end
  end

  // Decode the selects of the accumulators and the outgoing wave a cycle ahead
  // Each register holds what the decode of cycle_q would give, so that the wide adders start from a register.
  logic       phase_load_q;
  logic       phase_accumulate_q;
  logic [3:0] phase_start_q;
  logic       mode_accumulate_q;
  logic [2:0] mode_start_q;
  logic       wave_valid_q;
  logic [1:0] wave_index_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_load_q <= 1'b0;
      phase_accumulate_q <= 1'b0;
      phase_start_q <= '0;
      mode_accumulate_q <= 1'b0;
      mode_start_q <= '0;
      wave_valid_q <= 1'b0;
      wave_index_q <= '0;
    end else begin
      phase_load_q <= (cycle_next == 5'd3) || (cycle_next == 5'd6) || (cycle_next == 5'd8) ||
                      (cycle_next == 5'd9) || (cycle_next == 5'd24);
      phase_accumulate_q <= (cycle_next >= 5'd3) && (cycle_next <= 5'd26);
      phase_start_q <= {cycle_next == 5'd24, cycle_next == 5'd9, cycle_next == 5'd8, cycle_next == 5'd3};
      mode_accumulate_q <= (cycle_next >= 5'd9) && (cycle_next <= 5'd11);
      mode_start_q <= {cycle_next == 5'd11, cycle_next == 5'd10, cycle_next == 5'd9};
      wave_valid_q <= (cycle_next >= 5'd10) && (cycle_next <= 5'd12);
      wave_index_q <= {cycle_next == 5'd12, cycle_next == 5'd11};
    end
  end

  // Read a constant back through the operand selection while the schedule is idle
  // Every constant is the first operand of one multiply-accumulator in one cycle of the schedule, so a register read
  // selects that cycle and takes the selection's output instead of a 75-way multiplexer of its own. The idle cycles
  // load the selection into the first operand registers, which the multipliers then leave unused, and the value is
  // read from there a cycle later.
  logic [4:0]       operand_cycle;
  logic             idle;
  logic [1:0]       read_mac_q;
  logic [4:0]       read_cycle_q;
  logic [3:0][15:0] a_next;
  logic             interpolate_first;
  logic             interpolate_second_q;

  always_ff @(posedge core_clk) begin
    {read_mac_q, read_cycle_q} <= constant_place(constant_index);
  end

  // Select the constants by the registered cycle, and those of the beat's own cycle after the selection
  assign operand_cycle = (cycle_q == 5'd0) ? read_cycle_q : cycle_q;
  assign idle = (cycle == 5'd0) && !interpolate_first && !interpolate_second_q;

  // Flag the loaded value a cycle later
  logic constant_free_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      constant_free_q <= 1'b0;
    end else begin
      constant_free_q <= idle;
    end
  end

  assign constant_free = constant_free_q;

  // Carried terms and results of the beat
  logic [2:0][23:0] htv_q;
  logic [2:0][23:0] hyc_q;
  logic [2:0][23:0] hm_q;
  logic [2:0][23:0] hm_next_q;
  logic [2:0][23:0] vm_q;
  logic [2:0][23:0] im_q;
  logic [2:0][23:0] am_q;
  logic [2:0][20:0] wu_now_q;
  logic [2:0][20:0] wu_next_q;
  logic [2:0][20:0] wu_new_q;

  logic             restart_now;

  assign restart_now = beat && beat_restart;

  // Operands and products of the four multiply-accumulators
  logic [3:0][23:0] b_next;
  logic [3:0]       select;
  logic [3:0][15:0] a_q;
  logic [3:0][23:0] b_q;
  logic [3:0]       multiply_q;
  logic [3:0][27:0] high;
  logic [3:0][27:0] low;
  logic [3:0][47:0] acc_q;
  logic [3:0][23:0] rounded;

  assign constant_value = a_q[read_mac_q];

  // Give the lower half of each product a copy of the first operand, loaded only for products, so that each copy
  // drives one half of the multiplier
  logic [3:0][15:0] a_low_q;

  for (genvar m = 0; m < 4; m++) begin : g_mac
    always_ff @(posedge core_clk) begin
      if (select[m] || idle) begin
        a_q[m] <= a_next[m];
      end
      if (select[m]) begin
        a_low_q[m] <= a_next[m];
        b_q[m] <= b_next[m];
      end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        multiply_q[m] <= 1'b0;
      end else begin
        multiply_q[m] <= select[m];
      end
    end

    fdlm_mul u_mul (
      .core_clk (core_clk),
      .enable   (multiply_q[m]),
      .a        (a_q[m]),
      .a_low    (a_low_q[m]),
      .b        (b_q[m]),
      .high     (high[m]),
      .low      (low[m])
    );

    assign rounded[m] = round_sum(acc_q[m][47:11]);
  end

  // Mode and phase multiply-accumulators 0 to 2
  // Each forms vm of mode k, hm' of mode k and am of mode k, then Ih of phase k and htv' of mode k. vm and am come
  // first, since the lanes wait for them. am takes vm straight from the rounding, in the cycle before vm_q holds it.
  logic [2:0][23:0] dq_q;

  for (genvar k = 0; k < 3; k++) begin : g_phase
    always_ff @(posedge core_clk) begin
      if (cycle_q == 5'd9) begin
        dq_q[k] <= saturate_24(27'(signed'(groups[6 + k])) - 27'(signed'(hm_next_q[k])));
      end
    end
  end

  // Share one selection of the second operand where the three take the same one
  logic [23:0] b_shared;

  always_comb begin
    b_shared = vp[0];
    unique case (cycle)
      5'd1, 5'd7, 5'd22: b_shared = vp[0];
      5'd2, 5'd8, 5'd23: b_shared = vp[1];
      5'd3, 5'd9, 5'd24: b_shared = vp[2];
      5'd10: b_shared = groups[0];
      5'd11: b_shared = groups[1];
      5'd12: b_shared = groups[2];
      5'd13: b_shared = dq_q[0];
      5'd14: b_shared = dq_q[1];
      5'd15: b_shared = dq_q[2];
      5'd16: b_shared = vm_q[0];
      5'd17: b_shared = vm_q[1];
      5'd18: b_shared = vm_q[2];
      5'd19: b_shared = im_q[0];
      5'd20: b_shared = im_q[1];
      5'd21: b_shared = im_q[2];
      default: begin
      end
    endcase
  end

  for (genvar k = 0; k < 3; k++) begin : g_phase_select
    logic [15:0] a_value;

    assign select[k] = (cycle >= 5'd1) && (cycle <= 5'd24);
    assign a_next[k] = beat ? constants[DTV + 3 * k] : a_value;
    assign b_next[k] = (cycle == 5'd4) ? {wu_next_q[k], 3'd0} : (cycle == 5'd5) ? {wu_now_q[k], 3'd0} :
                       (cycle == 5'd6) ? rounded[k] : b_shared;

    always_comb begin
      a_value = constants[DTV + 3 * k];
      unique case (operand_cycle)
        5'd1: a_value = constants[DTV + 3 * k];
        5'd2: a_value = constants[DTV + 3 * k + 1];
        5'd3: a_value = constants[DTV + 3 * k + 2];
        5'd4: a_value = constants[DH + k];
        5'd5: a_value = constants[EH + k];
        5'd6: a_value = constants[DYC + k];
        5'd7: a_value = constants[FOLD_F + 3 * k];
        5'd8: a_value = constants[FOLD_F + 3 * k + 1];
        5'd9: a_value = constants[FOLD_F + 3 * k + 2];
        5'd10: a_value = constants[FOLD_K + 3 * k];
        5'd11: a_value = constants[FOLD_K + 3 * k + 1];
        5'd12: a_value = constants[FOLD_K + 3 * k + 2];
        5'd13: a_value = constants[DTI + 3 * k];
        5'd14: a_value = constants[DTI + 3 * k + 1];
        5'd15: a_value = constants[DTI + 3 * k + 2];
        5'd16: a_value = constants[FOLD_GM + 3 * k];
        5'd17: a_value = constants[FOLD_GM + 3 * k + 1];
        5'd18: a_value = constants[FOLD_GM + 3 * k + 2];
        5'd19: a_value = constants[ETI + 3 * k];
        5'd20: a_value = constants[ETI + 3 * k + 1];
        5'd21: a_value = constants[ETI + 3 * k + 2];
        5'd22: a_value = constants[ETV + 3 * k];
        5'd23: a_value = constants[ETV + 3 * k + 1];
        5'd24: a_value = constants[ETV + 3 * k + 2];
        default: begin
        end
      endcase
    end
  end

  // Multiply-accumulator 3 forms hyc', and interpolates the waves
  logic       interpolate_load_q;
  logic       interpolate_add_q;
  logic       interpolate_round_q;
  logic [1:0] interpolate_mode_q;
  logic [15:0] fraction;
  logic [21:0] gap;

  // Register each pair of samples beside the multiply-accumulator, and interpolate from the copy a cycle later
  logic        sample_q;
  logic [1:0]  sample_mode_q;
  logic [20:0] newer_sample_q;
  logic [20:0] older_sample_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_q <= 1'b0;
    end else begin
      sample_q <= sample_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (sample_valid) begin
      sample_mode_q <= sample_mode;
      newer_sample_q <= newer;
      older_sample_q <= older;
    end
  end

  assign interpolate_first = sample_q;
  assign fraction = fractions[sample_mode_q];
  assign gap = 22'(signed'(older_sample_q)) - 22'(signed'(newer_sample_q));

  logic [15:0] a_value;
  logic [23:0] b_value;

  assign select[3] = ((cycle >= 5'd7) && (cycle <= 5'd9)) || interpolate_first || interpolate_second_q;
  assign a_next[3] = a_value;
  assign b_next[3] = b_value;

  // Split f into f[15:1] against 2 (s0 - s1) and f[0] against s0 - s1, since f is unsigned
  always_comb begin
    a_value = constants[EYC];
    b_value = vm_q[0];
    if (interpolate_first) begin
      a_value = {1'b0, fraction[15:1]};
      b_value = 24'(signed'({gap, 1'b0}));
    end else if (interpolate_second_q) begin
      a_value = {15'd0, fraction[0]};
      b_value = 24'(signed'(gap));
    end else begin
      unique case (operand_cycle)
        5'd7: a_value = constants[EYC];
        5'd8: a_value = constants[EYC + 1];
        5'd9: a_value = constants[EYC + 2];
        default: begin
        end
      endcase
      unique case (cycle)
        5'd7: b_value = vm_q[0];
        5'd8: b_value = vm_q[1];
        5'd9: b_value = vm_q[2];
        default: begin
        end
      endcase
    end
  end

  // Follow each interpolation through the pipeline
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      interpolate_second_q <= 1'b0;
      interpolate_load_q <= 1'b0;
      interpolate_add_q <= 1'b0;
      interpolate_round_q <= 1'b0;
      interpolate_mode_q <= '0;
    end else begin
      interpolate_second_q <= interpolate_first;
      interpolate_load_q <= interpolate_second_q;
      interpolate_add_q <= interpolate_load_q;
      interpolate_round_q <= interpolate_add_q;
      if (interpolate_first) begin
        interpolate_mode_q <= sample_mode_q;
      end
    end
  end

  // Accumulate, starting each sum from its carried term and the rounding constant
  logic [3:0]       load;
  logic [3:0]       accumulate;
  logic [3:0][47:0] preload;

  for (genvar k = 0; k < 3; k++) begin : g_phase_sum
    logic [47:0] start_value;

    assign load[k] = phase_load_q;
    assign preload[k] = start_value;
    assign accumulate[k] = phase_accumulate_q;

    always_comb begin
      unique case (phase_start_q)
        4'b0001: start_value = scaled(htv_q[k]);
        4'b0010: start_value = scaled(hyc_q[k]);
        4'b0100: start_value = scaled(groups[9 + k]);
        4'b1000: start_value = scaled(groups[k]);
        default: start_value = scaled(groups[3 + k]);
      endcase
    end
  end

  logic        start_load;
  logic [47:0] start_value;

  assign load[3] = start_load;
  assign preload[3] = start_value;
  assign accumulate[3] = mode_accumulate_q || interpolate_load_q || interpolate_add_q;

  // Keep s1 from the first cycle of the interpolation for the start of its sum
  logic [20:0] newer_q;

  always_ff @(posedge core_clk) begin
    if (interpolate_first) begin
      newer_q <= newer_sample_q;
    end
  end

  // Start an interpolation from s1 2^16 + 2^15, and hyc' from pyc
  always_comb begin
    start_load = 1'b0;
    start_value = scaled(groups[6]);
    if (interpolate_load_q) begin
      start_load = 1'b1;
      start_value = {{11{newer_q[20]}}, newer_q, 1'b1, 15'd0};
    end else begin
      start_load = |mode_start_q;
      for (int k = 0; k < 3; k++) begin
        if (mode_start_q[k]) begin
          start_value = scaled(groups[6 + k]);
        end
      end
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_sum
    logic [47:0] base;
    logic [47:0] product;

    assign base = load[m] ? preload[m] : acc_q[m];
    assign product = (48'(signed'(high[m])) <<< 12) + 48'(signed'(low[m]));

    always_ff @(posedge core_clk) begin
      if (accumulate[m]) begin
        acc_q[m] <= base + product;
      end
    end
  end

  // Form im from the unrounded am and from the rounding's limit, and pick one by the overflow
  // The overflow test then runs beside the subtraction instead of before it.
  logic [2:0][23:0] im_value;

  for (genvar k = 0; k < 3; k++) begin : g_im
    logic [36:0] am_sum;
    logic        am_wrap;
    logic        am_over;
    logic [23:0] am_limit;

    assign am_sum = acc_q[k][47:11];
    assign am_wrap = (am_sum == {1'b1, 36'd0});
    assign am_over = am_wrap || ((am_sum[36:24] != 13'h0000) && (am_sum[36:24] != 13'h1FFF));
    assign am_limit = (am_sum[36] && !am_wrap) ? 24'h800000 : 24'h7FFFFF;
    assign im_value[k] = am_over ? saturate_24(27'(signed'(am_limit)) - 27'(signed'(hm_q[k]))) :
                                   saturate_24(27'(signed'(am_sum[24:1])) - 27'(signed'(hm_q[k])));
  end

  // Take each rounded result into its register
  // vm is written in cycle 6, am and im in cycle 9, hyc' in cycles 10 to 12 and htv' in cycle 27. hm takes hm' once
  // im no longer needs the old value.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      htv_q <= '0;
      hyc_q <= '0;
      hm_q <= '0;
      hm_next_q <= '0;
      vm_q <= '0;
      im_q <= '0;
      am_q <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        if (restart_now) begin
          htv_q[k] <= '0;
          hyc_q[k] <= '0;
          hm_q[k] <= '0;
        end else begin
          if (cycle_q == 5'd27) begin
            htv_q[k] <= rounded[k];
          end
          if (cycle_q == 5'(10 + k)) begin
            hyc_q[k] <= rounded[3];
          end
          if (cycle_q == 5'd10) begin
            hm_q[k] <= hm_next_q[k];
          end
        end
        if (cycle_q == 5'd8) begin
          hm_next_q[k] <= rounded[k];
        end
        if (cycle_q == 5'd6) begin
          vm_q[k] <= rounded[k];
        end
        if (cycle_q == 5'd9) begin
          am_q[k] <= rounded[k];
          im_q[k] <= im_value[k];
        end
      end
    end
  end

  // Tell the lanes which inputs are ready from the next cycle on
  logic vm_write;
  logic im_write;
  logic vm_ready_q;
  logic im_ready_q;

  assign vm_write = (cycle_q == 5'd6);
  assign im_write = (cycle_q == 5'd9);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      vm_ready_q <= 1'b0;
      im_ready_q <= 1'b0;
    end else if (beat) begin
      vm_ready_q <= 1'b0;
      im_ready_q <= 1'b0;
    end else begin
      vm_ready_q <= vm_ready_q || vm_write;
      im_ready_q <= im_ready_q || im_write;
    end
  end

  assign vm_ready = {3{vm_ready_q || vm_write}};
  assign im_ready = {3{im_ready_q || im_write}};
  assign vm_settled = {3{vm_ready_q}};
  assign im_settled = {3{im_ready_q}};

  // Give the lanes the beat's inputs and the waves
  // The port register holds the inputs until the pass is over. No lane takes an input before the cycle after the
  // beat, when a restart has cleared the waves.
  for (genvar k = 0; k < 3; k++) begin : g_inputs
    assign lane_inputs[k] = vp[k];
    assign lane_inputs[3 + k] = {wu_now_q[k], 3'd0};
    assign lane_inputs[6 + k] = vm_q[k];
    assign lane_inputs[9 + k] = im_q[k];
  end

  // Send the history currents
  assign current_valid = (cycle_q == 5'd24);
  assign current = {rounded[2], rounded[1], rounded[0]};

  // Send the three outgoing waves, adding am and im in the cycle after they are selected and saturating in the next
  logic               wave_sum_valid_q;
  logic [1:0]         wave_sum_mode_q;
  logic signed [25:0] wave_sum_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      wave_sum_valid_q <= 1'b0;
    end else begin
      wave_sum_valid_q <= wave_valid_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (wave_valid_q) begin
      wave_sum_mode_q <= wave_index_q;
      wave_sum_q <= 26'(signed'(am_q[wave_index_q])) + 26'(signed'(im_q[wave_index_q])) + 26'sd4;
    end
  end

  assign wave_valid = wave_sum_valid_q;
  assign wave_mode = wave_sum_mode_q;
  assign wave = outgoing_wave(wave_sum_q);

  // Interpolate the delayed waves and move them on when the step's pass is over
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      wu_now_q <= '0;
      wu_next_q <= '0;
      wu_new_q <= '0;
    end else begin
      if (restart_now) begin
        wu_now_q <= '0;
        wu_next_q <= '0;
      end else if (shift) begin
        wu_now_q <= wu_next_q;
        wu_next_q <= wu_new_q;
      end
      if (interpolate_round_q) begin
        wu_new_q[interpolate_mode_q] <= acc_q[3][36:16];
      end
    end
  end

  // Report the beat's work and the interpolations done
  logic       done_q;
  logic       history_done_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      history_done_q <= 1'b0;
    end else if (beat) begin
      done_q <= 1'b0;
      history_done_q <= 1'b0;
    end else begin
      if (cycle_q == LAST_CYCLE) begin
        done_q <= 1'b1;
      end
      if (interpolate_round_q && (interpolate_mode_q == 2'd2)) begin
        history_done_q <= 1'b1;
      end
    end
  end

  assign done = done_q;

  // Keep the group values through their reads in cycles 6 to 24
  assign group_hold = (cycle >= 5'd6) && (cycle <= 5'd23);
  assign history_done = history_done_q;

  // Multiply-accumulator and schedule cycle at which each constant is the first operand
  function automatic logic [6:0] constant_place(input logic [6:0] index);
    if (index < 7'(DYC)) begin
      return {2'(index / 7'd3), 5'd1 + 5'(index % 7'd3)};
    end
    if (index < 7'(DH)) begin
      return {2'(index - 7'(DYC)), 5'd6};
    end
    if (index < 7'(EH)) begin
      return {2'(index - 7'(DH)), 5'd4};
    end
    if (index < 7'(EYC)) begin
      return {2'(index - 7'(EH)), 5'd5};
    end
    if (index < 7'(ETV)) begin
      return {2'd3, 5'd7 + 5'(index - 7'(EYC))};
    end
    if (index < 7'(DTI)) begin
      return {2'((index - 7'(ETV)) / 7'd3), 5'd22 + 5'((index - 7'(ETV)) % 7'd3)};
    end
    if (index < 7'(ETI)) begin
      return {2'((index - 7'(DTI)) / 7'd3), 5'd13 + 5'((index - 7'(DTI)) % 7'd3)};
    end
    if (index < 7'(FOLD_F)) begin
      return {2'((index - 7'(ETI)) / 7'd3), 5'd19 + 5'((index - 7'(ETI)) % 7'd3)};
    end
    if (index < 7'(FOLD_GM)) begin
      return {2'((index - 7'(FOLD_F)) / 7'd3), 5'd7 + 5'((index - 7'(FOLD_F)) % 7'd3)};
    end
    if (index < 7'(FOLD_K)) begin
      return {2'((index - 7'(FOLD_GM)) / 7'd3), 5'd16 + 5'((index - 7'(FOLD_GM)) % 7'd3)};
    end
    return {2'((index - 7'(FOLD_K)) / 7'd3), 5'd10 + 5'((index - 7'(FOLD_K)) % 7'd3)};
  endfunction

  // U(v) plus the rounding constant 2^11
  function automatic logic [47:0] scaled(input logic [23:0] value);
    return {{12{value[23]}}, value, 1'b1, 11'd0};
  endfunction

  // R of a sum that already holds the rounding constant
  // A sum just below 2^47 wraps to the bottom of the range when 2^11 is added, and rounds to the positive limit.
  function automatic logic [23:0] round_sum(input logic [47:11] sum);
    if (sum[47:11] == {1'b1, 36'd0}) begin
      return 24'h7FFFFF;
    end
    if ((sum[47:35] != 13'h0000) && (sum[47:35] != 13'h1FFF)) begin
      return sum[47] ? 24'h800000 : 24'h7FFFFF;
    end
    return sum[35:12];
  endfunction

  // Saturate to 24 bits from the top bits
  function automatic logic [23:0] saturate_24(input logic signed [26:0] value);
    if ((value[26:23] != 4'b0000) && (value[26:23] != 4'b1111)) begin
      return value[26] ? 24'h800000 : 24'h7FFFFF;
    end
    return value[23:0];
  endfunction

  // b = sat21(rs(am + im, 3)) from the sum am + im + 4
  function automatic logic [20:0] outgoing_wave(input logic signed [25:0] sum);
    logic signed [22:0] shifted;
    shifted = 23'(sum >>> 3);
    if ((shifted[22:20] != 3'b000) && (shifted[22:20] != 3'b111)) begin
      return shifted[22] ? 21'h100000 : 21'h0FFFFF;
    end
    return shifted[20:0];
  endfunction

endmodule
