# Clock tree balance against global-route parasitics
#
# The memories block Metal1 to Metal4 and leave only Metal5, which runs across them, so no wire crosses a memory
# band from south to north: the router takes it round the band's end. The tree builder balances such a wire as a
# straight line, and in runs 29 and 30 the sinks behind one (the channels between the memories and the rows between
# the two bands) came 0.5 to 1.07 ns after the mean clock arrival once routed, against none 0.3 ns off at the clock
# tree stage (runs/30-tree-boundary.rst). Here the tree is routed globally, timed with those parasitics, and each
# branch point of the tree is balanced: a branch whose sinks arrive on average more than $tolerance ns before its
# latest sibling branch gets buffers ahead of it. Branches are balanced from the leaves up, so a delay put at a high
# branch point moves its whole subtree alike.
#
# No branch is delayed past a target: the given quantile of the register clock pins' arrivals in that pass. A
# sibling later than the target, such as a memory's clock pin at the end of the tree builder's delay chain or a few
# registers routed round a band, then sets no delay above it. Balancing to the latest sibling alone carried the
# latest pin of the tree up to every branch point: on release 1.3's placement the coefficient memory's clock pin,
# 0.61 ns after the registers' mean, lifted the whole tree by 0.49 ns with 319 buffers, and global routing then
# overflowed (runs/37-balance-target.rst).

# Return the clock output of a tree cell (buffer, inverter or clock gate) on a clock net, or NULL
proc fdlm_tree_output {inst} {
    set master [[$inst getMaster] getName]
    if {![string match *buf* $master] && ![string match *inv* $master] && ![string match *lgcp* $master]} {
        return NULL
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    return NULL
}

# Return the clock arrival of a pin, midway between its early and late rise, as the port budgets take it
proc fdlm_pin_arrival {iterm} {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} {
        utl::error FLW 1010 "no timing pin for [$iterm getName]"
    }
    set late [get_property $pin arrival_max_rise]
    if {$late eq "INF" || $late eq "-INF"} {
        return ""
    }
    return [expr {($late + [get_property $pin arrival_min_rise]) / 2.0}]
}

# Gather the sinks' arrivals below a clock net, and the branch points' plans
# Returns {sum count}. Each branch (a tree cell on the net) whose sinks' mean arrival lies more than the tolerance
# before the latest branch of the net, or before the target where that comes first, is entered in
# ::fdlm_balance_plan with the delay it lacks.
proc fdlm_balance_net {net tolerance target depth} {
    if {$depth > 64} {
        utl::error FLW 1011 "clock tree deeper than 64 levels at [$net getName]"
    }
    set branches {}
    set sum 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [fdlm_tree_output $inst]
        # A clock gate's enable is no branch
        if {$output ne "NULL" && [string match *lgcp* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        if {$output ne "NULL"} {
            lassign [fdlm_balance_net [$output getNet] $tolerance $target [expr {$depth + 1}]] branch_sum branch_count
            if {$branch_count > 0} {
                lappend branches [list $iterm [expr {$branch_sum / $branch_count}] $branch_count]
                set sum [expr {$sum + $branch_sum}]
                incr count $branch_count
            }
        } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            set arrival [fdlm_pin_arrival $iterm]
            if {$arrival ne ""} {
                lappend branches [list $iterm $arrival 1]
                set sum [expr {$sum + $arrival}]
                incr count
            }
        }
    }
    if {[llength $branches] < 2} {
        return [list $sum $count]
    }
    set latest [tcl::mathfunc::min $target [tcl::mathfunc::max {*}[lmap branch $branches { lindex $branch 1 }]]]
    foreach branch $branches {
        lassign $branch iterm mean weight
        set lack [expr {$latest - $mean}]
        # Only tree cells take a delay: a register on a branch net keeps its place
        if {$lack > $tolerance && [fdlm_tree_output [$iterm getInst]] ne "NULL"} {
            lappend ::fdlm_balance_plan [list $net $iterm $lack $weight]
            set sum [expr {$sum + $lack * $weight}]
        }
    }
    return [list $sum $count]
}

