# Arbelos-FDLM

Arbelos-FDLM is the frequency-dependent transmission-line engine of a real-time
grid transient simulator, built in IHP SG13G2 for a 135 MHz core clock. Every
2 us step the network solver that abuts it on the south sends the three phase
voltages of up to four line ends, and the block returns each end's three
history currents within 32 cycles. Each line end runs in its own partition,
`fdlm_part`, with four SRAM macros, a sequencer, LANES multiply-accumulate
lanes that run the pole entries of 24 recursive-convolution filters, and a
direct unit. The top level, `fdlm`, places four copies above a strip that holds
the solver link, the wave crossbar and an AHB-Lite register port on the fabric
clock.

![top level after global routing, run 11](runs/pictures/fdlm_route.png)

**Status: not signed off.** Both levels are synthesized, placed and taken
through clock-tree synthesis and global routing from the committed scripts, and
the partition to a filled, extracted GDS with no routing violation (run 10).
The partition's first whole `signoff` run passes 20 checks, routing, LVS and
power among them, and fails on setup (-2.85 ns), hold (-0.011 ns), slew,
capacitance and clock-buffer fanout, clock slew, antennas, static drop (1.03%
against 0.8%) and the register comparison with the RTL (run 10); the top is not
routed. Every open item is listed in
`signoff/pending`.

**RTL freeze: commit 00d1bb9.** From this commit on, an RTL change needs a
reason from a report, a review or a failing test, named in its commit, and CI
runs coverage.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`), at
RTL commit 00d1bb9, or from `signoff` at this commit.

| target | limit | result | source |
|---|---|---|---|
| latency, voltage beat to current beat | 32 cycles | 27 | bench, `FIGURE latency_cycles` |
| one end's step at full capacity | 270 cycles | 266 (LANES = 3) | bench, `FIGURE step_cycles` |
| lanes, set from the first synthesis | 3 to 5, nearest 16,500 cells | 3 | run 01 |
| pole capacity at full load | 42 x LANES = 126 | 126 | bench, `FIGURE poles` |
| testbench at both levels | every run passes | 11 of 11 | `signoff --only bench` |
| mutants, all / control | 26 of 30 / 14 of 20 | top 28 / 19, partition 29 / 20 | `signoff --only mutants` |
| line and branch coverage | 90% | 99.7% and 99.3% | `signoff --only coverage` at the top |
| partition outline | from 53% starting utilization | 1,115.04 x 1,791.72 um, 53.0% | run 10 |
| die outline | about 2.2:1 | 4,581.12 x 2,082.78 um, 2.200 | run 11 |
| channels between partitions | 40 um | 30 um | run 11 |
| top strip | about 170 um (plan) | 260.82 um, set by the nets that cross it | run 11 |
| partition instances | 16,500 planned | 56,034 placed, 60,473 after the tree and global routing, decap and fill aside | run 10 |
| top instances | 12,000 planned | 11,052 after global routing, with 1,235 antenna diodes, decap and fill aside | run 11 |
| setup at placement, slow corner, partition | WNS -0.37 ns | -0.400 ns (round 12), -0.534 ns (run 10); missed | runs 09, 10 |
| setup after the clock tree, partition | | -0.219 ns, TNS -5.4 ns | run 10 |
| setup after global routing, partition | | -0.624 ns, TNS -85.9 ns | run 10 |
| setup after global routing, top (functional) | | +0.474 ns | run 11 |
| hold after repair, slow corner | 0 ns | +0.050 ns at both levels | runs 10, 11 |
| clock skew, partition / top / flat | | 0.412 / 0.389 / 0.494 ns (placement parasitics) | runs 10, 11 |
| spare cells | about 1%, 150 um reach | 700 in the partition, 260 in the top | runs 10, 11 |
| scan chains per partition | 4, about 1,500 flops each | 4, of 1,847 and 1,848 flops (over) | run 10 |
| scan chains of the top | about 1,500 flops each | 1,187, 1,187 (core clock) and 89 (fabric clock) | run 11 |
| detailed routing, partition | no violation | 0 violations after 75 min | run 10 |
| final setup and hold, partition, flow's extraction | WNS 0 ns | slow -2.03 ns (TNS -80.0), fast met; hold +0.01 ns fast, +0.14 ns slow | run 10 |
| antenna, partition | no violation | 58 ratios over 200 (repair after global routing only) | run 10 |
| early sign-off (lock, sdc, constrained, exceptions) | pass | pass at both levels | `make ci-flow`, `make top-early` |
| sign-off setup and hold, partition | 0 ns | setup -2.850 ns slow, hold -0.011 ns fast | `signoff`, run 10 |
| static drop, partition | 0.8% | 1.026% VDD, 0.853% VSS | `signoff`, run 10 |
| LVS, partition | clean | pass | `signoff`, run 10 |
| DRC, density gradient, top routing and sign-off | | not finished or not run yet | |

The plan's estimate of 16,500 instances per partition left out most of the
arithmetic: at LANES = 3 a partition holds seven 16 x 24 multipliers and about
7,400 flops, and scan flops, repair buffers and spares add a third to the
synthesized cell area. LANES = 3 is the choice nearest the estimate.

What is closed: the RTL of both levels (frozen), the reference model and its
scenarios, the testbench with its mutant and coverage bars, the constraints of
both modes, the floorplan, power grid, placement, clock-tree, routing, decap
and fill scripts of both levels, the scan-shift and four-state reset
simulations of the netlists, the flat timing and clock skew reports, and
`make signoff`. What is open: the partition's setup slack (the history
memory's reads after extraction and the 16 x 24 multipliers before it, runs 09
and 10), its antenna ratios and scan chain lengths, the top's routing and GDS,
and the whole `signoff` run of both levels.

## Building and testing

The project needs these installed tools: the `signoff` command, which is the
project's sign-off; Yosys with `read_slang`; Verilator 5; OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME` and its ihp-sg13g2 platform; the IHP
SG13G2 kit in `$PDK_ROOT`; Icarus Verilog 13 and OpenSTA (`sta`) for the
project's own netlist simulations and flat timing; GNU make; and Python 3 with
pytest.

