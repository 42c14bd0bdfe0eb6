Top on run 18's partition, repaired against its final views
============================================================

The top was built from synthesis in run 18's build folder on the partition's
clock-tree views (``make top-route PARTITION_STAGE=cts``, four threads,
commit 76c3e56), with the spare groups in one row. Once run 18's partition was
final, its views were written again from the final database (``make
part-abstract``, one corner a session), the top's stage stamps were brought
up to date by hand (the partition's final views differ from its clock-tree
views only in their timing; the top's synthesis ran once more on them and
wrote the same netlist), and the top's repair after routing and its fill ran
against the final views (``make top-final``, four threads). Run 17 had been
repaired against the clock-tree views, which left hold at -0.169 ns.

Spare cells
-----------

``flow/fdlm/place.tcl`` places one row of groups along the strip's centre,
as many as keep every row within 147 um of a group's centre: 140 cells in 28
groups of five, 162.9 um apart (run 17: 260 cells in a 26 x 2 grid).

DRC of the merged GDS
---------------------

The kit's deck was run on run 17's merged GDS (``signoff run
signoff/fdlm.toml --only drc -j 3``, from a checkout of 559a3e8) beside the
other runs of this build, with the memory of every KLayout process sampled
every 30 s. The density deck finished in 1,867 s (1.2 GB). The extra rules
run flat, split into six decks of which three ran at a time; 39 minutes in,
the three held 42.6 GB together (23.8 GB the largest) and the machine had no
memory left, so they were stopped by hand to keep the routing runs alive. The
extra rules have not run to the end on the merged top in any run. A release
run (``signoff run --release``) leaves them out above 10,000 cells and runs the
kit's main rules, which finished on run 12's merged GDS in 2,304 s at
10.2 GB.

Repair after routing
--------------------

Against the final views the extracted top missed setup by 0.58 ns and hold
by 0.19 ns before repair; the repair resized 8 cells for setup and placed 236
hold buffers. Its routing ran five passes to no violation, then two antenna
rounds, which left one net (``part_wout_data[72]``). The fill stage stopped
once with a division by zero in ``flow/lib/fill_gds.py`` (a tile whose metal
alone was over the top's 50% maximum, with no fill piece to thin out); the
script was mended and the stage run again, which also refilled run 18's
partition GDS with the width check of commit c5a2456.

.. image:: pictures/fdlm_final_19.png

The picture leaves out fill, labels and the supply layers above Metal4.

Sign-off of the top
-------------------

``signoff run signoff/fdlm.toml -j 4 --only`` the layout, timing and logic
groups and gatesim (no drc, bench, coverage or mutants), 16 minutes:

==================== =================================== ==================================
item                 run 17                              run 19
==================== =================================== ==================================
setup, slow, func    -0.005 ns (reset into u_part3)      +0.041 ns
hold                 -0.169 ns slow, -0.098 ns fast      +0.132 ns
slew / capacitance   0 / 0                               0 / 0
antenna              none                                1 net, part_wout_data[72] at
                                                         hold14160/A, ratio 538.95
LVS                  partition not shown clean inside    partition not shown clean inside
drop, worst rail     0.571%                              0.548%
power (top cells)    19.9 mW                             19.5 mW
==================== =================================== ==================================

``goals`` could not be judged in a run without the bench, which measures
three of its figures. With the top's hold met on the final views, the items
left at the top are the antenna net, the partition's LVS inside and the DRC
of the merged GDS. The repair stage now allows four antenna rounds
(commit a9949c9).
