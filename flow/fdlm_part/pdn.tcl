# Partition power grid

# Join cell and memory supplies to VDD and VSS
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell rails and TopMetal1 straps
# The straps are 10 um wide, since straps of 4 um and their via stacks took over a third of the partition's drop.
# Their stacks to the rails keep to 12 cuts across, because stacks of the straps' full width took 15% of the
# Metal2 and Metal4 tracks and global routing overflowed.
define_pdn_grid -name core -voltage_domains CORE -pins {}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -pitch 75.6 -spacing 27.8 -offset 17.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 12

# Cross each memory's Metal4 supply pins with Metal5 straps and join them to TopMetal1
# The straps of every memory lie on one partition-wide pattern, VDD and VSS alternating every 18 um, with VDD
# 18 um above the spine line and VSS 18 um below it, so that the band of the spines and their bridges stays clear
# and each spine faces a strap of its own rail. A VDD strap every 36 um meets each section of the memories' VDD!
# pins, the shortest of which is 38.8 um tall. A memory grid counts its offset from the halo's edge.
set strap_width 2.0
set strap_pitch 36.0
set memory_halo 1.0
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        set bottom [expr {[to_um [[$inst getBBox] yMin]] - $memory_halo}]
        set start [expr {$::env(SPINE_Y) - $bottom + $strap_pitch / 2 - $strap_width / 2}]
        set offset [expr {fmod(fmod($start, $strap_pitch) + $strap_pitch, $strap_pitch)}]
        set grid "memory_[$inst getId]"
        set pattern "^[string map {. \\. [ \\[ ] \\]} [$inst getName]]\$"
        define_pdn_grid -name $grid -macro -instances $pattern -voltage_domains CORE -halo $memory_halo
        add_pdn_stripe -grid $grid -layer Metal5 -width $strap_width -pitch $strap_pitch \
            -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset $offset
        add_pdn_connect -grid $grid -layers {Metal4 Metal5}
        add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
    }
}
