// Register bus bridge testbench

`timescale 1ns / 1ps

module fdlm_bridge_tb #(
  parameter int CORE_RESETS = 80,
  parameter int FABRIC_RESETS = 40,
  // Wire delay on one crossing of each synchronizer pair, in ns
  parameter real PATH_DELAY = 3.0
);

  // Sweeps
  localparam realtime FABRIC_SPAN = 40.0;
  localparam realtime RESET_HOLD = 15.0;

  // Bounds
  localparam int TRANSFER_LIMIT = 200;
  localparam int LINK_LIMIT = 400;
  localparam int LINK_SETTLE = 20;
  localparam int TRANSFERS = 4 * CORE_RESETS + 2 * FABRIC_RESETS + 8;

  // Core-side read data, marked with the access's serial number
  localparam logic [31:0] READ_MARK = 32'hC0DE_0000;

  typedef enum int {
    OKAY,
    ERROR,
    ABORTED
  } outcome_t;

  // Clocks and resets
  logic hclk = 1'b0;
  logic core_clk = 1'b0;
  logic hresetn = 1'b0;
  logic core_rst_n = 1'b0;

  always #5.0 hclk = !hclk;

  initial begin
    forever begin
      #3.703 core_clk = 1'b1;
      #3.704 core_clk = 1'b0;
    end
  end

  logic core_rst_sync_n;
  logic core_rst_top_n;
  logic fabric_rst_n;

  fdlm_rst_sync u_rst_sync_core (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (core_rst_sync_n)
  );

  fdlm_rst_sync u_rst_dist_top (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .test_mode  (1'b0),
    .rst_sync_n (core_rst_top_n)
  );

  fdlm_rst_sync u_rst_sync_fabric (
    .clk        (hclk),
    .rst_n      (hresetn),
    .test_mode  (1'b0),
    .rst_sync_n (fabric_rst_n)
  );

  // AHB-Lite port and bridge, connected as in fdlm
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic        core_ready;
  logic        address_load;
  logic [12:0] fabric_address;
  logic        fabric_write;
  logic        fabric_request;
  logic [31:0] fabric_wdata;
  logic        fabric_response;
  logic [31:0] fabric_response_data;
  logic        bus_open;
  logic        bus_request;
  logic [12:0] bus_address;
  logic        bus_write;
  logic [31:0] bus_wdata;
  logic        bus_response;
  logic [31:0] bus_rdata;

  fdlm_ahb u_ahb (
    .hclk          (hclk),
    .rst_n         (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .core_ready    (core_ready),
    .address_load  (address_load),
    .address       (fabric_address),
    .write         (fabric_write),
    .request       (fabric_request),
    .wdata         (fabric_wdata),
    .response      (fabric_response),
    .response_data (fabric_response_data)
  );

  fdlm_bridge u_bridge (
    .hclk          (hclk),
    .fabric_rst_n  (fabric_rst_n),
    .address_load  (address_load),
    .address       (fabric_address),
    .write         (fabric_write),
    .request       (fabric_request),
    .wdata         (fabric_wdata),
    .response      (fabric_response),
    .response_data (fabric_response_data),
    .core_ready    (core_ready),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_top_n),
    .bus_open      (bus_open),
    .bus_request   (bus_request),
    .bus_address   (bus_address),
    .bus_write     (bus_write),
    .bus_wdata     (bus_wdata),
    .bus_response  (bus_response),
    .bus_rdata     (bus_rdata)
  );

  // Delay the reset state on its way into the first stage of u_sync_alive,
  // u_sync_fabric and u_sync_echo. The bench forces each capture flop to what
  // it would take from the delayed wire, so the RTL itself stays untouched.
  logic alive_late = 1'b0;
  logic fabric_alive_late = 1'b0;
  logic core_ready_late = 1'b0;
  logic alive_capture_q;
  logic fabric_alive_capture_q;
  logic core_ready_capture_q;

  // Delay each source by the wire delay
  always @(u_bridge.alive_q) alive_late <= #(PATH_DELAY) u_bridge.alive_q;
  always @(u_bridge.fabric_alive_q) fabric_alive_late <= #(PATH_DELAY) u_bridge.fabric_alive_q;
  always @(core_ready) core_ready_late <= #(PATH_DELAY) core_ready;

  // Capture the delayed sources as the first stages would
  always @(posedge hclk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      alive_capture_q <= 1'b0;
    end else begin
      alive_capture_q <= alive_late;
    end
  end

  always @(posedge core_clk or negedge core_rst_top_n) begin
    if (!core_rst_top_n) begin
      fabric_alive_capture_q <= 1'b0;
      core_ready_capture_q <= 1'b1;
    end else begin
      fabric_alive_capture_q <= fabric_alive_late;
      core_ready_capture_q <= core_ready_late;
    end
  end

  // Replace the first stages with the bench's copies
  initial begin
    force u_bridge.u_sync_alive.capture_q = alive_capture_q;
    force u_bridge.u_sync_fabric.capture_q = fabric_alive_capture_q;
    force u_bridge.u_sync_echo.capture_q = core_ready_capture_q;
  end

  // Transfer records
  logic [12:0] record_address [TRANSFERS];
  logic        record_write [TRANSFERS];
  logic [31:0] record_wdata [TRANSFERS];
  logic [31:0] record_rdata [TRANSFERS];
  bit          record_answered [TRANSFERS];
  int          issued [$];
  int          current = -1;
  int          next_transfer = 0;
  int          last_taken = -1;
  int          serving = -1;
  int          core_serial = 0;

  // Counts
  int failures = 0;
  int passed = 0;
  int failed = 0;
  int fabric_resets = 0;
  int repeated = 0;
  int unissued = 0;
  int stale = 0;
  int dropped = 0;
  int error_answers = 0;
  int late_okays = 0;

  task automatic fail(input string reason);
    failures++;
    $display("%0.1f ns: FAIL: %s", $realtime, reason);
  endtask

  task automatic stop(input string reason);
    fail(reason);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "bridge test stopped");
  endtask

  // Record each request that the fabric side issues to the core side
  always @(posedge hclk) begin
    if (fabric_rst_n && core_ready && fabric_request) begin
      issued.push_back(current);
    end
  end

  // Core side register bus, with the response timing of fdlm_cfg's top registers
  logic        stage_q;
  logic        open_q;
  logic        response_q;
  logic [31:0] stage_data_q;
  logic [31:0] response_data_q;

  always @(posedge core_clk or negedge core_rst_top_n) begin
    if (!core_rst_top_n) begin
      stage_q <= 1'b0;
      open_q <= 1'b0;
      response_q <= 1'b0;
    end else begin
      stage_q <= bus_request;
      response_q <= stage_q;
      if (bus_request) begin
        open_q <= 1'b1;
      end else if (stage_q) begin
        open_q <= 1'b0;
      end
      if (bus_request) begin
        core_serial++;
        stage_data_q <= READ_MARK | 32'(core_serial[15:0]);
        take(READ_MARK | 32'(core_serial[15:0]));
      end
      if (stage_q) begin
        response_data_q <= stage_data_q;
      end
      if (response_q && serving >= 0) begin
        record_answered[serving] = 1'b1;
      end
    end
  end

  assign bus_open = open_q;
  assign bus_response = response_q;
  assign bus_rdata = response_data_q;

  // Match a core-side request with the oldest one that the fabric issued
  task automatic take(input logic [31:0] rdata);
    int number;
    if (issued.size() == 0) begin
      if (last_taken >= 0 && bus_address == record_address[last_taken] && bus_write == record_write[last_taken]
          && (!bus_write || bus_wdata == record_wdata[last_taken])) begin
        repeated++;
        fail($sformatf("core side repeats transfer %0d (address %03h, write %0b, data %08h)",
                       last_taken, bus_address, bus_write, bus_wdata));
      end else begin
        unissued++;
        fail($sformatf("core side starts an access that the fabric never issued (address %03h, write %0b, data %08h)",
                       bus_address, bus_write, bus_wdata));
      end
      serving = -1;
      return;
    end
    number = issued.pop_front();
    if (bus_address != record_address[number] || bus_write != record_write[number]
        || (bus_write && bus_wdata != record_wdata[number])) begin
      unissued++;
      fail($sformatf("core side takes address %03h, write %0b, data %08h for transfer %0d (address %03h, write %0b, data %08h)",
                     bus_address, bus_write, bus_wdata, number, record_address[number], record_write[number],
                     record_wdata[number]));
    end
    record_rdata[number] = rdata;
    last_taken = number;
    serving = number;
  endtask

  // Run one single AHB transfer, aborted if hresetn is asserted during it
  event address_phase;

  task automatic transfer(input logic [15:0] address, input logic write, input logic [31:0] wdata,
                          output outcome_t outcome, output logic [31:0] rdata, output int number);
    int cycles;
    int resets_at_start;
    outcome = ABORTED;
    rdata = '0;
    number = -1;
    @(posedge hclk);
    #1;
    if (!hresetn) begin
      return;
    end
    if (next_transfer == TRANSFERS) begin
      stop("out of transfer records");
    end
    number = next_transfer;
    next_transfer++;
    current = number;
    record_address[number] = address[14:2];
    record_write[number] = write;
    record_wdata[number] = wdata;
    record_answered[number] = 1'b0;
    resets_at_start = fabric_resets;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    @(posedge hclk);
    -> address_phase;
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    cycles = 0;
    while (hresetn && fabric_resets == resets_at_start && !ahb_hreadyout) begin
      @(posedge hclk);
      #1;
      cycles++;
      if (cycles == TRANSFER_LIMIT) begin
        stop($sformatf("transfer %0d has no answer after %0d cycles", number, cycles));
      end
    end
    if (!hresetn || fabric_resets != resets_at_start) begin
      return;
    end
    outcome = ahb_hresp ? ERROR : OKAY;
    rdata = ahb_hrdata;
    @(posedge hclk);
    #1;
    if (fabric_resets != resets_at_start) begin
      outcome = ABORTED;
    end
  endtask

  // Check the answer of a transfer that no reset touched
  task automatic expect_okay(input int number, input outcome_t outcome, input logic [31:0] rdata);
    if (outcome != OKAY) begin
      fail($sformatf("transfer %0d ends with %s where OKAY belongs", number, outcome.name()));
    end else if (!record_write[number] && rdata != record_rdata[number]) begin
      fail($sformatf("transfer %0d reads %08h where %08h belongs", number, rdata, record_rdata[number]));
    end
  endtask

  // Wait until the bridge has been up for a while, then drop the requests that a reset discarded
  task automatic wait_link();
    int stable;
    int cycles;
    stable = 0;
    cycles = 0;
    while (stable < LINK_SETTLE) begin
      @(posedge hclk);
      #1;
      stable = core_ready ? stable + 1 : 0;
      cycles++;
      if (cycles == LINK_LIMIT) begin
        stop("the bridge does not come up");
      end
    end
    dropped += issued.size();
    issued.delete();
  endtask

  // Pulse a reset
  task automatic pulse_core_reset();
    core_rst_n = 1'b0;
    #(RESET_HOLD);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_fabric_reset();
    fabric_resets++;
    hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    #(RESET_HOLD);
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
  endtask

  // Count a pulse as passed when it raised no failure
  task automatic tally(input int failures_before, input string text);
    if (failures == failures_before) begin
      passed++;
      $display("%s: pass", text);
    end else begin
      failed++;
      $display("%s: FAIL", text);
    end
  endtask

  outcome_t outcome;
  logic [31:0] rdata;
  int number;
  int open_number;
  int failures_before;
  int phase_cycles;
  logic write;
  string text;
  realtime offset;
  realtime start;
  realtime span;

  initial begin
    $display("== bridge: %0.1f ns of wire delay into u_sync_alive, u_sync_fabric and u_sync_echo", PATH_DELAY);

    // Leave reset
    #33;
    core_rst_n = 1'b1;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    wait_link();

    // Measure the data phase of an undisturbed read
    failures_before = failures;
    transfer(16'h0000, 1'b0, '0, outcome, rdata, number);
    expect_okay(number, outcome, rdata);
    start = $realtime;
    transfer(16'h0004, 1'b0, '0, outcome, rdata, number);
    expect_okay(number, outcome, rdata);
    span = $realtime - start - 20.0;
    phase_cycles = int'(span / 10.0);
    tally(failures_before, $sformatf("undisturbed reads: data phase of %0d hclk cycles", phase_cycles));

    // Core resets across the data phase of a read or a write with tag 0 after a read with tag 1
    $display("== bridge: %0d core resets across %0.1f ns of the data phase, each for a read and for a write",
             CORE_RESETS, span);
    for (int pulse = 0; pulse < 2 * CORE_RESETS; pulse++) begin
      failures_before = failures;
      write = pulse >= CORE_RESETS;
      offset = span * (pulse % CORE_RESETS) / CORE_RESETS;
      text = $sformatf("core reset %0d at %0.1f ns into a read", pulse, offset);
      if (write) begin
        text = $sformatf("core reset %0d at %0.1f ns into a write", pulse, offset);
      end
      wait_link();
      transfer(16'h0000, 1'b0, '0, outcome, rdata, number);
      expect_okay(number, outcome, rdata);
      fork
        transfer(16'h0004, write, 32'hE000_0000 | pulse, outcome, rdata, open_number);
        begin
          @(address_phase);
          #(offset);
          pulse_core_reset();
        end
      join
      if (outcome == ERROR) begin
        error_answers++;
        tally(failures_before, $sformatf("%s: ERROR", text));
      end else if (outcome == OKAY && record_answered[open_number] && (write || rdata == record_rdata[open_number])) begin
        late_okays++;
        tally(failures_before, $sformatf("%s: OKAY, answered by the core before the reset", text));
      end else begin
        stale++;
        fail($sformatf("transfer %0d ends with %s and %08h, but the core side %s", open_number, outcome.name(), rdata,
                       record_answered[open_number] ? $sformatf("answered %08h", record_rdata[open_number])
                                                     : "never answered it"));
        tally(failures_before, text);
      end
    end
    wait_link();

    // Fabric resets from rest after an odd number of transfers into the next write
    $display("== bridge: %0d hresetn pulses across %0.1f ns from rest into the next write", FABRIC_RESETS, FABRIC_SPAN);
    for (int pulse = 0; pulse < FABRIC_RESETS; pulse++) begin
      failures_before = failures;
      transfer(16'h0010 + 16'(4 * (pulse % 56)), 1'b1, 32'hA000_0000 | pulse, outcome, rdata, number);
      expect_okay(number, outcome, rdata);
      offset = FABRIC_SPAN * pulse / FABRIC_RESETS;
      fork
        transfer(16'h1000 + 16'(4 * (pulse % 1024)), 1'b1, 32'hB000_0000 | pulse, outcome, rdata, open_number);
        begin
          #(offset);
          pulse_fabric_reset();
        end
      join
      wait_link();
      tally(failures_before, $sformatf("hresetn pulse %0d at %0.1f ns: %s", pulse, offset, outcome.name()));
    end

    // Check that the port still works
    failures_before = failures;
    transfer(16'h0000, 1'b0, '0, outcome, rdata, number);
    expect_okay(number, outcome, rdata);
    tally(failures_before, "final read");

    $display("== bridge: core resets gave %0d ERROR, %0d OKAY after the core's answer, %0d wrong answers",
             error_answers, late_okays, stale);
    $display("== bridge: core side repeated %0d and started %0d unissued accesses, resets dropped %0d requests",
             repeated, unissued, dropped);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "bridge test failed");
    end
    $finish;
  end

endmodule
