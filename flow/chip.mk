# Chip-level figures shared by both levels

# Die outline
export DIE_ASPECT = 2.2
export DIE_MARGIN = 15
# Channels carry the strip's supply straps from the spines
# Each partition fills its TopMetal2 clear of the chip's strap corridors at all four of its placements, which the
# partition pitch sets 300 - (pitch mod 300) um apart modulo the strap pitch. With 40 um channels the corridors stood
# 2.08 um apart and the fill reached 23.33% against the kit's 25%. At 32.08 um they stand 10 um apart, room for one
# column of 10 um fill squares, and the fill reaches 26.91%.
export PARTITION_CHANNEL = 32.08
# The strip carries the link, crossbar and register-bus wiring to all four partitions on Metal3 and Metal5. With
# 170 um, 650 to 750 nets crossed its middle against about 670 tracks, and global routing of the top overflowed.
export TOP_STRIP = 260

# Starting utilization of a partition, standard cells after synthesis and macros over the core
export START_UTILIZATION = 0.53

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
