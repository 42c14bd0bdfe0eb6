Arbelos-FDLM interface
======================

Arbelos-FDLM returns the history current sources of up to four transmission-line
ends to a real-time network solver. This document gives what you see at the
ports and registers of both levels, ``fdlm`` and ``fdlm_part``, fully enough to
verify the block from. The arithmetic behind the data words is in
``doc/specification.rst``.

Top-level ports
---------------

The south pin row follows the order of this table, west to east, bits in
ascending order. Every other port enters on the west edge.

============== ===== === ========= ===== ==========================================
port           width dir clock     edge  use
============== ===== === ========= ===== ==========================================
vin_valid      1     in  core_clk  south voltage beat offered
vin_ready      1     out core_clk  south voltage beat taken
vin_end        2     in  core_clk  south line end of the beat
vin_first      1     in  core_clk  south first beat of a solver step
vin_data       72    in  core_clk  south phase voltages, phase j in bits 24j+23:24j
iout_valid     1     out core_clk  south history current beat offered
iout_ready     1     in  core_clk  south history current beat taken
iout_end       2     out core_clk  south line end of the beat
iout_data      72    out core_clk  south history currents, phase i in bits 24i+23:24i
ahb_hsel       1     in  hclk      west  AHB-Lite slave select
ahb_haddr      16    in  hclk      west  byte address
ahb_htrans     2     in  hclk      west
ahb_hwrite     1     in  hclk      west
ahb_hsize      3     in  hclk      west
ahb_hburst     3     in  hclk      west  ignored
ahb_hprot      4     in  hclk      west  ignored
ahb_hwdata     32    in  hclk      west
ahb_hready     1     in  hclk      west
ahb_hreadyout  1     out hclk      west
ahb_hresp      1     out hclk      west
ahb_hrdata     32    out hclk      west
core_clk       1     in            west  core clock, 135 MHz
core_rst_n     1     in            west  core reset, active low, asynchronous
hclk           1     in            west  fabric clock, 100 MHz
hresetn        1     in            west  fabric reset, active low, asynchronous
scan_en        1     in            west  scan shift enable
test_mode      1     in            west  test mode, held 1 through load and capture
scan_in        19    in            west  scan chain inputs
scan_out       19    out           west  scan chain outputs
============== ===== === ========= ===== ==========================================

Scan chains 4p to 4p + 3 run through partition ``u_part<p>``, chains 16 and 17
through the top's own ``core_clk`` registers, and chain 18 through its ``hclk``
registers. All values are two's complement.

Solver link
-----------

Both streams are valid/ready handshakes on ``core_clk``. A beat transfers on a
rising edge at which valid and ready are both 1. The solver must hold a
beat's fields stable while valid is 1 and ready is 0.

Voltage beats
~~~~~~~~~~~~~

The solver sends one voltage beat for each enabled line end in every 2 us step,
in increasing end order, and marks the first beat of each step with
``vin_first``. The block keeps one step counter of 8 bits. It is 0 after a core
reset. A beat with ``vin_first`` = 1 opens a step: the counter is incremented
(modulo 256), the pending end enables and partners become active, and the beat
and every later beat up to the next ``vin_first`` carry the new step number.
The first step after a reset is therefore step 1.

A beat with ``vin_first`` = 0 whose end is not above the end of the previous
beat sets ``ORDER_ERROR`` in the ``ERRORS`` register. The first beat after a
core reset has no previous beat and never sets the flag. A beat that sets it is
processed normally. If it is the second beat of its end in one step, that
end's currents are undefined until its next restart. A beat whose end is not
active is taken, dropped and sets ``DISABLED_BEAT``. It returns no current.

``vin_ready`` is a registered output. It is 0 while the core side is in reset
and while the link's input buffer (two beats) is full. A taken beat is passed
to its partition when that partition can start a step and when an output slot
for its current is free. Until then it waits in the buffer, and beats behind it
wait too, so the block never drops a taken beat for an active end.

