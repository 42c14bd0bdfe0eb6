# Free sites without a decap cell, and the dense rows

set label decap_sites

# Print a failed input and stop
proc stop {text} {
    puts "FAIL $::label: $text"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default ne ""} {
        return $default
    }
    stop "$name is not set"
}

proc to_um {value} {
    return [expr {$value / double($::dbu)}]
}

# Read the database and the settings
set database [setting DECAP_ODB]
set bands_file [setting DECAP_BANDS]
set band_share [setting DECAP_BAND_SHARE 0.5]
set pin_rows [setting DECAP_PIN_ROWS 5]
set decap_masters [setting DECAP_CELLS "sg13g2_decap_8 sg13g2_decap_4"]
if {![file isfile $database] || ![file readable $database]} {
    stop "missing file $database"
}
if {![string is double -strict $band_share] || $band_share <= 0 || $band_share > 1} {
    stop "DECAP_BAND_SHARE is a fraction: $band_share"
}
if {![string is integer -strict $pin_rows] || $pin_rows < 1} {
    stop "DECAP_PIN_ROWS is a row count: $pin_rows"
}
if {[catch {read_db $database} message]} {
    stop "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$database holds no block"
}
set design [$block getName]
set label "$design decap_sites"
set dbu [$block getDbUnitsPerMicron]
set rows [$block getRows]
if {[llength $rows] == 0} {
    stop "$design has no rows"
}
puts "decap_sites: $design from $database, [llength $rows] row segments"

# Find the smallest decap cell
set narrowest ""
foreach name $decap_masters {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        stop "no master $name"
    }
    if {$narrowest eq "" || [$master getWidth] < [$narrowest getWidth]} {
        set narrowest $master
    }
}
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set narrowest_sites [expr {[$narrowest getWidth] / $site_width}]
puts "decap_sites: smallest decap cell [$narrowest getName], $narrowest_sites sites of [to_um $site_width] um"

# Find the sites that the antenna repair after routing cleared
# flow/lib/antenna.tcl takes out the capacitors within 12 um across and 4 um up and down of every gate on a net
# over the antenna limit, and 28 um up and down of a memory's gate pin to reach the rows below its halo, so the
# gates of every net with a diode mark the sites it may have cleared.
set cleared {}
set diode_nets [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set diode_nets [$net getId] $net
        }
    }
}
foreach net [dict values $diode_nets] {
    foreach iterm [$net getITerms] {
        set gate [$iterm getInst]
        if {![$iterm isInputSignal] || [[$gate getMaster] getType] eq "CORE_ANTENNACELL"} {
            continue
        }
        if {[[$gate getMaster] isBlock]} {
            set box [$iterm getBBox]
            set reach_y 28
        } else {
            set box [$gate getBBox]
            set reach_y 4
        }
        lappend cleared [list [expr {[$box xMin] - 12 * $dbu}] [expr {[$box yMin] - $reach_y * $dbu}] \
            [expr {[$box xMax] + 12 * $dbu}] [expr {[$box yMax] + $reach_y * $dbu}]]
    }
}
puts "decap_sites: [dict size $diode_nets] nets carry antenna diodes, [llength $cleared] gates on them"

# Sort every placed cell into the rows that it covers
# Each row line is keyed by its lower edge, and split rows around macros share one key.
set decap_names [dict create]
foreach name $decap_masters {
    dict set decap_names $name 1
}
set lines [dict create]
foreach row $rows {
    set box [$row getBBox]
    dict lappend lines [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_floor [[[lindex $rows 0] getBBox] yMin]
set cells [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[dict exists $decap_names [$master getName]]} {
        set kind decap
    } elseif {[$master getType] eq "CORE_SPACER"} {
        set kind fill
    } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
        set kind diode
    } elseif {[string match spare_* $name]} {
        set kind spare
    } else {
        set kind logic
    }
    set box [$inst getBBox]
    set y [expr {[$box yMin] - ([$box yMin] - $row_floor) % $row_height}]
    for {} {$y < [$box yMax]} {incr y $row_height} {
        if {[dict exists $lines $y]} {
            dict lappend cells $y [list [$box xMin] [$box xMax] $kind]
        }
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    foreach y [dict keys $lines] {
        if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
            dict lappend cells $y [list [$box xMin] [$box xMax] macro]
        }
    }
}

# Return the reason why a run of free sites holds no decap cell
proc reason {x_low x_high y sites empty} {
    if {$empty > 0} {
        return bare
    }
    if {$sites < $::narrowest_sites} {
        return narrow
    }
    foreach area $::cleared {
        lassign $area left bottom right upper
        if {$x_low < $right && $x_high > $left && $y < $upper && $y + $::row_height > $bottom} {
            return antenna
        }
    }
    return other
}

