Run 31: the partition's clock tree balanced against global-route parasitics
===========================================================================

Run 31 decided the tree change of d478344 and 1a70eb8 from three partial
partition builds on run 30's integrated placement (5237935, spare cells and
chains by clock leaf), each from the clock tree stage through global routing at
eight threads, and from six balance settings tried on that build's clock tree
database in a session of their own. Release 1.2's build then started from
1a70eb8 in an empty build folder; its figures follow under "Release build".

Where the late clock pins are
-----------------------------

Run 30 traced the late channel registers to clock wires routed round the
memory bands. Counted by region of the floorplan over all 7,462 register clock
pins (``runs/31/clock_spread.txt``, written by ``scripts/clock_spread.tcl`` and
``scripts/clock_regions.py``), the late set is wider than the channels: the
1,251 pins in the rows between the two bands came 0.364 ns after the mean on
average once routed globally, and the channels 0.516 and 0.626 ns:

============================ ===== ================ ===================
region (run 30, slow corner) pins  tree stage, mean global route, mean
============================ ===== ================ ===================
between the bands            1,251 +0.052           +0.364 (max +0.707)
channel, lower band          105   -0.016           +0.516
channel, upper band          75    +0.152           +0.626
west of the bands            449   +0.023           +0.226
east of the lower band       420   -0.067           +0.223
south                        5,162 -0.011           -0.146
all, spread about the mean   7,462 -0.292 / +0.274  -0.366 / +1.069
============================ ===== ================ ===================

The memories block Metal1 to Metal4 and Metal5 runs across them, so no wire
crosses a band from south to north. The tree builder's branches cross the
lower band at several levels (``clknet_1_1_0_core_clk`` from (337, 913) to the
rows above it, then ``clknet_2_3_0``, ``clknet_4_12_0`` and the gated trees of
``_080991_`` and ``core_clk_regs``): 24 clock nets had 73 loads whose straight
path from the driver crossed a memory, and the router took each round a band's
end.

Three fixes tried
-----------------

1. Clock nets up to TopMetal1, the upright layer over the memories
   (``set_routing_layers -clock Metal2-TopMetal1`` in global routing). The
   spread at global routing came to -0.255 / +0.471 ns, but the specification
   routes the partition on Metal1 to Metal5 (Floorplan, item 5) and the locked
   limits hold it to Metal5 for every signal and clock net, so this is out.
   Global routing also gave TopMetal1 to 311 signal nets against 19 clock nets,
   and the detailed router stopped on the first (DRT-0155, guide outside the
   routing range). Not used.
2. A chain of buffers round the nearer clear end of the band for each load
   whose straight path crossed a memory, no wire in it over 250 um: 78 buffers
   on 26 nets. With the routes now as straight as the estimate, the clock tree
   stage gave a spread of -0.503 / +1.732 ns: a sink behind crossings at four
   levels of the tree takes four detours in series, each as buffered wire,
   which is slower than the router's single detour. Not used.
3. Balance the tree's branch points against global-route parasitics
   (``flow/lib/clock_balance.tcl``): route globally, time the clock, and from
   the leaves up give each branch (buffer, inverter or clock gate) whose sinks
   arrive on average more than a tolerance before its latest sibling's a chain
   of buffers ahead of it; route again and repeat once. Delays put at a high
   branch point move its whole subtree alike, so 5,162 southern pins are
   delayed by a few buffers. Used.

Balance settings, on run 30's clock tree database without the repair that
follows (all 7,462 pins at global routing, slow corner):

============ ========= ============== ====== ======= ======================== ================= ===============
cell         step (ns) tolerance (ns) passes buffers stage delay, median (ns) mean arrival (ns) spread (ns)
============ ========= ============== ====== ======= ======================== ================= ===============
sg13g2_buf_4 0.08      0.10           2      215     not measured             4.064             -0.290 / +0.355
sg13g2_buf_4 0.08      0.10           1      125     0.134                    3.729             -0.600 / +0.329
sg13g2_buf_2 0.08      0.10           1      125     0.109                    3.461             -0.345 / +0.235
sg13g2_buf_2 0.11      0.10           1      88      0.117                    3.205             -0.188 / +0.298
sg13g2_buf_2 0.11      0.10           2      107     0.117                    3.380             -0.152 / +0.261
sg13g2_buf_2 0.11      0.15           2      73      0.112                    3.198             -0.193 / +0.248
============ ========= ============== ====== ======= ======================== ================= ===============

A step below the stage's delay overshoots and the second pass then balances to
the overshoot. The last row's settings went into the partition's configuration
(``CLOCK_BALANCE_*`` in ``flow/fdlm_part/config.mk``).

The clock tree stage with the balance
-------------------------------------

The placement parasitics of the stage's own repair would read the balance as
skew (the balanced tree at the clock tree stage reads -0.694 / +0.331 ns with
them), so with the balance the stage reads the port budgets again and repairs
setup and hold on global-route parasitics inside an incremental global route
(``flow/lib/cts.tcl``). The build of d478344's flow on run 30's placement
(``runs/31/cts_grt_excerpt.txt``):

================================ ================== ==================
partition, slow corner           run 30 (5237935)   balanced (d478344)
================================ ================== ==================
balance buffers                  none               68 (53 + 15)
hold buffers, clock tree stage   464                19
hold buffers, global routing     116                1
setup WNS after global routing   -0.505 ns (flow)   -0.404 ns (flow)
global-route overflow            0                  0
clock spread at global routing   -0.366 / +1.069 ns -0.306 / +0.247 ns
mean clock arrival, global route 2.462 ns           3.443 ns
================================ ================== ==================

