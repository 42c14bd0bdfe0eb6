# Partition fill on TopMetal2

# Place the partition as the top does
# The top puts four partitions in a row from the west edge of its core, a channel apart, in a die whose
# margins and core are rounded to the site width (flow/fdlm/outline.tcl, flow/fdlm/macros.tcl). The top's fill
# step checks that its partitions stand where this derivation puts them.
set block [ord::get_db_block]
set die [$block getDieArea]
set width [to_um [$die dx]]
set height [to_um [$die dy]]
set margin [expr {ceil($::env(DIE_MARGIN) / 0.48) * 0.48}]
source [file join [file dirname [file dirname [file normalize [info script]]]] lib channel.tcl]
set channel [fdlm_partition_channel $width]
set die_width [expr {ceil((4 * $width + 3 * $channel) / 0.48 - 1e-6) * 0.48 + 2 * $margin}]

# Collect the chip's strap corridors over each of the four places
# The straps lie at CHIP_STRAP_PITCH about the top die's vertical centre line, as flow/fdlm/fill.tcl takes them.
set pitch $::env(CHIP_STRAP_PITCH)
set corridor $::env(CHIP_STRAP_CORRIDOR)
set first [expr {$die_width / 2.0 - $pitch / 2.0}]
while {$first - $pitch > 0} {
    set first [expr {$first - $pitch}]
}
set corridors {}
for {set index 0} {$index < 4} {incr index} {
    set origin [expr {$margin + $index * ($width + $channel)}]
    for {set strap $first} {$strap < $die_width} {set strap [expr {$strap + $pitch}]} {
        set low [expr {$strap - $corridor / 2.0 - $origin}]
        set high [expr {$strap + $corridor / 2.0 - $origin}]
        if {$high > 0 && $low < $width} {
            lappend corridors [list $low $high]
        }
    }
}
set corridors [lsort -real -index 0 $corridors]

# Fill the strips between the corridors
# The strips keep 1.5 um inside the outline and the top's fill as far outside it, half the fill spacing each
# (TM2Fil.b). Strips narrower than the smallest fill shape of 5 um (TM2Fil.a) are skipped.
set edge 1.5
set left $edge
set strips {}
foreach span [concat $corridors [list [list [expr {$width - $edge}] $width]]] {
    lassign $span low high
    if {$low - $left >= 5.0} {
        lappend strips [list $left $low]
    }
    set left [expr {max($left, $high)}]
}
foreach strip $strips {
    lassign $strip low high
    density_fill -rules $::env(TOP_METAL2_FILL_CONFIG) -area [list $low $edge $high [expr {$height - $edge}]]
}
puts "Fill: TopMetal2 in [llength $strips] strips clear of [llength $corridors] strap corridors of the four places"
foreach strip $strips {
    puts [format "Fill: TopMetal2 strip from x = %.2f to %.2f um" {*}$strip]
}
