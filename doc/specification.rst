Arbelos-FDLM specification
==========================

Arbelos-FDLM computes the history current sources of up to four
frequency-dependent transmission-line ends for a real-time network solver that
abuts it on the south. In each 2 us step, 270 cycles of the 135 MHz core clock,
the solver sends the three phase voltages of each line end and takes back the
three history currents that it needs to solve the next step. Each line end runs
in its own partition, ``fdlm_part``, which is hardened once and placed four
times in the top level, ``fdlm``. This document is the reference for the RTL,
the reference model (``model/fdlm_model.py``) and the testbench. The ports and
registers are in ``doc/interface.rst``.

Line model
----------

Every filter is a direct term plus a sum of pole terms,
y(n) = d u(n) + sum Re(r x(n)) with x(n) = a x(n-1) + u(n). A line end uses 24
filters, numbered as follows.

===== ========== =============================== ========== ==========
f     class      filter                          input      output
===== ========== =============================== ========== ==========
0-8   Tv         phase to mode, f = 3k + j       vp_j       part of vm_k
9-11  H          propagation of mode k = f - 9   w_k(n-tau) hm_k
12-14 Yc         characteristic admittance, k    vm_k       am_k
15-23 Ti         mode to phase, f = 15 + 3i + k  im_k       part of ip_i
===== ========== =============================== ========== ==========

The modal currents are im = am - hm, the outgoing wave of mode k is
b_k = am_k + im_k, and it travels to the partner end, where it arrives tau_k
steps later.

Direct and history parts
~~~~~~~~~~~~~~~~~~~~~~~~

Writing y(n+1) = D u(n+1) + hist(n+1) splits each filter into the part that
depends on the present input and the part that is already known one step
ahead. Because x(n+1) itself contains u(n+1), the direct term is

* D = d + sum Re(r), not d alone,

and the history is hist(n+1) = P(n+1) + E u(n), with E = sum Re(r a) and
P(n+1) = sum Re(r a^2 x(n-1)). Dropping sum Re(r) from D loses each pole's
immediate response. With d = 0, one real pole a = r = 0.5, a zero state and a
unit step at n + 1, the unsplit filter gives y(n+1) = 0.5 and the split with
D = d gives 0. The model's check compares the whole split line model with the
unsplit convolution.

The solver stamps G = Dti diag(Dyc) Dtv into its own matrix, where Dtv and Dti
are the 3x3 matrices of the transformations' D and Dyc the three Yc D terms.
The block returns the history current source Ih(n+1) = ip(n+1) - G vp(n+1),
which with the split above is

  Ih(n+1) = Dti (diag(Dyc) htv(n+1) + hyc(n+1) - hm(n+1)) + hti(n+1)

where htv_k is the sum of the history of the three Tv filters of mode k and
hti_i that of the three Ti filters of phase i. The host folds the constant
products of this expression into the 75 partition constants below, so that the
block forms Ih(n+1) from vp(n) with three layers of multiply-accumulates.

Number formats
--------------

============================= ====== ===============================================
quantity                      bits   scale
============================= ====== ===============================================
voltages, currents, values v  24     signed, full scale 2^23
waves b and w                 21     signed, one LSB is 8 LSB of a value
constants, coefficients k     16     signed, 12 fraction bits (range -8 to 8)
pole term b                   16     signed, b_raw x 2^-(15 + e), e = 0 to 15
state z (complex pole)        2 x 24 signed, same scale as a value
state Z (real pole)           48     signed, 24 fraction bits below a value's LSB
accumulators P                48     signed, 12 fraction bits below a value's LSB
============================= ====== ===============================================

The functions used below are exact integer operations.

=============== ============================================================
function        definition
=============== ============================================================
sat_w(x)        x limited to [-2^(w-1), 2^(w-1) - 1]
rs(x, s)        (x + 2^(s-1)) >> s, arithmetic shift, for s > 0; x for s = 0
R(x)            sat_24(rs(x, 12)), a 48-bit accumulator rounded to a value
U(v)            v x 2^12, a value at accumulator scale
wrap48(x)       x modulo 2^48, as a signed 48-bit number
=============== ============================================================

A sum that feeds R is formed exactly, then wrapped to 48 bits before the
rounding. Accumulators wrap rather than saturate, so the order in which terms
are added never changes a result.

Pole entries
------------

A pole entry is one coefficient word of 64 bits and one state word of 48 bits.
A complex-conjugate pair is one entry, and a real pole is an entry with
``bi`` = 0.

===== ===== =====================================================
bits  field meaning
===== ===== =====================================================
15:0  br    real part of b = 1 - a, scaled by 2^-(15 + e)
31:16 bi    imaginary part of b
47:32 kr    real part of k = r a^2 / b, 12 fraction bits
63:48 ki    imaginary part of k (not used when bi = 0)
===== ===== =====================================================

The exponent e of the entry at coefficient address A is the 4-bit field
``[4 A[3:0] + 3 : 4 A[3:0]]`` of word 240 + A[7:4]. Holding b = 1 - a with an
exponent keeps slow poles exact: a 1 Hz pole at 2 us has b = 1.257e-5, which is
stored as b_raw = 13,493 with e = 15.

