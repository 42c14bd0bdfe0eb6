Top on the partition's clock-tree views, through global routing
===============================================================

To build the top while the partition routed, the partition's views were written
from its clock tree with placement parasitics (``PARTITION_STAGE=cts``) and the
top was taken through its clock tree and routing in a scratch build with the
flow of this record's commit. Its figures rest on those views and are
estimates until the top is built on the final ones.

The strip was too low
---------------------

On the 170 um strip of run 07, global routing of the top overflowed in the
middle of the strip after 30 extra iterations:

::

  congestion-25.rpt: 3,320 tiles, 3,774 horizontal overflows, 1,192 of them over partitions
  nets crossing x = 1,700 / 2,000 / 2,238 / 2,500 / 2,800 um:  701 / 656 / 642 / 744 / 578

The strip offers about 670 horizontal tracks of Metal3 and Metal5 after the
routing adjustments, and the link's broadcast bus, its per-partition slots, the
crossbar's waves and the register bus all cross the middle. Lighter adjustments
(0.1, 0.05 and 0.05) did not remove the overflow in 100 extra iterations. The
strip is now 260 um (commit e2047df), so the partition's outline was
solved again and the die stays 2.2:1 (4,581.12 x 2,082.78 um).

With 260 um
-----------

================================ ==========================================
figure                           value
================================ ==========================================
die                              4,581.12 x 2,082.78 um, 2.200
strip, channels                  260.82 um, 30 um
taps, VDD                        x = 640.56 + 600 k um, y = 1,048.89 um
taps, VSS                        x = 940.56 + 600 k um, y = 1,033.89 um
top scan chains                  1,187 and 1,187 (core clock), 89 (fabric)
spares                           260 cells in 52 groups
antenna diodes at partition pins 1,235
decap                            67,338 cells
================================ ==========================================

The clock tree balances the top's registers against the insertion delay that
the partition's view gives at its clock pin (1.76 to 2.18 ns), and
``scripts/clock_skew.tcl`` reads, at placement parasitics:

::

  clock_skew: fdlm core_clk, 2389 sinks, insertion min 4.069 max 4.458 mean 4.222 ns, skew 0.389 ns
  clock_skew: fdlm hclk, 93 sinks, insertion min 0.794 max 0.868 mean 0.842 ns, skew 0.074 ns
  clock_skew: fdlm core_clk flat, top registers 4.069 to 4.458 ns, with 4 partitions 4.052 to 4.546 ns, skew 0.494 ns

After the tree the flow found no setup violation once the mode pins' bound was
half the shift period, and inserted 593 hold buffers. Global routing ended with
no overflow after one extra iteration (Metal3 38.5%, Metal5 34.4%), with setup
WNS +0.474 ns after its repair.

With the partition's netlist after its clock tree under ``u_part0`` to
``u_part3``, the top's netlist after its clock tree passes the project's own
simulations: 19 chains hold all 32,019 scan registers and each delivers its
pattern (523 s), and no control output is unknown after the four-state reset
of both domains (25 s).

Detailed routing of this top on three threads ended its first pass with 12,300
violations and was then stopped, so that the partition's routing and the
continuous integration had the threads. The top is built again on the
partition's final views by ``make signoff``, which needs the partition's GDS.
