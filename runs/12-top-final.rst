Top on the partition's final views, and both levels' whole sign-off runs
=======================================================================

``make signoff`` built the top from synthesis on the final views of run 10's
partition (RTL commit 00d1bb9, flow commit 4afca94), and ``make top-final``
took it on through detailed routing, fill, extraction and the merged GDS on
eight threads. Both levels then had their whole ``signoff`` run, and the
project's own scripts ran on the final netlists.

================================ ==========================================
figure                           value
================================ ==========================================
die                              4,581.12 x 2,082.78 um, 2.200
top cells, placed                10,953 (256,471 um2), decap and fill aside
decap                            67,465 cells
detailed routing                 0 violations after 23 minutes
top wire                         2.44 m, 87,276 vias, Metal3 and Metal5 most
merged GDS                       109.7 MB
================================ ==========================================

Detailed routing of the top on eight threads:

::

  iteration 0   9,253 violations       iteration 10 (guides)   1
  iteration 1   2,382                  iteration 11 (stubborn) 0
  drt_antennas.log: 57 nets over the antenna limit

.. image:: pictures/fdlm_final.png

The partitions appear as their abstracts; the picture shows the top's own
cells, wiring and grid in the strip and channels.

Sign-off of the partition (run 10's GDS)
----------------------------------------

The whole run of ``make signoff`` on run 10's database (see
``10-part-route.rst``) stopped before drc. drc ran alone afterwards
(``signoff run --only drc``, 89 minutes). It found only density misses:

::

  Metal2 20.48%, Metal3 22.64%, Metal4 26.84%, Metal5 34.14%   [Min = 35.00%]   M2.j to M5.j
  M2Fil.h: 7, M3Fil.h: 5, M4Fil.h: 2 windows of 800 x 800 um under 25%
  TopMetal2 0.00% [Min = 25.00%]   TM2.c

TopMetal2 belongs to the chip, and the top fills it over the partitions
outside the strap corridors (40.9% on the merged GDS). A second run of the
figures (``--only size,placement,routing,antenna,power,ir,slack,electrical,clocks``)
gave 60,469 placed cells, 1,051,742 um2 of cells (70.3% of the core with the
memories) and 26.4 mW at the workload (clock tree 16.0 mW), with slack,
electrical, clocks, antenna and drop as in run 10's record.

Sign-off of the top
-------------------

``signoff run signoff/fdlm.toml --record`` on six threads (the bench,
equivalence, RTL comparison, gate simulation, routing, power, LVS and the
constraint checks pass; items that the pending list of that commit named but
that passed are left out):

::

  OPEN  structure  8 unread inputs: ahb_hburst[0..2], ahb_hprot[0..3], ahb_htrans[0]
  OPEN  antenna    57 nets break an antenna rule: _0784_ on Metal3 at _2414_/A (ratio 217.82, at most 200.00) ...
  OPEN  electrical slew/func/slow: 82 pins over, worst part_vin_data[116]$_DFFE_PP_/SCD 3.048 ns (at most 2.507)
                   capacitance/func/slow: 124 pins over, worst part_cfg_addr[6]$_DFFE_PP_/Q 477.8 fF (at most 300)
                   fanout: 6 pins over, worst clkbuf_0__1602_/X 16 (at most 8)
  OPEN  slack      setup/func/slow: -1.2379 ns, u_cfg.stage_word_q[9]$_DFFE_PP_/Q to bus_rdata[30]$_DFFE_PP_/D, 2 of 5616 endpoints
                   hold/func/slow: -0.11579 ns, u_part2/wout_step[4] to u_xbar.wave_q[2][25]$_DFF_P_/D, 52 of 5535 endpoints
                   hold/func/fast: -0.017993 ns, pending_partner[6]$_DFFE_PN0P_/Q to part_vin_data[93]$_DFFE_PP_/SCD, 2 endpoints
  OPEN  ir         power.sources: ['TopMetal1', 640.56, 1048.89] lies on no wire of VDD (and VSS)
  OPEN  lvs        inside/fdlm_part: nothing shows that this macro is clean
  OPEN  levels     fdlm_part: no run of its own has judged this GDS
  OPEN  drc        klayout exited with -9 (killed for memory, four decks at once beside other runs)
  figures: power_mw=19.195 (the top's own cells) setup_slack_ns=-1.2379 hold_slack_ns=-0.11579

Causes and fixes, each in a later commit:

- The setup miss and many of the electrical ones are 1 mm nets on Metal5
  driven by small gates (``nor4_2`` into 213 fF, 2.77 ns slew). The flow
  estimated them at half their extracted load: a fit of run 10's extraction
  (``scripts/layer_rc_fit.py``) gives Metal5 0.179 fF/um against the
  platform's 0.0857, and Metal2 to Metal4 within 1%. Both levels now estimate
  with ``flow/lib/layer_rc.tcl`` and repair to a 20% slew and capacitance
  margin.
- The hold misses at the slow corner are partition outputs into the crossbar's
  registers, which the flow had repaired to within 0.014 ns of its 0.05 ns
  margin. The top now repairs hold to 0.15 ns.
- The clock buffers over a fanout of 8 are roots of gated branches; each such
  net is now split into groups of eight after the tree.
- The taps lie over the partitions, whose spines are their own pins, so the
  drop analysis found no top wire there. The top now draws TopMetal1 pads over
  the spine pins under each strap, and the sources move to the pads.
- The AHB inputs are ignored by design and are now listed under ``[[allow]]``.
- The antenna nets are now repaired after detailed routing, with the
  capacitors beside each failing gate taken out first.

Project scripts on the final netlists
-------------------------------------

================================ ==================================================================
script                           result
================================ ==================================================================
scan shift (``sim-scan``)        all 4 partition chains (85 s) and all 19 top chains (493 s) deliver
four-state reset (``sim-reset``) 12 output checks without unknowns at each level (6 s, 22 s)
clock skew, final extraction     top registers 3.539 to 4.019 ns, partitions 3.106 to 4.019 ns,
                                 flat skew 0.913 ns; hclk 0.075 ns
density gradient                 within 20 points on 6 layers at both levels
flat timing, slow func           setup WNS -2.856 ns (TNS -696.6, 1,360 endpoints), hold -0.129 ns
flat timing, slow shift          setup +0.631 ns, hold -0.129 ns (9 endpoints)
flat timing, fast func / shift   setup +2.466 / +4.745 ns, hold -0.036 ns (13 endpoints)
================================ ==================================================================

Flat timing first stopped at 10,514 unmatched parasitic entries: the flow's
final netlists leave out the antenna diodes that its extractions name. It now
reads the sign-off runs' netlists and corner extractions, which match (0
unmatched), and ``make signoff`` runs it with ``make -k`` so that every
corner runs after a failing one. The flat setup miss is the partition's
history read (-2.85 ns inside each copy); the flat hold misses are the same
crossbar and port registers that the top's run reports.
