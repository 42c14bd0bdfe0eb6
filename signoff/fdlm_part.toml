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

# Coefficient and wave history memories
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# State banks
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Static drop at the workload's power
# The chip's TopMetal2 straps are taken to alternate VDD and VSS at a 300 um pitch, 600 um a rail, placed evenly
# about the block's vertical centre line. On the 3,640 um wide die the twelve that cross it lie at
# x = (3,640 - 11 x 300) / 2 + 300 k = 170 + 300 k, with VDD for even k and VSS for odd k. The partitions start at
# x = 15 + 910 p, so every copy has a single tap on one rail and two on the other. The worst single taps lie 455 um
# from a partition edge: VDD in u_part3 at x = 425 and VSS in u_part0 at x = 455. Each rail is fed as in its worst
# copy. The taps lie on the TopMetal1 spines along the block's horizontal centre line, y = 825 on the 1,650 um die,
# which is y = 640 in a partition placed at y = 185.
[power]
workload = "test=workload"
mode = "func"
sources.VDD = [["TopMetal1", 425.0, 640.0]]
sources.VSS = [["TopMetal1", 455.0, 640.0]]
