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

![top level, routed and filled, run 21](runs/pictures/fdlm_final_21.png)

**Status: not signed off.** Both levels are built from the committed scripts
to routed, repaired, filled and extracted GDS, and both have had a `signoff`
run. The partition (run 20, whole run) meets setup, hold and recovery at every
corner, and passes LVS, rtl, static drop, antenna and the electrical limits;
it misses one clock-pin slew (159.5 ps against 150 ps) and the kit's TopMetal2
density (TM2.c, 23.2% against 25%), since its new width leaves the chip's
strap corridors too close for fill between them. The top (run 19, built on
run 18's partition; layout, timing and logic checks) meets setup and hold on
the partition's final views and passes static drop and the electrical limits;
one antenna net is left, its LVS and levels wait for a signed-off partition,
and the DRC of the merged GDS has not run to the end. The top on run 20's
partition (run 21) has had a partial sign-off run: no antenna net, hold met,
setup missed by 0.060 ns on a scan input path into one partition. Every open item is listed in
`signoff/pending`; the sign-off note is `doc/signoff.rst`.

**RTL freeze: commit 00d1bb9.** From this commit on, an RTL change needs a
reason from a report, a review or a failing test, named in its commit, and CI
runs coverage. Commit d32d073 is such a change: the history unit registers
its sample pair beside its memory, for the partition's setup miss of 2.85 ns
in run 10's sign-off.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`), at
RTL commit 00d1bb9 up to run 12 and d32d073 from run 13, or from `signoff` at
this commit.

| target | limit | result | source |
|---|---|---|---|
| latency, voltage beat to current beat | 32 cycles | 27 | bench, `FIGURE latency_cycles` |
| one end's step at full capacity | 270 cycles | 266 (LANES = 3) | bench, `FIGURE step_cycles` |
| lanes, set from the first synthesis | 3 to 5, nearest 16,500 cells | 3 | run 01 |
| pole capacity at full load | 42 x LANES = 126 | 126 | bench, `FIGURE poles` |
| testbench at both levels | every run passes | 11 of 11 | `signoff --only bench` |
| mutants, all / control | 26 of 30 / 14 of 20 | top 28 / 19, partition 29 / 20 | `signoff --only mutants` |
| line and branch coverage | 90% | 99.7% and 99.3% | `signoff --only coverage` at the top |
| partition outline | from 53% starting utilization, at most 2,031,500 um2 | 1,120.32 x 1,806.84 um (2,024,230 um2), 52.9% | `signoff`, run 20 |
| die outline | about 2.2:1, at most 9,696,000 um2 | 4,608.48 x 2,097.90 um (9,668,030 um2), 2.197, for run 20's partition | run 21 (floorplan) |
| channels between partitions | up to 40 um | 32.08 um, chosen for the partition of run 13; run 20's partition needs 29.68 um for its TopMetal2 fill | runs 17, 20 |
| top strip | about 170 um (plan) | 260.82 um, set by the nets that cross it | run 11 |
| partition instances | 16,500 planned | 61,407 placed after routing, decap and fill aside | `signoff`, run 20 |
| top instances | 12,000 planned | 13,272 placed after routing, decap, fill and antenna cells aside | `make checklist-spares`, run 19 |
| setup at placement, slow corner, partition | WNS -0.37 ns | -0.095 ns, one endpoint (run 20); -0.614 ns before the carry trees were kept (run 18) | runs 18, 20 |
| setup after global routing, partition | | -0.172 ns at sign-off's capacitance scale | run 20 |
| sign-off setup, slow corner | 0 ns | partition +0.108 ns, recovery met; top +0.041 ns (on run 18's partition) | `signoff`, runs 20, 19 |
| sign-off hold | 0 ns | partition +0.075 ns (fast corner); top +0.132 ns (fast corner) | `signoff`, runs 20, 19 |
| flat timing across the hierarchy | 0 ns | setup -1.412 ns (slow, inside the partitions), hold -0.090 ns slow and -0.040 ns fast | `make flat-timing`, runs 13, 15 |
| clock skew, partition / flat | | 0.546 ns (sign-off figure, run 20); flat 0.790 ns, boundary paths 0.33 to 0.45 ns late at the top (runs 13, 15) | `signoff`; `make clock-skew` |
| slew, capacitance, fanout | no miss | 0, 0, 0 at both levels; one clock pin of the partition at 159.5 ps against 150 ps | `signoff`, runs 20, 19 |
| spare cells | about 1%, 150 um reach | partition 700 (1.14%, 133.6 um, run 20); top 140 (1.04%), 3 cells 150.9 to 151.8 um from a group (run 19) | `make checklist-spares` |
| decap in free sites | every free site after spares | partition 238,286 of 280,763 free sites; 42,437 in gaps narrower than the smallest decap, 40 without a reason | `make checklist-decap`, run 20 |
| scan chains per partition | 4, load time in the specification | 4, of 1,864 and 1,865 flops, 74.6 us at 25 MHz | `make sim-scan-part`, run 20 |
| scan chains of the top | about 1,500 flops each | 1,187, 1,187 (core clock) and 89 (fabric clock) | run 11 |
| scan shift and four-state reset, final netlists | every chain delivers, no unknown output | pass: partition run 20, top runs 12 and 15 | `make sim-scan sim-reset` |
| detailed routing | no violation | 0 at both levels, also after the repair stage | `signoff`, runs 20, 19 |
| antenna | no violation | partition none; top 1 net (part_wout_data[72], ratio 539) | `signoff`, runs 20, 19 |
| static drop | 0.8% a level | partition 0.602% at its worst-placed copy's taps; top 0.548% | `signoff`, runs 20, 19 |
| power at the workload | | top cells 19.5 mW (run 19), each partition 26.8 mW (run 20) | `signoff` |
| density, partition | the layout rules' global and window limits | met but TopMetal2: 23.2% against the global 25% (TM2.c) | `signoff` drc, run 20 |
| density gradient | 20 points | within: partition run 20, top runs 13, 15 | `make checklist-fill` |
| LVS | clean | partition pass; top passes but for the partition's inside, which sign-off takes only from a signed-off partition | `signoff`, runs 20, 19 |
| DRC, partition | clean | TM2.c only (run 20); the fill-width and via markers of runs 16 and 18 are gone | `signoff`, run 20 |
| DRC, top | clean | not run to the end: the extra rules held 42.6 GB in three decks 39 minutes in on run 17's GDS and were stopped | `signoff --only drc`, run 19's record |

The plan's estimate of 16,500 instances per partition left out most of the
arithmetic: at LANES = 3 a partition holds seven 16 x 24 multipliers and about
7,400 flops, and scan flops, repair buffers and spares add a third to the
synthesized cell area. LANES = 3 is the choice nearest the estimate.

What is closed: the RTL of both levels, the reference model and its
scenarios, the testbench with its mutant and coverage bars, the constraints of
both modes, the floorplan, power grid, placement, clock-tree, routing, repair,
antenna, decap and fill scripts of both levels, the scan-shift and four-state
reset simulations, flat timing, clock skew, the checklist reports, the
hand-off views and `make signoff`; at the partition, setup, hold, recovery,
the electrical limits, rtl and LVS. What is open: the partition's TopMetal2
density (the channel must follow its width), one clock-pin slew at the
partition, a whole sign-off run of the top on run 20's partition (run 21) and its
scan-input setup miss, the spare reach at the top, the DRC of the merged top, 40
free sites without decap, and the release run.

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
| `scripts/` | the project's own checks of the floorplan, scan chains and constraints, flat timing, clock skew and density gradient, and the fit of layer capacitance to an extraction |
| `sim/` | the scan-shift and four-state reset simulations of the netlists |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | specification, interface, verification, design review, integration notes, sign-off note |
| `runs/` | the table of runs, a record of each run that decided something, pictures |
