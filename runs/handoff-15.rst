Hand-off views of run 15
========================

The hand-off package was built from run 15's top (flow commit 8d29323) on run
13's partition views, with the sign-off runs of both levels from the same
builds, at commit 549adb2 with the hand-off scripts added to the working tree.
The fragment was read after the Makefile and pointed at run 15's folders::

  make -f Makefile -f scripts/handoff.mk handoff -j3 HANDOFF_THREADS=1 \
    top=RUN/fdlm part=RUN/fdlm_part HANDOFF_SIGNOFF=RUN/signoff \
    HANDOFF_MEMORY_VIEWS=RUN/memories HANDOFF_DIR=OUT

It took about 4 minutes, most of it in the two flat sessions (2 min and 2.1 GB
each). Every step passed:

::

  PASS handoff_corridors: no TopMetal2 in 16 corridors of 40 um at 300 um
  handoff_lef_check: 294 signal pins for 294 ports
  handoff_lef_check: supply pads under 12 straps, VDD VSS VDD VSS VDD VSS VDD VSS VDD VSS VDD VSS
  PASS handoff_lef_check: pins, obstructions and corridors of fdlm
  handoff_model: 0 loaded drivers without parasitics
  handoff_compare: slow corner, 44 groups, most optimistic port -0.345 ns, 0 ports with other arcs
  handoff_compare: fast corner, 44 groups, most optimistic port -0.182 ns, 0 ports with other arcs

The merged GDS is 143,944,668 bytes with SHA-256 196fa986...; the full sums
are in the package. Run 13's partition GDS has no TopMetal2 fill, so the
corridor check saw only the top's 78,300 fill shapes. Both sign-off verdicts
of these runs are SIGNOFF FAIL (not signed off), and the package note says so.

Model against flat timing
-------------------------

Only the port groups that reach a partition differ. Every other group agrees
to within 1 ps at both corners.

================== ==================== ================= =================
port group         arc                  slow, model/flat  fast, model/flat
================== ==================== ================= =================
scan_in, core_clk  setup                -0.227 / -0.061   -0.173 / -0.091
scan_in, core_clk  hold                 3.026 / 3.026     1.345 / 1.345
scan_out, core_clk clock to output      6.275 / 6.419     2.866 / 2.843
core_clk           minimum clock tree   1.121 / 2.818     0.592 / 1.357
================== ==================== ================= =================

Figures are in ns, worst port of each group. By port, the largest differences
are setup -0.345 ns on ``scan_in[5]`` and hold +0.392 ns on the same port at
the slow corner, and setup -0.182 ns on ``scan_in[13]`` at the fast one. Setup
low and hold high on the same ports means that the model puts the capture clock
at those registers later than the flat timing does. The cause was not isolated.
The partition's views were written from the flow's extraction of the partition
and the flat timing reads sign-off's, which may account for part of it.

The minimum clock-tree path of the model is the arrival at the partitions'
clock pins. ``report_clock_latency`` in the model's session names
``u_part0/core_clk`` as the earliest sink (1.19 ns at the slow corner), so the
partitions' own trees are left out of that figure.

Not checked
-----------

- The abstract was not read back by a router, and the chip's LVS was not run on
  the powered netlist.
- The minimum clock-to-output delay is not in the models, which carry one table
  for each output.
- The shift mode has no model. Its SDC is copied as it is.
