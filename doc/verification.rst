Arbelos-FDLM verification
=========================

The block is verified by one self-checking testbench of the top level,
``tb/fdlm_tb.sv``, which replays scenarios that the reference model writes. The
model (``model/fdlm_model.py``) follows the arithmetic of the specification bit
for bit, and ``model/make_cases.py`` turns each scenario into a command file in
``tests/cases/``. The testbench plays the solver and the AHB-Lite master, varies
the timing that the model does not see (beat spacing, back-pressure, resets),
and compares every history-current beat with the model's.

The outputs of the block depend only on the order of the voltage beats and of
the register writes between them, never on their spacing, so the model needs no
cycle timing. The testbench checks the timing bounds itself.

Command files
-------------

A command file holds one 128-bit word per line, as 32 hexadecimal digits, read
with ``$readmemh``. Lines that start with ``//`` are comments. Bits 127:120 hold
the operation. The testbench runs the commands in order. A command that uses the
AHB port or the voltage port finishes before the next one starts, except where
the table says otherwise.

==== ============ ==================================================================
op   name         fields and action
==== ============ ==================================================================
0x01 WRITE        [111:96] address, [31:0] data. AHB write, expects OKAY.
0x02 READ         [111:96] address, [95:64] mask, [31:0] value. AHB read, expects OKAY
                  and equal data under the mask.
0x03 BAD          [116] write, [114:112] size, [111:96] address. Expects ERROR.
0x04 READ_EITHER  [111:96] address, [63:32] other value, [31:0] value. AHB read,
                  expects OKAY and one of the two values.
0x10 BEAT         [116] first, [113:112] end, [71:0] data. Offers a voltage beat and
                  waits until it is taken. It does not wait for the current.
0x11 EXPECT       [113:112] end, [71:0] data. Appends a current beat to the queue of
                  expected beats, which ``iout`` must deliver in order.
0x20 PACE         [31:0] n. Waits until n core cycles have passed since the previous
                  PACE. The first PACE waits for nothing.
0x21 WAIT         [31:0] n. Waits n core cycles.
0x22 DRAIN        Waits until every expected current has arrived (at most 4,000
                  cycles), then 300 cycles more in which no current may arrive.
0x30 CORE_RESET   [31:0] n. Pulls ``core_rst_n`` low between two clock edges for n
                  core cycles, in mid-traffic if beats are in flight. The currents
                  of beats taken before the reset are lost, so the queue of expected
                  beats is emptied. ``vin_ready`` and ``iout_valid`` must stay 0
                  while the reset is low. The next command starts in the first
                  cycle after the release.
0x31 FABRIC_RESET [31:0] n, [112] abort, [113] abort is a write, [111:96] address,
                  [95:64] write data. With abort set, starts that AHB transfer and
                  pulls ``hresetn`` low four ``hclk`` cycles into its data phase,
                  so that the request has reached the core side. The aborted
                  transfer's response is ignored. ``hresetn`` stays low n ``hclk``
                  cycles, and the next command starts in the first ``hclk`` cycle
                  after the release.
0x32 IOUT_STALL   [31:0] n. Holds ``iout_ready`` at 0 for the next n core cycles,
                  while the following commands go on.
0x33 CORE_HOLD    [0] level. Drives ``core_rst_n`` to the level and goes on, so that
                  commands can run while the core is held in reset.
0x40 MARK         [7:0] 1 starts, 2 ends the paced workload window, 3 starts and 4
                  ends the saturated window.
0xFF END          Runs DRAIN, then prints the figures and the verdict.
==== ============ ==================================================================

The first AHB command after a reset or a CORE_HOLD release may be answered with
ERROR while the core side is still synchronizing the release. The testbench
repeats it, at most 16 times, until it gets OKAY. Any other ERROR where OKAY is
expected fails the run.
