# Top outline

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

# Take the partition's size from its abstract
set master [[ord::get_db] findMaster fdlm_part]
if {$master eq "NULL"} {
    utl::error FLW 990 "no fdlm_part abstract loaded"
}
set width [to_um [$master getWidth]]
set height [to_um [$master getHeight]]

# Derive the die from four partitions in a row above the strip, with channels between them and margins all round
# The margins are rounded up to the site width and the row height, and the core to whole sites and rows, so that
# the core needs no snapping. The strip grows to the next row, so that the partitions end on the last row.
set margin_x [expr {ceil($::env(DIE_MARGIN) / 0.48) * 0.48}]
set margin_y [expr {ceil($::env(DIE_MARGIN) / 3.78) * 3.78}]
source [file join [file dirname [file dirname [file normalize [info script]]]] lib channel.tcl]
set channel [fdlm_partition_channel $width]
set strip [expr {ceil(($height + $::env(TOP_STRIP)) / 3.78 - 1e-6) * 3.78 - $height}]
set core_width [expr {ceil((4 * $width + 3 * $channel) / 0.48 - 1e-6) * 0.48}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$height + $strip + 2 * $margin_y}]
set spine_y [expr {$die_height / 2.0}]
puts [format "Outline: partition %.2f x %.2f um, die %.2f x %.2f um, aspect %.3f" \
    $width $height $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "Outline: strip %.2f um, channels %.2f um, margins %.2f and %.2f um, spines at y = %.2f um" \
    $strip $channel $margin_x $margin_y $spine_y]

# Put the supply taps under the chip's TopMetal2 straps, which alternate VDD and VSS evenly about the centre line
set taps_vdd {}
set taps_vss {}
set straps [expr {2 * $::env(SUPPLY_TAPS_PER_RAIL)}]
set first [expr {($die_width - ($straps - 1) * $::env(CHIP_STRAP_PITCH)) / 2.0}]
for {set strap 0} {$strap < $straps} {incr strap} {
    set x [format %.2f [expr {$first + $strap * $::env(CHIP_STRAP_PITCH)}]]
    if {$strap % 2 == 0} {
        lappend taps_vdd $x
    } else {
        lappend taps_vss $x
    }
}
puts "Outline: VDD taps at x = $taps_vdd um"
puts "Outline: VSS taps at x = $taps_vss um"

# Write the outline for the floorplan
set outline [open $::env(WORK_HOME)/outline.mk w]
puts $outline [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $outline [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
puts $outline [format "export SPINE_Y = %.3f" $spine_y]
puts $outline [format "export STRIP = %.3f" $strip]
puts $outline "export TAPS_VDD = $taps_vdd"
puts $outline "export TAPS_VSS = $taps_vss"
close $outline
