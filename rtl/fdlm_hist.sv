// Wave history

module fdlm_hist (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             win_valid,
  input  logic [1:0]       win_mode,
  input  logic [7:0]       win_step,
  input  logic [20:0]      win_data,
  input  logic             arrive,
  input  logic             beat,
  input  logic [7:0]       beat_step,
  input  logic             beat_restart,
  input  logic [2:0][7:0]  delays,
  input  logic             delay_changed,
  output logic             sample_valid,
  output logic [1:0]       sample_mode,
  output logic [20:0]      newer,
  output logic [20:0]      older
);

  // Issue the first read 64 cycles after the beat's edge
  localparam logic [6:0] READ_CYCLE = 7'd63;

  // Count the steps since the last restart from the beats' step numbers
  // The gap between step numbers is taken at 8 bits, so that a wrap of the step number counts as one step.
  logic [7:0] since_q;
  logic [7:0] last_step_q;
  logic [7:0] step_gap;
  logic [8:0] since_sum;

  assign step_gap = beat_step - last_step_q;
  assign since_sum = 9'(since_q) + 9'(step_gap);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      since_q <= '0;
      last_step_q <= '0;
    end else if (beat) begin
      last_step_q <= beat_step;
      if (beat_restart) begin
        since_q <= '0;
      end else if (since_sum[8]) begin
        since_q <= 8'd255;
      end else begin
        since_q <= since_sum[7:0];
      end
    end
  end

  // Read the two samples of each mode, once the partner has written them
  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    OLDER,
    NEWER,
    HOLD
  } phase_t;

  phase_t     phase_q;
  logic [6:0] count_q;
  logic [1:0] mode_q;
  logic [1:0] data_wait_q;
  logic       both_q;
  logic       issued_q;

  logic       read_now;
  logic [7:0] newer_slot;
  logic [7:0] read_slot;
  logic [7:0] delay;
  logic       too_early;

  assign delay = delays[mode_q];
  assign newer_slot = beat_step + 8'd2 - delay;
  assign read_slot = (phase_q == OLDER) ? (newer_slot - 8'd1) : newer_slot;

  // The newer sample needs D - 2 steps since the restart, the older one D - 1
  assign too_early = (phase_q == OLDER) ? (9'(since_q) < 9'(delay) - 9'd1) : (9'(since_q) < 9'(delay) - 9'd2);
  assign read_now = ((phase_q == OLDER) || (phase_q == NEWER)) && !issued_q && !win_valid;

  logic mask_q;
  logic data_ready;

  assign data_ready = issued_q && (data_wait_q == 2'd2);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= IDLE;
      count_q <= '0;
      mode_q <= '0;
      data_wait_q <= '0;
      both_q <= 1'b0;
      issued_q <= 1'b0;
      mask_q <= 1'b0;
    end else begin
      if (read_now) begin
        issued_q <= 1'b1;
        data_wait_q <= 2'd1;
        mask_q <= !too_early;
      end else if (issued_q && (data_wait_q != 2'd2)) begin
        data_wait_q <= data_wait_q + 2'd1;
      end
      unique case (phase_q)
        IDLE: begin
          if (beat) begin
            phase_q <= WAIT;
            count_q <= 7'd2;
            both_q <= beat_restart;
          end
        end
        WAIT: begin
          both_q <= both_q || delay_changed;
          if ((count_q == READ_CYCLE) && both_q) begin
            phase_q <= OLDER;
            mode_q <= '0;
          end else if (count_q == READ_CYCLE) begin
            phase_q <= NEWER;
            mode_q <= '0;
          end else begin
            count_q <= count_q + 7'd1;
          end
        end
        OLDER: begin
          if (data_ready) begin
            phase_q <= NEWER;
            issued_q <= 1'b0;
          end
        end
        NEWER: begin
          if (data_ready) begin
            phase_q <= HOLD;
            issued_q <= 1'b0;
            count_q <= '0;
          end
        end
        default: begin
          if (count_q == 7'd1) begin
            if (mode_q == 2'd2) begin
              phase_q <= IDLE;
            end else if (both_q) begin
              phase_q <= OLDER;
              mode_q <= mode_q + 2'd1;
            end else begin
              phase_q <= NEWER;
              mode_q <= mode_q + 2'd1;
            end
          end else begin
            count_q <= count_q + 7'd1;
          end
        end
      endcase
    end
  end

  // Clear the history after a restart
  // A restart beat of step r starts a walk as soon as it reaches the port registers, before the sequencer takes it.
  // The walk visits slots r to r + 255 in turn and writes zeros to each slot that is not marked, in the cycles that
  // the port has free. Slot r + k is cleared about k cycles after the beat, long before the partner's wave of step
  // r + k, and a read of a step before r is masked by the step count.
  // Outside a walk, a slot is marked when a wave of its step arrives, and the marks are dropped when the sequencer
  // takes a beat. A restart beat of step r keeps slot r marked if a wave of step r arrived since the last beat that
  // the sequencer took or arrives in the restart beat's cycle, marks the slot of a wave in that cycle, and drops every
  // other mark, so that waves of other steps that arrived before the restart beat are cleared.
  // During the walk, a slot is marked once the walk has cleared it or a wave has written it, and the walk passes over
  // marked slots. A wave to an unmarked slot is written with zeros in the other modes. A wave that arrives in the
  // restart beat's cycle or after it is thus never cleared, for any number of waves and steps ahead of the walk. A
  // beat that the sequencer takes during the walk leaves the marks.
  logic [255:0] marked_q;
  logic         sweep_q;
  logic [7:0]   sweep_slot_q;
  logic [7:0]   sweep_end_q;

  logic         sweep_start;
  logic         keep;
  logic         wave_opens;
  logic         walk_marked;
  logic         wave_at_walk;
  logic         sweep_write;
  logic         sweep_advance;
  logic [255:0] wave_mark;
  logic [255:0] walk_mark;
  logic [255:0] keep_mark;
  logic [2:0]   wave_modes;

  assign sweep_start = arrive && beat_restart;
  assign keep = marked_q[beat_step] || (win_valid && (win_step == beat_step));
  assign wave_modes = 3'b001 << win_mode;
  assign wave_mark = 256'(win_valid) << win_step;
  assign walk_mark = 256'(1'b1) << sweep_slot_q;
  assign keep_mark = 256'(keep) << beat_step;
  assign walk_marked = marked_q[sweep_slot_q];
  assign wave_at_walk = win_valid && (win_step == sweep_slot_q);

  // A wave in the restart beat's cycle opens its slot unless it is of step r, whose slot is kept
  assign wave_opens = win_valid && (sweep_start ? (win_step != beat_step) : (sweep_q && !marked_q[win_step]));

  assign sweep_write = sweep_q && !sweep_start && !walk_marked && !win_valid && !read_now;
  assign sweep_advance = sweep_q && !sweep_start && (walk_marked || wave_at_walk || sweep_write);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_q <= 1'b0;
      sweep_slot_q <= '0;
      sweep_end_q <= '0;
    end else if (sweep_start) begin
      sweep_q <= 1'b1;
      sweep_slot_q <= beat_step;
      sweep_end_q <= beat_step;
    end else if (sweep_advance) begin
      sweep_slot_q <= sweep_slot_q + 8'd1;
      if (sweep_slot_q + 8'd1 == sweep_end_q) begin
        sweep_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      marked_q <= '0;
    end else if (sweep_start) begin
      marked_q <= keep_mark | wave_mark;
    end else if (beat && !sweep_q) begin
      marked_q <= wave_mark;
    end else begin
      marked_q <= marked_q | wave_mark | ({256{sweep_write}} & walk_mark);
    end
  end

  // Write a wave beat under its mode's mask, with zeros in the other modes where it opens a slot of the walk
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic [2:0]  mask_modes;
  logic [7:0]  address;
  logic [63:0] rdata_raw;

  assign mask_modes = (win_valid && !wave_opens) ? wave_modes : 3'b111;

  assign write_data = {1'b0, {21{win_valid && (win_mode == 2'd2)}} & win_data,
                       {21{win_valid && (win_mode == 2'd1)}} & win_data, {21{win_valid && (win_mode == 2'd0)}} & win_data};
  assign write_mask = {1'b0, {21{mask_modes[2]}}, {21{mask_modes[1]}}, {21{mask_modes[0]}}};
  assign address = win_valid ? win_step : read_now ? read_slot : sweep_slot_q;

  fdlm_sram_256x64 u_hist (
    .clk     (core_clk),
    .read    (read_now),
    .write   (win_valid || sweep_write),
    .address (address),
    .wdata   (write_data),
    .mask    (write_mask),
    .rdata   (rdata_raw)
  );

  // Register the read beside the memory
  logic        read_q;
  logic [62:0] read_data_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read_now;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_q) begin
      read_data_q <= rdata_raw[62:0];
    end
  end

  logic [20:0] sample;

  assign sample = mask_q ? read_data_q[21 * mode_q +: 21] : 21'd0;

  // Keep the older sample of each mode, which is the newer one of the step before
  logic [2:0][20:0] older_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      older_q <= '0;
    end else if ((phase_q == OLDER) && data_ready) begin
      older_q[mode_q] <= sample;
    end else if ((phase_q == HOLD) && (count_q == 7'd1)) begin
      older_q[mode_q] <= sample;
    end
  end

  // Register each pair of samples in the history band, so that only registers drive the corridors to the direct unit
  // The mode's selection of a memory word and of an older sample stays beside the memory, and the direct unit takes
  // the pair a cycle later than the read.
  logic        pair_valid_q;
  logic [1:0]  pair_mode_q;
  logic [20:0] pair_newer_q;
  logic [20:0] pair_older_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid_q <= 1'b0;
    end else begin
      pair_valid_q <= (phase_q == NEWER) && data_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    if ((phase_q == NEWER) && data_ready) begin
      pair_mode_q <= mode_q;
      pair_newer_q <= sample;
      pair_older_q <= older_q[mode_q];
    end
  end

  assign sample_valid = pair_valid_q;
  assign sample_mode = pair_mode_q;
  assign newer = pair_newer_q;
  assign older = pair_older_q;

endmodule
