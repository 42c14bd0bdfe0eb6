include = ["signoff/fdlm_part.limits.toml", "signoff/fdlm_part.ports.toml"]
design = "designs/fdlm_part.json"

[files]
synth = "build/fdlm_part/results/1_synth.v"
odb = "build/fdlm_part/results/6_final.odb"
gds = "build/fdlm_part/results/6_final.gds"

# Functional mode holds scan_en by case analysis, which the flow's reading of the same file leaves free
[[mode]]
name = "func"
sdc = ["constraints/fdlm_part_func.sdc"]
vars = { HOLD_MODE_PINS = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/fdlm_part_shift.sdc"]

# Scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces the registers by scan flip-flops and stitches four chains after synthesis, and the RTL ties scan_out to 0"

# The partition's test mode port
# Every flop of the partition takes its reset from core_rst_n, which the top's own test_mode bypass already drives,
# so the port is kept only for the interface that the top wires to every partition.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the top bypasses the reset synchronizers in test mode ahead of core_rst_n, so the partition has no cell that reads test_mode"

# Coefficient and wave history memories
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# State banks
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Static drop at the workload's power
# The chip's TopMetal2 straps are taken to alternate VDD and VSS at a 300 um pitch about the die's vertical centre
# line. With run 20's partition (1,120.32 x 1,806.84 um) and its 29.68 um channels (flow/lib/channel.tcl) the top's
# die is 4,601.28 x 2,097.90 um, the twelve straps that cross its centre line lie at x = 650.64 + 600 k (VDD) and
# 950.64 + 600 k (VSS), k = 0 to 5, and partition p starts at x = 15.36 + 1,150 p. u_part3 has a single VDD tap,
# 185.28 um from its west edge, and u_part0 a single VSS tap, 935.28 um from its west edge: each rail is fed as in
# that worst copy. The spines run along the partition's line y = 773.01 um (SPINE_Y), VDD 7.5 um above it and VSS
# 7.5 um below. Each source is where the top feeds its pad on the spine pin under the tap, as the top's floorplan log
# prints it (x = 3,657.00 um for u_part3's VDD, since a VSS strap cuts the VDD spine up to 180.00 um, and 950.64 um
# for u_part0's VSS). The outline follows the synthesis, so these points move with build/fdlm_part/outline.mk.
[power]
workload = "test=workload"
mode = "func"
sources.VDD = [["TopMetal1", 191.64, 780.51]]
sources.VSS = [["TopMetal1", 935.28, 765.51]]

# Power 15% below release 1.0.2's sign-off figure of 26.82 mW (runs/25-release-1.0.2.rst); the clock network's share
# is recorded without a bound (16.11 mW at release 1.0.2)
[[goal]]
figure = "power_mw"
max = 22.8

[[goal]]
figure = "clock_power_mw"

# Cell area 1.2% below release 1.0.2's 1,084,720 um2. Release 1.1 held 5% (1,030,000) on the RTL of d32d073, and
# release 1.2 4% (1,041,000), since its repairs add 3,826 synthesized cells (93,657 against 89,831) and its routed
# partition came out at 1,032,292 um2 (runs/35-release-1.2.rst). The history's marks per slot (067d04b) add 4,459
# synthesized cells (98,120 against 93,661) and 29,920 um2 at placement (1,242,800 against 1,212,880 um2, memories
# included; runs/36-release-1.3.rst), which would put the routed partition near 1,062,000 um2.
[[goal]]
figure = "cell_area_um2"
max = 1072000

# Port skew with margin below the limit of 0.5 ns: release 1.1 kept 0.433 ns (run 29), and its first start, with 170
# more spare cells, failed at 0.677 ns, since the clock wires into the channels between the memories route round
# them at three times the length that the tree builder assumes (runs/30-tree-boundary.rst)
[[goal]]
figure = "port_skew_ns"
max = 0.40
