Partition, first placement
==========================

The partition was taken through placement at RTL commit 1c6c701 (LANES = 4)
with the flow of commit 39a0159. The outline came from the 53% starting
utilization: 1,120.3 x 1,893.8 um, with 776,000 um2 of cells and 328,000 um2 of
macros. The floorplan check passed (utilization 52.9% at the start, macro
keep-outs, pin edges, orientation, routing limit).

Global placement ended with routing congestion it could not resolve::

  [INFO GPL-0042] Number of overflowed tiles: 6079 (14.91%)
  [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

Timing at the slow corner with 5% derate and 0.22 ns uncertainty::

  Timing: fdlm_part at placement, slow corner, setup WNS -3.142 ns, TNS -2885.129 ns, hold WNS -0.409 ns
  -3.142    45     u_direct.beat$_DFF_PN0_/Q      lane_low[106]$_DFFE_PP_/D
  -3.133    51     u_direct.beat$_DFF_PN0_/Q      lane_new_state[158]$_DFF_P_/D
  -2.805    57     u_seq.running_q$_DFFE_PN0P_/Q  u_lane_sum.sum_q[334]$_SDFFE_PP0P_/D

Cause. The worst paths are 45 to 57 cells deep. The lanes' stall decision,
driven from the direct unit's beat flag, fanned out to every lane's operand and
state registers in the same cycle that selected them, and the group adder
added a lane's contribution through a 12-way selection and a 48-bit add in one
cycle. Area-oriented mapping also turned the wide adders into near-ripple
chains.

Fix. The partition was restructured in commit 944553e: operands are registered
a cycle ahead, the exponent shift is split over two stages, the state update
adder is split into three carry-select parts, the group adder takes a
registered contribution, and the wide selections are registered. Synthesis
with sizing then put every unit but the lane's state update (-0.91 ns) within
0.12 ns of the clock at the slow corner, with ideal wires. The run was not
repeated at LANES = 4.