| command | what it does |
|---|---|
| `bash .ci/run` | the continuous-integration test: the model tests, the five-lane test, `signoff` lock, design, bench and mutants at both levels and coverage at the top, the partition through placement with its floorplan checks and their bad inputs, the bad netlists of the simulations, and the early sign-off of both levels |
| `python3 -m pytest -q tests/test_model.py` | reference-model checks, including the scenario files against their generator |
| `signoff run signoff/fdlm.toml --only lock,design,bench` | the testbench at the top level |
| `make -C tests/lanes5` | the partition at LANES = 5 and full capacity |
| `make place` | both levels through placement, with timing reports, pictures and floorplan checks |
| `make signoff` | both levels from synthesis to GDS, the partition built once and placed four times by the top, then `signoff` at each level and the project's own checks: the scan shift through every chain and the four-state reset simulation of both final netlists (`make sim`), flat timing across the hierarchy (`make flat-timing`) and clock skew and insertion delay per level and across the boundary (`make clock-skew`); the last step prints each verdict and fails unless all pass |
| `make part-final`, `make top-final` | one level through fill, extraction and GDS |
| `make sim-cases`, `make report-cases` | the bad inputs that the netlist simulations and the timing reports must reject |
| `make ci-flow` | the partition through global placement and its early sign-off |
| `make top-early` | the top synthesized with the partition as a black box, and its early sign-off |
| `make lanes` | the partition's cell counts at LANES = 3, 4 and 5 |

`build/` is the build folder. Every result is rebuilt from committed files, and
a stage reruns when the content of its inputs changes. The scenario files in
`tests/cases/` are generated by `model/make_cases.py`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench of the top level |
| `model/` | the bit-exact reference model and the scenario generator |
| `tests/` | model tests, scenario files, the five-lane test, bad inputs of the project's checks |
| `constraints/` | SDC for each level and mode |
| `flow/` | synthesis, floorplan, power grid, spare, placement, clock-tree, routing, decap and fill scripts per block |
| `scripts/` | the project's own checks of the floorplan, scan chains and constraints, flat timing and clock skew |
| `sim/` | the scan-shift and four-state reset simulations of the netlists |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | specification, interface, verification, design review, integration notes |
| `runs/` | the table of runs, a record of each run that decided something, pictures |
