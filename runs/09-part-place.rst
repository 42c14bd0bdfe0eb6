Partition RTL rounds against the placed setup target
====================================================

Run 06 left each entry's first lane operand 50 cells deep. A series of RTL
changes was placed one at a time with ``make part-timing`` (six threads, the
flow of commit 28e84a2 with its placement settings unchanged), and the final
RTL is commit 00d1bb9. The figures are the functional-mode setup WNS at the
slow corner after placement.

===== ========= ===========================================================
round WNS (ns)  change
===== ========= ===========================================================
06    -2.453    run 06, the starting point
1     -1.686    each lane registers its selected input (``u_q``) a cycle early
2     -1.730    lane 0 waits for settled vm and im
3     -0.559    lane frame counters of their own, restart copied in the lane
4     -1.825    duplicate multiplier operand for the low product half
5     -1.033    lane contribution offered as zero outside its slot
6     -0.632    sequencer searches registered
7     -1.242    direct unit: interpolated samples and sat(pyc - hm') registered
8     -0.731    outgoing wave sum registered, saturation a cycle later
9     -0.400    write decodes and the next mode's hm selected a cycle ahead
10    -0.858    round 9 and the group adder's select registered
11    -0.718    round 10 and a further direct-unit change
12    -0.400    round 9's RTL placed again, the same to the picosecond
===== ========= ===========================================================

Rounds 10 and 11 each cleared the path they aimed at but placed worse
elsewhere, so the RTL is that of round 9. From one netlist change to the next
the placed result moves by 0.5 to 1.4 ns, which is as large as the gap that is
left. The final placement gives:

::

  Timing: fdlm_part at placement, slow corner, functional mode, setup WNS -0.400 ns, TNS -35.37 ns, hold WNS 0.052 ns

  slack     endpoint                          worst startpoint
  -0.400    u_lane_sum.base_q                 u_seq drain_active (select into the group adder)
  -0.385    u_direct multiplier high half     u_direct.b_q
  -0.326    u_lane.u_core.operand_b_q         u_lane.u_core.u_q (subtraction and saturation)
  -0.321    u_lane_sum.sum_q                  lane contributions
  -0.295    u_direct.acc_q                    u_direct.phase_load_q

The target of -0.37 ns is missed by 0.03 ns at placement. After the clock tree
and its repair (run 10) the partition is at -0.355 ns. The bench figures did
not change (step 266 cycles, latency 27, five-lane step 262 and latency 20).
With this RTL the partition's mutants gave 29 of 30 and 19 of 20; the control
survivor, the update registers' load enable stuck at 1, was then caught by a
rounding carry driven through every lane (commit 5ddf476), which gives 29 of 30
and 20 of 20.
