# The top's design: modes, crossings, inserted scan, allowances, macros and power, for each of its configurations
# signoff/fdlm.toml signs off the top's routed database (release 1.0.1's layout) and signoff/fdlm_eco.toml the
# metal-only ECO on it (eco/fdlm_metal.py). Each includes this file and the locked limits, and names its own files
# and decks.

design = "design.json"

# The partition's views, which an early run can take from elsewhere with -D part_views=FOLDER
[vars]
part_views = "build/fdlm_part/views"

# Functional mode holds the mode pins by case analysis, which the flow's reading of the same file leaves free
[[mode]]
name = "func"
sdc = ["constraints/fdlm_func.sdc"]
vars = { HOLD_MODE_PINS = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/fdlm_shift.sdc"]

# Test mode bypasses the core reset's synchronizers
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode takes core_rst_n past u_rst_sync_core and the distribution stages to every core reset pin, and the tester holds it released while it shifts"

# Core reset in functional mode
# hresetn is no crossing: it is released in step with hclk, as AHB-Lite asks, and the SDC times it against hclk.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through u_rst_sync_core"

# Each side's reset state, seen by the other side
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.fabric_alive_q", "u_bridge.alive_q", "core_ready"]
reason = "the other domain's reset, synchronized on assertion and release by u_sync_fabric, u_sync_alive and u_sync_echo, clears the bridge's flops synchronously"

# Request and response tags
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_tag_q", "u_bridge.response_tag_q"]
reason = "one-bit request tag toggled per access and its echo as the response tag, through u_sync_request and u_sync_response"

# Held payload
[[crossing]]
scheme = "qualified"
from = ["bus_address", "bus_write", "bus_wdata", "bus_rdata"]
reason = "request address, write flag and data, and the response data, held from the tag's change until the other side takes them on the synchronized tag"

# Scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces the registers by scan flip-flops and stitches the top's two chains after synthesis, and the RTL ties their outputs to 0"

# Coefficient and wave history memories inside the partitions
# The register port takes single 32-bit transfers only (doc/interface.rst, register port): NONSEQ and SEQ differ from
# IDLE and BUSY in HTRANS[1] alone, bursts are taken as single transfers, and HBURST and HPROT are marked ignored.
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "single-word AHB-Lite subordinate: HTRANS[1] alone marks a transfer, bursts are taken beat by beat, and protection attributes are not used"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# State banks inside the partitions
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Hardened line-end partition, four copies
[[macro]]
name = "fdlm_part"
lef = "$part_views/fdlm_part.lef"
gds = "$part_views/fdlm_part.gds"
lib = { slow = "$part_views/fdlm_part_slow.lib", typical = "$part_views/fdlm_part_typ.lib", fast = "$part_views/fdlm_part_fast.lib" }

# Static drop at the workload's power
# The chip's TopMetal2 straps are taken to alternate VDD and VSS at a 300 um pitch, 600 um a rail, placed evenly about
# the block's vertical centre line. With run 20's partition and 29.68 um channels the die is 4,601.28 x 2,097.90 um,
# and the twelve straps lie at x = 650.64 + 600 k (VDD) and 950.64 + 600 k (VSS), k = 0 to 5, as build/fdlm/outline.mk
# gives them. The taps lie on the TopMetal1 spines along the die's horizontal centre line y = 1,048.95 um, VDD 7.5 um
# above it and VSS 7.5 um below. There the spines are the partitions' pins, cut wherever the other rail's straps cross
# them, so the top draws TopMetal1 pads over the pins within 18 um of each tap (flow/fdlm/spines.tcl), and each source
# is the centre of the largest pad under its strap, as the floorplan log prints it ("Taps:"). The outline follows the
# partition's synthesis, so these points move with it.
[power]
workload = "test=workload"
mode = "func"
sources.VDD = [["TopMetal1", 658.80, 1056.45], ["TopMetal1", 1244.20, 1056.45], ["TopMetal1", 1846.60, 1056.45], ["TopMetal1", 2450.64, 1056.45], ["TopMetal1", 3050.64, 1056.45], ["TopMetal1", 3657.00, 1056.45]]
sources.VSS = [["TopMetal1", 950.64, 1041.45], ["TopMetal1", 1551.50, 1041.45], ["TopMetal1", 2153.90, 1041.45], ["TopMetal1", 2739.30, 1041.45], ["TopMetal1", 3341.70, 1041.45], ["TopMetal1", 3950.64, 1041.45]]