The state is normalized, z = b x, so that it stays within the input's range:
z(n) = z(n-1) + b (u(n) - z(n-1)), and Re(r a^2 x) = Re(k z). The state word
holds zr in bits 47:24 and zi in bits 23:0. For a real pole the word is one
48-bit number Z, whose upper 24 bits are zr and whose lower 24 bits are
fraction bits. A real slow pole needs them: with 24 bits alone, an update
b (u - z) rounds to zero whenever ``|u - z|`` is below 0.5 / b, which is 0.47% of
full scale for a 1 Hz pole.

Entry update
~~~~~~~~~~~~

For an entry with input u(n) and old state (zr, zi), or Z, the lane computes
with s = 15 + e and d = sat_24(u - zr):

======== ===================================================================
entry    new state
======== ===================================================================
complex  zr' = sat_24(zr + rs(br d + bi zi, s))
         zi' = sat_24(zi + rs(bi d - br zi, s))
real     Z' = sat_48(Z + sh(br d, 9 - e)), sh(x, m) = x 2^m for m >= 0 and rs(x, -m) for m < 0
======== ===================================================================

For a real entry, zr' is Z'[47:24]. The entry then adds its contribution to the
accumulator of its filter group:

======== ==============================
entry    contribution c
======== ==============================
complex  kr zr' - ki zi'
real     kr zr'
======== ==============================

The contribution uses the new state, so the pass run with the inputs of step n
gives P(n+2). In the first step after a restart every old state reads as zero.

Filter groups
~~~~~~~~~~~~~

The direct unit needs only the sums of the Tv filters of each mode and of the
Ti filters of each phase, so the contributions are collected in twelve group
accumulators:

===== =================== ==================
group filters             name
===== =================== ==================
0-2   Tv 3k to 3k + 2     ptv_k
3-5   H 9 + k             ph_k
6-8   Yc 12 + k           pyc_k
9-11  Ti 15 + 3i to 17+3i pti_i
===== =================== ==================

When the pass of step n ends, each group value is rounded, p_g = R(wrap48(sum of
its contributions)), and kept for the direct unit's work at beat n + 1. After a
restart the kept values are 0 until the first pass ends.

Lanes and the coefficient memory
--------------------------------

The partition has LANES lanes (3 to 5, default 3, which the top uses). Lane l
owns the coefficient and state addresses 42 l to 42 l + 41. It runs COUNT_l_0
entries of filter 0, then COUNT_l_1 entries of filter 1, and so on to filter
23, taking consecutive addresses from 42 l. If the counts add up to more than
42, the lane runs its first 42 entries and COUNT_ERROR is set. Running filters
in this order (Tv, H, Yc, Ti) means that each entry's input is ready, or nearly
so, when it issues:

========== ======================================================
input      ready for a lane's frame
========== ======================================================
vp_j       from cycle 1, the cycle of the beat
wu_k(n)    before the beat, from the previous interval
vm_k(n)    from cycle 7
im_k(n)    from cycle 10
========== ======================================================

A pass starts once the first entry of every lane has its input, and a lane
stalls a later entry whose input is not ready. All lanes advance together,
one entry every 6 cycles, since each lane has one 16 x 24 multiplier and an
entry needs six products. The coefficient memory is read in a fixed frame of six
cycles: slot l reads the entry word of lane l, and a slot left free by the lanes
serves the exponent words (one every 16 entries of a lane) and register
accesses.

Memory use per step
~~~~~~~~~~~~~~~~~~~

==================== ================ =========================================================
instance             wrapper          use
==================== ================ =========================================================
u_coef               fdlm_sram_256x64 one read per entry, exponent words, register accesses
u_state_a, u_state_b fdlm_sram_256x48 one bank read, the other written; they swap at each beat
u_hist               fdlm_sram_256x64 three masked writes (partner's waves), three or six reads
==================== ================ =========================================================

Every read takes two cycles: the macro's output (5.3 ns after the clock at the
slow corner) goes straight into a register beside it.

Direct unit
-----------

The direct unit has four 16 x 24 multiply-accumulators and does the work that
follows each voltage beat. Its 75 constants are partition registers:

===== ======== ============================= ========================
index name     value                         used for
===== ======== ============================= ========================
0-8   Dtv_kj   D of Tv filter 3k + j         vm
9-11  Dyc_k    D of Yc filter k              am
12-14 Dh_k     D of H filter k               hm
15-17 Eh_k     E of H filter k               hm
18-20 Eyc_k    E of Yc filter k              hyc
21-29 Etv_kj   E of Tv filter 3k + j         htv
30-38 Dti_ik   D of Ti filter 15 + 3i + k    Ih
39-47 Eti_ik   E of Ti filter 15 + 3i + k    Ih
48-56 F_ij     sum_k Dti_ik Dyc_k Etv_kj     Ih
57-65 Gm_ik    Dti_ik Eyc_k                  Ih
66-74 K_ik     Dti_ik Dyc_k                  Ih
===== ======== ============================= ========================

A constant X_ab of a 3 x 3 group is at the group's first index + 3a + b, for
example F_ij at 48 + 3i + j.

The unit keeps, for each mode k, htv_k, hyc_k and hm_k of the coming step, and
the interpolated delayed waves wu_k of the present and the next step. All are 0
after reset and on a restart beat.

At beat n, with vp(n) and the group values p from the pass of step n - 1, it
computes, in this order of dependence:

