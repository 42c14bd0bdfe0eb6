Run 33: release 1.2, the repaired RTL through sign-off
=======================================================

Run 33 takes run 32's layout of the repaired RTL (``runs/32-release-1.2.rst``)
past the partition's repair after routing, where run 32 stopped, and through
sign-off at both levels. The RTL is d3a9003's function (32da4cb only moves a
declaration). The flow changes of the run were each found on a copy of run 32's
routed partition (the "copy" below: its build folder with ``make`` running one
stage's steps alone, eight threads) before a build reached that stage:

* a2d3e2f: the antenna rounds after routing clear the rows below a memory's
  halo for the diodes of its gate pins;
* 97debdd: the repair after routing moves tie cells beside their memory pins
  and buffers each memory pin whose extracted slew exceeds 0.45 ns at the slow
  corner;
* 0d0ca8a: the partition outline is drawn from the netlist area of runs 20 to
  31, so that it stays 1,120.32 x 1,806.84 um;
* beded00, 23e1d59, 28c6a2b, 9cfc264 and ea59ce6: the repair's clock reach
  buffers in the clock path of a late port register are driven from their net
  driver's input, and a weaker driver there takes the buffer's cell.

Builds
------

============ ========= =====================================================
build        commit    end
============ ========= =====================================================
rel35        a2d3e2f   started 10:00 UTC; moved to 97debdd, beded00 and 23e1d59
                       before its partition repair; stopped at 12:10 once
                       the outline was found over its limit
rel36        97debdd   started 11:37, stopped at 11:54 (superseded)
rel37        beded00   started 11:54, again from 23e1d59 at 12:09, stopped at
                       12:10 (superseded)
rel38        0d0ca8a   ``make -j2 signoff`` and ``make handoff`` from a clean
                       clone in an empty build folder, started 12:11; the
                       clone was moved to 9cfc264 at 13:40, before the
                       partition's repair after routing began (only the
                       repair's scripts differ), so it is no clean build of
                       one commit
exp38        ea59ce6   rel38's routed partition (copied at 14:48) through
                       the repair, fill and the partition's sign-off alone
============ ========= =====================================================

The antenna round
-----------------

Run 32's partition repair stopped in its first antenna round (DPL-0036 on
``ANTENNA_149`` and ``ANTENNA_150``). Those diodes served ``net29995``, which
drives ``u_hist.u_hist.u_sram/A_ADDR[7]`` (cumulative ratio 494 against 200 on
Metal4). The memory's lower edge lies at y = 1691.84 um, its halo's placement
blockage begins at 1681.84 um, and the rows below it end at 1678.32 um, 13.52
um from the edge. The round cleared 12 by 4 um about the gate cells' outlines,
and 8c825eb's 36 by 12 um did not reach a row either, so every site within the
legalizer's reach of the pin still held a capacitor or a fill cell.
``flow/lib/antenna.tcl`` now takes the area about each gate pin of a memory,
24 um deeper up and down, in the rounds and in the repair's first clearing, and
a failed diode legalization writes the database and stops with the diodes'
places. On a copy of run 32's routed partition (``make`` with the repair's
steps alone, eight threads), the round found 10 nets, took out 520 capacitor
and fill cells, placed its 6 diodes at the first try, and left 0 nets after
one round; the repair's routing ended with 0 violations, and its extraction
read setup +0.120 ns and hold +0.082 ns at the slow corner.

Sign-off of that copy
---------------------

That repaired copy was filled, streamed and given to ``signoff run
signoff/fdlm_part.toml`` (four threads; ``runs/33/preview_signoff_part.txt``).
Setup and hold passed at every corner (``slack`` 42 of 42), and so did LVS,
antenna and the grid. Two checks failed:

* ``electrical``: nine memory input pins over their slew limits at the typical
  and fast corners, one also at the slow corner. ``u_state.u_state_b.u_sram``'s
  ``A_BM[31]`` to ``A_BM[38]`` are held high by one ``sg13g2_tiehi``, which
  ``flow/lib/ties.tcl`` places at the mean of its loads' cell origins; a
  memory's origin is its lower left corner, so the tie stood at (130.1, 877.0)
  um and its pins on the memory's upper edge near x = 576 um (0.442 ns at the
  fast corner, at most 0.38). ``u_hist.u_hist.u_sram/A_ADDR[7]`` was driven
  from 834 um below the memory, three memories between them; the repair had
  buffered it on its placement estimate, which misses the route round the
  memories (0.669 ns at the slow corner, at most 0.595).
