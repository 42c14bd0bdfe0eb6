# Top placement additions

# Stitch the top's own registers by clock, so that no chain crosses a clock domain
# The core clock's registers are split west and east into two chains of equal length.
set core_flops {}
set fabric_flops {}
foreach inst [scan_flops] {
    switch [clock_port $inst] {
        core_clk {lappend core_flops [list $inst [lindex [$inst getLocation] 0]]}
        hclk {lappend fabric_flops $inst}
        default {utl::error FLW 992 "[$inst getName] is clocked from neither core_clk nor hclk"}
    }
}
set core_flops [lsort -integer -index 1 $core_flops]
set half [expr {[llength $core_flops] / 2}]
set west {}
set east {}
foreach entry [lrange $core_flops 0 [expr {$half - 1}]] {
    lappend west [lindex $entry 0]
}
foreach entry [lrange $core_flops $half end] {
    lappend east [lindex $entry 0]
}
stitch_chain $west {scan_in[16]} {scan_out[16]}
stitch_chain $east {scan_in[17]} {scan_out[17]}
stitch_chain $fabric_flops {scan_in[18]} {scan_out[18]}

# Share the tie cells among nearby loads, at most eight a cell (the kit's fanout limit) and 40 um across
share_ties {sg13g2_tiehi sg13g2_tielo} 8 40.0

# Place the spare groups in one row along the strip's centre
# A grid of 180 um tiles put two rows of groups into the 262 um strip, 2.33% of the instances in run 17 against
# about 1%. One row keeps every cell within the reach at the fewest groups: the strip's outer rows then lie half
# its height from the row, and the groups stand as far apart as the rest of the reach allows. Each group is
# centred on its point, since the reach is measured to the group's centre.
proc place_spare_row {reach share growth} {
    set block [ord::get_db_block]
    set box [rows_box]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set half_y [expr {([$box dy] - $row_height) / 2.0}]
    set reach [to_dbu $reach]
    if {$half_y >= $reach} {
        utl::error FLW 990 "the rows span [to_um [$box dy]] um, too high for one row of spare groups"
    }
    set columns [expr {int(ceil([$box dx] / (2.0 * sqrt($reach ** 2 - $half_y ** 2))))}]
    set tile_x [expr {[$box dx] / double($columns)}]
    set plan [spare_plan $columns [spare_base_count] $share $growth]
    set db [ord::get_db]
    set spares {}
    for {set column 0} {$column < $columns} {incr column} {
        set kinds [lindex $plan $column]
        set width 0
        foreach kind $kinds {
            set width [expr {$width + [[$db findMaster sg13g2_tielo] getWidth]}]
            foreach master_name [lindex $::spare_sets $kind] {
                set width [expr {$width + [[$db findMaster $master_name] getWidth]}]
            }
        }
        set x [expr {[$box xMin] + round(($column + 0.5) * $tile_x - $width / 2.0)}]
        set y [expr {[$box yMin] + round($half_y)}]
        lassign [nearest_row_point $x $y] x y
        lappend spares {*}[spare_group "spare_${column}_0" $x $y $kinds]
    }
    keep_spares $spares
    puts "Spares: [llength $spares] cells in $columns groups, one row [format %.1f [to_um $tile_x]] um apart"
}
place_spare_row $::env(SPARE_REACH) $::env(SPARE_SHARE) $::env(SPARE_GROWTH)

# Join the new cells to the supplies
connect_supplies