# Put a chain of buffers ahead of a tree cell's clock input
proc fdlm_delay_branch {net iterm stages cell} {
    set block [ord::get_db_block]
    lassign [$iterm getAvgXY] ok x y
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set target $iterm
    for {set stage 0} {$stage < $stages} {incr stage} {
        set name clkbal_$::fdlm_balance_added
        set pin [sta::find_pin [[$target getInst] getName]/[[$target getMTerm] getName]]
        insert_buffer -buffer_cell $cell -net [sta::find_net [[$target getNet] getName]] -load_pins [list $pin] \
            -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name $name -net_name $name
        set new_net [$target getNet]
        set buffer NULL
        foreach other [$new_net getITerms] {
            if {[$other isOutputSignal]} {
                set buffer [$other getInst]
            }
        }
        if {$buffer eq "NULL" || [$new_net getId] == [$net getId]} {
            utl::error FLW 1012 "no buffer $name ahead of [$iterm getName]"
        }
        $new_net setSigType CLOCK
        foreach input [$buffer getITerms] {
            if {[$input isInputSignal]} {
                set target $input
            }
        }
        incr ::fdlm_balance_added
    }
}

# Return the given quantile of the clock arrivals at the register clock pins below a clock net
proc fdlm_register_quantile {net quantile depth} {
    set arrivals [lsort -real [fdlm_register_arrivals $net $depth]]
    if {[llength $arrivals] == 0} {
        utl::error FLW 1015 "no register clock pin below [$net getName]"
    }
    set index [expr {min([llength $arrivals] - 1, int(floor($quantile * [llength $arrivals])))}]
    return [list [lindex $arrivals $index] [llength $arrivals]]
}

proc fdlm_register_arrivals {net depth} {
    if {$depth > 64} {
        utl::error FLW 1011 "clock tree deeper than 64 levels at [$net getName]"
    }
    set arrivals {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [fdlm_tree_output $inst]
        if {$output ne "NULL" && [string match *lgcp* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        if {$output ne "NULL"} {
            lappend arrivals {*}[fdlm_register_arrivals [$output getNet] [expr {$depth + 1}]]
        } elseif {[[$inst getMaster] isSequential]} {
            set arrival [fdlm_pin_arrival $iterm]
            if {$arrival ne ""} {
                lappend arrivals $arrival
            }
        }
    }
    return $arrivals
}

# Route the design globally, time the clock with those parasitics and balance the tree's branch points
# $step is the delay that one stage of $cell adds in the tree, taken as a first estimate; each pass measures again.
# $quantile sets each pass's target among the register clock pins' arrivals (1 takes the latest of them).
proc fdlm_balance_clock {root tolerance cell step passes quantile} {
    if {![string is double -strict $quantile] || $quantile <= 0 || $quantile > 1} {
        utl::error FLW 1016 "clock balance quantile '$quantile' is not in (0, 1]"
    }
    set block [ord::get_db_block]
    set ::fdlm_balance_added 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        global_route -allow_congestion
        estimate_parasitics -global_routing
        set ::fdlm_balance_plan {}
        set net [$block findNet $root]
        if {$net eq "NULL"} {
            utl::error FLW 1013 "no clock net $root"
        }
        lassign [fdlm_register_quantile $net $quantile 0] target registers
        lassign [fdlm_balance_net $net $tolerance $target 0] sum count
        if {$count == 0} {
            utl::error FLW 1014 "no clock sink below $root"
        }
        set before $::fdlm_balance_added
        foreach item $::fdlm_balance_plan {
            lassign $item branch_net iterm lack weight
            set stages [expr {int(round($lack / $step))}]
            if {$stages > 0} {
                fdlm_delay_branch $branch_net $iterm $stages $cell
            }
        }
        puts [format "Clock balance: pass %d, target %.3f ns (quantile %.2f of %d register clock pins), projected mean %.3f ns over %d sinks" \
            $pass $target $quantile $registers [expr {$sum / $count}] $count]
        puts [format "Clock balance: pass %d, %d branches short of their latest sibling or the target by over %.2f ns, %d buffers" \
            $pass [llength $::fdlm_balance_plan] $tolerance [expr {$::fdlm_balance_added - $before}]]
        if {$::fdlm_balance_added == $before} {
            break
        }
    }
    puts "Clock balance: $::fdlm_balance_added buffers in all"
}