=============================================================================== =======
computation                                                                     MACs
=============================================================================== =======
vm_k(n) = R(sum_j Dtv_kj vp_j(n) + U(htv_k))                                    9
am_k(n) = R(Dyc_k vm_k(n) + U(hyc_k))                                           3
im_k(n) = sat_24(am_k(n) - hm_k)                                                0
b_k(n) = sat_21(rs(am_k(n) + im_k(n), 3)), sent to the partner                  0
hm'_k = R(U(ph_k) + Dh_k wu_k(n+1) + Eh_k wu_k(n))                              6
Q_i = sum_k K_ik ptv_k + sum_k Dti_ik sat_24(pyc_k - hm'_k) + U(pti_i)          18
Ih_i(n+1) = R(sum_j F_ij vp_j(n) + sum_k Gm_ik vm_k(n) + sum_k Eti_ik im_k(n)
+ Q_i)                                                                          27
htv'_k = R(U(ptv_k) + sum_j Etv_kj vp_j(n))                                     9
hyc'_k = R(U(pyc_k) + Eyc_k vm_k(n))                                            3
=============================================================================== =======

htv, hyc and hm then take the primed values for beat n + 1. The inputs of the
lanes' pass for step n are vp(n), vm(n), im(n) and wu(n). The history-current
beat carries Ih(n+1), and the three wave beats carry b(n) with the step number
of beat n.

All 75 multiply-accumulates follow the beat, in the order that the lanes need
their inputs. Cycle 1 is the cycle in which the beat is in the partition's input
register, and a product reaches its sum two cycles after its operands are taken.
Multiply-accumulator k (k = 0 to 2) takes the operands of vm_k in cycles 1 to 3,
of hm'_k in cycles 4 and 5 and of am_k in cycle 6, the last straight from the
rounding of vm_k. vm of all three modes is written in cycle 6, hm' in cycle 8,
and am and im in cycle 9. The same accumulator then forms Ih_k(n+1) as one sum
that starts from U(pti_k), so Q is not formed on its own: the F, K, Dti, Gm and
Eti products take their operands in cycles 7 to 21, and Ih(n+1) is sent in
cycle 24. htv' follows and is stored in cycle 27, which ends the unit's work.
Multiply-accumulator 3 forms hyc' from vm in cycles 7 to 9 and stores it in
cycles 10 to 12, and later interpolates the delayed waves. The waves b(n) leave
in cycles 11 to 13.

The unit reads the group values of the pass of step n - 1 in cycles 6 to 24.
The pass of step n may end before that, and its group values are then rounded
in cycle 24. A restart beat drops a rounding that has not been taken, since its
group values read as zero.

Delayed waves
~~~~~~~~~~~~~

The wave history is u_hist, one 64-bit word for each step modulo 256: mode k of
the partner's wave of step m is held in bits 21k + 20 to 21k of word m mod 256.
A wave is written at its sender's step, with the bit mask of its mode.

In the interval after beat n the unit prepares the delayed wave of step n + 2.
For each mode it reads the newer sample s1 = w(n + 2 - D) and takes the older
sample s0 = w(n + 1 - D) from the previous interval's read, so each mode reads
one slot per step. In the interval after a restart or after a change of D it
reads both slots. It then forms

  w = s1 + rs(f (s0 - s1), 16),  wu_k(n+2) = 8 w

which places the wave tau = D + f / 65536 steps back. The reads are made 64
cycles after the beat. By then the partner has written step n + 2 - D, because
D is at least 3 and the partner's beat of step n - 1 or earlier was taken before
this end's beat of step n. With D = 255 the read slot, n + 2 - 255 = n + 3
modulo 256, is never one that the partner can write before the read.

The unit selects each mode's samples beside the memory and registers the pair
there; the direct unit takes the registered pair a cycle later, so that only
registers drive the corridor between the history band and the port band.

A sample reads as zero when its step m precedes the end's last restart, or when
its slot has not been written since that restart. The partition counts the
steps since the restart (at most 255) from the step numbers of its beats, and
after a restart of step r it writes zeros into every slot, in memory cycles
that wave writes and reads leave free. The walk starts when the restart beat
reaches the port registers, before the sequencer takes it. The slot of step r
is kept if a wave of step r has arrived before the restart beat or arrives in
its cycle, since a partner ahead of this end in the step can send it that
early; a wave counts from the end's last beat that the sequencer took, or,
while the walk of an earlier restart runs, from that restart. A wave of a
later step that arrives in the cycle of the restart beat or after it is never
cleared by the walk, however many such waves and steps arrive ahead of the
walk: the partition marks each slot that a wave writes or the walk clears, a
wave to an unmarked slot is written with zeros in the slot's other modes, and
the walk passes over marked slots. Waves of later steps that arrived before
the restart beat are cleared. The walk ends long before the first read of a
slot that it clears.

Schedule
--------

In the interval after the beat of step n the direct unit and the lanes run side
by side. The lanes run every pole entry once with the inputs of step n. The
partition returns its beat credit once the last entries of the pass have taken
their inputs, the direct unit's work has ended and the delayed waves have been
interpolated. A beat that arrives while the pass drains waits in the port
registers and is taken in the pass's final cycle, so the drain hides the
credit's way round the solver link. The next pass then starts once its first
entries are set up (two cycles after the final cycle) and their inputs are
present, which for an im input is cycle 10 of the beat. Register accesses
never delay the start.

==================================================== ======== ======== ========
throughput budget per step, beats as fast as taken   LANES 3  LANES 4  LANES 5
==================================================== ======== ======== ========
42 entries per lane, 6 cycles each                   252      252      252
drain, LANES + 4 cycles, to the final cycle          7        8        9
final cycle to the next start, Tv or H entries first 3        3        3
total, against 270                                   262      263      264
total with a lane's first entry on vm or im          268      269      270
==================================================== ======== ======== ========

The totals are the testbench's step figures: ``workload`` and the packing part
of ``schedule`` at LANES = 3, and the same scenarios at LANES = 4 and 5 from
``scripts/bench_lanes.sh``.

Pole capacity is 42 x LANES entries: 126, 168 or 210 for LANES = 3, 4 or 5.

==================================================================== ======
latency budget, voltage beat at the pins to current beat at the pins cycles
==================================================================== ======
link input register and end decode (top)                             1
two pipeline stages to the partition (top)                           2
partition input register                                             1
direct unit, vp(n) to Ih(n+1)                                        22
partition output register                                            1
two pipeline stages to the link (top)                                2
output slot, order queue and link output register (top)              2
total, against 32                                                    31
==================================================================== ======

Steps and partners
------------------

Steps are numbered once, by the step counter in ``fdlm_link_rx``, and only
``vin_first`` opens a step. End order serves only the ORDER_ERROR check, so a
change of the enabled ends never hides a step boundary. End enables and partner
selections are written to pending registers and applied at the next
``vin_first`` beat, so partners always agree on step numbers. Every voltage beat
and every wave carries its step number. A wave is written at its sender's step
and read at the receiver's.

When an end is enabled, or its partner changes, or its partner is enabled, the
end restarts: at its next beat all its states, group values, carried history
terms and delayed-wave registers read as zero, and history samples of earlier
steps read as zero. The wave crossbar (``fdlm_xbar``) delivers each end's waves
to every end whose partner register selects it, by the enables and partners
that were active in the wave's step. It keeps the selections of the present and
the previous step for this, since the last waves of a step can still be on their
way when the next step opens.

An end whose partner is disabled reads undefined delayed waves until it
restarts, so enable and disable the two ends of a line in one ENABLE write.

Top level
---------

========================= ===================================================
unit                      function
========================= ===================================================
fdlm_link_rx              vin pin register and input buffer, step counter, end
                          decode, pending and active enables and partners,
                          restart flags, beat credits, broadcast to partitions
fdlm_link_tx              output slots, order queue, iout pin register
fdlm_xbar                 each end's outgoing waves to its partner's history
fdlm_ahb                  AHB-Lite slave on hclk
fdlm_bridge               request and acknowledge handshake between hclk and
                          core_clk, held payload, one-bit request tag
fdlm_cfg                  core-side register bus, the top's registers, the
                          partitions' request ports
fdlm_sync                 two-stage synchronizer
fdlm_rst_sync             reset synchronizer, asynchronous assert
========================= ===================================================

A beat waits in the link's input buffer until its partition holds a credit and
its end's output slot is free. The slot is reserved when the beat is sent and
freed when its current leaves on ``iout``. An order queue of end numbers keeps
the currents in the order of their beats. With ``iout_ready`` at 1 and beats at
the workload's spacing, no beat ever waits.

The partition's units are ``fdlm_seq`` (sequencer and coefficient memory
port), ``fdlm_lane`` (one lane), ``fdlm_state`` (state banks and their swap),
``fdlm_direct`` (direct unit and interpolation), ``fdlm_hist`` (wave history
port and valid bits) and ``fdlm_part_regs`` (register decode, delays, counts
and constants), with the memory wrappers ``fdlm_sram_256x64`` and
``fdlm_sram_256x48``.

