# Top power grid

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Remove the rows left in the channels
# The channels are wider than the partitions' two halos, so cut_rows leaves a narrow column of rows between them.
# The channels carry the supply straps to the strip, so no cell may stand there.
set block [ord::get_db_block]
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [find_macros]]
set removed 0
for {set index 1} {$index < [llength $partitions]} {incr index} {
    set left [[[lindex $partitions [expr {$index - 1}]] getBBox] xMax]
    set right [[[lindex $partitions $index] getBBox] xMin]
    set bottom [expr {[[[lindex $partitions $index] getBBox] yMin] - [to_dbu $::env(MACRO_HALO)]}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= $left && [$box xMax] <= $right} {
            odb::dbRow_destroy $row
            incr removed
        }
    }
    odb::dbBlockage_create $block $left $bottom $right [[$block getCoreArea] yMax]
}
puts "Grid: $removed rows removed from the channels"

# Space the TopMetal1 strap pairs at a fraction of the partition pitch, so that one pair falls in every channel
# The pitch is rounded to 10 nm, which moves the pairs in the last channel by less than 0.2 um. The offset locates
# the first strap's centre line. The pair stands 2.5 um west of the channel's centre line: spines.tcl widens its
# straps up the channel, and the eastern one needs room for the Metal5 bridge of the VSS spine that it crosses.
set partition [[[ord::get_db] findMaster fdlm_part] getWidth]
source [file join [file dirname [file dirname [file normalize [info script]]]] lib channel.tcl]
set channel [fdlm_partition_channel [to_um $partition]]
set partition_pitch [expr {[to_um $partition] + $channel}]
set pairs [expr {round($partition_pitch / 75.0)}]
set strap_pitch [expr {round(100.0 * $partition_pitch / $pairs) / 100.0}]
set strap_width 4.0
set strap_spacing 6.0
set pair_centre [expr {[to_um $partition] + ($channel - 5.0) / 2.0}]
set first_centre [expr {$pair_centre - ($strap_width + $strap_spacing) / 2.0}]
set strap_offset [expr {round(100.0 * fmod($first_centre, $strap_pitch)) / 100.0}]
puts [format "Grid: TopMetal1 pairs every %.3f um from %.3f um, %d to a partition pitch" $strap_pitch $strap_offset $pairs]

# Strip grid with Metal1 rails and TopMetal1 straps
# The top holds no memory, so it needs no Metal5 straps. With them in a core grid beside the Metal1 rails, pdngen
# stops with channels it cannot repair (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins {}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -spacing $strap_spacing \
    -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
