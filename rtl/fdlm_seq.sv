// Pass sequencer and coefficient memory port

module fdlm_seq #(
  parameter int LANES = 3
) (
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic                        beat,
  input  logic                        beat_restart,
  input  logic                        direct_done,
  input  logic                        history_done,
  output logic                        credit,
  output logic                        accept,
  output logic                        busy,
  input  logic [LANES-1:0][23:0][5:0] counts,
  input  logic                        counts_written,
  input  logic                        coef_request,
  input  logic                        coef_write,
  input  logic [7:0]                  coef_word,
  input  logic                        coef_half,
  input  logic [31:0]                 coef_wdata,
  output logic                        coef_done,
  output logic [31:0]                 coef_rdata,
  input  logic [2:0]                  vm_ready,
  input  logic [2:0]                  im_ready,
  input  logic [2:0]                  vm_settled,
  input  logic [2:0]                  im_settled,
  output logic                        frame_start,
  output logic                        frame_stop,
  output logic [LANES-1:0]            lane_entry_active,
  output logic [LANES-1:0]            lane_drain_active,
  output logic                        lane_restart,
  output logic [LANES-1:0][11:0]      lane_input_select,
  output logic [LANES-1:0][3:0]       lane_nibble,
  output logic [LANES-1:0]            lane_load_coef,
  output logic [LANES-1:0]            lane_load_exponent,
  output logic [LANES-1:0]            lane_load_state,
  output logic [63:0]                 coef_data,
  input  logic [LANES-1:0][47:0]      lane_new_state,
  output logic                        state_swap,
  output logic                        state_read,
  output logic                        state_read_other,
  output logic [7:0]                  state_read_address,
  output logic                        state_write,
  output logic [7:0]                  state_write_address,
  output logic [47:0]                 state_write_data,
  output logic                        sum_clear,
  output logic                        sum_add,
  output logic [11:0]                 sum_group,
  output logic                        sum_add_next,
  output logic [11:0]                 sum_group_next,
  output logic                        sum_finish
);

  localparam int DEPTH = 42;
  localparam int FILTERS = 24;
  localparam logic [7:0] EXPONENT_BASE = 8'd240;

  // The last contribution of a pass is formed by lane LANES - 1 at the end of the frame after the last entry.
  localparam int DRAIN_CYCLES = LANES + 4;

  localparam logic [1:0] READ_ENTRY = 2'd0;
  localparam logic [1:0] READ_EXPONENT = 2'd1;
  localparam logic [1:0] READ_REGISTER = 2'd2;
  localparam logic [1:0] WRITE_REGISTER = 2'd3;

  // Pass state
  logic       running_q;
  logic [5:0] slot_q;
  logic       ending_q;
  logic [3:0] drain_q;
  logic       go_q;
  logic       pending_beat_q;
  logic       restart_q;
  logic       busy_q;
  logic       pass_done_q;
  logic       walk_issued_q;
  logic [1:0] primed_q;
  logic       counts_settled_q;
  logic       final_q;

  logic       start;
  logic       any_pending;
  logic       all_ready;
  logic       all_first_ready;
  logic [5:0] slot;
  logic       final_cycle;
  logic       walk_begin;

  // Start the pass no earlier than the cycle after its beat, and once every lane's first input has settled
  // The first entry then reads the restart from its register, and not through the port registers at the edge.
  assign start = !running_q && pending_beat_q && walk_issued_q && primed_q[1] && (go_q || !any_pending);
  assign slot = slot_q | {5'd0, start};
  assign final_cycle = final_q;

  // Return the credit once the last entries have taken their inputs, and take the next beat from the final cycle on
  // The port registers then hold a beat that arrives during the drain, so that the drain hides the credit's way
  // round the solver link.
  assign accept = !running_q || final_cycle;
  assign lane_restart = restart_q;
  assign frame_start = start;
  assign frame_stop = final_cycle;

  // Lane state
  logic [LANES-1:0]      pend_valid_q;
  logic [LANES-1:0][5:0] pend_index_q;
  logic [LANES-1:0][4:0] pend_filter_q;
  logic [LANES-1:0][5:0] pend_left_q;
  logic [LANES-1:0]      active_q;
  logic [LANES-1:0]      last_active_q;
  logic [LANES-1:0][5:0] index_q;
  logic [LANES-1:0][3:0] group_q;
  logic [LANES-1:0][3:0] last_group_q;
  logic [LANES-1:0]      urgent_q;
  logic [LANES-1:0][11:0] select_q;

  logic [LANES-1:0]      ready;
  logic [LANES-1:0]      first_ready;
  logic [LANES-1:0]      advance_valid;
  logic [LANES-1:0][5:0] advance_index;
  logic [LANES-1:0]      crossing;
  logic [LANES-1:0]      entry_read;
  logic [LANES-1:0]      urgent;
  logic [LANES-1:0]      urgent_grant;
  logic [LANES-1:0][7:0] entry_address;
  logic [LANES-1:0][7:0] exponent_address;
  logic [LANES-1:0][7:0] first_address;
  logic [LANES-1:0]      write_slot;
  logic [LANES-1:0]      add_next;
  logic [LANES-1:0][5:0] tau;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam logic [7:0] BASE = 8'(DEPTH * l);

    // Stagger the lanes by one cycle each, so that they take turns at the memories and the group adder
    // Each lane keeps its own copy of the registered slots, turned by its place in the stagger.
    for (genvar t = 0; t < 6; t++) begin : g_tau
      assign tau[l][t] = slot[(t + l) % 6];
    end

    // Find the lane's first filter with entries, and the next one after the pending entry's filter
    // Both searches start from registered flags of the filters with entries, and their results are registered and
    // used a cycle later. The pending filter changes only at a take, six cycles before the lane's next one, and when
    // the first entry is set up, two cycles before the start. The counts change only with a new setup to follow,
    // which waits for the flags.
    logic [23:0] nonzero;
    logic [23:0] nonzero_q;
    logic [23:0] later;
    logic        first_found_q;
    logic [22:0] first_entry_q;
    logic        next_found_q;
    logic [22:0] next_entry_q;
    logic        found;
    logic [4:0]  found_filter;
    logic [5:0]  found_count;
    logic [11:0] found_select;

    for (genvar f = 0; f < FILTERS; f++) begin : g_candidate
      assign nonzero[f] = (counts[l][f] != 6'd0);
      assign later[f] = nonzero_q[f] && (5'(f) > pend_filter_q[l]);
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        nonzero_q <= '0;
        first_found_q <= 1'b0;
        first_entry_q <= '0;
        next_found_q <= 1'b0;
        next_entry_q <= '0;
      end else begin
        nonzero_q <= nonzero;
        first_found_q <= |nonzero_q;
        first_entry_q <= first_entry(nonzero_q, counts[l]);
        next_found_q <= |later;
        next_entry_q <= first_entry(later, counts[l]);
      end
    end

    assign found = next_found_q;
    assign {found_filter, found_count, found_select} = next_entry_q;

    // Step to the following entry
    logic [4:0]  advance_filter;
    logic [5:0]  advance_left;
    logic [11:0] advance_select;

    assign advance_index[l] = pend_index_q[l] + 6'd1;

    always_comb begin
      advance_valid[l] = 1'b0;
      advance_filter = pend_filter_q[l];
      advance_left = pend_left_q[l] - 6'd1;
      advance_select = select_q[l];
      if (advance_index[l] != 6'(DEPTH)) begin
        if (pend_left_q[l] > 6'd1) begin
          advance_valid[l] = 1'b1;
        end else begin
          advance_valid[l] = found;
          advance_filter = found_filter;
          advance_left = found_count;
          advance_select = found_select;
        end
      end
    end

    // Check the input of the pending entry
    // A lane takes its input in the cycle before its frame. Lane 0 starts its frame in the cycle after the decision,
    // so it waits for results that have settled in their registers, while the others may use one written at the
    // decision. Lane 0 takes its first input in the cycle of the start, so no lane waits for a settled one there, and
    // the beat's own cycle still shows the results of the last beat.
    logic [11:0] select;
    logic [2:0]  vm_present;
    logic [2:0]  im_present;
    logic [2:0]  vm_first;
    logic [2:0]  im_first;

    assign select = select_q[l];
    assign lane_input_select[l] = select;
    assign vm_present = (l == 0) ? vm_settled : vm_ready;
    assign im_present = (l == 0) ? im_settled : im_ready;
    assign vm_first = beat ? 3'b000 : vm_ready;
    assign im_first = beat ? 3'b000 : im_ready;
    assign first_ready[l] = !pend_valid_q[l] || (|select[5:0]) || (|(select[8:6] & vm_first)) ||
                            (|(select[11:9] & im_first));
    assign ready[l] = !pend_valid_q[l] || (|select[5:0]) || (|(select[8:6] & vm_present)) ||
                      (|(select[11:9] & im_present));

    // Take the pending entry at the start of the lane's frame
    logic take;

    assign take = tau[l][0] && go_q && pend_valid_q[l];

    // Fetch the next block's exponent word within this frame
    // The request does not wait for the count walk, since a lane without a further entry loses nothing by it. It
    // reads the registered slots, since the first entry of a pass never crosses a block.
    assign crossing[l] = slot_q[l % 6] && go_q && pend_valid_q[l] && ((BASE[3:0] + advance_index[l][3:0]) == 4'd0);

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        pend_valid_q[l] <= 1'b0;
        pend_index_q[l] <= '0;
        pend_filter_q[l] <= '0;
        pend_left_q[l] <= '0;
        active_q[l] <= 1'b0;
        last_active_q[l] <= 1'b0;
        index_q[l] <= '0;
        group_q[l] <= '0;
        last_group_q[l] <= '0;
        urgent_q[l] <= 1'b0;
        select_q[l] <= '0;
      end else begin
        if (!running_q && !primed_q[0]) begin
          pend_valid_q[l] <= first_found_q;
          pend_index_q[l] <= '0;
          {pend_filter_q[l], pend_left_q[l], select_q[l]} <= first_entry_q;
        end else if (take) begin
          pend_valid_q[l] <= advance_valid[l];
          pend_index_q[l] <= advance_index[l];
          pend_filter_q[l] <= advance_filter;
          pend_left_q[l] <= advance_left;
          select_q[l] <= advance_select;
        end
        if (tau[l][0]) begin
          active_q[l] <= take;
        end
        if (take) begin
          index_q[l] <= pend_index_q[l];
          group_q[l] <= filter_group(pend_filter_q[l]);
        end
        if (tau[l][5]) begin
          last_active_q[l] <= active_q[l];
          last_group_q[l] <= group_q[l];
        end
        urgent_q[l] <= urgent[l] && !urgent_grant[l];
      end
    end

    assign lane_entry_active[l] = active_q[l];
    assign lane_drain_active[l] = last_active_q[l];
    assign lane_nibble[l] = BASE[3:0] + index_q[l][3:0];

    // Addresses of the next entry, its exponent word and the lane's first entry
    logic [3:0] block;

    assign entry_address[l] = BASE + 8'(pend_index_q[l]);
    assign block = 4'((BASE + 8'(crossing[l] ? advance_index[l] : pend_index_q[l])) >> 4);
    assign exponent_address[l] = {EXPONENT_BASE[7:4], block};
    assign first_address[l] = BASE;

    // Read the next entry while the lane works on this one
    // No lane is active in the cycle of the start, so the read takes the registered slots.
    assign entry_read[l] = slot_q[(3 + l) % 6] && active_q[l] && pend_valid_q[l];

    // Write a finished entry's state at the start of the next frame, and add it to its group after the end
    // The lane forms the contribution at the end of the frame, while the group adder's selects are registered. Both
    // read the registered slots, since no lane has a finished entry in the cycle of the start.
    assign write_slot[l] = slot_q[l % 6] && last_active_q[l];
    assign add_next[l] = slot_q[(5 + l) % 6] && last_active_q[l];

    // The exponent word of a new block must arrive within this frame
    assign urgent[l] = urgent_q[l] || crossing[l];
  end

  // Decide each frame one cycle ahead, the first one from the first entries and the inputs present at the beat
  assign any_pending = |pend_valid_q;
  assign all_ready = &ready;
  assign all_first_ready = &first_ready;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      slot_q <= '0;
      ending_q <= 1'b0;
      drain_q <= '0;
      go_q <= 1'b0;
      pending_beat_q <= 1'b0;
      restart_q <= 1'b0;
      busy_q <= 1'b0;
      pass_done_q <= 1'b0;
      primed_q <= 2'b00;
      counts_settled_q <= 1'b0;
      final_q <= 1'b0;
    end else begin
      final_q <= ending_q && (drain_q == 4'(DRAIN_CYCLES - 1));
      counts_settled_q <= counts_written;
      if (counts_settled_q || final_cycle) begin
        primed_q <= 2'b00;
      end else if (!running_q) begin
        primed_q <= {primed_q[0], 1'b1};
      end
      if (beat) begin
        busy_q <= 1'b1;
        restart_q <= beat_restart;
      end else if (credit) begin
        busy_q <= 1'b0;
      end
      if (beat) begin
        pending_beat_q <= 1'b1;
      end else if (start) begin
        pending_beat_q <= 1'b0;
      end
      if (start) begin
        running_q <= 1'b1;
      end else if (final_cycle) begin
        running_q <= 1'b0;
      end
      slot_q <= final_cycle ? 6'd0 : {slot[4:0], slot[5]};
      if (!running_q && !start) begin
        go_q <= any_pending && all_first_ready;
      end else if (slot[5]) begin
        go_q <= any_pending && all_ready;
      end
      if (walk_begin) begin
        ending_q <= 1'b1;
        drain_q <= '0;
      end else if (final_cycle) begin
        ending_q <= 1'b0;
      end else if (ending_q) begin
        drain_q <= drain_q + 4'd1;
      end
      if (credit) begin
        pass_done_q <= 1'b0;
      end else if (walk_begin) begin
        pass_done_q <= 1'b1;
      end
    end
  end

  assign credit = busy_q && (walk_begin || pass_done_q) && direct_done && history_done;
  assign busy = busy_q;

  // Prefetch each lane's first coefficient word, exponent word and state for the next pass
  // The walk runs after reset and from the frame after the last entry, and the pass waits for it. A coefficient write
  // between passes walks again to refresh the words, but the pass does not wait for that walk: its start stops the
  // walk and drops the reads still in flight, so that each lane keeps whole words, new or old.
  logic       walk_q;
  logic [3:0] walk_step_q;
  logic       walk_state;
  logic       walk_go;
  logic [2:0] walk_lane;
  logic [7:0] walk_address;
  logic       walk_refresh;
  logic       refresh_first_q;
  logic       refresh_second_q;
  logic       started_q;
  logic       refresh_drop;

  assign walk_lane = (walk_step_q < 4'(LANES)) ? 3'(walk_step_q) : 3'(walk_step_q - 4'(LANES));
  assign walk_address = first_address[walk_lane];
  assign walk_state = walk_q && (walk_step_q >= 4'(LANES));

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_q <= 1'b1;
      walk_step_q <= '0;
      walk_issued_q <= 1'b0;
    end else if (walk_begin) begin
      walk_q <= 1'b1;
      walk_step_q <= '0;
      walk_issued_q <= 1'b0;
    end else if (walk_refresh) begin
      walk_q <= 1'b1;
      walk_step_q <= '0;
    end else if (start) begin
      walk_q <= 1'b0;
    end else if (walk_go) begin
      if (walk_step_q == 4'(2 * LANES - 1)) begin
        walk_q <= 1'b0;
        walk_issued_q <= 1'b1;
      end else begin
        walk_step_q <= walk_step_q + 4'd1;
      end
    end
  end

  // Share the coefficient memory: entries, urgent exponent words, the walk, then register accesses
  logic             any_entry;
  logic             any_urgent;
  logic             register_grant;
  logic             coef_read;
  logic             coef_write_now;
  logic [7:0]       coef_address;
  logic [1:0]       read_kind;
  logic [2:0]       read_lane;
  logic             request_q;

  assign any_entry = |entry_read;
  assign any_urgent = |urgent;

  always_comb begin
    urgent_grant = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (urgent[l] && !any_entry) begin
        urgent_grant = '0;
        urgent_grant[l] = 1'b1;
      end
    end
  end

  assign walk_go = walk_q && !start && !any_entry && !any_urgent && !(walk_state && state_write);
  assign register_grant = request_q && !any_entry && !any_urgent && !walk_q;

  always_comb begin
    coef_read = 1'b0;
    coef_write_now = 1'b0;
    coef_address = coef_word;
    read_kind = READ_REGISTER;
    read_lane = '0;
    if (any_entry) begin
      coef_read = 1'b1;
      read_kind = READ_ENTRY;
      for (int l = 0; l < LANES; l++) begin
        if (entry_read[l]) begin
          coef_address = entry_address[l];
          read_lane = 3'(l);
        end
      end
    end else if (any_urgent) begin
      coef_read = 1'b1;
      read_kind = READ_EXPONENT;
      for (int l = 0; l < LANES; l++) begin
        if (urgent_grant[l]) begin
          coef_address = exponent_address[l];
          read_lane = 3'(l);
        end
      end
    end else if (walk_go) begin
      coef_read = 1'b1;
      read_lane = walk_lane;
      if (walk_state) begin
        read_kind = READ_EXPONENT;
        coef_address = {EXPONENT_BASE[7:4], walk_address[7:4]};
      end else begin
        read_kind = READ_ENTRY;
        coef_address = walk_address;
      end
    end else if (register_grant) begin
      coef_read = !coef_write;
      coef_write_now = coef_write;
      read_kind = coef_write ? WRITE_REGISTER : READ_REGISTER;
    end
  end

  // Refresh the prefetched words after a coefficient write between passes
  // A write in the cycle of the start leaves the walk alone, since the pass already runs on the prefetched words.
  assign walk_begin = running_q && slot[5] && !ending_q && !any_pending;
  assign walk_refresh = coef_write_now && ((!running_q && !start) || ending_q);

  // Drop the refresh reads that a start overtakes
  assign refresh_drop = refresh_second_q && (start || started_q);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh_first_q <= 1'b0;
      refresh_second_q <= 1'b0;
      started_q <= 1'b0;
    end else begin
      refresh_first_q <= walk_go && walk_issued_q;
      refresh_second_q <= refresh_first_q;
      started_q <= start;
    end
  end

  logic [63:0] coef_rdata_raw;

  fdlm_sram_256x64 u_coef (
    .clk     (core_clk),
    .read    (coef_read),
    .write   (coef_write_now),
    .address (coef_address),
    .wdata   ({coef_wdata, coef_wdata}),
    .mask    (coef_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}}),
    .rdata   (coef_rdata_raw)
  );

  // Register the read beside the memory and hand it to its user one cycle later
  logic        first_valid_q;
  logic [1:0]  first_kind_q;
  logic [2:0]  first_lane_q;
  logic        second_valid_q;
  logic [1:0]  second_kind_q;
  logic [2:0]  second_lane_q;
  logic [63:0] coef_data_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid_q <= 1'b0;
      first_kind_q <= '0;
      first_lane_q <= '0;
      second_valid_q <= 1'b0;
      second_kind_q <= '0;
      second_lane_q <= '0;
      request_q <= 1'b0;
    end else begin
      first_valid_q <= coef_read || coef_write_now;
      first_kind_q <= read_kind;
      first_lane_q <= read_lane;
      second_valid_q <= first_valid_q;
      second_kind_q <= first_kind_q;
      second_lane_q <= first_lane_q;
      if (coef_request) begin
        request_q <= 1'b1;
      end else if (register_grant) begin
        request_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (first_valid_q && (first_kind_q != WRITE_REGISTER)) begin
      coef_data_q <= coef_rdata_raw;
    end
  end

  assign coef_data = coef_data_q;

  // Answer a register access a cycle later still, with the addressed half registered
  logic        coef_done_q;
  logic [31:0] coef_rdata_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_done_q <= 1'b0;
    end else begin
      coef_done_q <= second_valid_q && (second_kind_q[1] == 1'b1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (second_valid_q && (second_kind_q[1] == 1'b1)) begin
      coef_rdata_q <= coef_half ? coef_data_q[63:32] : coef_data_q[31:0];
    end
  end

  assign coef_done = coef_done_q;
  assign coef_rdata = coef_rdata_q;

  for (genvar l = 0; l < LANES; l++) begin : g_load
    assign lane_load_coef[l] = second_valid_q && !refresh_drop && (second_kind_q == READ_ENTRY) && (second_lane_q == 3'(l));
    assign lane_load_exponent[l] = second_valid_q && !refresh_drop && (second_kind_q == READ_EXPONENT) &&
                                   (second_lane_q == 3'(l));
  end

  // Read states from the running pass's bank, or the first states of the next pass from the other one
  logic       state_first_q;
  logic [2:0] state_first_lane_q;
  logic       state_second_q;
  logic [2:0] state_second_lane_q;
  logic [2:0] state_lane;

  always_comb begin
    state_read = any_entry || (walk_go && walk_state);
    state_read_other = !any_entry;
    state_read_address = walk_address;
    state_lane = walk_lane;
    for (int l = 0; l < LANES; l++) begin
      if (entry_read[l]) begin
        state_read_address = entry_address[l];
        state_lane = 3'(l);
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_first_q <= 1'b0;
      state_first_lane_q <= '0;
      state_second_q <= 1'b0;
      state_second_lane_q <= '0;
    end else begin
      state_first_q <= state_read;
      state_first_lane_q <= state_lane;
      state_second_q <= state_first_q;
      state_second_lane_q <= state_first_lane_q;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_state_load
    assign lane_load_state[l] = state_second_q && !refresh_drop && (state_second_lane_q == 3'(l));
  end

  assign state_swap = start;

  // Write each finished entry's state at the start of the lane's next frame
  always_comb begin
    state_write = 1'b0;
    state_write_address = '0;
    state_write_data = lane_new_state[0];
    for (int l = 0; l < LANES; l++) begin
      if (write_slot[l]) begin
        state_write = 1'b1;
        state_write_address = first_address[l] + 8'(index_q[l]);
        state_write_data = lane_new_state[l];
      end
    end
  end

  // Add each finished entry to its group in the cycle after the lane's next frame
  // The last addition comes in the final cycle, and its group value is rounded two cycles later, before the sixth
  // cycle of a beat taken in the final cycle, when the direct unit first reads the group values.
  logic [11:0]      group_next;
  logic             sum_add_q;
  logic [11:0]      sum_group_q;
  logic             sum_finish_q;

  always_comb begin
    group_next = '0;
    for (int l = 0; l < LANES; l++) begin
      if (add_next[l]) begin
        group_next = 12'd1 << last_group_q[l];
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_add_q <= 1'b0;
      sum_group_q <= '0;
      sum_finish_q <= 1'b0;
    end else begin
      sum_add_q <= |add_next;
      sum_group_q <= group_next;
      sum_finish_q <= final_cycle;
    end
  end

  assign sum_add = sum_add_q;
  assign sum_group = sum_group_q;
  assign sum_add_next = |add_next;
  assign sum_group_next = group_next;

  assign sum_clear = start;
  assign sum_finish = sum_finish_q;

  // Filter, count and input select of the first filter among the candidates
  function automatic logic [22:0] first_entry(input logic [23:0] candidates, input logic [23:0][5:0] lane_counts);
    logic        seen;
    logic [22:0] entry;
    seen = 1'b0;
    entry = '0;
    for (int f = 0; f < FILTERS; f++) begin
      if (candidates[f] && !seen) begin
        entry = entry | {5'(f), lane_counts[f], input_select(5'(f))};
      end
      seen = seen || candidates[f];
    end
    return entry;
  endfunction

  // Filter classes: Tv 0-8, H 9-11, Yc 12-14, Ti 15-23
  // The input of a filter is vp_j, wu_k, vm_k or im_k, one bit each in that order.
  function automatic logic [11:0] input_select(input logic [4:0] filter);
    logic [3:0] source;
    if (filter < 5'd9) begin
      source = 4'(filter % 5'd3);
    end else if (filter < 5'd15) begin
      source = 4'(filter - 5'd6);
    end else begin
      source = 4'd9 + 4'((filter - 5'd15) % 5'd3);
    end
    return 12'd1 << source;
  endfunction

  function automatic logic [3:0] filter_group(input logic [4:0] filter);
    if (filter < 5'd9) begin
      return 4'(filter / 5'd3);
    end
    if (filter < 5'd15) begin
      return 4'(filter - 5'd6);
    end
    return 4'd9 + 4'((filter - 5'd15) / 5'd3);
  endfunction

endmodule
