# Top partitions

# Place the four partitions west to east in a row above the strip, channels apart
set block [ord::get_db_block]
set core [$block getCoreArea]
source [file join [file dirname [file dirname [file normalize [info script]]]] lib channel.tcl]
set channel [to_dbu [fdlm_partition_channel [to_um [[[ord::get_db] findMaster fdlm_part] getWidth]]]]
set x [$core xMin]
set y [expr {[$core yMin] + [to_dbu $::env(STRIP)]}]
for {set index 0} {$index < 4} {incr index} {
    set inst [find_macro fdlm_part u_part$index]
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "Partitions: %s at %.2f %.2f" [$inst getName] [to_um $x] [to_um $y]]
    set x [expr {$x + [[$inst getMaster] getWidth] + $channel}]
}
