# Tie cell sharing

# Join nearby loads of each tie cell kind to one tie cell of that kind
# Synthesis maps every register without a reset to a flip-flop whose RESET_B is held high, and the floorplan's
# repair_tie_fanout gives each such pin a tie cell of its own: release 1.0.2's partition placed 4,622 tie cells,
# 33,545 um2 (runs/27-power-breakdown.rst, cells by class). After global placement, the loads of all tie nets of one
# kind are split by position into groups of at most $limit loads (the kit's fanout limit) and at most $reach um
# across, and each group is driven by one tie cell at its centre. Nets that reach a port keep their tie cell, and so
# does any tie cell marked dont_touch. Tie cells and nets that are left without loads are removed.
proc fdlm_tie_groups {loads limit reach} {
    set xs {}
    set ys {}
    foreach load $loads {
        lassign [[$load getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] <= $limit && max($width, $height) <= $reach} {
        return [list $loads]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index 0 [lmap load $loads {
        list [lindex [[$load getInst] getLocation] $axis] $load
    }]]
    # Split at a multiple of the limit where one exists, so that groups come out full
    set count [llength $sorted]
    set half [expr {$count / 2}]
    if {$count > $limit} {
        set half [expr {max($limit, (($count + $limit) / (2 * $limit)) * $limit)}]
        if {$half >= $count} {
            set half [expr {$count / 2}]
        }
    }
    set first [lmap item [lrange $sorted 0 [expr {$half - 1}]] { lindex $item 1 }]
    set second [lmap item [lrange $sorted $half end] { lindex $item 1 }]
    return [concat [fdlm_tie_groups $first $limit $reach] [fdlm_tie_groups $second $limit $reach]]
}

proc fdlm_tie_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc share_ties {masters limit reach_um} {
    set block [ord::get_db_block]
    set reach [to_dbu $reach_um]
    foreach master_name $masters {
        set ties {}
        set loads {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $master_name || [$inst isDoNotTouch]} {
                continue
            }
            set output [fdlm_tie_output $inst]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            set net [$output getNet]
            if {[llength [$net getBTerms]] > 0} {
                continue
            }
            lappend ties $inst
            foreach iterm [$net getITerms] {
                if {[$iterm getId] != [$output getId]} {
                    lappend loads $iterm
                }
            }
        }
        set before [llength $ties]
        if {$before == 0} {
            puts "Ties: no $master_name to share"
            continue
        }
        if {[llength $loads] == 0} {
            utl::error FLW 970 "$before $master_name cells drive no load"
        }
        # Each group takes a tie cell that drove one of its loads and is not yet taken
        set taken [dict create]
        set groups [fdlm_tie_groups $loads $limit $reach]
        set moved 0
        foreach group $groups {
            set tie NULL
            foreach load $group {
                set driver [[[$load getNet] getFirstOutput] getInst]
                if {![dict exists $taken [$driver getId]]} {
                    set tie $driver
                    break
                }
            }
            if {$tie eq "NULL"} {
                utl::error FLW 971 "no free $master_name for a group of [llength $group] loads"
            }
            dict set taken [$tie getId] 1
            set net [[fdlm_tie_output $tie] getNet]
            set sum_x 0
            set sum_y 0
            foreach load $group {
                lassign [[$load getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
                if {[[$load getNet] getId] != [$net getId]} {
                    $load disconnect
                    $load connect $net
                    incr moved
                }
            }
            $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        }
        # Remove the tie cells that drive nothing now, with their nets
        set removed 0
        foreach inst $ties {
            set output [fdlm_tie_output $inst]
            set net [$output getNet]
            if {[llength [$net getITerms]] == 1} {
                $output disconnect
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                incr removed
            }
        }
        set after [expr {$before - $removed}]
        if {$after != [llength $groups]} {
            utl::error FLW 972 "$after $master_name cells left for [llength $groups] groups"
        }
        puts [format "Ties: %d loads of %d %s cells now on %d cells (groups of at most %d loads, %.1f um across); %d loads moved, %d cells removed" \
            [llength $loads] $before $master_name $after $limit $reach_um $moved $removed]
    }
}
