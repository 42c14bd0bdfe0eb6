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

![placed top level, run 07](runs/pictures/fdlm_place.png)

**Status: not signed off.** Both levels are synthesized and placed from the
committed scripts. Clock trees, routing, GDS and the whole `signoff` run are
still to come, and the partition misses its placed setup target. Every open
item is listed in `signoff/pending`.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`), at
RTL commit 1a9d4e1, or from `signoff` at this commit.

| target | limit | result | source |
|---|---|---|---|
| latency, voltage beat to current beat | 32 cycles | 27 | bench, `FIGURE latency_cycles` |
| one end's step at full capacity | 270 cycles | 266 (LANES = 3) | bench, `FIGURE step_cycles` |
| lanes, set from the first synthesis | 3 to 5, nearest 16,500 cells | 3 | run 01 |
| pole capacity at full load | 42 x LANES = 126 | 126 | bench, `FIGURE poles` |
| testbench at both levels | every run passes | 11 of 11 | `signoff --only bench` |
| mutants, all / control | 26 of 30 / 14 of 20 | top 29 / 18, partition 29 / 20 | `signoff --only mutants` |
| line and branch coverage | 90% | 99.4% and 99.1% | `signoff --only coverage` at the top, RTL 69acd95 |
| partition cells after synthesis | 49,500 (size check) | 41,032 | run 06 |
| partition instances, placed | 16,500 planned | 55,262 | run 06 |
| top instances, placed | 12,000 planned | 8,220 | run 07 |
| starting utilization of a partition | 53% | 52.9% | run 06 |
| die outline | about 2.2:1 | 4,377.6 x 1,992.1 um, 2.198 | run 07 |
| channels between partitions | 40 um | 30 um | run 07 |
| setup at placement, slow corner, partition | WNS -0.37 ns | -2.453 ns (missed) | run 06 |
| setup at placement, slow corner, top (functional) | WNS -0.37 ns | +1.125 ns | run 07 |
| hold at placement, slow corner | 0 ns | +0.119 ns partition, +0.228 ns top | runs 06, 07 |
| spare cells | about 1%, 150 um reach | 1.09% (600 of 55,262), all within reach | run 06 |
| scan chains per partition | 4, about 1,500 flops each | 4, of 1,638 and 1,639 flops (over) | run 06 |
| scan chains of the top | about 1,500 flops each | 2,374 (core clock) and 89 (fabric clock), over | run 07 |
| early sign-off (lock, sdc, constrained, exceptions) | pass | pass at both levels | `make ci-flow`, `make top-early` |
| static IR drop, DRC, LVS, antenna, fill, power | | not run yet | |

The plan's estimate of 16,500 instances per partition left out most of the
arithmetic: at LANES = 3 a partition holds seven 16 x 24 multipliers and about
6,100 flops, and scan flops, repair buffers and spares add a third to the
synthesized cell area. LANES = 3 is the choice nearest the estimate.

What is closed: the RTL of both levels, the reference model and its scenarios,
the testbench with its mutant and coverage bars, the constraints of both modes,
and the floorplan, power grid and placement scripts of both levels. What is
open: the partition's placed setup slack (the lanes form each entry's first
operand from the far input registers, a 12-way selection and a subtraction in
one cycle, run 06), the scan chain lengths, and everything from clock-tree
synthesis on.

## Building and testing

The project needs these installed tools: the `signoff` command, which is the
project's sign-off; Yosys with `read_slang`; Verilator 5; OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME` and its ihp-sg13g2 platform; the IHP
SG13G2 kit in `$PDK_ROOT`; GNU make; and Python 3 with pytest.

| command | what it does |
|---|---|
| `bash .ci/run` | the continuous-integration test: the model tests, the five-lane test, `signoff` lock, design, bench and mutants at both levels, the partition through placement with its floorplan checks and their bad inputs, and the early sign-off of both levels |
| `python3 -m pytest -q tests/test_model.py` | reference-model checks, including the scenario files against their generator |
| `signoff run signoff/fdlm.toml --only lock,design,bench` | the testbench at the top level |
| `make -C tests/lanes5` | the partition at LANES = 5 and full capacity |
| `make place` | both levels through placement, with timing reports, pictures and floorplan checks |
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
| `tests/` | model tests, scenario files, the five-lane test, bad inputs of the floorplan check |
| `constraints/` | SDC for each level and mode |
| `flow/` | synthesis, floorplan, power grid, spare and placement scripts per block |
| `scripts/` | the project's own checks of the floorplan, scan chains and constraints |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | specification, interface, verification, design review, integration notes |
| `runs/` | the table of runs, a record of each run that decided something, pictures |