Clocks, resets and modes
------------------------

========= ========= ================================ ======
clock     port      func                             shift
========= ========= ================================ ======
core_clk  core_clk  7.407 ns, uncertainty 0.22 setup 40 ns
hclk      hclk      10.0 ns, uncertainty 0.30 setup  40 ns
========= ========= ================================ ======

Hold uncertainty is 0.05 ns in both modes. The two clocks are asynchronous.
Only ``fdlm_bridge`` and the reset synchronizers cross between them, each
crossing bounded by a maximum delay of 7.4 ns.

``core_rst_n`` and ``hresetn`` are asserted asynchronously and released through
``fdlm_rst_sync``. The core reset reaches the partitions through two further
register stages, so that all partitions leave reset in the same cycle. The
AHB-Lite slave's protocol flops are the exception: they take ``hresetn``
directly, which AHB-Lite releases synchronously to ``hclk``, so that the slave
sees a transfer in the first cycle after the release and answers it with ERROR
until the bridge has synchronized. A slave still held by a synchronizer would
let that transfer pass with a zero-wait OKAY.

The two sides of ``fdlm_bridge`` are held in reset while either reset is
asserted. Only a domain's own reset clears its flops asynchronously. The other
domain's reset is synchronized, on assertion as well as on release, and clears
the bridge's flops synchronously, so that a flop sampled by running logic never
changes at an arbitrary time. After a reset, the core side takes a new request
only when the register bus has no access open, and a response whose tag does
not match the request is dropped. Each side uses the other side's tag two
register stages after its synchronizer, so that a tag cleared by a reset is never
used before the reset state that was cleared with it. The two crossings differ
by at most one period of the receiving clock, and a metastable first stage can
add one more.

