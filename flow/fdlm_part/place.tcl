# Partition placement additions

# Stitch the chains over vertical stripes of equal register count, west to east
set flops {}
foreach inst [scan_flops] {
    lappend flops [list $inst [lindex [$inst getLocation] 0]]
}
set flops [lsort -integer -index 1 $flops]
set chains $::env(SCAN_CHAINS)
set inputs [port_bits scan_in]
set outputs [port_bits scan_out]
if {[llength $inputs] != $chains || [llength $outputs] != $chains} {
    utl::error FLW 960 "expected $chains scan port pairs, found [llength $inputs] and [llength $outputs]"
}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * [llength $flops] / $chains}]
    set last [expr {($chain + 1) * [llength $flops] / $chains - 1}]
    set members {}
    foreach flop [lrange $flops $first $last] {
        lappend members [lindex $flop 0]
    }
    stitch_chain $members [lindex $inputs $chain] [lindex $outputs $chain]
}

# Share the tie cells among nearby loads, at most eight a cell (the kit's fanout limit) and 40 um across
share_ties {sg13g2_tiehi sg13g2_tielo} 8 40.0

# Place the spare groups
place_spare_groups $::env(SPARE_PITCH) $::env(SPARE_SHARE) $::env(SPARE_GROWTH)

# Join the new cells to the supplies
connect_supplies
