# Partition supply spines

# Build the spines across the whole partition as its supply pins
set die [[ord::get_db_block] getDieArea]
build_spines [to_um [$die xMin]] [to_um [$die xMax]] $::env(SPINE_Y) $::env(SPINE_WIDTH) $::env(SPINE_SPACING) 1

# Cross the cell rows with Metal5 straps between the spine band and the memories
build_cell_straps 2.0 37.8 $::env(SPINE_Y) [expr {$::env(SPINE_WIDTH) + $::env(SPINE_SPACING) / 2.0}] 3.0

# Check every supply net of the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Keep signal vias out of the outer 3.36 um of the west, east and north edges
# Sign-off's drc of the top takes each partition as a black box but keeps the shapes that start near its edge. At
# releases 1.0.3 and 1.1 (runs 26 and 28) it kept via pads 2.255 um inside the west edge without the Metal3 wires
# they sit on, which start 2.300 um in, and the kit's extra rules marked the lone pads (M3.d, 16 at release 1.1).
# No cell row lies there (the rows start 4.8 um in) and the south edge holds the pins, so the router only loses
# landings in the margin. The blockages are the partition's own: its abstract takes every layer whole.
proc fdlm_edge_via_blockages {width} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set die [$block getDieArea]
    set band [to_dbu $width]
    set boxes [list \
        [list [$die xMin] [$die yMin] [expr {[$die xMin] + $band}] [$die yMax]] \
        [list [expr {[$die xMax] - $band}] [$die yMin] [$die xMax] [$die yMax]] \
        [list [$die xMin] [expr {[$die yMax] - $band}] [$die xMax] [$die yMax]]]
    set count 0
    foreach name {Via1 Via2 Via3 Via4} {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            utl::error FLW 940 "no cut layer $name for the edge blockages"
        }
        foreach box $boxes {
            odb::dbObstruction_create $block $layer {*}$box
            incr count
        }
    }
    puts "Edge via blockages: $count, $width um wide on the west, east and north edges"
}
fdlm_edge_via_blockages 3.36
