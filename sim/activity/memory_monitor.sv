// Memory access monitor

module memory_monitor #(
  parameter int LANES = 3
) (
  input logic core_clk,
  input logic core_rst_n
);

  int file;
  int step;
  int cycle;
  int coef_entry, coef_exponent, coef_walk, coef_register_read, coef_register_write, coef_both;
  int state_read [2];
  int state_write [2];
  int state_both [2];
  int hist_read, hist_wave_write, hist_sweep_write, hist_both;
  int needed_entries, needed_exponents;

  // Needed entry and exponent reads from the filter counts
  always_comb begin
    needed_entries = 0;
    needed_exponents = 0;
    for (int l = 0; l < LANES; l++) begin
      int total;
      total = 0;
      for (int f = 0; f < 24; f++) total += int'(fdlm_part.counts[l][f]);
      if (total > 42) total = 42;
      needed_entries += total;
      if (total > 0) needed_exponents += ((42 * l + total - 1) >> 4) - ((42 * l) >> 4) + 1;
    end
  end

  // Name the partition instance that the monitor is bound into
  function automatic string parent_name(string path);
    int last, previous;
    last = -1;
    previous = -1;
    for (int i = 0; i < path.len(); i++) begin
      if (path.getc(i) == ".") begin
        previous = last;
        last = i;
      end
    end
    return path.substr(previous + 1, last - 1);
  endfunction

  string folder, part;

  initial begin
    if (!$value$plusargs("activity_folder=%s", folder)) $fatal(1, "memory_monitor: no +activity_folder");
    part = parent_name($sformatf("%m"));
    file = $fopen({folder, "/memory.", part, ".txt"}, "w");
    if (file == 0) $fatal(1, "memory_monitor: cannot write the accesses of %s", part);
    $fwrite(file, "step cycles restart needed_entries needed_exponents coef_entry coef_exponent coef_walk ");
    $fwrite(file, "coef_register_read coef_register_write coef_both state_a_read state_a_write state_a_both ");
    $fwrite(file, "state_b_read state_b_write state_b_both hist_read hist_wave_write hist_sweep_write hist_both\n");
    step = -1;
  end

  task automatic clear();
    cycle = 0;
    coef_entry = 0; coef_exponent = 0; coef_walk = 0; coef_register_read = 0; coef_register_write = 0; coef_both = 0;
    for (int b = 0; b < 2; b++) begin
      state_read[b] = 0; state_write[b] = 0; state_both[b] = 0;
    end
    hist_read = 0; hist_wave_write = 0; hist_sweep_write = 0; hist_both = 0;
  endtask

  logic restart_seen;

  // Count each access at the rising edge that takes it, and close a step at each voltage beat
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (fdlm_part.vin_valid_q) begin
        if (step >= 0) begin
          $fwrite(file, "%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n",
                  step, cycle, restart_seen, needed_entries, needed_exponents, coef_entry, coef_exponent, coef_walk,
                  coef_register_read, coef_register_write, coef_both, state_read[0], state_write[0], state_both[0],
                  state_read[1], state_write[1], state_both[1], hist_read, hist_wave_write, hist_sweep_write, hist_both);
        end
        step = step + 1;
        restart_seen = fdlm_part.vin_restart_q;
        clear();
      end
      if (step >= 0) begin
        cycle++;
        if (fdlm_part.u_seq.u_coef.read && fdlm_part.u_seq.u_coef.write) coef_both++;
        if (fdlm_part.u_seq.u_coef.read) begin
          if (fdlm_part.u_seq.any_entry) coef_entry++;
          else if (fdlm_part.u_seq.any_urgent) coef_exponent++;
          else if (fdlm_part.u_seq.walk_go) coef_walk++;
          else coef_register_read++;
        end
        if (fdlm_part.u_seq.u_coef.write) coef_register_write++;
        if (fdlm_part.u_state.u_state_a.read) state_read[0]++;
        if (fdlm_part.u_state.u_state_a.write) state_write[0]++;
        if (fdlm_part.u_state.u_state_a.read && fdlm_part.u_state.u_state_a.write) state_both[0]++;
        if (fdlm_part.u_state.u_state_b.read) state_read[1]++;
        if (fdlm_part.u_state.u_state_b.write) state_write[1]++;
        if (fdlm_part.u_state.u_state_b.read && fdlm_part.u_state.u_state_b.write) state_both[1]++;
        if (fdlm_part.u_hist.u_hist.read) hist_read++;
        if (fdlm_part.u_hist.win_valid) hist_wave_write++;
        if (fdlm_part.u_hist.sweep_write) hist_sweep_write++;
        if (fdlm_part.u_hist.u_hist.read && fdlm_part.u_hist.u_hist.write) hist_both++;
      end
    end
  end

  final $fclose(file);

endmodule

bind fdlm_part memory_monitor #(.LANES(LANES)) u_memory_monitor (.core_clk(core_clk), .core_rst_n(core_rst_n));
