# Chip-level figures shared by both levels

# Die outline
export DIE_ASPECT = 2.2
export DIE_MARGIN = 15
# Channels carry the strip's supply straps from the spines
# This is the widest channel. The partition's outline is solved with it, and both levels then take the widest channel
# up to it that keeps the chip's strap corridors at the partition's four places either overlapping or at least 10 um
# apart (flow/lib/channel.tcl), so that the partition's TopMetal2 fill between them reaches the kit's 25%. With 40
# um channels the corridors stood 2.08 um apart and the fill reached 23.33%; run 20's partition, 1,120.32 um wide,
# left 7.6 um with 32.08 um channels and reached 23.2%. It takes 29.68 um channels (pitch 1,150 um).
export PARTITION_CHANNEL = 32.08
# The strip carries the link, crossbar and register-bus wiring to all four partitions on Metal3 and Metal5. With
# 170 um, 650 to 750 nets crossed its middle against about 670 tracks, and global routing of the top overflowed.
export TOP_STRIP = 260

# Starting utilization of a partition, standard cells after synthesis and macros over the core
export START_UTILIZATION = 0.53
# Standard-cell area from which the outline is drawn: the partition netlist of runs 20 to 31 (runs/20-part-final.rst),
# whose 1,120.32 x 1,806.84 um outline the outline limit of 2,031,500 um2 holds (signoff/fdlm_part.limits.toml).
# The RTL repairs of release 1.2 synthesize to 738,760 um2, which would draw 1,127.04 x 1,818.18 um (2,049,162 um2),
# so the outline stays and the partition starts at 53.6%.
export OUTLINE_CELL_AREA = 724798

# Supply spines on the die's horizontal centre line, tapped where the chip's TopMetal2 straps cross them
# The chip's straps alternate VDD and VSS at this pitch, evenly about the die's vertical centre line.
export SPINE_WIDTH = 10
export SPINE_SPACING = 5
export SUPPLY_TAPS_PER_RAIL = 6
export CHIP_STRAP_PITCH = 300

# Width that the block keeps clear of TopMetal2 about each of the chip's straps
export CHIP_STRAP_CORRIDOR = 40

# Layer parasitics of the flow's estimates at both levels, with Metal5 fitted to the extraction
export LAYER_PARASITICS_FILE = $(FDLM_ROOT)/flow/lib/layer_rc.tcl

# Width from which an adder's carry unit is mapped after synthesis's generic ABC pass (flow/lib/synth.tcl)
export SYNTH_CARRY_WIDTH = 24

# Transition limit of the flow's repairs at both levels, a tenth of the clock period (flow/lib/layer_rc.tcl)
export FLOW_MAX_TRANSITION = 0.75

# Capacitance scale of each corner, as sign-off reads the extraction
export CORNER_CAP_SCALE = slow 1.12 fast 0.88 typ 1.0
