// Arbelos-FDLM top-level testbench

`timescale 1ns / 1ps

module fdlm_tb;

  // Command operations
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_BAD = 8'h03;
  localparam logic [7:0] OP_READ_EITHER = 8'h04;
  localparam logic [7:0] OP_BEAT = 8'h10;
  localparam logic [7:0] OP_EXPECT = 8'h11;
  localparam logic [7:0] OP_PACE = 8'h20;
  localparam logic [7:0] OP_WAIT = 8'h21;
  localparam logic [7:0] OP_DRAIN = 8'h22;
  localparam logic [7:0] OP_CORE_RESET = 8'h30;
  localparam logic [7:0] OP_FABRIC_RESET = 8'h31;
  localparam logic [7:0] OP_IOUT_STALL = 8'h32;
  localparam logic [7:0] OP_CORE_HOLD = 8'h33;
  localparam logic [7:0] OP_MARK = 8'h40;
  localparam logic [7:0] OP_END = 8'hFF;

  // Bounds of the interface
  localparam int LATENCY_LIMIT = 32;
  localparam int ENTRIES_PER_LANE = 42;
  localparam int MOST_LANES = 5;
  localparam int FILTERS = 24;
  localparam int DRAIN_LIMIT = 4000;
  localparam int QUIET_CYCLES = 300;
  localparam int RETRY_LIMIT = 16;

  // Register map
  localparam logic [15:0] ENABLE_ADDRESS = 16'h0004;
  localparam logic [15:0] COUNT_ADDRESS = 16'h1900;
  localparam logic [15:0] PSTATUS_ADDRESS = 16'h1E00;

  // AHB-Lite encodings
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD = 3'b010;
  localparam logic [2:0] HBURST_SINGLE = 3'b000;

  // Bench settings
  localparam int COMMAND_DEPTH = 65536;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int PROGRESS_BEATS = 500;
  localparam int PROGRESS_ACCESSES = 500;
  localparam int RESET_CYCLES = 12;
  localparam real HCLK_PERIOD = 10.0;
  localparam real SAMPLE_DELAY = 0.001;

  // Start hclk at an offset unrelated to the core clock, so that the edges of the
  // two clocks drift through every phase during a run.
  localparam real HCLK_OFFSET = 3.1416;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b1;
  logic hresetn = 1'b1;

  // Solver link
  logic vin_valid = 1'b0;
  logic vin_ready;
  logic [1:0] vin_end = 2'd0;
  logic vin_first = 1'b0;
  logic [71:0] vin_data = '0;
  logic iout_valid;
  logic iout_ready = 1'b1;
  logic [1:0] iout_end;
  logic [71:0] iout_data;

  // Register bus
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = HTRANS_IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = HSIZE_WORD;
  logic [2:0] ahb_hburst = HBURST_SINGLE;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  // Test ports
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [18:0] scan_in = '0;
  logic [18:0] scan_out;

  // The only slave on the bus drives its own hready
  assign ahb_hready = ahb_hreadyout;

  fdlm dut (
    .vin_valid (vin_valid),
    .vin_ready (vin_ready),
    .vin_end (vin_end),
    .vin_first (vin_first),
    .vin_data (vin_data),
    .iout_valid (iout_valid),
    .iout_ready (iout_ready),
    .iout_end (iout_end),
    .iout_data (iout_data),
    .ahb_hsel (ahb_hsel),
    .ahb_haddr (ahb_haddr),
    .ahb_htrans (ahb_htrans),
    .ahb_hwrite (ahb_hwrite),
    .ahb_hsize (ahb_hsize),
    .ahb_hburst (ahb_hburst),
    .ahb_hprot (ahb_hprot),
    .ahb_hwdata (ahb_hwdata),
    .ahb_hready (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp (ahb_hresp),
    .ahb_hrdata (ahb_hrdata),
    .core_clk (core_clk),
    .core_rst_n (core_rst_n),
    .hclk (hclk),
    .hresetn (hresetn),
    .scan_en (scan_en),
    .test_mode (test_mode),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // Expected currents and voltage beats in flight
  typedef struct {
    logic [1:0] line_end;
    logic [71:0] data;
    int index;
  } expected_current_t;

  typedef struct {
    logic [1:0] line_end;
    int taken;
    bit paced;
    int index;
  } beat_record_t;

  expected_current_t expected[$];
  beat_record_t in_flight[$];

  // Shared state
  logic [127:0] commands [COMMAND_DEPTH];
  real core_period = 7.407;
  int core_cycle = 0;
  int deadline = 4 * WATCHDOG_CYCLES;
  int index = 0;
  bit failed = 1'b0;
  bit ahb_busy = 1'b0;
  bit retry_allowed = 1'b1;
  bit tracking = 1'b1;
  bit paced_window = 1'b0;
  bit saturated_window = 1'b0;
  bit paced_opened = 1'b0;
  bit saturated_opened = 1'b0;
  logic [3:0] pending_enable = '0;
  logic [3:0] active_enable = '0;
  int counts [MOST_LANES][FILTERS];
  int last_taken [4];
  int lanes = 0;
  bit lanes_known = 1'b0;
  int poles = 0;
  int step_cycles = 0;
  int worst_latency = 0;
  int paced_measured = 0;
  int stalled_skipped = 0;
  int beats_taken = 0;
  int currents_checked = 0;
  int register_accesses = 0;
  int retries = 0;
  int stall_until = 0;
  int last_stall_edge = -1;
  int pace_mark = 0;
  bit pace_started = 1'b0;
  bit offered = 1'b0;
  logic [1:0] offered_end = '0;
  logic [71:0] offered_data = '0;

  // Report a mismatch and end the run
  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("cycle %0d: %s", core_cycle, reason);
      $display("BENCH FAIL: %s", reason);
      $error("%s", reason);
      $finish;
    end
  endtask

  task automatic note(input string text);
    $display("cycle %0d: %s", core_cycle, text);
  endtask

  // Core clock from +period_ns
  initial begin : core_clock_source
    real high_time;
    void'($value$plusargs("period_ns=%f", core_period));
    high_time = $floor(core_period * 500.0) / 1000.0;
    forever begin
      #(core_period - high_time);
      core_clk = 1'b1;
      #(high_time);
      core_clk = 1'b0;
    end
  end

  // Fabric clock
  initial begin : fabric_clock_source
    #(HCLK_OFFSET);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // Count core edges
  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
  end

  // Watchdog
  always @(posedge core_clk) begin
    if (core_cycle > deadline) begin
      fail($sformatf("watchdog: command %0d (op %02h) has not finished", index, commands[index][127:120]));
    end
  end

  // Drive idle fields with noise so that the block must look at valid
  task automatic idle_solver();
    vin_valid = 1'b0;
    vin_first = 1'($urandom);
    vin_end = 2'($urandom);
    vin_data = {8'($urandom), $urandom, $urandom};
  endtask

  task automatic idle_fabric();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'($urandom);
    ahb_haddr = 16'($urandom);
    ahb_hwrite = 1'($urandom);
    ahb_hsize = 3'($urandom);
    ahb_hburst = 3'($urandom);
    ahb_hprot = 4'($urandom);
    ahb_hwdata = $urandom;
  endtask

  // Step to the next falling edge of a clock unless already there
  bit at_core_edge = 1'b0;
  bit at_fabric_edge = 1'b0;

  task automatic align_core();
    if (!at_core_edge) begin
      @(negedge core_clk);
    end
    at_core_edge = 1'b1;
    at_fabric_edge = 1'b0;
  endtask

  task automatic align_fabric();
    if (!at_fabric_edge) begin
      @(negedge hclk);
    end
    at_fabric_edge = 1'b1;
    at_core_edge = 1'b0;
  endtask

  // One AHB-Lite single transfer, started at a falling edge of hclk
  task automatic ahb_transfer(input bit write, input logic [2:0] size, input logic [15:0] address,
                              input logic [31:0] write_data, output bit error, output logic [31:0] read_data);
    ahb_busy = 1'b1;
    error = 1'b0;
    read_data = '0;

    // Address phase, taken at the next rising edge since the bus is idle
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = HBURST_SINGLE;
    ahb_hprot = 4'($urandom);
    @(negedge hclk);

    // Data phase, with an IDLE transfer behind it
    ahb_htrans = HTRANS_IDLE;
    ahb_haddr = 16'($urandom);
    ahb_hwrite = 1'($urandom);
    ahb_hsize = 3'($urandom);
    ahb_hwdata = write ? write_data : $urandom;
    forever begin
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        fail($sformatf("hreadyout or hresp unknown in the data phase at address %04h", address));
      end
      if (ahb_hreadyout && ahb_hresp) begin
        fail($sformatf("one-cycle ERROR response at address %04h", address));
      end
      if (ahb_hreadyout) begin
        read_data = ahb_hrdata;
        break;
      end
      if (ahb_hresp) begin
        @(negedge hclk);
        if (!(ahb_hreadyout && ahb_hresp)) begin
          fail($sformatf("ERROR response at address %04h lacks its second cycle", address));
        end
        error = 1'b1;
        break;
      end
      @(negedge hclk);
    end

    // The data phase ends at the next rising edge
    @(negedge hclk);
    idle_fabric();
    ahb_busy = 1'b0;
    at_fabric_edge = 1'b1;
    at_core_edge = 1'b0;
  endtask

  // Repeat an access that the core side refuses while it leaves reset
  task automatic checked_access(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                                output logic [31:0] read_data);
    bit error;
    int attempts;
    attempts = 0;
    align_fabric();
    forever begin
      ahb_transfer(write, HSIZE_WORD, address, write_data, error, read_data);
      if (!error) begin
        break;
      end
      if (!retry_allowed || attempts == RETRY_LIMIT) begin
        fail($sformatf("command %0d: ERROR where OKAY was expected, %s %04h after %0d repeats",
                       index, write ? "write" : "read", address, attempts));
      end
      attempts++;
      retries++;
    end
    retry_allowed = 1'b0;
    count_access();
    if (!write && $isunknown(read_data)) begin
      fail($sformatf("command %0d: read data of %04h unknown", index, address));
    end
  endtask

  // Follow the writes that the figures and the latency check depend on
  task automatic track_write(input logic [15:0] address, input logic [31:0] data);
    int offset;
    if (address == ENABLE_ADDRESS) begin
      pending_enable = data[3:0];
    end
    offset = int'(address) - int'(COUNT_ADDRESS);
    if (offset >= 0 && offset < 128 * MOST_LANES && offset[6:2] < FILTERS) begin
      counts[offset / 128][offset[6:2]] = int'(data[5:0]);
    end
  endtask

  function automatic int configured_entries();
    int total;
    total = 0;
    for (int lane = 0; lane < lanes && lane < MOST_LANES; lane++) begin
      int sum;
      sum = 0;
      for (int filter = 0; filter < FILTERS; filter++) begin
        sum += counts[lane][filter];
      end
      total += (sum > ENTRIES_PER_LANE) ? ENTRIES_PER_LANE : sum;
    end
    return total;
  endfunction

  // Forget what a core reset clears
  task automatic clear_core_state();
    expected.delete();
    in_flight.delete();
    pending_enable = '0;
    active_enable = '0;
    tracking = 1'b1;
    for (int lane = 0; lane < MOST_LANES; lane++) begin
      for (int filter = 0; filter < FILTERS; filter++) begin
        counts[lane][filter] = 0;
      end
    end
  endtask

  // Read the lane count of partition 0 once it is configured
  task automatic read_lanes();
    logic [31:0] data;
    if (lanes_known || !core_rst_n) begin
      return;
    end
    checked_access(1'b0, PSTATUS_ADDRESS, '0, data);
    lanes = int'(data[3:0]);
    lanes_known = 1'b1;
    note($sformatf("PSTATUS of partition 0 reads %0d lanes", lanes));
  endtask

  // Register commands
  task automatic play_register(input logic [127:0] command);
    logic [15:0] address;
    logic [31:0] data;
    bit error;
    address = command[111:96];
    case (command[127:120])
      OP_WRITE: begin
        checked_access(1'b1, address, command[31:0], data);
        track_write(address, command[31:0]);
      end
      OP_READ: begin
        checked_access(1'b0, address, '0, data);
        if ((data & command[95:64]) !== (command[31:0] & command[95:64])) begin
          fail($sformatf("command %0d: read %04h expected %08h under mask %08h, got %08h",
                         index, address, command[31:0], command[95:64], data));
        end
      end
      OP_READ_EITHER: begin
        checked_access(1'b0, address, '0, data);
        if (data !== command[31:0] && data !== command[63:32]) begin
          fail($sformatf("command %0d: read %04h expected %08h or %08h, got %08h",
                         index, address, command[31:0], command[63:32], data));
        end
      end
      OP_BAD: begin
        align_fabric();
        ahb_transfer(command[116], command[114:112], address, $urandom, error, data);
        if (!error) begin
          fail($sformatf("command %0d: OKAY where ERROR was expected, %s of size %0d at %04h",
                         index, command[116] ? "write" : "read", command[114:112], address));
        end
        count_access();
      end
    endcase
  endtask

  task automatic count_access();
    register_accesses++;
    if (register_accesses % PROGRESS_ACCESSES == 0) begin
      note($sformatf("%0d register accesses done", register_accesses));
    end
  endtask

  // Offer a voltage beat and hold it until it is taken
  task automatic play_beat(input logic [127:0] command);
    logic [1:0] line_end;
    bit first;
    int taken;
    line_end = command[113:112];
    first = command[116];
    read_lanes();
    align_core();
    vin_valid = 1'b1;
    vin_first = first;
    vin_end = line_end;
    vin_data = command[71:0];
    while (vin_ready !== 1'b1) begin
      @(negedge core_clk);
    end
    taken = core_cycle + 1;

    // Follow the step and the active ends
    if (first) begin
      active_enable = pending_enable;
    end
    if (tracking && active_enable[line_end]) begin
      in_flight.push_back('{line_end: line_end, taken: taken, paced: paced_window, index: index});
    end
    if (saturated_window) begin
      if (last_taken[line_end] >= 0 && taken - last_taken[line_end] > step_cycles) begin
        step_cycles = taken - last_taken[line_end];
      end
      last_taken[line_end] = taken;
    end
    beats_taken++;
    if (beats_taken % PROGRESS_BEATS == 0) begin
      note($sformatf("%0d beats taken, %0d currents checked", beats_taken, currents_checked));
    end

    @(negedge core_clk);
    idle_solver();
  endtask

  // Wait for every expected current, then for a quiet spell
  task automatic drain();
    int start;
    align_core();
    start = core_cycle;
    while (expected.size() > 0) begin
      if (core_cycle - start >= DRAIN_LIMIT) begin
        fail($sformatf("command %0d: %0d currents still missing after %0d cycles, the next expected from command %0d",
                       index, expected.size(), DRAIN_LIMIT, expected[0].index));
      end
      @(negedge core_clk);
    end
    repeat (QUIET_CYCLES) begin
      @(negedge core_clk);
      if (iout_valid) begin
        fail($sformatf("command %0d: current of end %0d offered after the drain with none expected", index, iout_end));
      end
    end
    if (tracking && in_flight.size() > 0) begin
      fail($sformatf("command %0d: the voltage beat of command %0d returned no current", index, in_flight[0].index));
    end
  endtask

  // Pulse hresetn, optionally into the data phase of a transfer
  task automatic fabric_reset(input logic [127:0] command);
    align_fabric();
    if (command[112]) begin
      ahb_busy = 1'b1;
      ahb_hsel = 1'b1;
      ahb_htrans = HTRANS_NONSEQ;
      ahb_haddr = command[111:96];
      ahb_hwrite = command[113];
      ahb_hsize = HSIZE_WORD;
      ahb_hburst = HBURST_SINGLE;
      @(negedge hclk);
      ahb_htrans = HTRANS_IDLE;
      ahb_hwdata = command[95:64];

      // Assert four cycles into the data phase, once the request is on the core side
      repeat (4) @(negedge hclk);

      // Stop following the active ends after an aborted ENABLE write, since it may or may not have landed.
      if (command[113] && command[111:96] == ENABLE_ADDRESS) begin
        tracking = 1'b0;
        in_flight.delete();
      end
    end
    note($sformatf("fabric reset for %0d hclk cycles%s", command[31:0], command[112] ? ", aborting a transfer" : ""));
    hresetn = 1'b0;
    idle_fabric();
    ahb_busy = 1'b0;
    repeat (command[31:0]) @(negedge hclk);
    hresetn = 1'b1;
    retry_allowed = 1'b1;
  endtask

  // Command player
  initial begin : player
    string test_name;
    string path;
    string problem;
    int length;

    for (int entry = 0; entry < COMMAND_DEPTH; entry++) begin
      commands[entry] = '0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      last_taken[lane] = -1;
    end
    clear_core_state();
    idle_solver();
    idle_fabric();

    // Read the command file
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    path = {"tests/cases/", test_name, ".hex"};
    $readmemh(path, commands);
    problem = command_file_problem(path, length);
    if (test_name == "") begin
      problem = "no +test=NAME given";
    end
    if (problem != "") begin
      fail(problem);
    end else begin
      note($sformatf("test %s: %0d commands from %s, core clock %0.3f ns", test_name, length + 1, path, core_period));
      play(length);
    end
  end

  // Find the END command and reject unknown operations
  function automatic string command_file_problem(input string path, output int length);
    length = 0;
    while (length < COMMAND_DEPTH && commands[length][127:120] != OP_END) begin
      length++;
    end
    if (commands[0] == '0) begin
      return $sformatf("no commands read from %s", path);
    end
    if (length == COMMAND_DEPTH) begin
      return $sformatf("%s has no END command", path);
    end
    for (int entry = 0; entry < length; entry++) begin
      if (!(commands[entry][127:120] inside {OP_WRITE, OP_READ, OP_BAD, OP_READ_EITHER, OP_BEAT, OP_EXPECT, OP_PACE,
                                             OP_WAIT, OP_DRAIN, OP_CORE_RESET, OP_FABRIC_RESET, OP_IOUT_STALL,
                                             OP_CORE_HOLD, OP_MARK})) begin
        return $sformatf("%s: command %0d has the unknown operation %02h", path, entry, commands[entry][127:120]);
      end
    end
    return "";
  endfunction

  // Reset both domains, then run the commands in order
  task automatic play(input int length);
    logic [127:0] command;

    // Assert both resets between clock edges
    #1;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (RESET_CYCLES) @(negedge hclk);
    hresetn = 1'b1;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    at_core_edge = 1'b1;
    note("resets released");

    // Play
    for (index = 0; index <= length; index++) begin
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
          expected.push_back('{line_end: command[113:112], data: command[71:0], index: index});
        end
        OP_PACE: begin
          align_core();
          if (pace_started) begin
            while (core_cycle < pace_mark + int'(command[31:0])) begin
              @(negedge core_clk);
            end
          end
          pace_started = 1'b1;
          pace_mark = core_cycle;
        end
        OP_WAIT: begin
          align_core();
          repeat (command[31:0]) @(negedge core_clk);
        end
        OP_DRAIN: begin
          note($sformatf("draining %0d expected currents", expected.size()));
          drain();
        end
        OP_CORE_RESET: begin
          align_core();
          note($sformatf("core reset for %0d cycles, %0d currents outstanding", command[31:0], expected.size()));
          core_rst_n = 1'b0;
          clear_core_state();
          repeat (command[31:0]) @(negedge core_clk);
          core_rst_n = 1'b1;
          retry_allowed = 1'b1;
        end
        OP_FABRIC_RESET: begin
          fabric_reset(command);
        end
        OP_IOUT_STALL: begin
          align_core();
          note($sformatf("iout_ready held low for %0d cycles", command[31:0]));
          stall_until = core_cycle + int'(command[31:0]);
        end
        OP_CORE_HOLD: begin
          align_core();
          note($sformatf("core reset held at %0d", command[0]));
          core_rst_n = command[0];
          if (command[0]) begin
            retry_allowed = 1'b1;
          end else begin
            clear_core_state();
          end
        end
        OP_MARK: begin
          mark(command[7:0]);
        end
        OP_END: begin
          note("end of commands");
          drain();
          finish_run();
        end
      endcase
    end
  endtask

  // Measurement windows
  task automatic mark(input logic [7:0] which);
    case (which)
      8'd1: begin
        read_lanes();
        paced_window = 1'b1;
        paced_opened = 1'b1;
        poles = configured_entries();
        note("paced window opens");
      end
      8'd2: begin
        paced_window = 1'b0;
        note("paced window closes");
      end
      8'd3: begin
        read_lanes();
        saturated_window = 1'b1;
        saturated_opened = 1'b1;
        poles = configured_entries();
        for (int lane = 0; lane < 4; lane++) begin
          last_taken[lane] = -1;
        end
        note("saturated window opens");
      end
      8'd4: begin
        saturated_window = 1'b0;
        note($sformatf("saturated window closes, longest step %0d cycles", step_cycles));
      end
      default: begin
        fail($sformatf("command %0d: unknown mark %0d", index, which));
      end
    endcase
  endtask

  // Figures and verdict
  task automatic finish_run();
    if (paced_opened && paced_measured == 0) begin
      fail("the paced window measured no latency");
    end else if (saturated_opened && step_cycles == 0) begin
      fail("the saturated window took no two beats of one end");
    end
    if (failed) begin
      return;
    end
    if (!paced_opened && !saturated_opened) begin
      poles = configured_entries();
    end
    note($sformatf("%0d beats taken, %0d currents checked, %0d register accesses, %0d repeated after a reset",
                   beats_taken, currents_checked, register_accesses, retries));
    if (paced_measured > 0) begin
      note($sformatf("worst paced latency %0d cycles over %0d beats", worst_latency, paced_measured));
    end
    if (stalled_skipped > 0) begin
      note($sformatf("%0d paced beats met iout_ready low and were left out of the latency figure", stalled_skipped));
    end
    if (lanes_known) begin
      $display("FIGURE lanes %0d", lanes);
      $display("FIGURE poles %0d", poles);
    end
    if (paced_measured > 0) begin
      $display("FIGURE latency_cycles %0d", worst_latency);
    end
    if (step_cycles > 0) begin
      $display("FIGURE step_cycles %0d", step_cycles);
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // Current port checks

  initial begin : current_port
    forever begin
      @(negedge core_clk);
      #(SAMPLE_DELAY);
      iout_ready = (core_cycle + 1 > stall_until);
      if (!iout_ready) begin
        last_stall_edge = core_cycle + 1;
      end
      if ($isunknown(scan_out)) begin
        fail("scan_out unknown");
      end
      if (!core_rst_n) begin
        offered = 1'b0;
        if (vin_ready !== 1'b0 || iout_valid !== 1'b0) begin
          fail($sformatf("vin_ready %b and iout_valid %b during core reset", vin_ready, iout_valid));
        end
      end else begin
        check_current();
      end
    end
  end

  task automatic check_current();
    if ($isunknown({vin_ready, iout_valid})) begin
      fail("vin_ready or iout_valid unknown");
    end
    if (!iout_valid) begin
      if (offered) begin
        fail($sformatf("current of end %0d withdrawn before it was taken", offered_end));
      end
      return;
    end
    if ($isunknown({iout_end, iout_data})) begin
      fail("current beat with unknown end or data");
    end
    if (!offered) begin
      offered = 1'b1;
      offered_end = iout_end;
      offered_data = iout_data;
      measure_latency();
    end else if (iout_end !== offered_end || iout_data !== offered_data) begin
      fail($sformatf("current of end %0d changed while waiting for iout_ready", offered_end));
    end
    if (iout_ready) begin
      take_current();
      offered = 1'b0;
    end
  endtask

  // Latency from the edge that took the voltage beat to the edge that offers its current
  task automatic measure_latency();
    int latency;
    if (!tracking) begin
      return;
    end
    if (in_flight.size() == 0) begin
      fail($sformatf("current of end %0d offered with no voltage beat of an active end in flight", iout_end));
      return;
    end
    if (in_flight[0].line_end != iout_end) begin
      fail($sformatf("current of end %0d offered, but the oldest beat in flight is of end %0d (command %0d)",
                     iout_end, in_flight[0].line_end, in_flight[0].index));
    end
    latency = core_cycle - in_flight[0].taken;
    if (!in_flight[0].paced) begin
      return;
    end
    if (last_stall_edge >= in_flight[0].taken) begin
      stalled_skipped++;
      return;
    end
    paced_measured++;
    if (latency > worst_latency) begin
      worst_latency = latency;
    end
    if (latency > LATENCY_LIMIT) begin
      fail($sformatf("command %0d: current of end %0d offered %0d cycles after its voltage beat, above %0d",
                     in_flight[0].index, iout_end, latency, LATENCY_LIMIT));
    end
  endtask

  task automatic take_current();
    expected_current_t front;
    if (expected.size() == 0) begin
      fail($sformatf("current of end %0d, data %018h, taken with none expected", iout_end, iout_data));
      return;
    end
    front = expected.pop_front();
    if (front.line_end !== iout_end || front.data !== iout_data) begin
      fail($sformatf("command %0d: expected end %0d data %018h, got end %0d data %018h",
                     front.index, front.line_end, front.data, iout_end, iout_data));
    end
    if (tracking && in_flight.size() > 0) begin
      void'(in_flight.pop_front());
    end
    currents_checked++;
  endtask

  // Register bus outside transfers
  initial begin : fabric_port
    forever begin
      @(negedge hclk);
      #(SAMPLE_DELAY);
      if (!hresetn) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
          fail($sformatf("hreadyout %b and hresp %b while hresetn is asserted", ahb_hreadyout, ahb_hresp));
        end
      end else if (!ahb_busy) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
          fail($sformatf("hreadyout %b and hresp %b with no transfer open", ahb_hreadyout, ahb_hresp));
        end
      end
    end
  end

endmodule
