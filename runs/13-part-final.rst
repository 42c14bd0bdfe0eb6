Partition with the registered history pair, fitted Metal5 and post-route antenna repair
======================================================================================

The partition was built again from synthesis (``make part-abstract``, six
threads, build commit 8f2991a with the fill of 27e76a5 in its last stage) with
the fixes that runs 10 and 12 called for:

- RTL d32d073: the history unit selects and registers each sample pair beside
  its memory, and the direct unit takes it a cycle later (bench, coverage and
  mutants pass; step 266 and latency 27 cycles unchanged).
- Clock nets over the fanout of 8 are split after the tree (42 buffers under
  20 roots of gated branches).
- Repairs work to a 20% slew and capacitance margin, 0.1 ns of setup and
  0.08 ns of hold.
- The flow estimates Metal5 at its extracted 0.179 fF/um, against the
  platform's 0.0857.
- Antennas are also repaired after detailed routing, in up to two rounds that
  clear the capacitors beside each failing gate first.
- Fill takes shapes down to 1 um at the kit's fill spacings.

================================ ==========================================
figure                           value
================================ ==========================================
partition                        1,117.92 x 1,799.28 um, 53.0% at the start
placed cells after routing       61,449 (1,072,713 um2, 70.8% with the memories)
setup WNS / TNS after the tree   -0.433 / -8.7 ns (with the 0.1 ns margin)
setup WNS / TNS at global route  -0.837 / -59.4 ns (with the margin)
hold buffers (tree, route)       768, 2
antenna diodes (global route)    207
detailed routing                 0 violations, 2 h 06 min on six threads with
                                 the antenna rounds
antenna rounds after routing     48 nets, 126 diodes; 3 nets, 3 diodes; 1 left
decap                            37,678 cells
================================ ==========================================

.. image:: pictures/fdlm_part_final.png

Whole sign-off run
------------------

``signoff run signoff/fdlm_part.toml -j 4 --record``, 31 minutes, passes 20
checks (lock, design, bench, size, structure, placement, coverage, crossings,
parasitics, corners, grid, equiv, exceptions, constrained, sdc, routing, power,
macros, gatesim, mutants). The rest, against run 10:

==================== ================================== ==================================
item                 run 10                             run 13
==================== ================================== ==================================
setup, slow          -2.850 ns, 355 endpoints, -177.8   -1.412 ns, 220 endpoints, -52.6
hold, fast           -0.011 ns at u_state_b's data pins -0.013 ns at u_state_b's data pins
slew / capacitance   68 / 43 pins                       5 / 5 pins
clock fanout         20 buffers over 8                  none
clock-pin slew, typ  6 pins, 166 ps                     1 pin, 165 ps (coef_rdata[24])
antenna              43 nets, ratio up to 528           1 net, ratio 207.9 (lane_inputs[33])
drop VDD / VSS       1.026% / 0.853%                    0.994% / 0.906%
density (min 35%)    Metal2 20.5, Metal3 22.6,          Metal2 28.5, Metal3 30.4,
                     Metal4 26.8, Metal5 34.1%          Metal4 40.9, Metal5 54.4%
800 um windows       14 under 25%                       none
LVS                  pass                               1 short
power at workload    26.4 mW                            27.1 mW
==================== ================================== ==================================

::

  setup/func/slow_1p08V_125C: -1.4116 ns, u_lane[1].u_core.u_q[1]$_DFFE_PP_/Q to u_lane[1].u_core.operand_b_q[7]$_DFFE_PP_/D
  shorts: 1 shorts: u_seq.g_lane[1].nonzero_q[20] [_149796_/B1 (41.04, 1566.81)] with _068040_ [_150481_/Y (56.40, 1668.87)]
  port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2]
  registers: 254 of 7430 registers' next states differ from the RTL: u_direct.acc_q[144] ...

The worst setup path now carries 37 ``rebuffer`` cells in series (5.0 ns of
the 7.4 ns period), which the setup repair at global routing strung on a side
path; the partition holds 1,066 such cells, 362 of them in chains. Removing
every chained one on run 13's global route and repairing again gave -8.65 ns,
so the chains must be taken out selectively. The LVS short lies between two
nets that pass within 0.5 um of each other beside a three-input NOR under the
history memory; no cell moved after global routing and no fill shape touches
either net, so its cause is still open. The register comparison fails as in
run 10: u_direct's vm_q registers take the name of the lane_inputs net after
synthesis and find no partner. TopMetal2 (TM2.c) is the chip's, and the top
fills it over the partitions.