While the core side is in reset, ``vin_ready`` and ``iout_valid`` are 0 and the
AHB port answers every transfer with ERROR. A reset of the fabric alone aborts
only the open AHB transfer. A reset of the core alone clears the link, the step
counter, the enables, partners and partition registers, and the AHB port answers
ERROR until it has ended.

========= ======= =========
mode      scan_en test_mode
========= ======= =========
func      0       0
shift     1       1
========= ======= =========

``test_mode`` stays at 1 through load and capture and selects the reset ports
directly in place of every register on the reset paths, so that no scan data
reaches a reset pin. The reset synchronizers and distribution stages are on no
scan chain, and neither are the two flops of each of the five ``fdlm_sync``
synchronizers in ``fdlm_bridge``. These 24 flops of the top are the only
functional flops off the chains.

Clock trees are built from ``sg13g2_buf_8`` from release 1.1 (the builder's
own choice under ``CTS_BUF_LIST``; ``sg13g2_buf_16`` before), with clusters of
at most 8 sinks, the kit's fanout limit, 50 um across. In the partition the
registers' clocks arrive 2.08 to 3.12 ns after the port at the slow corner,
the memories' 0.79 ns after the registers' on average, and the tree has 8 to
14 levels (run 28, ``runs/28/clock_tree_part.txt``).

From release 1.2 the partition's tree is balanced once more against
global-route parasitics (``flow/lib/clock_balance.tcl``). The memories block
Metal1 to Metal4 and only Metal5, which runs east to west, passes over them,
so a clock wire cannot cross a memory band from south to north: the router
takes it round the band's end, where the tree builder counts a straight line.
The clock tree stage therefore routes the design globally, times the clock
with those parasitics, and gives each branch point's early branches (a branch
whose sinks arrive over 0.15 ns before its latest sibling's) stages of
``sg13g2_buf_2``, from the leaves up, in two passes; the stage's own repair
then runs on the same parasitics. On run 30's placement this took 68 buffers
and brought the register clock pins from -0.37 / +1.07 ns about their mean
at global routing to -0.31 / +0.25 ns, for a mean arrival 0.98 ns later
(run 31, ``runs/31-clock-balance.rst``). From aa72796 no branch is delayed
past the 0.9 quantile of the clock pins' arrivals in that pass, so that a late
sibling, such as a memory's clock pin at the end of the tree builder's delay
chain, sets no delay above it: balanced to the latest sibling alone, the
coefficient memory's pin set every branch point's delay, and the partition
took 319 to 449 buffers (run 37, ``runs/37-balance-target.rst``).

Clock gates
~~~~~~~~~~~

Every clock gate is an ``sg13g2_slgcp_1`` that synthesis infers from the
registers' load enables. Yosys's ``clockgate`` pass gates each enable that
serves at least four registers (``CLOCK_GATE_MIN_REGISTERS``) at both levels.
The enable drives the cell's ``GATE`` input, and synthesis connects its
``SCE`` input to ``scan_en``. The cell latches ``GATE`` or ``SCE`` while the
clock is low, so with ``scan_en`` at 1 every gate is open and every register
behind it shifts. In functional mode and in capture the gate follows the
enable. Registers without a load enable, and enables that serve fewer than
four registers, keep an ungated clock. No ``sg13g2_lgcp`` cell is used.
``fdlm_clkgate`` (``rtl/fdlm_clkgate.sv``, a wrapper of ``sg13g2_slgcp_1``
with its test enable as a port) is instantiated nowhere, and neither netlist
contains it.

========= ============== ============ ============ =========== ===========
level     sg13g2_slgcp_1 sg13g2_lgcp  fdlm_clkgate flops gated scan flops
========= ============== ============ ============ =========== ===========
fdlm_part 268            0            0            6,684       7,458
fdlm      27             0            0            1,242       2,458
========= ============== ============ ============ =========== ===========

The counts are those of the final netlists of release 1.1, run 29. The top's
row excludes the partitions. Its 27 gates take ``core_clk`` except the three
of ``fdlm_bridge``, which take ``hclk``.

===================== ===== ===== ========================================================
unit                  gates flops enables
===================== ===== ===== ========================================================
u_regs                154   1,746 register writes and count enables
u_direct              30    1,473 multiplier enables, accumulate, write and sample strobes
u_lane[0] to [2]      3x12  3x545 coefficient, state and exponent loads
u_seq                 16    241   coefficient takes and slot strobes
u_lane_sum            14    912   sum loads
u_hist                9     201   read, restart and wave valid strobes
partition ports       6     290   port valid strobes and the register acknowledge
u_state               2     96    read strobes of the two state banks
u_hist, u_regs, u_seq 1     90    beat strobe (``last_step_q``)
u_link_rx             7     525   buffer writes, partition sends and pin valid
u_link_tx             5     364   slot loads and order queue loads
u_cfg                 8     259   response load, bus request, stage valids, pending loads
u_bridge              3     78    held address, write data and response
u_xbar                4     16    route loads on each end's sent strobe
===================== ===== ===== ========================================================

