// Five-lane partition testbench

`timescale 1ns / 1ps

module fdlm_part_tb #(
  parameter int LANES = 5
);

  // Command operations
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_BAD = 8'h03;
  localparam logic [7:0] OP_READ_EITHER = 8'h04;
  localparam logic [7:0] OP_BEAT = 8'h10;
  localparam logic [7:0] OP_EXPECT = 8'h11;
  localparam logic [7:0] OP_WAVE = 8'h12;
  localparam logic [7:0] OP_PACE = 8'h20;
  localparam logic [7:0] OP_WAIT = 8'h21;
  localparam logic [7:0] OP_DRAIN = 8'h22;
  localparam logic [7:0] OP_CORE_RESET = 8'h30;
  localparam logic [7:0] OP_FABRIC_RESET = 8'h31;
  localparam logic [7:0] OP_IOUT_STALL = 8'h32;
  localparam logic [7:0] OP_CORE_HOLD = 8'h33;
  localparam logic [7:0] OP_MARK = 8'h40;
  localparam logic [7:0] OP_END = 8'hFF;

  // Bounds
  localparam int ENTRIES_PER_LANE = 42;
  localparam int FILTERS = 24;
  localparam int STEP_LIMIT = 262;
  localparam int CFG_LIMIT = 200;
  localparam int DRAIN_LIMIT = 4000;
  localparam int QUIET_CYCLES = 300;

  // Register map of end 0
  localparam logic [15:0] ENABLE_ADDRESS = 16'h0004;
  localparam logic [15:0] PARTNER_ADDRESS = 16'h0008;
  localparam logic [15:0] WINDOW_ADDRESS = 16'h1000;
  localparam int COEF_END = 'h800;
  localparam int COUNT_OFFSET = 'h900;
  localparam int PSTATUS_OFFSET = 'hE00;

  // Bench settings
  // The case file comes from +case=NAME (tests/cases/NAME.hex), lanes5 by default
  string CASE_FILE = "tests/cases/lanes5.hex";
  localparam int COMMAND_DEPTH = 65536;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int WAVE_DELAY = 3;
  localparam real SAMPLE_DELAY = 0.001;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;
  logic vin_valid = 1'b0;
  logic [7:0] vin_step = '0;
  logic vin_restart = 1'b0;
  logic [71:0] vin_data = '0;
  logic vin_credit;
  logic iout_valid;
  logic [71:0] iout_data;
  logic wout_valid;
  logic [1:0] wout_mode;
  logic [7:0] wout_step;
  logic [20:0] wout_data;
  logic win_valid = 1'b0;
  logic [1:0] win_mode = '0;
  logic [7:0] win_step = '0;
  logic [20:0] win_data = '0;
  logic cfg_valid = 1'b0;
  logic cfg_write = 1'b0;
  logic [9:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  fdlm_part #(
    .LANES (LANES)
  ) dut (
    .core_clk (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en (scan_en),
    .test_mode (test_mode),
    .scan_in (scan_in),
    .scan_out (scan_out),
    .vin_valid (vin_valid),
    .vin_step (vin_step),
    .vin_restart (vin_restart),
    .vin_data (vin_data),
    .vin_credit (vin_credit),
    .iout_valid (iout_valid),
    .iout_data (iout_data),
    .wout_valid (wout_valid),
    .wout_mode (wout_mode),
    .wout_step (wout_step),
    .wout_data (wout_data),
    .win_valid (win_valid),
    .win_mode (win_mode),
    .win_step (win_step),
    .win_data (win_data),
    .cfg_valid (cfg_valid),
    .cfg_write (cfg_write),
    .cfg_addr (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack (cfg_ack),
    .cfg_rdata (cfg_rdata)
  );

  typedef struct {
    logic [71:0] data;
    int index;
  } expected_current_t;

  expected_current_t expected[$];
  logic [127:0] commands [COMMAND_DEPTH];
  real core_period = 7.407;
  int core_cycle = 0;
  int deadline = 4 * WATCHDOG_CYCLES;
  int index = 0;
  bit failed = 1'b0;
  bit busy = 1'b0;
  int beat_edge = 0;
  int credits = 1;
  bit pending_enable = 1'b1;
  bit active_enable = 1'b0;
  logic [1:0] pending_partner = '0;
  logic [1:0] active_partner = '0;
  bit restart_due = 1'b0;
  logic [7:0] step = '0;
  int counts [LANES][FILTERS];
  int lanes_read = 0;
  int most_entries = 0;
  int longest_step = 0;
  int worst_latency = 0;
  int busy_reads = 0;
  int skipped = 0;
  int beats = 0;
  int currents = 0;
  int pace_mark = 0;
  bit pace_started = 1'b0;
  logic [31:0] wave_line [WAVE_DELAY];
  logic [31:0] wave_in = '0;
  logic [31:0] wave_with_beat = '0;
  int waves_sent = 0;

  task automatic finish(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("cycle %0d: FAIL: %s", core_cycle, reason);
      $display("0 passed, 1 failed");
      $finish;
    end
  endtask

  task automatic note(input string text);
    $display("cycle %0d: %s", core_cycle, text);
  endtask

  // Core clock
  initial begin : core_clock_source
    real high_time;
    high_time = $floor(core_period * 500.0) / 1000.0;
    forever begin
      #(core_period - high_time);
      core_clk = 1'b1;
      #(high_time);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
  end

  // Watchdog
  always @(posedge core_clk) begin
    if (core_cycle > deadline) begin
      finish($sformatf("watchdog: command %0d (op %02h) has not finished", index, commands[index][127:120]));
    end
  end

  // Forget what a reset clears
  // End 0 starts out enabled and as its own partner, as after the top's ENABLE and PARTNER writes, so its first
  // beat carries a restart.
  task automatic clear_state();
    expected.delete();
    credits = 1;
    busy = 1'b0;
    pending_enable = 1'b1;
    active_enable = 1'b0;
    pending_partner = '0;
    active_partner = '0;
    restart_due = 1'b0;
    step = '0;
    wave_in = '0;
    wave_with_beat = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int filter = 0; filter < FILTERS; filter++) begin
        counts[lane][filter] = 0;
      end
    end
  endtask

  function automatic int configured_entries();
    int total;
    total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      int sum;
      sum = 0;
      for (int filter = 0; filter < FILTERS; filter++) begin
        sum += counts[lane][filter];
      end
      total += (sum > ENTRIES_PER_LANE) ? ENTRIES_PER_LANE : sum;
    end
    return total;
  endfunction

  // One register request, from a falling edge
  task automatic cfg_access(input bit write, input int offset, input logic [31:0] data, output logic [31:0] read_data);
    int start;
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = 10'(offset >> 2);
    cfg_wdata = write ? data : $urandom;
    @(negedge core_clk);
    cfg_valid = 1'b0;
    cfg_write = 1'($urandom);
    cfg_addr = 10'($urandom);
    cfg_wdata = $urandom;
    start = core_cycle;
    while (cfg_ack !== 1'b1) begin
      if (core_cycle - start > CFG_LIMIT) begin
        finish($sformatf("command %0d: no cfg_ack within %0d cycles for offset %03h", index, CFG_LIMIT, offset));
      end
      @(negedge core_clk);
    end
    read_data = cfg_rdata;
    @(negedge core_clk);
  endtask

  // Register commands, mapped to end 0's window
  task automatic play_register(input logic [127:0] command);
    logic [15:0] address;
    logic [31:0] data;
    int offset;
    bit write;
    address = command[111:96];
    write = command[127:120] == OP_WRITE;
    offset = int'(address) - int'(WINDOW_ADDRESS);

    // Top registers that shape the beats
    if (write && address == ENABLE_ADDRESS) begin
      pending_enable = command[0];
      return;
    end
    if (write && address == PARTNER_ADDRESS) begin
      pending_partner = command[1:0];
      return;
    end
    if (offset < 0 || offset >= 'h1000 || command[127:120] == OP_BAD) begin
      skipped++;
      return;
    end

    if (!write && offset < COEF_END && busy) begin
      busy_reads++;
    end
    cfg_access(write, offset, command[31:0], data);
    if (write && offset >= COUNT_OFFSET && offset < COUNT_OFFSET + 128 * LANES && offset[6:2] < FILTERS) begin
      counts[(offset - COUNT_OFFSET) / 128][offset[6:2]] = int'(command[5:0]);
    end
    if (!write && offset == PSTATUS_OFFSET) begin
      lanes_read = int'(data[3:0]);
    end
    if (command[127:120] == OP_READ && (data & command[95:64]) !== (command[31:0] & command[95:64])) begin
      finish($sformatf("command %0d: offset %03h expected %08h under mask %08h, got %08h",
                       index, offset, command[31:0], command[95:64], data));
    end
    if (command[127:120] == OP_READ_EITHER && data !== command[31:0] && data !== command[63:32]) begin
      finish($sformatf("command %0d: offset %03h expected %08h or %08h, got %08h",
                       index, offset, command[31:0], command[63:32], data));
    end
  endtask

  // Send a beat of end 0 once the partition holds the credit
  task automatic play_beat(input logic [127:0] command);
    bit first;
    first = command[116];
    if (first) begin
      step = step + 8'd1;
      if ((pending_enable && !active_enable) || pending_partner != active_partner) begin
        restart_due = 1'b1;
      end
      active_enable = pending_enable;
      active_partner = pending_partner;
    end
    if (command[113:112] != 2'd0 || !active_enable) begin
      skipped++;
      return;
    end
    while (credits == 0) begin
      @(negedge core_clk);
    end
    if (configured_entries() > most_entries) begin
      most_entries = configured_entries();
    end
    vin_valid = 1'b1;
    vin_step = step;
    vin_restart = restart_due;
    vin_data = command[71:0];
    if (wave_with_beat[31]) begin
      present_wave(wave_with_beat);
      wave_with_beat = '0;
    end
    @(negedge core_clk);
    wave_in = '0;
    credits--;
    busy = 1'b1;
    beat_edge = core_cycle;
    restart_due = 1'b0;
    beats++;
    vin_valid = 1'b0;
    vin_step = 8'($urandom);
    vin_restart = 1'($urandom);
    vin_data = {8'($urandom), $urandom, $urandom};
  endtask

  // Present a wave of another partner at the wave input for one cycle
  task automatic present_wave(input logic [31:0] wave);
    if (active_partner == 2'd0) begin
      finish($sformatf("command %0d: a wave command while end 0 is its own partner", index));
    end
    wave_in = wave;
    waves_sent++;
  endtask

  task automatic play_wave(input logic [127:0] command);
    logic [31:0] wave;
    wave = {1'b1, command[113:112], command[103:96], command[20:0]};
    if (command[116]) begin
      wave_with_beat = wave;
      return;
    end
    present_wave(wave);
    @(negedge core_clk);
    wave_in = '0;
  endtask

  task automatic drain();
    int start;
    start = core_cycle;
    while (expected.size() > 0 || credits == 0) begin
      if (core_cycle - start >= DRAIN_LIMIT) begin
        finish($sformatf("command %0d: %0d currents missing or the credit not back after %0d cycles",
                         index, expected.size(), DRAIN_LIMIT));
      end
      @(negedge core_clk);
    end
    repeat (QUIET_CYCLES) begin
      @(negedge core_clk);
    end
  endtask

  // Partition outputs: credit, currents and the wave loop
  initial begin : partition_port
    int latency;
    for (int stage = 0; stage < WAVE_DELAY; stage++) begin
      wave_line[stage] = '0;
    end
    forever begin
      @(negedge core_clk);
      #(SAMPLE_DELAY);

      // Deliver end 0's own waves back to it while it is its own partner, else the waves of the command file
      {win_valid, win_mode, win_step, win_data} = (active_partner == 2'd0) ? wave_line[WAVE_DELAY - 1][31:0] : wave_in;
      for (int stage = WAVE_DELAY - 1; stage > 0; stage--) begin
        wave_line[stage] = wave_line[stage - 1];
      end
      wave_line[0] = {wout_valid && core_rst_n, wout_mode, wout_step, wout_data};

      if (!core_rst_n) begin
        if (vin_credit !== 1'b0 || iout_valid !== 1'b0 || wout_valid !== 1'b0 || cfg_ack !== 1'b0) begin
          finish("a strobe is active during reset");
        end
        continue;
      end
      if (vin_credit) begin
        if (!busy) begin
          finish("vin_credit with no beat in the partition");
        end
        if (core_cycle - beat_edge > longest_step) begin
          longest_step = core_cycle - beat_edge;
        end
        if (core_cycle - beat_edge > STEP_LIMIT) begin
          finish($sformatf("step took %0d cycles from beat to credit, above %0d", core_cycle - beat_edge, STEP_LIMIT));
        end
        credits++;
        busy = 1'b0;
      end
      if (iout_valid) begin
        expected_current_t front;
        if (expected.size() == 0) begin
          finish($sformatf("current %018h with none expected", iout_data));
        end else begin
          front = expected.pop_front();
          if (front.data !== iout_data) begin
            finish($sformatf("command %0d: expected %018h, got %018h", front.index, front.data, iout_data));
          end
          latency = core_cycle - beat_edge;
          if (latency > worst_latency) begin
            worst_latency = latency;
          end
          currents++;
        end
      end
    end
  end

  // Command player
  initial begin : player
    int length;
    string case_name;
    for (int entry = 0; entry < COMMAND_DEPTH; entry++) begin
      commands[entry] = '0;
    end
    clear_state();

    // Read the command file
    if ($value$plusargs("case=%s", case_name)) begin
      CASE_FILE = {"tests/cases/", case_name, ".hex"};
    end
    $readmemh(CASE_FILE, commands);
    length = 0;
    while (length < COMMAND_DEPTH && commands[length][127:120] != OP_END) begin
      length++;
    end
    if (commands[0] == '0) begin
      finish($sformatf("no commands read from %s", CASE_FILE));
    end else if (length == COMMAND_DEPTH) begin
      finish($sformatf("%s has no END command", CASE_FILE));
    end else begin
      note($sformatf("%0d commands from %s, LANES = %0d", length + 1, CASE_FILE, LANES));
      play(length);
    end
  end

  // Reset, then run the commands in order
  task automatic play(input int length);
    logic [127:0] command;
    #1;
    core_rst_n = 1'b0;
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    note("reset released");

    for (index = 0; index <= length && !failed; index++) begin
      command = commands[index];
      deadline = core_cycle + WATCHDOG_CYCLES;
      if (command[127:120] inside {OP_PACE, OP_WAIT}) begin
        deadline += int'(command[31:0]);
      end
      case (command[127:120])
        OP_WRITE, OP_READ, OP_BAD, OP_READ_EITHER: begin
          play_register(command);
        end
        OP_BEAT: begin
          play_beat(command);
        end
        OP_EXPECT: begin
          if (command[113:112] != 2'd0) begin
            finish($sformatf("command %0d expects a current of end %0d, which this bench does not hold",
                             index, command[113:112]));
          end
          expected.push_back('{data: command[71:0], index: index});
        end
        OP_WAVE: begin
          play_wave(command);
        end
        OP_PACE: begin
          if (pace_started) begin
            while (core_cycle < pace_mark + int'(command[31:0])) begin
              @(negedge core_clk);
            end
          end
          pace_started = 1'b1;
          pace_mark = core_cycle;
        end
        OP_WAIT: begin
          repeat (command[31:0]) @(negedge core_clk);
        end
        OP_DRAIN: begin
          note($sformatf("draining %0d expected currents", expected.size()));
          drain();
        end
        OP_CORE_RESET, OP_CORE_HOLD: begin
          note($sformatf("reset %s", command[127:120] == OP_CORE_RESET ? "pulse" : (command[0] ? "released" : "held")));
          core_rst_n = (command[127:120] == OP_CORE_HOLD) && command[0];
          if (!core_rst_n) begin
            clear_state();
          end
          if (command[127:120] == OP_CORE_RESET) begin
            repeat (command[31:0]) @(negedge core_clk);
            core_rst_n = 1'b1;
          end
        end
        OP_FABRIC_RESET, OP_IOUT_STALL: begin
          skipped++;
        end
        OP_MARK: begin
          note($sformatf("mark %0d, %0d entries configured", command[7:0], configured_entries()));
        end
        OP_END: begin
          note("end of commands");
          drain();
          finish_run();
        end
        default: begin
          finish($sformatf("command %0d has the unknown operation %02h", index, command[127:120]));
        end
      endcase
    end
  endtask

  // Capacity, step time and busy reads
  task automatic finish_run();
    note($sformatf("%0d beats, %0d currents checked, longest step %0d cycles, worst partition latency %0d cycles",
                   beats, currents, longest_step, worst_latency));
    note($sformatf("%0d coefficient reads while a pass ran, %0d commands with no meaning at this level", busy_reads, skipped));
    note($sformatf("%0d waves of another partner presented", waves_sent));
    if (lanes_read != LANES) begin
      finish($sformatf("PSTATUS read %0d lanes, expected %0d", lanes_read, LANES));
    end else if (most_entries != ENTRIES_PER_LANE * LANES) begin
      finish($sformatf("at most %0d entries were configured, not the full %0d", most_entries, ENTRIES_PER_LANE * LANES));
    end else if (beats == 0 || currents == 0) begin
      finish("no beat or current was checked");
    end else if (busy_reads == 0) begin
      finish("no coefficient was read while a pass ran");
    end else if (waves_sent == 0) begin
      finish("no wave of another partner was presented");
    end
    if (failed) begin
      return;
    end
    $display("1 passed, 0 failed");
    $finish;
  endtask

endmodule