History current beats
~~~~~~~~~~~~~~~~~~~~~

For every voltage beat of an active end the block returns exactly one current
beat with the same ``iout_end``, carrying the history currents Ih(n+1). Current
beats leave in the order of their voltage beats. ``iout_valid`` is 0 while the
core side is in reset. While ``iout_ready`` is 1, each current beat is offered
at most 32 cycles after the edge at which its voltage beat was taken; the
throughput row below assumes that ``iout_ready`` is 1. Once it offers a beat,
the block holds ``iout_valid``, ``iout_end`` and ``iout_data`` while
``iout_ready`` is 0. Later currents wait, and so, once the buffers are full,
does ``vin_ready``.

======================================================= ===================
figure                                                  bound
======================================================= ===================
voltage beat taken to current beat offered (latency)    32 cycles at most
one end's step at full pole capacity (step_cycles)      270 cycles at most
pole capacity per end                                   42 x LANES entries
======================================================= ===================

Register bus (AHB-Lite)
-----------------------

The port is an AHB-Lite slave on ``hclk``. A transfer starts in an address
phase with ``ahb_hsel`` = 1, ``ahb_hready`` = 1 and ``ahb_htrans`` NONSEQ or
SEQ. IDLE and BUSY get a zero-wait OKAY. Every transfer is a single 32-bit
access: bursts are taken as a sequence of single transfers.

The slave answers with ERROR, in the usual two cycles, when

* ``ahb_hsize`` is not 3'b010 or ``ahb_haddr[1:0]`` is not 0,
* the address lies outside the map below, that is from 0x0100 to 0x0FFF or
  from 0x5000 up,
* the core side is in reset, or is still synchronizing the release of its
  reset or of ``hresetn``.

Every other transfer is carried to the core side and answered with OKAY once it
has completed there. The data phase holds ``ahb_hreadyout`` at 0 until then, for
about 11 ``hclk`` cycles plus the time a coefficient access waits for a free
memory cycle. Writes take effect in the order in which they are answered. A
read returns the value after every earlier write.

An ``hresetn`` pulse during a transfer aborts it. The core side completes the
access that it had started, then drops its response, and takes the first
transfer after the reset only once that access has ended. The first transfer
after the release of ``hresetn`` is answered with the value it addresses, never
with the aborted one.

Top registers
~~~~~~~~~~~~~

======= ========= ==== ==================================================================
address name      kind bits
======= ========= ==== ==================================================================
0x0000  ID        RO   32'h4644_4C4D
0x0004  ENABLE    RW   [3:0] pending enable of each end, active at the next vin_first beat
0x0008  PARTNER   RW   [2d+1:2d] end whose outgoing waves feed end d's history, pending
0x000C  STEP      RO   [7:0] step counter, [11:8] active enables, [23:16] active partners
0x0010  ERRORS    W1C  [0] ORDER_ERROR, [1] DISABLED_BEAT
======= ========= ==== ==================================================================

All top registers are 0 after a core reset. Unlisted words inside 0x0000 to
0x00FF read 0 and ignore writes.

Partition registers
~~~~~~~~~~~~~~~~~~~

Partition p (end p) answers at 0x1000 x (p + 1) + offset, for p = 0 to 3. Its
window spans the offsets 0x000 to 0xFFF.

=============== ========== ==== ==========================================================
offset          name       kind bits
=============== ========== ==== ==========================================================
0x000 - 0x7FF   COEF       RW   coefficient memory, word ``offset[10:3]``, half ``offset[2]``
0x800 + 4k      DELAY_k    RW   k = 0 to 2: [7:0] whole delay D, [31:16] fraction f, unsigned, so tau lies from D to D + 65535 / 65536
0x900 + 128l+4f COUNT_l_f  RW   l below LANES, f = 0 to 23: [5:0] entries of filter f in lane l
0xC00 + 4i      CONST_i    RW   i = 0 to 74: [15:0] direct-unit constant, read sign-extended
0xE00           PSTATUS    RO   [3:0] LANES, [8] beat in work, from the beat until its credit
0xE04           PERRORS    W1C  [0] COUNT_ERROR
=============== ========== ==== ==========================================================

