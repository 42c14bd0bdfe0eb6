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

![top level of release 1.2, routed, repaired and filled, run 35](runs/pictures/fdlm_final_35.png)

**Status: main's head carries one RTL repair after release 1.2 and is not
signed off.** The wave history keeps every partner wave that arrives after a
restart beat, however many waves and steps arrive ahead of its clearing walk,
and keeps the restart step's slot whatever waves of other steps arrived before
the beat (067d04b; the five-lane test's `lanes5_restarts` case, which fails
on release 1.2's RTL). Every run of the testbench, the five-lane test and the
bridge test passes at the head; its mutant draws leave four survivors at the
top and none in the partition, argued in `doc/verification.rst` (arguments,
not proofs). The partition's cell-area goal is 1,072,000 um2 for the head,
since the marks add 4,459 synthesized cells. They also take the partition's
starting utilization to 55.2% in the outline that the locked outline limit
holds, against the requirement's 53%. `signoff/pending` lists it, and the
floorplan check reports it as a listed miss (`MISS`, from
`flow/listed_misses.txt`) rather than failing on it, in CI too; the check
fails again on any other figure, and on a listed line that it does not see
failing. The
partition's floorplan keeps release 1.2's band heights between its memories
(ad27a4d), since the netlist's own sizing moved the state banks after the
repair, and places at a target density of 0.64 (4116735; 0.62 in release 1.2,
0.66 overflowed at global route). Run 36 (`runs/36-release-1.3.rst`) built it
with the repairs of release 1.2: each partition build overflowed at global
route or was stopped before it ended (rel45: 610). Run 37
(`runs/37-balance-target.rst`) caps the partition's clock balance at the 0.9
quantile of the clock pins' arrivals (aa72796), since balancing to the latest
sibling carried the coefficient memory's clock pin up to every branch point
(319 to 449 buffers), and lightens the partition's global-route layer
adjustments to 0.2 on Metal2, 0.1 on Metal3 and none on Metal5 (fa44c41),
since more nets of the repaired netlist cross the state memories and the
tracks at their ends ran out (with the balance or without it). rel46, started
from a clean clone and moved to fa44c41 before its clock tree stage, routed
globally at 0 overflow, with setup at -0.610 ns and hold met on the flow's
estimate (release 1.2: -0.266 ns). Its detailed route was in its third
iteration (9,029 violations at 80% of it, against 1,122 after release 1.2's
third) when the working session ended it; it reruns whole when the build is
started again. A clean build takes about eight hours, more than one working session. Until it signs off, release 1.2 below is the
signed-off release, built from c7a6b45 and recorded at fd51dab.

**Release 1.2 is built as run 35 (`runs/35-release-1.2.rst`): `make
-j2 signoff` from a clean clone of c7a6b45 in an empty build folder (rel41),
stopped once by the end of a working session in the top's repair after
routing and started again in the same clone and folder, where make reran only
that stage and those after it.** Both levels give SIGNOFF PASS with the
locked limits compared and the figures recorded in `runs/signoff.csv`
(`fdlm_part`, 29 passed: setup +0.118 ns, hold +0.031 ns, port skew 0.336 ns,
static drop 0.416%, 20.89 mW and 1,032,292 um2 of cells; `fdlm`, 30 passed,
with the kit's main and extra rules on the merged top: setup +0.269 ns, hold
+0.116 ns, static drop 0.537%, 99.38 mW), with every goal met, and every
project check passes: the last step of `make signoff` prints `verdicts: all
11 runs passed`, and `make handoff` builds the package (its model's
calibration was repaired for this release: run 35's record).
The build takes about eight hours, nearly twice release 1.1's, so it no
longer ends within one working session.

Release 1.2 holds the RTL repairs of `runs/32-release-1.2.rst` and
`runs/34-release-1.2.rst` (bdedcfa) and the flow changes of runs 30, 31, 33
and 34 (spare cells for each level as a whole, shared ties at the top, chains
stitched by clock leaf, partition views with derated check arcs, the
partition's clock tree balanced against global-route parasitics, buffering and
clock delays in the repair after routing). The repairs: the prefetch walk no
longer restarts inside a pass, and a coefficient write between passes no
longer delays a pass; a short pass no longer replaces the group values before
the direct unit has read them; the step count since a restart wraps
correctly; a partner wave that arrives in the cycle of a restart beat or while
the beat waits in the port registers is kept; one end's step at full capacity
takes at most 268 cycles for any filter mix, register traffic included (284
before; the latency is 31 cycles, 27 before); and a reset of one clock domain
can no longer complete or repeat a register access. Every run of the
testbench, the five-lane test and the bridge test pass, and each new case
fails on the RTL before its repair. The partition's cell-area goal is
1,041,000 um2 for release 1.2 (release 1.1's was 1,030,000), since the repairs
add 3,826 synthesized cells. Known weaknesses: the mutant draws leave four
survivors at the top and two in the partition, argued unreachable at the top
in `doc/verification.rst` as of fd51dab (arguments, not proofs).

The sign-off note is `doc/signoff.rst`, the releases and their history
`doc/releases.txt`, and the power and area breakdown of release 1.0.2's layout
`runs/27-power-breakdown.rst`. Release 1.1 (run 29, `runs/29-release-1.1.rst`)
stays buildable from b3ee6b4, release 1.0.3 from 5417f46. Release 1.1 gave
SIGNOFF PASS at both levels at RTL d32d073, which carries the defects that
release 1.2 repairs: 21.15 mW a partition and 99.35 mW for the block, from a
clock tree of `sg13g2_buf_8`, shared tie cells and a top drawn for the kit's
extra rules without an ECO (`runs/28-release-1.1.rst`).

![release 1.2's partition, routed, repaired and filled (run 35, rel41)](runs/pictures/fdlm_part_final_35.png)

## Targets and results

Figures come from the runs named in the last column (records in `runs/`), at
RTL commit 00d1bb9 up to run 12 and d32d073 from run 13. Run 25 is release
1.0.2's clean build; where it re-measured a figure of an earlier run, it gave
the same value unless a row says otherwise. Run 29 is release 1.1's clean build, from RTL d32d073 with the flow of commit 990f56b. Run 22's partition is built from flow commit 0f7f547 (`runs/22-release.rst`), run 23's top from 0d1a014
(`runs/23-top-tree.rst`).

| target | limit | result | source |
|---|---|---|---|
| latency, voltage beat to current beat | 32 cycles | 31 at the head (27 at release 1.1) | bench, `FIGURE latency_cycles` |
| one end's step at full capacity | 270 cycles | head: 268 for the worst filter mix (`schedule`, lanes that start with Yc or Ti entries), 262 for the workload (LANES = 3); 269 and 263 at LANES = 4, 270 and 264 at LANES = 5 (`scripts/bench_lanes.sh`); release 1.1: 266 for the workload, 284 for the worst mix | bench, `FIGURE step_cycles` |
| lanes, set from the first synthesis | 3 to 5, nearest 16,500 cells | 3 | run 01 |
| pole capacity at full load | 42 x LANES = 126 | 126 | bench, `FIGURE poles` |
| testbench at both levels | every run passes | 12 of 12 at the head | `signoff --only bench` |
| mutants, all / control | 26 of 30 / 14 of 20 | head (067d04b): top 27 / 19 (four control mutants equivalent), partition 30 / 20; release 1.2 (bdedcfa's RTL, on 19940f9): top 28 / 18, partition 29 / 19; runs 22 to 29: top 28 / 19, partition 29 / 20 | `signoff --only mutants`, runs 35 and 36 |
| line and branch coverage | 90% | release 1.2: 99.26% and 98.99% at the top, 99.30% and 99.07% in the partition (run 35); release 1.1: 99.7% and 99.4% at the top (run 29) | `signoff` coverage, runs 29 and 35 |
| partition outline | from 53% starting utilization, at most 2,031,500 um2 | 1,120.32 x 1,806.84 um (2,024,239 um2), 52.9%; release 1.2's RTL starts at 53.6% in the same outline (`OUTLINE_CELL_AREA`, run 33); the head starts at 55.2%, outside the floorplan check's 1 point: a listed miss (`flow/listed_misses.txt`, open in `signoff/pending`) | `signoff`, run 22; run 33 |
| die outline | about 2.2:1, at most 9,696,000 um2 | 4,601.28 x 2,097.90 um (9,653,025 um2), 2.193 | run 22 (floorplan) |
| channels between partitions | up to 40 um | 29.68 um, derived from the partition's width for its TopMetal2 fill (`flow/lib/channel.tcl`) | run 22 |
| top strip | about 170 um (plan) | 260.82 um, set by the nets that cross it | run 11 |
| partition instances | 16,500 planned | release 1.2: 59,830 placed, fill, decap and taps aside (sign-off's placed cells, run 35); release 1.1: 57,361; 61,410 at release 1.0.2 | `signoff`, runs 29 and 35 |
| top instances | 12,000 planned | sign-off's placed cells, fill, decap and taps aside: 13,077 (release 1.2, run 35); 14,235 (release 1.1); 14,461 at release 1.0.2 after its ECO | `signoff`, runs 29 and 35 |
| setup at placement, slow corner, partition | WNS -0.37 ns | -0.095 ns, one endpoint (run 20); -0.614 ns before the carry trees were kept (run 18) | runs 18, 20 |
| setup after global routing, partition | | -0.172 ns at sign-off's capacitance scale | run 20 |
| sign-off setup, slow corner | 0 ns | release 1.2 (rel41, run 35): partition +0.118 ns, top +0.269 ns; release 1.1: +0.064 and +0.349 ns (run 29); release 1.0.2: +0.068 and +0.170 ns (run 25) | `signoff`, runs 25, 29 and 35 |
| sign-off hold | 0 ns | release 1.2 (rel41): partition +0.031 ns, top +0.116 ns; release 1.1: +0.055 and +0.141 ns, fast corner (run 29); release 1.0.2: +0.051 and +0.111 ns | `signoff`, runs 25, 29 and 35 |
| flat timing across the hierarchy | 0 ns | release 1.2 (rel41): functional mode, slow setup +0.166 ns, fast hold +0.062 ns; shift mode slow setup +1.124 ns (run 35); release 1.1: functional mode, slow setup +0.040 ns (`scan_in[13]` into `u_part3`; -0.069 ns in run 28, before the top's 0.4 ns repair margin), fast hold +0.055 ns (inside the partitions); shift mode setup +0.557 ns (slow) | `make flat-timing`, run 29 |
| clock skew, partition / flat | | release 1.2 (rel41): partition 0.756 ns, port registers 0.336 ns (at most 0.5, goal 0.40); top 0.822 ns, port registers 0.109 ns; `make clock-skew` passes (run 35); release 1.1: partition 1.002 ns, port registers 0.433 ns; top 0.735 ns, port registers 0.297 ns (run 29) | `signoff` and `make clock-skew`, runs 29 and 35 |
| slew, capacitance, fanout | no miss | 0, 0, 0 at both levels; clock pins at most 116.8 ps (partition, run 29) against 150 ps | `signoff`, run 29 |
| spare cells | about 1%, 150 um reach | release 1.2 (rel41): partition 592 (0.99%, 137.3 um), top 109 (0.93%, 145.0 um) (run 35); release 1.1: partition 350 (0.61%, 128.1 um), within the check's 0.5 to 1.5% but below 1% (700 and 1.14% at release 1.0.2; see run 29's record); top 165 (1.28%, 141.0 um) | `make checklist-spares`, run 29 |
| decap in free sites | every free site after spares | every free site but those in runs narrower than the smallest decap: 42,003 in the partition, 11,695 at the top | `make checklist-decap`, run 29 |
| scan chains per partition | 4, load time in the specification | 4, of 1,864 and 1,865 flops, 74.6 us at 25 MHz | `make sim-scan`, run 22 |
| scan chains of the top | about 1,500 flops each | 1,185, 1,186 (core clock) and 87 (fabric clock) | `make sim-scan`, run 23 |
| scan shift and four-state reset, final netlists | every chain delivers, no unknown output | pass at both levels, all 4 chains of the partition and all 19 of the top | `make sim-scan sim-reset`, run 29 |
| detailed routing | no violation | 0 at both levels, also after the repair stage | `signoff`, run 29 |
| antenna | no violation | none at either level | `signoff`, run 29 |
| static drop | 0.8% a level | release 1.2 (rel41, run 35): partition 0.416%, top 0.537%; release 1.1: partition 0.527% (VDD), top 0.499% (VSS); release 1.0.2: 0.601% and 0.657% after its ECO | `signoff`, runs 25 and 29 |
| power at the workload | partition at most 22.8 mW, top at most 110 mW (goals of release 1.1) | release 1.2 (rel41, run 35): 99.38 mW, each partition 20.89 mW (11.06 mW of it in the clock network); release 1.1: 99.35 mW: each partition 21.15 mW (10.42 mW of it in the clock network), the top's own cells 14.78 mW; 125.6 mW at release 1.0.2 | `signoff`, run 29 |
| density, partition | the layout rules' global and window limits | met on every layer | `signoff` drc, runs 29 and 35 |
| density gradient | 20 points | within at both levels and in the top's five regions | `make checklist-fill`, run 29 |
| LVS | clean | pass at both levels | `signoff`, runs 29 and 35 |
| DRC, partition | clean | clean, the kit's extra rules included | `signoff`, runs 29 and 35 |
| DRC, top | clean | clean with the kit's main and extra rules on the merged GDS, partitions as black boxes signed off by their own run (`Rule M3.d: 0 error(s)`, 16 in run 28); the kit's full deck on the merged GDS as streamed: `Rule M3.d: 0 error(s)`, every extra rule 0, its only markers the memories' own 2,560 pin off-grid markers | `signoff`, `make drc-markers drc-merged`, run 29 |

The plan's estimate of 16,500 instances per partition left out most of the
arithmetic: at LANES = 3 a partition holds seven 16 x 24 multipliers and about
7,400 flops, and scan flops, repair buffers and spares add a third to the
synthesized cell area. LANES = 3 is the choice nearest the estimate.

Every target above is met at both levels by the runs named. What was not run
is listed in the status above and in `doc/signoff.rst`. Release 1.0.2's
hand-off views come from run 25 (`make handoff`).

## Building and testing

The project needs these installed tools: the `signoff` command, which is the
project's sign-off; Yosys with `read_slang`; Verilator 5; OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME` and its ihp-sg13g2 platform; the IHP
SG13G2 kit in `$PDK_ROOT`; Icarus Verilog 13 and OpenSTA (`sta`) for the
project's own netlist simulations and flat timing; GNU make; and Python 3 with
pytest.

| command | what it does |
|---|---|
| `bash .ci/run` | the continuous-integration test: the model tests, the five-lane test, the bridge's reset test and its bad case, `signoff` lock, design, bench and mutants at both levels and coverage at the top, the partition through placement with its floorplan checks and their bad inputs, the bad netlists of the simulations, the verdict reader and the stage time bound on their cases, and the early sign-off of both levels |
| `python3 -m pytest -q tests/test_model.py` | reference-model checks, including the scenario files against their generator |
| `signoff run signoff/fdlm.toml --only lock,design,bench` | the testbench at the top level |
| `make -C tests/lanes5` | the partition at LANES = 5 and full capacity: the five-lane workload with the partner link's restarts (`lanes5`), and the wave history's restart rules at the partition's ports (`lanes5_restarts`) |
| `scripts/bench_lanes.sh LANES OUT [CASE ...]` | the top-level testbench with the partitions at LANES = 4 or 5 (the RTL copied into OUT with its default changed), for the step figures of each lane count |
| `make sim-bridge` | the AHB port and the bridge under swept core and fabric resets with 3 ns of skew between crossings, and the bad bridge that the test must reject |
| `make place` | both levels through placement, with timing reports, pictures and floorplan checks |
| `make -j2 signoff` | both levels from synthesis to GDS, the partition built once and placed four times by the top, which is synthesized and placed on the partition's clock-tree views while the partition routes, builds its clock tree to the port registers' insertion in the final views and is repaired on those views, then `signoff` at each level and the project's own checks: the scan shift through every chain and the four-state reset simulation of both final netlists (`make sim`), flat timing across the hierarchy (`make flat-timing`) clock skew and insertion delay per level and across the boundary (`make clock-skew`), the fill, spare and decap checklists, and the two DRC marker checks (`make drc-markers`, `make drc-merged`, the latter started beside the sign-off runs); the last step prints each verdict and fails unless all pass |
| `make handoff` | after `make signoff`: the hand-off package, from the top's final database, in `build/handoff` (merged GDS, abstract, netlists, SPEF, plain SDC of each mode and corner, and the timing model of each corner from the flat session with the block's on-chip variation folded in), with its checks: the plain SDC against sign-off's constraints and the model as a Liberty cell against flat timing, each also on its case in `tests/cases/`, which it must reject |
| `make verdicts-cases bound-cases` | the verdict reader on written verdict lines, and the time bound of the repair and refill stages on a command that does not end |
| `make part-final`, `make top-final` | one level through fill, extraction and GDS |
| `make drc-markers`, `make drc-markers-cases` | every marker of the top's sign-off DRC reports (main and extra rules) must lie inside a kit memory, so that a marker inside a partition, which sign-off does not count, still fails; the cases are a marker in the strip, run 25's six M3.d markers and the kit's deck on a lone cell, each of which it must reject |
| `make drc-merged` | the kit's own full DRC deck (main, density and extra rules) in deep mode on the merged GDS, partitions and memories included, with the same marker check; it stands in where sign-off's black boxes hide the partitions' shapes (85 minutes at four decks) |
| `make activity-tables` | each clock gate's flops and open fraction, and memory accesses per step, on the RTL workload run (`sim/activity/`) |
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
| `eco/` | release 1.0.2's metal-only ECO of the top and its make stage, outside the build and CI; `make eco` runs at commit 5417f46 (release 1.0.3), where `eco/eco.mk` is included |
| `signoff/` | sign-off configurations (`fdlm.toml` and `fdlm_part.toml` for the release; `fdlm_eco.toml` is release 1.0.2's ECO, used at 5417f46), the locked limits and the open items |
| `doc/` | specification, interface, verification, design review, integration notes, sign-off note |
| `runs/` | the table of runs, a record of each run that decided something, pictures |
