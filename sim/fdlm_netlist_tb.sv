// Block netlist bench

`timescale 1ns / 1ps

module fdlm_netlist_tb;

  localparam int CHAINS = 19;
  localparam int MOST_BITS = 16384;
  localparam int MARGIN_BITS = 16;
  localparam real SHIFT_PERIOD = 40.0;
  localparam real CORE_PERIOD = 7.407;
  localparam real FABRIC_PERIOD = 10.0;
  localparam int RESET_CYCLES = 8;
  localparam int RELEASE_CYCLES = 40;
  localparam int WATCH_CYCLES = 32;

  // Control outputs checked for unknowns in and after reset
  // The data outputs (iout_end, iout_data, ahb_hrdata) are left out, because they are read only with
  // iout_valid or in an AHB data phase and come from registers that have no reset. scan_out is data in function mode.
  localparam int CONTROLS = 4;

  logic vin_valid;
  logic vin_ready;
  logic [1:0] vin_end;
  logic vin_first;
  logic [71:0] vin_data;
  logic iout_valid;
  logic iout_ready;
  logic [1:0] iout_end;
  logic [71:0] iout_data;
  logic ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic core_clk;
  logic core_rst_n;
  logic hclk;
  logic hresetn;
  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  fdlm dut (
    .vin_valid     (vin_valid),
    .vin_ready     (vin_ready),
    .vin_end       (vin_end),
    .vin_first     (vin_first),
    .vin_data      (vin_data),
    .iout_valid    (iout_valid),
    .iout_ready    (iout_ready),
    .iout_end      (iout_end),
    .iout_data     (iout_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  wire [CONTROLS-1:0] controls = {ahb_hresp, ahb_hreadyout, iout_valid, vin_ready};

  function automatic string control_name(int index);
    case (index)
      0: return "vin_ready";
      1: return "iout_valid";
      2: return "ahb_hreadyout";
      default: return "ahb_hresp";
    endcase
  endfunction

  // Chain table and patterns
  logic [31:0] chain_table [0:2*CHAINS-1];
  logic [CHAINS-1:0] pattern [0:MOST_BITS-1];
  int chain_length [CHAINS];
  logic [CHAINS-1:0] chain_inverted;
  int errors;

  // Hold the functional inputs quiet, with the AHB bus idle
  initial begin
    core_clk = 1'b0;
    hclk = 1'b0;
    vin_valid = 1'b0;
    vin_end = '0;
    vin_first = 1'b0;
    vin_data = '0;
    iout_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hburst = '0;
    ahb_hprot = '0;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
  end

  // Give one shift clock to both domains
  task automatic shift_clock();
    #(SHIFT_PERIOD / 2);
    core_clk = 1'b1;
    hclk = 1'b1;
    #(SHIFT_PERIOD / 2);
    core_clk = 1'b0;
    hclk = 1'b0;
  endtask

  // Shift a pattern through every chain and compare it at the scan outputs
  task automatic scan_test();
    string path;
    int bits;
    int first_error [CHAINS];
    int mismatches [CHAINS];
    int unknowns [CHAINS];
    logic [31:0] state;
    logic expected;

    // Read the traced chains
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan: no chain table given");
      errors++;
      return;
    end
    $readmemh(path, chain_table);
    bits = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_table[2 * chain]) || chain_table[2 * chain] == 0) begin
        $display("scan: no length for chain %0d in %s", chain, path);
        errors++;
        return;
      end
      chain_length[chain] = chain_table[2 * chain];
      chain_inverted[chain] = chain_table[2 * chain + 1][0];
      if (chain_length[chain] + MARGIN_BITS > bits) begin
        bits = chain_length[chain] + MARGIN_BITS;
      end
    end
    if (bits > MOST_BITS) begin
      $display("scan: %0d bits exceed the bench's %0d", bits, MOST_BITS);
      errors++;
      return;
    end

    // Draw the patterns from a xorshift generator
    state = 32'h1d87_2b41;
    for (int index = 0; index < bits; index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[index][chain] = state[0];
      end
    end

    // Enter shift mode with the functional resets released
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_error[chain] = -1;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
    end
    #(SHIFT_PERIOD);
    $display("shift: %0d bits into %0d chains at %0.1f ns", bits, CHAINS, SHIFT_PERIOD);
    $fflush();

    // Compare each output once its first pattern bit is due, then drive the next bit and clock
    for (int cycle = 0; cycle <= bits; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= chain_length[chain]) begin
          expected = pattern[cycle - chain_length[chain]][chain] ^ chain_inverted[chain];
          if (scan_out[chain] !== expected) begin
            if (first_error[chain] < 0) begin
              first_error[chain] = cycle;
            end
            mismatches[chain]++;
            if ($isunknown(scan_out[chain])) begin
              unknowns[chain]++;
            end
          end
        end
      end
      if (cycle < bits) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in[chain] = pattern[cycle][chain];
        end
        shift_clock();
      end
      if (cycle % 500 == 0) begin
        $display("shift: cycle %0d of %0d", cycle, bits);
        $fflush();
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("CHAIN %0d length %0d PASS %0d bits compared", chain, chain_length[chain], bits + 1 - chain_length[chain]);
      end else begin
        $display("CHAIN %0d length %0d FAIL %0d of %0d bits wrong, %0d unknown, first at cycle %0d", chain,
                 chain_length[chain], mismatches[chain], bits + 1 - chain_length[chain], unknowns[chain], first_error[chain]);
        errors++;
      end
    end
    $display("SCAN %s", errors == 0 ? "PASS" : "FAIL");
  endtask

  // Check the control outputs over a number of clocks, one result line each
  task automatic watch_controls(string phase, int cycles);
    int first_unknown [CONTROLS];
    for (int index = 0; index < CONTROLS; index++) begin
      first_unknown[index] = -1;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index]) && first_unknown[index] < 0) begin
          first_unknown[index] = cycle;
        end
      end
    end
    for (int index = 0; index < CONTROLS; index++) begin
      if (first_unknown[index] < 0) begin
        $display("OUTPUT %s %s PASS %b", control_name(index), phase, controls[index]);
      end else begin
        $display("OUTPUT %s %s FAIL %b from cycle %0d", control_name(index), phase, controls[index], first_unknown[index]);
        errors++;
      end
    end
  endtask

  // Assert and release both resets from unknown registers and memories, then look for unknown control outputs
  // Both resets are released just after a rising edge of hclk, as AHB-Lite releases hresetn synchronously.
  task automatic reset_test();
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    fork
      forever begin
        #(CORE_PERIOD / 2);
        core_clk = ~core_clk;
      end
      forever begin
        #(FABRIC_PERIOD / 2);
        hclk = ~hclk;
      end
    join_none
    $display("reset: core_rst_n and hresetn asserted for %0d core cycles", RESET_CYCLES);
    $fflush();
    repeat (RESET_CYCLES - 2) @(posedge core_clk);
    watch_controls("in_reset", 2);
    @(posedge hclk);
    #(FABRIC_PERIOD / 4);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    $display("reset: both resets released");
    $fflush();
    watch_controls("release", RELEASE_CYCLES);
    watch_controls("after_reset", WATCH_CYCLES);
    $display("RESET %s", errors == 0 ? "PASS" : "FAIL");
  endtask

  // Run the chosen test
  initial begin
    string test;
    errors = 0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "";
    end
    #1;
    if (test == "scan") begin
      scan_test();
    end else if (test == "reset") begin
      reset_test();
    end else begin
      $display("BENCH FAIL no test named '%s'", test);
    end
    $finish;
  end

endmodule
