Arbelos-FDLM integration notes
==============================

This note is for the team that places ``fdlm`` in the chip. The ports and the
register map are in ``doc/interface.rst``, the floorplan and the power plan in
``doc/specification.rst``.

Hand-off views
--------------

=================== ======================================== ==================================
view                file after ``make signoff``              state
=================== ======================================== ==================================
partition abstract  build/fdlm_part/views/fdlm_part.lef      from the final partition
partition timing    build/fdlm_part/views/fdlm_part_*.lib    slow, typical and fast, one corner
                                                             a session, from the final partition
                                                             with its extracted parasitics
partition GDS       build/fdlm_part/views/fdlm_part.gds      filled on every layer, TopMetal2
                                                             outside the chip's strap corridors
top netlist         build/fdlm/results/6_final.v             routed
top parasitics      build/fdlm/results/6_final.spef          extracted by the flow
top GDS             build/fdlm/results/6_final.gds           the four partitions merged, filled
                                                             on every layer, TopMetal2 outside
                                                             the chip's strap corridors
=================== ======================================== ==================================

The partition's timing views are written from an SDC without a driving cell on
the clock port, so that the port's buffer is not counted into every arc, one
corner a session. The top's stages up to detailed routing read a second set,
``build/fdlm_part/views_cts``, written from the partition's clock tree with
placement parasitics (``TOP_EARLY_VIEWS=cts``, the default), so that the top is
built while the partition routes; its repair after routing, its fill and
sign-off read the final views. The abstract is the same from both databases,
since each of its layers is taken whole. The clock pin of the views carries the
partition's insertion delay as its clock-tree path, the latest sink's, which
is a memory's. The top's tree builder reads a copy of the early views in which
that path is the mean arrival of the partition's port registers in the final
views (``build/fdlm/tree_views``, ``flow/lib/tree_view.tcl``), so the top's
registers are clocked with the registers they meet across the boundary, and
the top's clock tree waits for the routed partition. Each view folder holds
these arrivals beside the views (``fdlm_part_CORNER.tree``). In run 23 the
port registers' mean was 1.619 ns at the slow corner, against 2.196 ns of the
clock-tree views' path that run 22 balanced to, and the skew of the crossing
paths fell from 0.49 to 1.04 ns to at most 0.45 ns either way.