The first nine rows are in the partition, the last five at the top.

Floorplan
---------

The die is a rectangle of 2.2:1. The four partitions, ``u_part0`` to
``u_part3`` from west to east, sit in a row above a strip of top-level logic on
the south edge, with channels of up to 32.08 um between them and 15 um
margins. Both solver streams leave from one row of pins in the middle of the south edge, in
the order of the top-level port table of ``doc/interface.rst``. The AHB-Lite
port, the clocks, resets and test ports enter on the west. In the strip, the
bridge, the clock entry and the test ports sit at the west end, the link logic
at the pin row, and each partition's wave multiplexer below its partition. The
strip is 260 um high: between 650 and 750 nets of the link, the crossbar and
the register bus cross its middle on Metal3 and Metal5, which offer about four
tracks per micron of height after the routing adjustments, and 170 um
overflowed.

The partition's outline follows from its synthesis. Its core area is the
standard-cell area (synthesis buffers removed) plus the macro area, over the
starting utilization of 53%. Its width w is then solved so that the whole die,
4 w plus three channels and two margins wide and one partition plus the strip
and two margins high, comes out at 2.2:1. ``flow/fdlm_part/outline.tcl`` does
this and prints the figures, which are recorded in ``runs/``. A partition is
never narrower than its widest macro plus two 20 um corridors. With run 13's
partition (1,117.92 x 1,799.28 um) the die is 4,598.88 x 2,090.34 um.

The channel width is set by the partition's TopMetal2 fill. One partition GDS
is placed four times, so it keeps clear the chip's strap corridors at all four
places. The corridors of neighbouring places fall (pitch mod 300 um) apart,
where the pitch is the partition's width plus the channel. The corridors of the
four places do not coincide at any channel width from 20 to 40 um, because that
needs a pitch that is a multiple of 150 um. With a pitch that is a multiple of
25 um they overlap or leave gaps of at least 10 um, each of which takes one
column of the largest TopMetal2 fill squares; other pitches can leave gaps
narrower than a square, which stay empty: at 40 um channels on run 13's
partition they were 2.08 um wide and the partition's TopMetal2 reached only
23.3%, and at 32.08 um on run 20's partition (1,120.32 um wide) 7.6 um and
23.2%, both under the minimum of 25% (TM2.c). Both levels therefore derive the
channel from the partition's width (``flow/lib/channel.tcl``): the widest
channel up to 32.08 um (``PARTITION_CHANNEL``) that makes the pitch a multiple
of 25 um, and no less than 20 um, which the strip's strap pair and its Metal5
bridge need. The partition's outline is solved with the widest channel. Run
20's partition takes 29.68 um channels (pitch 1,150 um), and the die is
4,601.28 x 2,097.90 um.

Inside a partition, from north to south, each macro's pin edge faces the logic
that uses it:

=================================== ==============================================
band                                contents
=================================== ==============================================
u_hist, pins south
history band                        fdlm_hist and the older-sample registers
u_coef, pins south
coefficient band                    coefficient read registers, fdlm_seq, fdlm_part_regs
u_state_a, pins south, west-aligned the region east of it joins the bands above and below
lane band                           fdlm_lane instances and the group adder
u_state_b, pins north, west-aligned
port band                           fdlm_direct, port registers, all partition pins on the south edge
=================================== ==============================================

Only Metal5 crosses a macro, so vertical traffic uses the corridors beside the
macros and the region east of the state banks. Partitions route signals on
Metal1 to Metal5 and carry their grid on Metal5 and TopMetal1. The top routes up
to TopMetal1. The chip's TopMetal2 straps run in corridors that the block keeps
clear, and both levels fill TopMetal2 outside them.

Power
-----

The supply is 1.2 V on VDD and VSS, with the macros' VDD!, VDDARRAY! and VSS!
on the same nets. A partition's grid has Metal1 followpins, horizontal Metal5
straps that also cross the macros' Metal4 supply pins, and vertical TopMetal1
straps of both rails. Each rail also has a horizontal TopMetal1 spine, 10 um
wide, along the block's horizontal centre line, in every partition and carried
across the channels and margins by the top.

The top's strip has Metal1 followpins and pairs of vertical TopMetal1 straps,
4 um wide and 6 um apart, at 15 pairs to a partition pitch (76.67 um at the
pitch of 1,150 um). The VDD straps end at the strip's top VDD rail and the VSS
straps at its bottom VSS rail. Two more TopMetal1 spines, 12.98 um wide, run
along the whole strip beyond those ends: VDD between the rows and the partitions
(y = 267.44 um) and VSS in the die margin below the rows (y = 8.50 um). Each
overlaps its own rail's strip straps by 0.5 um, crosses none of the other
rail's, and keeps 2 um from the partitions or the die's edge, which sets its
width.

