Partition at LANES = 3, placed
==============================

The partition was placed at RTL commit 69acd95 (LANES = 3, with the
restructuring of commits 944553e and ce90a6c) with the flow of commit e8a4507
(``make place``, eight threads). The first attempt stopped at the check of the
global placement::

  FAIL 54 spare groups, every cell within 150.0 um of one (1 are not)

A 200 um grid of spare groups leaves the corners of a tile 141 um from its
centre, and a group whose centre falls on a macro moves to the nearest row, so
one cell ended beyond 150 um. The grid pitch went to 180 um at both levels, and
the rerun passed every floorplan check.

Outline and counts
------------------

================================ ==========================================
figure                           value
================================ ==========================================
standard cells after synthesis   652,072 um2 (41,335 cells, buffers aside)
macros                           328,061 um2
partition                        1,058.40 x 1,780.38 um
utilization at the start         52.9% (target 53%)
placed instances                 55,176, of which 6,578 flops and 600 spares
placed cell area                 873,273 um2 (65% of the core with macros)
scan chains                      4, of 1,614 and 1,615 registers
================================ ==========================================

The placed count is 3.3 times the planned 16,500. Scan flops, the repair
buffers and the spares add 34% of cell area to the synthesized netlist.

Timing
------

::

  Timing: fdlm_part at placement, slow corner, setup WNS -2.553 ns, TNS -494.277 ns, hold WNS -0.019 ns
  Timing: fdlm_part at placement, slow corner, functional mode, setup WNS -2.553 ns, TNS -494.213 ns, hold WNS -0.019 ns

  endpoints slack     cells  endpoint                                           worst startpoint
  72        -2.553    47     u_lane.u_core.operand_b_q$_DFFE_PP_                u_direct.beat_restart$_DFFE_PN0P_
  32        -1.817    30     cfg_rdata$_DFFE_PP_                                u_direct.beat$_DFF_PN0_
  38        -1.471    51     u_direct.acc_q$_DFFE_PP_                           sample_mode$_DFFE_PN0P_
  47        -1.408    31     u_lane_sum.base_q$_SDFFCE_PP0P_                    u_direct.beat$_DFF_PN0_
  75        -1.271    45     u_direct.b_q$_DFFE_PP_                             sample_mode$_DFFE_PN0P_
  60        -1.226    27     u_direct.a_q$_DFFE_PP_                             u_direct.beat$_DFF_PN0_
  178       -0.878    53     u_lane_sum.sum_q$_DFFE_PP_                         sum_lane$_DFF_PN0_

TNS fell from -2,885 ns to -494 ns against the first placement, but the worst
slack misses the target of -0.37 ns by 2.2 ns. Global placement reached a
routing congestion that it could not lower further (GPL-0089).

Cause. Three kinds of path remain, all visible only with wires because they
cross the partition. (1) The first pole entry of a pass forms its difference
d = sat(u - zr) in the beat cycle, from the input register at the south edge,
through the 12-way input selection, a 25-bit subtraction and the saturation,
to the lanes in the middle of the partition. (2) The beat flag and the
interpolation's mode select steer wide selections of the direct unit, the
constant read-back and the group adder in the same cycle, with fanouts in the
hundreds. (3) The group adder's 48-bit add still maps to a slow carry chain.
Area-oriented mapping turns the wide adders into near-ripple chains, which the
hold and sizing repair at placement does not undo.

Next. Register the first entry's operand a cycle after the beat, register the
beat flag's copies close to their loads, pipeline the interpolation select and
the constant read-back, and give the group adder a registered carry split. The
reset recovery paths (about -0.33 ns on core_rst_n) need the reset tree that
comes with clock-tree synthesis.