* ``clocks``: port skew 0.587 ns at the slow corner (at most 0.5), from
  ``u_seq.last_active_q[0]``, whose clock came 3.598 ns after the port against
  a mean of 3.011 ns. The repair's clock reach step had put two buffers in
  series into its clock path (before its clock gate ``_168504_`` and before the
  register, 0.45 ns together in the flow's view).

A third check did not run: ``ir`` stopped with an error, since the power
sources of ``signoff/fdlm_part.toml`` lay on no TopMetal1 strap. Run 32's
outline step had drawn the partition from the repaired RTL's netlist, 738,760
um2 of standard cells at 53%, which gives 1,127.04 x 1,818.18 um (2,049,162
um2), over the outline limit of 2,031,500 um2, with the straps moved. The
outline is the specification's since RTL freeze, so 0d0ca8a draws it from the
netlist area of runs 20 to 31 (``OUTLINE_CELL_AREA`` = 724,798 um2 in
``flow/chip.mk``): 1,120.32 x 1,806.84 um again, 29.68 um channels, a die of
4,601.28 x 2,097.90 um, and the repaired netlist starts at 53.6%.

97debdd answers the slew misses in the repair after routing
(``flow/lib/macro_pins.tcl``). It moves each tie cell that drives a memory pin
to the row point nearest its loads' pin positions, and puts a
``sg13g2_buf_4`` beside the memory pins whose extracted slew exceeds 0.45 ns at
the slow corner. On the copy that moved 88 tie cells and added 19 buffers, and
the extraction after the repair counted 5 slew misses in the flow's view
(against 9). The tie placement itself (``flow/lib/ties.tcl``) is left as it
is, so that the stages before the repair are unchanged.

The port skew took three tries. beded00 drove every clock reach buffer from
its net driver's input, beside the driver in the tree. On the copy, routed and
extracted, that repair then missed setup by 0.162 ns at
``u_lane[0].u_core.operand_b_q[17]``, launched by ``u_seq.select_q[8]``, whose
lifted buffer stood about 600 um from its new source: the wire to a lifted
buffer is a new net, which the repair estimates from placement, and it found no
setup violation. 23e1d59 mended a list error of that version (FLW-0973, on a
net that the step had removed). 28c6a2b keeps the buffers in series behind
their leaf and lifts only those in the clock path of a port register whose
clock arrives more than 0.25 ns after the port registers' mean, counted as
sign-off counts them (3,719 registers, behind every input but the clock and
test ports and ahead of every output). On the copy it lifts exactly the two
buffers of ``u_seq.last_active_q[0]``, whose arrival falls from 3.516 to 3.213
ns against a mean of 3.221 ns, before routing.

Results
-------

rel38 built the partition on the restored outline (``Outline: partition
1120.32 x 1806.84 um ... utilization 53.6%``). Its clock tree stage put in
177 balance buffers (80 in run 32) and its timing repair began at -4.736 ns
and ended at -2.692 ns (RSZ-0062) on the flow's global-route estimate; the
written database read -0.452 ns on placement parasitics. Global routing ended
at -0.488 ns, and detailed routing took 1 h 16 min with 0 violations. Once
extracted the routed partition read setup -0.051 ns and hold -0.069 ns (fast
corner) with 36 slew misses (``runs/33/rel38_partition_repair.txt``).

The repair after routing (9cfc264's scripts) then made it worse: 56 clock
reach buffers, 9 of them lifted for port registers over the mean by more than
0.25 ns, three onto the net of the ``sg13g2_buf_2`` balance buffer
``clkbal_1429002``; 90 tie cells moved and 28 memory pin buffers; setup repair
stopped short (RSZ-0062) and 65 hold buffers. Extracted afterwards: setup
-0.569 ns at ``u_seq.g_lane[1].next_entry_q[15]``, hold -0.525 ns at
``u_seq.pend_filter_q[8]`` (slow corner) and -0.207 ns (fast), 8 slew misses.
The lifted registers behind the weak balance buffer are the hold misses, as on
the copy with 28c6a2b (``runs/33/copy_repair_28c6a2b.txt``: electrical and
setup passed there, hold missed by 0.042 ns at a memory behind such a buffer
and port skew read 0.664 ns). ea59ce6 gives such a source driver the lifted
buffer's cell; exp38 runs that repair on rel38's routed partition.

rel38's partition sign-off (``runs/33/rel38_signoff_part.txt``) passed 24
checks, DRC, LVS, antenna, routing and static drop among them, and on the
restored outline its goals of die area (2,024,200 um2), cell area (1,027,800
um2 against 1,030,000, a margin of 2,200 um2) and power (21.15 mW against
22.8). It failed ``slack`` (setup -0.569 ns, hold -0.525 ns), ``clocks`` and
the port-skew goal (0.916 ns at ``u_seq.select_q[12]``, limit 0.5, goal 0.4)
and ``gatesim``: the ``schedule`` run failed at
command 2472 on the synthesized and the final netlist for every initial state
drawn (seed1, seed2, seed3, ones). The RTL failed the same way under Verilator
with ``--x-initial unique`` and random register and memory contents, and passed
with the state memories filled with zeros. The lanes read, in end 0's first
pass after ``load_sets``, filter states of entries that had never been written:
that pass was no restart, since an enable takes effect at a ``vin_first`` beat
(``doc/interface.rst``) and the case disabled and enabled the ends between two
steps. The RTL follows the interface, and the case's currents rested on
zero-filled memories. 147e7f1 lets a step pass while the ends are disabled;
the regenerated ``schedule`` passes on the RTL with zero and with three random
initial states, with the same figures (268 and 31 cycles), and the top's bench
passes (16 of 16 items). The gate-level runs of the new case and the mutant
draws were not run again.

Layout picture of rel38's partition after its repair, filled:
``runs/pictures/fdlm_part_final_33.png``.

exp38 ran ea59ce6's repair on a copy of rel38's routed partition
(``runs/33/exp38_partition_repair.txt``). It lifted the same nine buffers,
resized ``clkbal_1429003`` to ``sg13g2_buf_8``, and ended, extracted, at setup
-0.101 ns (``u_direct.acc_q[43]``), hold -0.031 ns (fast corner,
``u_seq.pend_filter_q[8]``) and 3 slew misses: far closer than rel38's -0.569
and -0.525 ns, but not met. A second round of the same repair on exp38's repaired database (its
``5_5_eco.odb`` as the input, 15:58 to 16:40 UTC) lifted three more buffers for
``u_seq.select_q[12]``, ``[15]`` and ``[29]`` (still 0.28 to 0.36 ns over the
mean), resized two more balance buffers and added 8 hold buffers. Extracted:
setup -0.085 ns at ``u_seq.g_lane[1].next_entry_q[15]`` (2 endpoints, TNS
-0.095 ns), hold +0.094 ns (slow) and +0.080 ns (fast), 3 slew misses. It was
neither filled nor signed off.

============================== ============ ============ ===========
partition after the repair     setup (ns)   hold (ns)    slew misses
============================== ============ ============ ===========
rel38 (9cfc264)                -0.569       -0.525       8
exp38, one round (ea59ce6)     -0.101       -0.031       3
exp38, two rounds              -0.085       +0.080       3
============================== ============ ============ ===========

Open
----

* Release 1.2 is not signed off. rel38's partition fails the flow's own
  timing after its repair after routing, so its sign-off cannot pass, and the
  top is built on it; neither is a release.
* The lift of clock reach buffers is tuned on two layouts only: its threshold
  of 0.25 ns over the port registers' mean and the resizing of a weak source
  are set from the copy's figures. The repair estimates the new clock wires
  from placement, which is the cause of every miss above; a repair on
  global-route parasitics, or clock reach handled in the tree stage before
  routing, would remove that estimate.
* The tie cells are still placed by the memories' origins in the placement
  stage (``flow/lib/ties.tcl``); the repair after routing moves them.
* The partition's clock tree stage now adds 177 balance buffers and ends its
  repair at -2.692 ns on its estimate, against 80 buffers and -0.763 ns in run
  32's larger outline; why the restored outline's tree needs twice the
  balance was not looked into.
* One clean ``make -j2 signoff`` of one commit, the project checks and ``make
  handoff`` on the repaired RTL are still to be run, and so are the gate-level
  runs and the mutant draws of the corrected ``schedule`` case.