# Walk each row site by site
# A site is free when no logic, spare, diode or macro covers it. Free sites that hold no decap cell form runs
# between the other cells, and each run gets one reason.
set reasons {narrow antenna bare other}
set totals [dict create sites 0 logic 0 spare 0 diode 0 macro 0 decap 0 fill 0 empty 0]
foreach reason $reasons {
    dict set totals $reason 0
    dict set totals runs_$reason 0
}
set row_lines {}
set other_runs {}
set row_index 0
set band_rows [dict create]
foreach y [lsort -integer [dict keys $lines]] {
    set count [dict create sites 0 logic 0 spare 0 diode 0 macro 0 decap 0 fill 0 empty 0]
    foreach reason $reasons {
        dict set count $reason 0
    }
    set covered [expr {[dict exists $cells $y] ? [dict get $cells $y] : {}}]
    set covered [lsort -integer -index 0 $covered]
    set pointer 0
    set last [llength $covered]
    foreach segment [lsort -integer -index 0 [dict get $lines $y]] {
        lassign $segment x_low x_high
        set run_start ""
        set run_sites 0
        set run_empty 0
        set segment_sites 0
        set segment_decap 0
        for {set x $x_low} {$x < $x_high} {incr x $site_width} {

            # Find the cell under the site's centre
            # Cells in a row do not overlap, so their intervals are passed in order.
            set centre [expr {$x + $site_width / 2}]
            while {$pointer < $last && [lindex $covered $pointer 1] <= $centre} {
                incr pointer
            }
            set kind empty
            if {$pointer < $last && [lindex $covered $pointer 0] <= $centre} {
                set kind [lindex $covered $pointer 2]
            }
            dict incr count sites
            dict incr count $kind
            incr segment_sites
            if {$kind eq "decap"} {
                incr segment_decap
            }

            # Grow or close the run without decap
            if {$kind eq "fill" || $kind eq "empty"} {
                if {$run_start eq ""} {
                    set run_start $x
                    set run_sites 0
                    set run_empty 0
                }
                incr run_sites
                if {$kind eq "empty"} {
                    incr run_empty
                }
            }
            if {($kind ne "fill" && $kind ne "empty") || $x + $site_width >= $x_high} {
                if {$run_start ne ""} {
                    set run_end [expr {$run_start + $run_sites * $site_width}]
                    set why [reason $run_start $run_end $y $run_sites $run_empty]
                    dict incr count $why $run_sites
                    dict incr totals runs_$why
                    if {$why eq "other" || $why eq "bare"} {
                        lappend other_runs [format "%s %d sites at (%.2f, %.2f)" $why $run_sites \
                            [to_um $run_start] [to_um $y]]
                    }
                    set run_start ""
                }
            }
        }
        dict lappend band_rows "$x_low $x_high" [list $y [expr {$segment_decap / double($segment_sites)}]]
    }
    foreach key [dict keys $count] {
        dict incr totals $key [dict get $count $key]
    }
    set free [expr {[dict get $count decap] + [dict get $count fill] + [dict get $count empty]}]
    set share [expr {[dict get $count sites] > 0 ? [dict get $count decap] / double([dict get $count sites]) : 0.0}]
    lappend row_lines [format "%8.2f %6d %6d %6d %6d %6d %6d %6d %6d %7.1f%% %6d %6d %6d %6d" [to_um $y] \
        [dict get $count sites] [dict get $count logic] [dict get $count spare] [dict get $count diode] \
        [dict get $count macro] $free [dict get $count decap] [expr {$free - [dict get $count decap]}] \
        [expr {100 * $share}] [dict get $count narrow] [dict get $count antenna] [dict get $count empty] \
        [dict get $count other]]
    incr row_index
}

# Print the rows
puts ""
puts "Sites per row: free means left after logic, spares, diodes and macros; runs without decap by reason"
puts [format "%8s %6s %6s %6s %6s %6s %6s %6s %6s %8s %6s %6s %6s %6s" y sites logic spare diode macro free \
    decap nodecap "decap %" narrow antnna empty other]
foreach line $row_lines {
    puts $line
}
puts ""
set free_total [expr {[dict get $totals decap] + [dict get $totals fill] + [dict get $totals empty]}]
puts [format "decap_sites: %d sites, %d free after logic, spares, diodes and macros, %d of them with decap (%.2f%%)" \
    [dict get $totals sites] $free_total [dict get $totals decap] \
    [expr {$free_total > 0 ? 100.0 * [dict get $totals decap] / $free_total : 0}]]
