Partition with registered first operands, placed
================================================

Run 04 showed three path groups that cross the partition. RTL commit 1a9d4e1
starts the pass the cycle after its beat from a lane copy of vp, registers the
constant read-back and registers the newer wave sample of the interpolation.
The partition was placed again with the flow of commit e8a4507 and the
Makefile fix of this record's commit (``make place``, six threads).

================================ ==========================================
figure                           value
================================ ==========================================
cells after synthesis            41,032 (buffers aside), 663,053 um2
partition                        1,064.16 x 1,791.72 um
utilization at the start         52.9% (target 53%)
placed instances                 55,262, of which 6,673 flops and 600 spares
placed cell area                 883,125 um2
spare groups                     60, every cell within 150 um of one
scan chains                      4, of 1,638 and 1,639 registers
================================ ==========================================

::

  Timing: fdlm_part at placement, slow corner, setup WNS -2.453 ns, TNS -187.987 ns, hold WNS 0.119 ns
  Timing: fdlm_part at placement, slow corner, functional mode, setup WNS -2.453 ns, TNS -187.940 ns, hold WNS 0.119 ns

  endpoints slack     cells  endpoint                                           worst startpoint
  51        -2.453    50     u_lane.u_core.operand_b_q$_DFFE_PP_                lane_input_select$_DFFE_PN0P_
  16        -0.912    38     u_lane.u_core.high$_DFFE_PN_                       u_lane.u_core.operand_b_q$_DFFE_PP_
  18        -0.847    42     u_lane.u_core.upper_1_q$_DFFE_PP_                  lane_restart$_DFFE_PN0P_
  63        -0.805    42     u_direct.b_q$_DFFE_PP_                             u_direct.hm_next_q$_DFFE_PN0P_
  17        -0.635    56     u_direct.acc_q$_DFFE_PP_                           u_direct.phase_load_q$_DFF_PN0_

TNS fell from -494 ns to -188 ns, hold is now met, and the constant read-back
and interpolation groups are gone. The worst slack barely moved, because the
same lane operand is also formed in the first cycle of every later entry: the
sequencer's input selection, the 12-way selection of the lane's inputs, which
are registered in the port band, the 25-bit subtraction and the saturation all
fall in one cycle, 50 cells deep. The next fix is to register the selected
input in the lane a cycle before the entry's first product, which the 6-cycle
frame allows. The setup target of -0.37 ns is missed by 2.08 ns.

The bench passes every run at both levels with this RTL (latency 27, step 266
cycles), the five-lane test keeps its 262-cycle step, and the mutant check
catches 29 of 30 and 18 of 20 at the top and 29 of 30 and 20 of 20 at the
partition.
