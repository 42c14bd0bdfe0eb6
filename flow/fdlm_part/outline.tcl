# Partition outline

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

# Measure cell and macro area as the floorplan will see them
remove_buffers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set outline_area $cell_area
if {[info exists ::env(OUTLINE_CELL_AREA)] && $::env(OUTLINE_CELL_AREA) ne ""} {
    set outline_area $::env(OUTLINE_CELL_AREA)
}
set core_area [expr {($outline_area + $macro_area) / $::env(START_UTILIZATION)}]

# Solve for the core width that makes the whole die come out at the target aspect
# Die width 4 w + 3 channels + 2 margins, die height h + strip + 2 margins, with h = core area / core width plus the core margins.
# The top rounds its margins up to the site width and the row height.
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set aspect $::env(DIE_ASPECT)
set die_margin_x [expr {ceil($::env(DIE_MARGIN) / 0.48) * 0.48}]
set die_margin_y [expr {ceil($::env(DIE_MARGIN) / 3.78) * 3.78}]
set fixed_width [expr {8 * $margin_x + 3 * $::env(PARTITION_CHANNEL) + 2 * $die_margin_x}]
set fixed_height [expr {2 * $margin_y + $::env(TOP_STRIP) + 2 * $die_margin_y}]
set linear [expr {$fixed_width - $aspect * $fixed_height}]
set core_width [expr {(-$linear + sqrt($linear * $linear + 16.0 * $aspect * $core_area)) / 8.0}]

# Keep room for the widest macro and its two corridors
set widest 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set widest [expr {max($widest, double([$master getWidth]) / $dbu)}]
    }
}
set narrowest [expr {$widest + 2 * $::env(CORRIDOR_MIN)}]
if {$core_width < $narrowest} {
    puts "Outline: the aspect asks for a core $core_width um wide, below the $narrowest um that the macros and corridors need"
    set core_width $narrowest
}

# Snap the core to sites and rows
set site_width 0.48
set row_height 3.78
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set width [expr {$core_width + 2 * $margin_x}]
set height [expr {$core_height + 2 * $margin_y}]

# Derive the die and the spine line as the top will
# The strip grows to the next row, so that the partitions end on the top's last row.
set strip [expr {ceil(($height + $::env(TOP_STRIP)) / 3.78 - 1e-6) * 3.78 - $height}]
# The width is solved with the widest channel, and the top takes the channel that the width allows (flow/lib/channel.tcl)
source [file join [file dirname [file dirname [file normalize [info script]]]] lib channel.tcl]
set channel [fdlm_partition_channel $width]
set die_width [expr {ceil((4 * $width + 3 * $channel) / 0.48 - 1e-6) * 0.48 + 2 * $die_margin_x}]
set die_height [expr {$height + $strip + 2 * $die_margin_y}]
set partition_y [expr {$die_margin_y + $strip}]
set spine_y [expr {$die_height / 2.0 - $partition_y}]
set utilization [expr {($cell_area + $macro_area) / $core_width / $core_height}]

puts [format "Outline: standard cells %.0f um2 (outline drawn for %.0f um2), macros %.0f um2, core %.0f um2 at %.0f%%" \
    $cell_area $outline_area $macro_area $core_area [expr {100 * $::env(START_UTILIZATION)}]]
puts [format "Outline: partition %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
    $width $height $core_width $core_height [expr {100 * $utilization}]]
puts [format "Outline: die %.2f x %.2f um with %.2f um channels, aspect %.3f, partition at y = %.2f um, spines at y = %.2f um in the partition" \
    $die_width $die_height $channel [expr {$die_width / $die_height}] $partition_y $spine_y]

# Write the outline for the floorplan and the top
set outline [open $::env(WORK_HOME)/outline.mk w]
puts $outline [format "export DIE_AREA = 0 0 %.3f %.3f" $width $height]
puts $outline [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
puts $outline [format "export SPINE_Y = %.3f" $spine_y]
puts $outline [format "export SYNTH_CELL_AREA = %.1f" $cell_area]
puts $outline [format "export SYNTH_MACRO_AREA = %.1f" $macro_area]
close $outline