puts "decap_sites: free sites without decap by reason"
puts [format "decap_sites:   %-52s %8s %8s" reason sites runs]
foreach {reason text} [list narrow "narrower than [$narrowest getName] ($narrowest_sites sites)" \
    antenna "cleared for antenna repair after routing" bare "in runs with bare sites (no cell)" \
    other "wide enough, no reason found"] {
    puts [format "decap_sites:   %-52s %8d %8d" $text [dict get $totals $reason] [dict get $totals runs_$reason]]
}
foreach run [lrange $other_runs 0 19] {
    puts "decap_sites:   $run"
}

# Write the dense rows for the density measurement
# Decap bands are runs of rows in which decap cells fill at least the given share of the sites. Macro edges are
# the rows just outside each macro's blockage along its width (the memories in a partition, the partitions in the
# top), and the pin row is the rows above the pins on the south edge.
set channel [open $bands_file w]
set band_count 0
dict for {span entries} $band_rows {
    lassign $span x_low x_high
    set band_start ""
    set previous ""
    foreach entry [concat [lsort -integer -index 0 $entries] [list {{} 0.0}]] {
        lassign $entry y share
        if {$share >= $band_share && $band_start ne "" && $y == $previous + $row_height} {
            set previous $y
            continue
        }
        if {$band_start ne ""} {
            puts $channel [format "decap_band band_%d %.3f %.3f %.3f %.3f" $band_count [to_um $x_low] \
                [to_um $band_start] [to_um $x_high] [to_um [expr {$previous + $row_height}]]]
            incr band_count
            set band_start ""
        }
        if {$share >= $band_share} {
            set band_start $y
            set previous $y
        }
    }
}
set edge_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set low [$box yMin]
    set high [$box yMax]
    foreach blockage [$block getBlockages] {
        set outer [$blockage getBBox]
        if {[$outer xMin] <= [$box xMin] && [$outer xMax] >= [$box xMax] && [$outer yMin] <= $low &&
            [$outer yMax] >= $high} {
            set low [$outer yMin]
            set high [$outer yMax]
        }
    }
    set below ""
    set above ""
    foreach y [dict keys $lines] {
        if {$y + $row_height <= $low && ($below eq "" || $y > $below)} {
            set below $y
        }
        if {$y >= $high && ($above eq "" || $y < $above)} {
            set above $y
        }
    }
    foreach {side y} [list south $below north $above] {
        if {$y eq ""} {
            continue
        }
        puts $channel [format "macro_edge %s_%s %.3f %.3f %.3f %.3f" [$inst getName] $side [to_um [$box xMin]] \
            [to_um $y] [to_um [$box xMax]] [to_um [expr {$y + $row_height}]]]
        incr edge_count
    }
}
set die [$block getDieArea]
set pin_low ""
set pin_high ""
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        if {[$box yMin] > [$die yMin]} {
            continue
        }
        set pin_low [expr {$pin_low eq "" ? [$box xMin] : min($pin_low, [$box xMin])}]
        set pin_high [expr {$pin_high eq "" ? [$box xMax] : max($pin_high, [$box xMax])}]
    }
}
if {$pin_low eq ""} {
    close $channel
    stop "no pin on the south edge of $design"
}
set lowest [lindex [lsort -integer [dict keys $lines]] 0]
puts $channel [format "pin_row pins_south %.3f %.3f %.3f %.3f" [to_um $pin_low] [to_um $lowest] [to_um $pin_high] \
    [to_um [expr {$lowest + $pin_rows * $row_height}]]]
close $channel
puts [format "decap_sites: %d decap bands (rows at least %.0f%% decap), %d macro edges and the pin row from x =\
    %.2f to %.2f um written to %s" $band_count [expr {100 * $band_share}] $edge_count [to_um $pin_low] \
    [to_um $pin_high] $bands_file]

# Close with the verdict
# Only a run narrower than the smallest decap cell may go without one.
set failures {}
foreach {reason text} {antenna "cleared for antenna repair" bare "in runs with bare sites" other "with no reason"} {
    if {[dict get $totals $reason] > 0} {
        lappend failures "[dict get $totals $reason] free sites $text hold no decap"
    }
}
if {$free_total == 0} {
    lappend failures "no free site found"
}
if {[llength $failures] > 0} {
    puts "FAIL $label: [join $failures {; }]"
    exit 1
}
puts [format "PASS %s: every free site holds decap but %d in runs narrower than %s" $label \
    [dict get $totals narrow] [$narrowest getName]]