The spread at global routing is within 0.31 ns of the mean for every register,
against the port-skew goal of 0.40 ns for the port registers. What it costs is
0.98 ns more insertion delay; the top's tree balances its own registers to the
partition views' mean arrival (``flow/lib/tree_view.tcl``), so the top's
insertion rises with it. Most hold buffers went because the repair no longer
answers a skew that routing makes.

Not run here: detailed routing of the partial builds, the repair after
routing (whose clock-reach buffers added 0.29 ns ahead of one gate in run 29),
and any sign-off check; those are the release build's.

Release build
-------------

Started at 16:39 UTC with ``make -j2 signoff`` and then ``make handoff``, from
1a70eb8 in an empty build folder; ad42e67 (this record's early text, the
specification, a test case, the spread scripts and ``signoff/pending`` without
the port-skew row) was pulled into the checkout during the partition's
detailed routing, and changes no stage's inputs. Eight threads a stage, two
stages at a time.

The partition routed clean: detailed routing reached 0 violations in its
eighth pass (release 1.1: its eighth too). Sign-off of the partition
(``signoff run signoff/fdlm_part.toml --record``) ends in SIGNOFF FAIL with 27
checks passed and one failed, ``slack``:

    fail setup/func/slow_1p08V_125C: -0.071108 ns (at least 0),
    u_direct.mode_start_q[2]$_DFF_PN0_/Q to u_direct.acc_q[187]$_DFFE_PP_/D;
    5 of 15579 endpoints miss, by 0.2116 ns in all

================================== ==================== ====================
partition sign-off, slow corner    release 1.1 (run 29) this build (run 31)
================================== ==================== ====================
port_skew_ns (goal 0.40)           0.433                0.273
clock_latency_ns                   2.299                3.423
clock_skew_ns                      1.002                0.571
setup_slack_ns                     0.064                -0.071 (5 endpoints)
hold_slack_ns (fast corner)        0.055                0.052
power_mw (clock group)             21.145 (10.416)      21.379 (10.717)
cell_area_um2                      1,004,426            994,460
hold buffers, routed (chains)      1,561 (1,540)        634 (634)
hold chains ending at a scan input 677                  45
================================== ==================== ====================

The hold-buffer tables are ``runs/31/hold_buffers_release11_final.txt`` and
``runs/31/hold_buffers_release12_final.txt`` (``scripts/hold_buffers.tcl`` on
each routed database). The port-skew goal is met with 0.127 ns to spare, and
``clocks`` and ``goals`` pass.

The failing path starts at a register of the ``core_clk_regs`` subtree, which
the balance delayed by 7 stages at the root and 5 below its gate root, and ends
at ``u_direct.acc_q[187]`` on the main tree: its clock arrives 3.764 ns after
the port and the capture clock 3.133 ns, 0.63 ns against the path, the two
ends near the opposite edges of the -0.31 / +0.25 ns spread. The repair after
routing (sizing, pin swaps, cloning and load splitting, cells kept in their
footprint) ended that path at +0.001 ns against its margin of 0.1 ns
(RSZ-0062, "Unable to repair all setup violations"), and sign-off's timing read
0.072 ns worse than the flow's on it. The partition's views and the top were
built on this layout, so release 1.2 is not signed off by this build.

The top was placed (107 spare cells in 33 groups), built its tree, routed
globally without overflow and routed clean in detail (0 violations) on the
partition's views from this layout. Its repair after routing left setup at
+0.324 ns against its margin of 0.35 ns (RSZ-0062) and put in 206 hold
buffers, and the detailed routing of that repair then stood at 80% of its
third guides-tiles pass after 27 min 50 s on one busy thread
(``runs/31/top_eco_excerpt.txt``). Since the partition had failed, the build
was stopped there at 20:03 UTC, inside the stage's 2-hour bound: the top's
sign-off, the merged DRC, the project checks (flat timing, scan shift and
reset simulation on the final netlists among them) and the hand-off package
were not run for this build. Why that pass stalled was not looked into.

The repair after routing with buffering
---------------------------------------

A copy of the build folder reran the partition from its repair after routing
(``make build/fdlm_part/stamps/final.done`` with ``eco.done`` and
``final.done`` removed, four threads) with the move sequence
``sizedown,sizeup,swap,buffer,clone,split``, which the top already uses and
which 13b3496 makes the default of ``flow/lib/eco.tcl``. The repair added six
buffers and ended setup at +0.101 ns in the flow against the margin of 0.1 ns;
the routing of the repair reached 0 violations. Sign-off's timing checks on
that layout (``signoff run signoff/fdlm_part.toml --only
slack,corners,parasitics,clocks,electrical,goals``) pass ``slack`` (setup
+0.026 ns, hold +0.051 ns), ``corners``, ``parasitics``, ``clocks`` and
``electrical``, and the port-skew goal; the other goals read figures that
those checks don't measure. The full partition sign-off on the same layout
(``signoff run signoff/fdlm_part.toml``, four jobs, 13b3496's checkout) ends
in SIGNOFF PASS, 29 checks passed: setup +0.026 ns, hold +0.051 ns (fast
corner), port skew 0.273 ns, clock latency 3.423 ns, 21.379 mW (clock group
10.717), 994,484 um2 of cells. This layout came from an override on make's
command line in a copied build folder, and no top was built on its views, so
it is evidence for 13b3496 and not a release: release 1.2 needs a clean
``make -j2 signoff`` and ``make handoff`` of that commit or a later one.

.. image:: pictures/fdlm_part_final_31.png
   :width: 45%

The partition after the repair with buffering (the copy's ``6_final.gds``,
``scripts/layout_picture.py``).
