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
top netlist         build/fdlm/results/6_final.v             routed (release 1.1: no ECO after
                                                             the flow; 1.0.2 and 1.0.3 used
                                                             build/fdlm_eco)
top parasitics      build/fdlm/results/6_final.spef          extracted by the flow
top GDS             build/fdlm/results/6_final.gds           the four partitions merged, filled
                                                             on every layer, TopMetal2 outside
                                                             the chip's strap corridors
=================== ======================================== ==================================

The partition's timing views are written from an SDC without a driving cell on
the clock port, so that the port's buffer is not counted into every arc, one
corner a session, each in a session that times nothing before the view is
written: once a session has been timed, ``write_timing_model`` gives
clock-to-output arcs 0.03 to 0.05 ns later, later than the partition's own
paths (``runs/24-release-1.0.1.rst``). The arrivals for the top's tree are
measured in sessions of their own (``flow/fdlm_part/tree.tcl``). The top's stages up to detailed routing read a second set,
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
fdlm_slow.lib        timing model, slow corner, functional mode: the
                     hand-off timing view (below)
fdlm_fast.lib        timing model, fast corner, functional mode
fdlm.v, fdlm.pg.v    netlist without and with supply pins
fdlm_slow.spef       sign-off's extraction at the slow corner (maximum RC)
fdlm_fast.spef       sign-off's extraction at the fast corner (minimum RC)
fdlm_func_slow.sdc,  constraints of functional mode and of scan shift at
fdlm_func_fast.sdc,  the slow and fast corners, plain SDC
fdlm_shift_slow.sdc,
fdlm_shift_fast.sdc
NOTE.txt             sources, commit, sign-off verdicts, the package's
                     checks and the release list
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
one.

Constraints. The project's SDC files count the port budgets from the block's
mean register clock arrival through the sign-off command's helper, which an
integrator does not have. The package's SDC files are plain SDC with the
numbers that the helper computes: ``scripts/handoff_budgets.tcl`` reads the
project's SDC in the top's sign-off session of each corner (the final
database, the partitions' views and sign-off's extraction, mode pins held as
sign-off holds them), writes the constraints back with ``write_sdc``, and
moves each budget from its reference register to the clock port, adding the
register's late clock arrival to a ``-max`` input budget and its early one
to a ``-min`` budget, and taking them from an output's. The header of each
file names the reference register and its arrivals. A file is therefore right
for its own corner only. ``scripts/handoff_budget_check.tcl`` then reads the
plain file in the same session with no helper loaded and fails unless every
port's worst setup and hold slack equals the one with the project's SDC
within 0.5 ps; the package's build also runs it on a copy with one budget
moved by 50 ps (``tests/cases/handoff_budget_moved.txt``), which it must
reject.

Timing model. The hand-off view is written from the flat session of both
levels' sign-off netlists and extractions (``scripts/handoff_flat.tcl``), so
each port arc and both clock-tree paths of each clock include the partitions'
own trees. ``write_timing_model`` writes nominal figures: the constraints'
derates reach neither its setup and hold arcs, which the chip does not derate,
nor anything else, so as written an input's arcs read about 5% of the port's
data and capture-clock delays better than flat timing in setup and in hold.
``scripts/handoff_calibrate.tcl`` shifts each arc by its difference from flat
timing at the constraints' operating point: the model as written is timed as
a cell in a harness with the package's constraints, an input's setup and
recovery arcs take the setup difference and its hold and removal arcs the
hold difference. An output has one delay table for both checks, which the
chip derates by 1.05 for setup and by 0.95 for hold: it takes the shift that
leaves the same error in both, (setup difference - hold difference) / (1.05 +
0.95), and the setup difference over the late derate where flat timing gives
no hold figure. Run 35's slow model showed why: with the setup shift alone,
``ahb_hrdata[4]`` read hold 12.1 ps below flat timing, and the harness check
failed; with the shared shift, the largest error of an output is 6.4 ps at
the slow corner and 2.7 ps at the fast one (computed from that run's harness
and flat slacks). The chip applies its own derates to the model's delay
tables as to its cells, and the model is calibrated for derates of 0.95 and
1.05 on cell and net delays, those of the package's constraints. The
clock-tree paths are left as written; multiplied by those derates they are
the earliest and latest register clock arrivals of flat timing.

``scripts/handoff_harness.tcl`` is the model's check: it reads the shipped
model with OpenSTA's Liberty reader into a harness with the netlist's ports,
applies the package's constraints without driving cells, and compares each
port's worst setup and hold slack with flat timing of the same constraints,
and each clock's clock-tree paths with the flat register arrivals, within
10 ps. The package's build runs it on a copy with one clock-to-output arc
shortened by 50 ps (``tests/cases/handoff_model_short_arc.txt``), which it
must reject. Since the calibration uses the same harness and flat timing, the
check of the data arcs tests their transcription into Liberty and their
reading, not an independent derivation; the clock-tree paths and the
calibration's size (``build/handoff/work/calibration_CORNER.txt``) are
independent figures. The model gives each output one clock-to-output table,
so both setup and hold at the chip's receiving registers read it: the
calibration brings both within the check's 10 ps at the constraints' load of
10 fF (20 fF on AHB-Lite), and the table's slope carries it to other loads.

The partitions' own views stay as they are and serve only the top's sign-off.
They come from the same writer, so the top's hierarchical timing of paths into
the partitions leaves out the partitions' derates in the same way; the
project's flat timing across the hierarchy (``make flat-timing``) covers
them.

The package's NOTE.txt gives the figures of the build that wrote it; the
figures of each release are in its run record (``doc/releases.txt``).

Release 1.1 changes both the timing model and the power. Its clock trees are
built from ``sg13g2_buf_8`` in place of ``sg13g2_buf_16``, so the clock-tree
paths are longer: the partition's sign-off clock latency is 2.299 ns at the
slow corner (1.985 ns at release 1.0.2) and the top's 3.832 ns (3.454 ns), and the
model's clock-tree paths and port arcs move with them; the package's own
checks (budgets within 0.5 ps, the harness within 10 ps) are rerun on it. The
block draws 99.35 mW at the workload (125.59 mW at release 1.0.2), 21.15 mW in
each partition and 14.78 mW in the top's own cells, and the static drop at the
top is 0.499% (VSS) and 0.469% (VDD) (run 29, ``runs/29-release-1.1.rst``).
