# Partition macros

set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [to_dbu $::env(MACRO_HALO)]
set row_height [to_dbu 3.78]

# Find the memories by master and wrapper instance
set hist [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist u_hist]
set coef [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist u_coef]
set state_a [find_macro RM_IHPSG13_1P_256x48_c2_bm_bist u_state_a]
set state_b [find_macro RM_IHPSG13_1P_256x48_c2_bm_bist u_state_b]

# Seed each band with the cells wired to its memory, and the port band with the cells wired to the pins
set bands {history coefficient lane port}
set band_of [dict create]
set seen_nets [dict create]
set queue {}
foreach {band anchors} [list history [list $hist] coefficient [list $coef] lane [list $state_a $state_b]] {
    foreach anchor $anchors {
        dict set band_of [$anchor getId] $band
        lappend queue $anchor
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 64} {
        continue
    }
    dict set seen_nets [$net getId] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $band_of [$inst getId]]} {
            dict set band_of [$inst getId] port
            lappend queue $inst
        }
    }
}

# Give every other cell to the band that reaches it first through the netlist
# Clock, reset and scan enable nets reach everything at once, so no net of more than 64 pins is followed.
while {[llength $queue] > 0} {
    set next {}
    foreach inst $queue {
        set band [dict get $band_of [$inst getId]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [dict exists $seen_nets [$net getId]]} {
                continue
            }
            dict set seen_nets [$net getId] 1
            set pins [$net getITerms]
            if {[llength $pins] > 64} {
                continue
            }
            foreach pin $pins {
                set other [$pin getInst]
                if {![dict exists $band_of [$other getId]]} {
                    dict set band_of [$other getId] $band
                    lappend next $other
                }
            }
        }
    }
    set queue $next
}

# Sum the standard-cell area of each band
foreach band $bands {
    dict set area $band 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set band port
    if {[dict exists $band_of [$inst getId]]} {
        set band [dict get $band_of [$inst getId]]
    }
    dict set area $band [expr {[dict get $area $band] + [$master getWidth] * double([$master getHeight])}]
}

# Size the bands in proportion to their cell area
# The lane band also owns the region east of the two state banks, so its rows there count towards it.
set macro_height [[$hist getMaster] getHeight]
set big_width [[$hist getMaster] getWidth]
set state_width [[$state_a getMaster] getWidth]
set corridor [expr {(([$core dx] - $big_width) / 2) / [to_dbu 0.48] * [to_dbu 0.48]}]
set east_width [expr {[$core dx] - $corridor - $state_width - $halo}]
set east_area [expr {double($east_width) * (2 * $macro_height + 2 * $halo)}]
set free_height [expr {[$core dy] - 4 * $macro_height - 7 * $halo}]
set free_area [expr {double([$core dx]) * $free_height + $east_area}]
set cell_area [expr {[dict get $area history] + [dict get $area coefficient] + [dict get $area lane] + [dict get $area port]}]
set scale [expr {$free_area / $cell_area}]
set minimum [expr {5 * $row_height}]
set heights [dict create]
foreach band {history coefficient lane} {
    set needed [expr {$scale * [dict get $area $band]}]
    if {$band eq "lane"} {
        set needed [expr {$needed - $east_area}]
    }
    set rows [expr {int(ceil(max($minimum, $needed / [$core dx]) / $row_height))}]
    dict set heights $band [expr {$rows * $row_height}]
}
dict set heights port [expr {$free_height - [dict get $heights history] - [dict get $heights coefficient] - [dict get $heights lane]}]
foreach band $bands {
    puts [format "Bands: %-12s cells %8.0f um2, rows %7.2f um high from the netlist" $band \
        [expr {[dict get $area $band] / [$block getDbUnitsPerMicron] ** 2}] [to_um [dict get $heights $band]]]
}

# Take the floorplan's band heights where the configuration gives them (MACRO_BAND_ROWS)
if {[info exists ::env(MACRO_BAND_ROWS)] && [string trim $::env(MACRO_BAND_ROWS)] ne ""} {
    set rows_given $::env(MACRO_BAND_ROWS)
    if {[llength $rows_given] != 3} {
        utl::error FLW 931 "MACRO_BAND_ROWS needs the rows of the history, coefficient and lane bands, not '$rows_given'"
    }
    foreach band {history coefficient lane} rows $rows_given {
        if {![string is integer -strict $rows] || $rows * $row_height < $minimum} {
            utl::error FLW 932 "MACRO_BAND_ROWS gives the $band band '$rows' rows, below the least of [expr {int($minimum / $row_height)}]"
        }
        dict set heights $band [expr {$rows * $row_height}]
    }
    dict set heights port [expr {$free_height - [dict get $heights history] - [dict get $heights coefficient] - [dict get $heights lane]}]
    foreach band $bands {
        puts [format "Bands: %-12s rows %7.2f um high as the floorplan gives them" $band [to_um [dict get $heights $band]]]
    }
}
if {[dict get $heights port] < $minimum} {
    utl::error FLW 930 "the port band is left with [to_um [dict get $heights port]] um"
}
puts [format "Bands: corridors %.2f um, east region %.2f um wide" [to_um $corridor] [to_um $east_width]]

# Place the memories from north to south, each with its pin edge towards its logic
# Every pin edge is on the south side in R0, so u_state_b is mirrored to face the lane band above it.
set x [expr {[$core xMin] + $corridor}]
set y [expr {[$core yMax] - $macro_height}]
foreach {inst orient band} [list $hist R0 history $coef R0 coefficient $state_a R0 lane $state_b MX port] {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "Macros: %s at %.2f %.2f %s" [$inst getName] [to_um $x] [to_um $y] $orient]
    set y [expr {$y - 2 * $halo - [dict get $heights $band] - $macro_height}]
}