The supply enters at six taps per rail, where the chip's TopMetal2 straps cross
the centre spines, and the strip is fed from there through the three channels.
Each channel holds one strap of each rail on TopMetal1, from its rail's strip
spine up to its rail's centre spine: VSS 2 um from the western partition and
VDD 2 um from the eastern partition and 2 um from the VSS strap, as wide as
that leaves them (12.04 and 14.04 um in 32.08 um channels, 10.84 and 12.84 um
in 29.68 um channels, as the floorplan log prints them). Where the VDD strap crosses the VSS centre spine it narrows
to 9.04 um, because the spine's Metal5 bridge reaches 6 um beyond it. These are
the widest straps that the channel holds with these clearances.
Straps of the same outline on Metal1 to Metal5 run under both, from 1 um above
the VDD strip spine to 2 um below the VSS centre spine, joined up to TopMetal1
by stacked cut arrays 10 um long at both ends. No signal uses the channels
above the strip. Below the VDD strip spine, over the strip's cells, the VSS
strap widens west to 68.17 um, 2 um short of the next VDD strap of the strip
grid. From release 1.1 that part is drawn as straps of at most 28 um (three of
21.39 um) with 2 um gaps, clear of the strip grid's straps and of the channel
strap, and each gap is bridged by a TopMetal1 box 5 um long every 30 um, so
that no TopMetal1 is wider than the kit's 30 um without a slit (Slt.c.TM1) and
the western straps still join the channel strap. Where areas of the top's
TopMetal2 fill abut, each keeps 1.5 um back from the shared edge, half the fill
spacing of TM2Fil.b. The integration notes (Outline, pins and supply) list the crossings that
the chip must connect.

Because the spines and the vertical straps of both rails share TopMetal1, each
spine is cut where a strap of the other rail crosses it, and the two ends are
joined beneath the strap by a short horizontal Metal5 bridge with via arrays at
both ends. The vertical straps stay whole. The Metal5 area of the bridges is
kept free of other straps. At the top this happens three times on each rail:
the VSS centre spine under each channel's VDD strap, and the VDD strip spine
under each channel's VSS strap.

The static drop limit of 2% holds at 1.25 times the workload's power, so at the
workload's power it is 1.6%, shared 0.8% to the top and 0.8% to each
partition. The top's analysis feeds its grid at the six tap points of a rail,
and a partition's at the tap points of its worst-placed copy.

Power at the workload (sign-off, typical corner, functional mode). Release 1.1
(run 29): 21.15 mW a partition, of it 10.42 mW in the clock network, 7.49 mW
in the flops, 2.71 mW in the logic and 0.53 mW in the memories; the block
99.35 mW, of it 14.78 mW in the top's own cells (run 28, the first build of
this flow, within 0.01 mW of each). Release 1.0.2 (run 25): 26.82
mW a partition (16.11 mW clock) and 125.59 mW the block. The static drop at
release 1.1 is 0.527% (VDD) and 0.385% (VSS) in the partition and 0.499%
(VSS) and 0.469% (VDD) at the top. The figures of runs 13 and 15 below are
those of the grid's design.

Partition drop budget
~~~~~~~~~~~~~~~~~~~~~

A partition draws about 22.6 mA a rail at the workload (27.1 mW, run 13) and is
fed at the single tap of its worst-placed copy. From the tap the current runs
along the rail's spine, into the vertical TopMetal1 straps that meet the spine
every 75.6 um, down their via stacks and along the Metal1 followpins. Metal5
straps across the cell rows join neighbouring TopMetal1 straps of their rail,
so the current also spreads sideways away from the spine.

============================ ======================================= ===================
element                      geometry                                resistance
============================ ======================================= ===================
spine                        TopMetal1, 10 um wide                   2.1 mohm/um
bridge under a crossing      Metal5, 10 um wide, TopVia1 arrays at   about 0.4 ohm
strap                        both ends
vertical strap               TopMetal1, 10 um wide (4 um in run 13)  2.1 mohm/um
via stack at each rail       Via1 to TopVia1, 12 cuts across         20 ohm a Via1 cut
followpin                    Metal1, 0.44 um wide                    0.31 ohm/um
cell-row strap               Metal5, 2 um every 18.9 um per rail     52 mohm/um
============================ ======================================= ===================

The project's own drop analysis (OpenROAD's analyze_power_grid with the kit's
resistances and sign-off's power per instance, which reproduces sign-off's
0.99% on run 13) places the VDD drop of run 13's grid as follows. Fed along the
whole spine, the straps, stacks and followpins take 0.29%. A spine without
bridges brings the single-tap figure from 0.99% to 0.71%, so the bridges take
0.28% and the spine's own TopMetal1 the rest. On the same placement and power,
the Metal5 cell-row straps bring the drop to 0.87%, and 10 um TopMetal1 straps
to 0.56% with stacks of their full width or 0.60% with stacks of 12 cuts, which
leave Metal2 and Metal4 their tracks (421,942 Metal2 tracks in global routing's
count against 365,487 with full stacks). A spine of 20 um would give 0.49%, but
it changes the pins of both levels.

Strip feed
~~~~~~~~~~

At the workload's power (run 15) the block draws 127.3 mW: 27.1 mW in each
partition and 19.0 mW in the strip, so the strip draws 15.8 mA from each rail,
all of it through the centre taps. The table gives the resistance of each
element of the strip's feed, from the kit's sheet and cut resistances
(TopMetal1 0.021 ohm/sq, Metal2 to Metal5 0.103 ohm/sq, Metal1 0.135 ohm/sq,
TopVia1 4 ohm, Via1 to Via4 20 ohm and TopVia2 2.2 ohm a cut), and the current
that it carries in the estimate below. Where two figures are given, they are
for VDD and VSS.