Half 0 of a coefficient word is bits 31:0, half 1 bits 63:32. A coefficient
access waits for a cycle in which the lanes leave the memory free, and always
finds one within 96 cycles. No register access delays a pass. An entry reads
its coefficient word when it issues, but each lane reads its first entry word
and exponent word ahead of the pass, from the end of the pass before. A write
between two passes has those words read again, unless the next pass starts
first, so a write that changes a lane's first entry word or exponent word
reaches the next pass or the one after it. A CONST read waits while the
direct unit works, for at most 28 cycles after a beat and for a few cycles
during each wave interpolation. The coefficient memory and the state banks are not cleared by
reset. Registers are 0 after a core reset, except DELAY_k, whose D
is 3. A written D below 3 is stored as 3. A DELAY_k write takes effect at the
partition's next voltage beat. A CONST_i write takes effect at once. The
direct unit reads each constant once in the work that follows a beat, so a
write made during that work reaches that beat's results only if the constant
is read after the write. Unlisted words of a window read 0 and ignore writes,
and so do COUNT words of lanes at or above LANES.

A COUNT write to an active end leaves that end's currents undefined until its
next restart, since an entry that starts to run reads a state bank that it did
not write in the step before. COUNT_ERROR is set in every cycle in which the
counts of a lane add up to more than 42, so a W1C clear holds only once the
counts are back within 42. Such a lane runs only its first 42 entries.

Partition ports
---------------

``fdlm_part`` has LANES (default 3, which the top uses) lanes. Every data port
is registered next to the port inside the partition. The clock, reset and test
ports are not.

============== ===== === =======================================================
port           width dir use
============== ===== === =======================================================
core_clk       1     in  core clock
core_rst_n     1     in  distributed core reset, asynchronous assert
scan_en        1     in
test_mode      1     in
scan_in        4     in
scan_out       4     out 0 in the RTL, chains are stitched in the layout
vin_valid      1     in  one-cycle beat strobe
vin_step       8     in  step number of the beat
vin_restart    1     in  first beat of this end after a restart
vin_data       72    in  phase voltages
vin_credit     1     out one-cycle pulse: the partition can take one more beat
iout_valid     1     out one-cycle strobe of the history current beat
iout_data      72    out history currents
wout_valid     1     out one-cycle strobe of an outgoing wave
wout_mode      2     out mode k of the wave
wout_step      8     out step of the wave
wout_data      21    out wave b_k(n)
win_valid      1     in  one-cycle strobe of an incoming wave
win_mode       2     in
win_step       8     in
win_data       21    in
cfg_valid      1     in  one-cycle register request strobe
cfg_write      1     in
cfg_addr       10    in  word address (byte offset bits 11:2)
cfg_wdata      32    in
cfg_ack        1     out one-cycle strobe, the request has completed
cfg_rdata      32    out read data, valid with cfg_ack
============== ===== === =======================================================

The top holds one beat credit for each partition after reset. A partition
returns its credit with ``vin_credit`` once the last entries of the step's pass
have taken their inputs, while the pass still drains. It holds a beat that
arrives before the pass ends in its port registers and takes it in the pass's
final cycle, so ``vin_valid`` may follow ``vin_credit`` at once. The top
reserves an output slot for the current before it sends the beat, so
``iout_valid`` needs no ready. The partition sends the three waves of a step,
modes 0, 1 and 2, as three beats. It has at most one register request open.

The top sets ``vin_restart`` on the first beat of an end after that end has
been enabled, after its partner has changed, or after its partner has been
enabled. In each case the change is applied at a ``vin_first`` beat and the
restart is carried by the end's next beat.
