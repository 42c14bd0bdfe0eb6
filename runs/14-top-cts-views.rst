Top flow changes on run 13's clock-tree views
=============================================

Before run 13's partition was routed, its views were written from its clock
tree (``PARTITION_STAGE=cts``, scratch build, four threads), and the top was
taken on them through detailed routing to try the top's new steps. The views
carry placement parasitics, so the timing here is an estimate, and no GDS was
merged.

================================ ==========================================
step                             result
================================ ==========================================
tap pads                         VDD fed at x = 656.64, 1,244.00, 1,846.32, 2,446.32,
                                 3,046.32, 3,651.72 um (y = 1,052.67); VSS at 946.32,
                                 1,548.30, 2,150.70, 2,738.06, 3,340.46, 3,946.32 um
                                 (y = 1,037.67); three VDD and four VSS pads are
                                 centred off their tap, where a spine cut lies
                                 within the strap's corridor
clock split                      10 buffers under 5 roots of gated branches
hold repair, 0.15 ns margin      1,197 buffers after the tree, 72 at global route
setup at global route            +0.125 ns over the 0.1 ns margin
detailed routing                 0 violations; 56 minutes with two antenna rounds
antenna rounds after routing     46 nets; then 6 nets; 4 left
decap                            66,563 cells
================================ ==========================================

The pads and sources of this outline went into both sign-off configurations.
Two antenna rounds leave a few nets at the top as at the partition; a third
round, or a jumper to a higher layer on each, remains to be tried.