=================================== ====================== =========== ========== ============
element                             size (um)              ohm         mA         mV
=================================== ====================== =========== ========== ============
TopVia2 array of a tap (chip)       75 cuts under 10 x 30  0.029       18 average 0.5
partition spine, tap to channel     10 wide, 90 to 200     0.9 to 2.0  4.3 to 5.8 not analysed
channel strap, TopMetal1            14 / 12 x 756          1.13 / 1.32 3.0 / 3.0  3.4 / 4.0
channel straps, Metal1 to Metal5    same outline, 5 layers 1.16 / 1.36 2.7 / 2.7  as above
VSS strap over the strip            68.2 x 257             0.08        5.7        0.5
VDD strip spine bridge              24 x 13, 2 x 42 cuts   0.36        below 0.8  below 0.3
strip spine, channel to midpoint    12.98 x 555            0.90        3.0 to 0   0.9 measured
strip strap, spine to far row       4 x 243                1.28        about 0.3  0.2
=================================== ====================== =========== ========== ============

The channel is the largest term. Its TopMetal1 strap alone would drop 6.5 mV
on VDD, and the Metal1 to Metal5 straps under it take 47% of its current. The
worst point of each rail lies in the strip midway between the first two
channels, where a clock-buffer cluster sits: on VDD 0.6 mV at the partition's
tap, 4.4 mV down the channel, 0.9 mV along the strip spine and 1.1 mV in the
strip's grid to the cell, 7.0 mV in all. The TopVia2 arrays are the chip's and
are not part of the analysis, which feeds the TopMetal1 at each tap.

The whole of the strip's current runs along the partitions' centre spines from
the taps to the channels, 4.3 to 5.8 mA into each channel, over 90 to 200 um
from the nearest tap. Neither level's figure accounts for it. The top's
analysis takes the partition from its abstract, where the spine is a row of
separate pin shapes, and joins all of them at the partition's one supply node,
so the run along the spine costs nothing there. The partition's own analysis
draws only its own cells' current. In run 13's partition a spine pitch of
75.6 um is a 67.6 um TopMetal1 segment and a Metal5 bridge with 18 TopVia1 cuts
a landing, about 0.75 ohm in all, so the spine alone would drop 4 to 9 mV
between a tap and the channel. The partition's own grid carries part of that
current in parallel, by an amount that has not been analysed. This drop adds
at the foot of the channel and at the partition's cells near its edge, and it
is open.

The top's own drop was estimated at floorplan level on run 15's placement,
with the supply wiring of its final database replaced by the grid above, the
strip's cells moved with their partitions to the new channels, run 15's
instance powers and the sources at the six centre tap points of each rail. The
same estimate on run 15's database gives the 2.53% and 2.38% of run 15's
sign-off.

=============================================================== ====== ======
grid                                                            VDD    VSS
=============================================================== ====== ======
run 15, 30 um channels, 4 um channel straps                     2.53%  2.38%
40 um channels, 14.5 um TopMetal1 channel straps, 10 um spines  0.84%  0.59%
40 um channels, 18 and 16 um straps on Metal1 to TopMetal1      0.52%  0.52%
32.08 um channels, the grid above                               0.58%  0.58%
=============================================================== ====== ======

The VSS figure of the second grid is low, because the analysis built each of
its VSS channel straps twice over, in parallel. With the grid above the top's
estimate is 0.58% on both rails (7.0 mV on VDD, 6.9 mV on VSS), against its
share of 0.8%.

Test
----

Full scan: four chains per partition and three in the top's own logic, each on
its own port pair at the west edge and within one clock domain. Every clock gate
is an inferred ``sg13g2_slgcp_1`` whose scan enable is ``scan_en``, which
opens it in shift (see Clock gates). A partition's 7,458
scan flops form chains of 1,864 and 1,865 flops (run 20, where synthesis keeps
equal registers apart; 1,858 and 1,859 in run 13), which load in 74.6 us at the
shift clock's 40 ns period. Shift mode meets timing with margin on these
chains, so four chains per partition are kept. From release 1.2 the
partition's chains are stitched again once the clock tree is built, by clock
leaf and then by position, so that few shift steps cross between leaves.

Spare-cell groups of 0.8 to 1.2% of each level's instances lie on a grid (in
the partition) or in one row along the strip (at the top), so that one is
within 150 um of every instance. The spare cells serve metal-only changes, so
each set has one tie cell that holds exactly eight inputs low:

========= ======================================= ==========================
set       cells                                   typical use
========= ======================================= ==========================
flop set  ``sg13g2_sdfrbp_1``, ``sg13g2_a21oi_1`` a sticky status bit with
                                                  its set and hold term
gate set  ``sg13g2_mux2_1``, ``sg13g2_nand2_2``,  one leg of a read
          ``sg13g2_nor2_2``, ``sg13g2_inv_2``     multiplexer, a gate on a
                                                  strobe, an inverted enable
========= ======================================= ==========================

The spare flop is a scan flop with a reset, so a metal change can join it to a
chain and to the core reset. Decap cells fill every free site left after the
spares. Fill
on every metal layer, TopMetal2 outside the chip's strap corridors included,
meets the layout rules' density in every 800 um window stepped by
400 um. The layout rules state no limit on the density gradient, so the
project's own bound is 20 percentage points between neighbouring windows,
which ``scripts/density_gradient.py`` checks on each level's GDS.