The block keeps a corridor of 40 um (``CHIP_STRAP_CORRIDOR``) clear of
TopMetal2 fill about each of the chip's straps, which are taken at a pitch of
300 um (``CHIP_STRAP_PITCH``) about the block's vertical centre line over the
whole die, and fills TopMetal2 between them. Each partition carries its own
TopMetal2 fill. One partition GDS is placed four times, and the partition pitch
is not a multiple of the strap pitch, so the partition keeps clear the
corridors of all four places. Both levels derive the channel from the
partition's width with ``flow/lib/channel.tcl``: the widest channel, up to
``PARTITION_CHANNEL`` (32.08 um) in ``flow/chip.mk``, that makes the partition
pitch a multiple of 25 um. The corridors of neighbouring places then fall a
multiple of 25 um apart, modulo the strap pitch, so they overlap or leave gaps
of at least 10 um, each room for a column of the largest fill squares. A
partition built for another channel has fill in the top's corridors. For run
20's partition (1,120.32 um wide) the channel is 29.68 um and the pitch 1,150
um; the corridors are centred at x = 35.28, 85.28, 135.28 and 185.28 um in the
partition's own coordinates and repeat every 300 um, and the partition fills
the strips of 110 um between these groups, the gaps of 10 um within a group,
and strips of 13.78 and 13.54 um at its west and east edges, to within 1.5 um
of its outline (the partition's fill log prints them). With the 32.08 um
channels of earlier runs this partition's corridors stood 7.6 um apart and its
TopMetal2 reached 23.2% (run 20), under the kit's 25%. The top fills
TopMetal2 only outside the partitions, 1.5 um away from them. The partition's
abstract shows no TopMetal2, so you must treat TopMetal2 over a partition as
taken by fill everywhere outside the corridors.
The top's fill step stops with an error if a partition stands anywhere other
than where the partition's fill expects it.

The strips are filled with squares of 10 um spaced 3 um apart, the largest
shape and the least spacing that the layout rules allow (TM2Fil.a1, TM2Fil.b).
With 32.08 um channels that covers 26.9% of run 13's routed partition, above
the global minimum of 25% (TM2.c). The merged top is estimated at 30.2% from
the same partition and the top's fill on a floorplan with 32.08 um channels.
The same partition reached 25.3% with 30 um channels and 23.3% with 40 um
channels, where the gaps within a group are 2.08 um wide and stay empty.

Outline, pins and supply
------------------------

The die is 2.2:1. Its size follows the partition's synthesis, and
``build/fdlm/outline.mk`` gives it with the tap positions after each build; the
figures of each build are in ``runs/``. The block has no TopMetal2 wiring, only
fill outside the strap corridors. The chip's TopMetal2 straps are taken to
alternate VDD and VSS at an even pitch about the block's vertical centre line,
six per rail, over the whole height of the die. The supply enters at six taps
per rail, where these straps cross their rail's TopMetal1 spine on the
horizontal centre line, and you must connect the block there and nowhere else.
For the 4,601.28 x 2,097.90 um die of run 20's partition with 29.68 um
channels the VDD taps lie at x = 650.64 + 600 k um and y = 1,056.45 um, and the
VSS taps at x = 950.64 + 600 k um and y = 1,041.45 um, k = 0 to 5 (floorplan of
the top on run 20's views, commit 98a9612).

The straps also cross the top's two strip spines (VDD at y = 267.44 um, VSS at
y = 8.50 um, both 12.98 um wide) and the partitions' own TopMetal1 straps.
Place no TopVia2 anywhere but at the six centre-line taps of each rail. The
strip is fed from the centre line through the channels, and the drop figures
of both levels hold only for that feed. If the chip's strap pitch differs, the taps move with it: the
centre spines accept a tap anywhere along their length, but the drop figures
in ``runs/`` hold only for the assumed positions.

Over the partitions the centre spines are the partitions' own pins, and each
spine is cut wherever a strap of the other rail crosses it. Under each chip
strap the top therefore draws TopMetal1 pads of its own over the rail's spine
pins, within 18 um of the strap's centre line, and the strap's TopVia2 array
must land on those pads. The floorplan log (``2_4_floorplan_pdn.log``) prints
the centre of the largest pad under each strap, which is where the drop
analysis is fed.

The solver pins form one row in the middle of the south edge, on Metal4, in
the order of the top-level port table. The AHB-Lite port, both clocks, both
resets and the scan ports are on the west edge.

Clocks and resets
-----------------

``core_clk`` (135 MHz) and ``hclk`` (100 MHz) are asynchronous to each other.
``core_rst_n`` may be asserted at any time. ``hresetn`` may be asserted at any
time and must be released synchronously to ``hclk``, as AHB-Lite requires,
because the AHB-Lite slave's protocol flops take it directly so that they see a
transfer in the first cycle after the release. The rest of the fabric-clock
logic takes it through a synchronizer.

In scan shift, hold ``test_mode`` at 1 through load and capture, and keep both
resets released. Scan chains 0 to 15 run through the partitions (four each),
16 and 17 through the top's own ``core_clk`` registers and 18 through its
``hclk`` registers.

Hand-off package
----------------

``make handoff`` writes the views for chip assembly into ``build/handoff``
from the top's final database and GDS, the partition's timing views and the
sign-off run of the same build. It stops before writing anything if one of
these inputs is missing.

==================== ===================================================
file                 content
==================== ===================================================
fdlm.gds             merged and filled GDS, a copy of the top's final GDS
fdlm.lef             abstract with pins, supply pads and obstructions
fdlm_slow.lib        timing model, slow corner, functional mode
fdlm_fast.lib        timing model, fast corner, functional mode
fdlm.v, fdlm.pg.v    netlist without and with supply pins
fdlm_slow.spef       sign-off's extraction at the slow corner (maximum RC)
fdlm_fast.spef       sign-off's extraction at the fast corner (minimum RC)
fdlm_func.sdc        constraints of functional mode
fdlm_shift.sdc       constraints of scan shift
NOTE.txt             sources, commit, sign-off verdicts and model agreement
SHA256SUMS           checksums of every file above
==================== ===================================================

The abstract blocks Metal1 to TopMetal1 over the whole die, and TopMetal2
everywhere except the strap corridors, whether the top or a partition fills
it. The supply pins include the TopMetal1 pads under each tapped strap, which
are where the strap's TopVia2 array must land. Signal pins sit under the
obstruction of their own layer, as in the partition's abstract. The check
of the abstract and a check that the GDS has no TopMetal2 inside any corridor
run with every build of the package.

The plain netlist leaves out cells without a signal pin, as sign-off's export
does. The powered netlist keeps every instance, fill and decoupling cells
included, for the chip's LVS. The extraction is sign-off's nominal extraction
with its capacitance scaled by 1.12 for the slow corner and 0.88 for the fast
one. The SDC files source the sign-off SDC helpers for their port budgets, so
you need those helpers, or the budgets restated, to read them.

The timing models are written one corner to a session from the functional SDC
with ``scan_en`` and ``test_mode`` held at 0 and without the driving cell, so
that the chip's own driver is not counted twice. Each partition is timed by its
own view of that corner. A model gives each output one clock-to-output table,
so you must take hold at the chip's receiving registers from the fast model.

The build times the same ports flat, with both levels' netlists and sign-off's
extractions, through the same model writer, and compares each arc. Outputs are
read at the SDC's load. For run 22 (``make handoff`` on the release run) every
group whose paths stay in the top agrees exactly at both corners: the AHB-Lite
port, the solver link, both resets, ``hclk`` and scan chain 18. The groups that
reach a partition differ:

================== ==================== ================= =================
port group         arc                  slow, model/flat  fast, model/flat
================== ==================== ================= =================
scan_in, core_clk  setup                -0.135 / -0.080   -0.140 / -0.098
                                        (estimate)        (estimate)
scan_in, core_clk  hold                 2.666 / 2.666     1.223 / 1.223
                                        (estimate)        (estimate)
scan_out, core_clk clock to output      6.444 / 6.468     2.825 / 2.834
                                        (estimate)        (estimate)
core_clk           minimum clock tree   1.348 / 2.828     0.629 / 1.325
================== ==================== ================= =================

Figures are in ns. A group's figure is its worst port. Model figures for
chains 0 to 15 rest on the partition's abstract timing view and are marked as
estimates. Port by port, the model is up to 0.159 ns optimistic in setup on
``scan_in`` at the slow corner (0.073 ns at the fast one), up to 0.168 ns
pessimistic in hold on the same chains, and up to 0.061 ns optimistic in clock
to output on ``scan_out`` (run 15 gave 0.345, 0.392 and 0.275 ns). Add these
margins to the scan ports when you time them against the model. The model's
minimum clock-tree path stops at the partitions' clock pins and leaves out
their own trees, so take the minimum insertion delay from the flat figure. In
run 15 no port's worst flat path passed a memory, and the memories have slow
and fast views of their own, so no figure rested on a typical-only view; the
paths of run 22 were not read for this.

For run 23 (``make handoff`` on its release runs) the data arcs agree as
closely: up to 0.160 ns optimistic in setup on ``scan_in`` (slow) and 0.078
ns (fast), and every group that stays in the top exactly. The model's
``core_clk`` clock-tree paths stop at the partitions' clock pins, and since
run 23's tree clocks the top's registers with the partitions' port registers,
the maximum is now short by the partitions' own trees too: the model gives
1.538 / 1.412 ns (maximum / minimum, slow) and 0.766 / 0.677 ns (fast), flat
timing 3.961 / 2.888 ns and 1.902 / 1.349 ns. Take both insertion delays of
``core_clk`` from the flat figures.
