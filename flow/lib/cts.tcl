# Clock tree additions

set ::fdlm_cts_library [file dirname [file normalize [info script]]]

# Split every clock net whose driver has more loads than the kit's Liberty allows
# The tree builder leaves the root buffer of a small gated branch driving all of its leaf buffers (up to 32), since
# such a branch needs no buffer between its levels. Each group of at most $limit loads, split by position, gets a
# buffer of the driver's own cell at its centre, and the driver then drives the groups' buffers.
proc fdlm_clock_groups {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs {}
    set ys {}
    foreach load $loads {
        lassign [[$load getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index 0 [lmap load $loads {
        list [lindex [[$load getInst] getLocation] $axis] $load
    }]]
    set half [expr {[llength $sorted] / 2}]
    set first [lmap item [lrange $sorted 0 [expr {$half - 1}]] { lindex $item 1 }]
    set second [lmap item [lrange $sorted $half end] { lindex $item 1 }]
    return [concat [fdlm_clock_groups $first $limit] [fdlm_clock_groups $second $limit]]
}

proc fdlm_split_clock_nets {limit} {
    set block [ord::get_db_block]
    set wide {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver NULL
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$driver ne "NULL" && [llength $loads] > $limit} {
            lappend wide [list $net $driver $loads]
        }
    }
    set added 0
    foreach item $wide {
        lassign $item net driver loads
        set cell [[[$driver getInst] getMaster] getName]
        if {![string match *buf* $cell]} {
            utl::error FLW 990 "clock net [$net getName] has [llength $loads] loads behind $cell, which is no buffer"
        }
        foreach group [fdlm_clock_groups $loads $limit] {
            set sum_x 0
            set sum_y 0
            set pins {}
            foreach load $group {
                lassign [[$load getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
                lappend pins [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
            }
            set x [expr {$sum_x / [llength $group] / double([$block getDbUnitsPerMicron])}]
            set y [expr {$sum_y / [llength $group] / double([$block getDbUnitsPerMicron])}]
            set name clksplit_$added
            insert_buffer -buffer_cell $cell -net [sta::find_net [$net getName]] -load_pins $pins -location [list $x $y] \
                -buffer_name $name -net_name $name
            # The new net is the first load's, whatever number the command appended to its name
            set split_net [[lindex $group 0] getNet]
            if {$split_net eq "NULL" || [$split_net getId] == [$net getId]} {
                utl::error FLW 991 "no buffer $name after splitting [$net getName]"
            }
            $split_net setSigType CLOCK
            incr added
        }
        puts "Clock split: [$net getName] drove [llength $loads] loads, now [llength [fdlm_clock_groups $loads $limit]] buffers"
    }
    puts "Clock split: $added buffers added under [llength $wide] nets"
}

fdlm_split_clock_nets 8

# Stitch the scan chains by clock leaf
# The stitch at placement predates the tree, so most of its steps cross leaves. Release 1.1's routed partition held
# 678 chains of hold buffers that ended at a scan data input.
if {[info exists ::env(SCAN_RESTITCH)] && $::env(SCAN_RESTITCH)} {
    restitch_by_leaf $::env(SCAN_CHAINS)
}

# Read the constraints again with the tree in place
# The port budgets count from the mean clock arrival at the registers, which only the built tree gives.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)

# Balance the tree against global-route parasitics (flow/lib/clock_balance.tcl)
# Where it does, the port budgets are read again from the balanced tree, and setup and hold are repaired against
# the same parasitics, since with placement ones the balance would read as skew.
if {[info exists ::env(CLOCK_BALANCE)] && $::env(CLOCK_BALANCE)} {
    # The flow clears the routing settings at this stage: the database keeps the top routing layer
    if {![info exists ::env(MAX_ROUTING_LAYER)]} {
        set level [[ord::get_db_block] getMaxRoutingLayer]
        set ::env(MAX_ROUTING_LAYER) [[[ord::get_db_tech] findRoutingLayer $level] getName]
    }
    source [file join $::fdlm_cts_library global_route.tcl]
    source [file join $::fdlm_cts_library clock_balance.tcl]
    fdlm_balance_clock $::env(CLOCK_BALANCE_ROOT) $::env(CLOCK_BALANCE_TOLERANCE) $::env(CLOCK_BALANCE_CELL) \
        $::env(CLOCK_BALANCE_STEP) 2 $::env(CLOCK_BALANCE_QUANTILE)
    global_route -allow_congestion
    read_sdc $::env(BLOCK_SDC_FILE)
    estimate_parasitics -global_routing
    # Repair outside incremental routing, as the global-route stage does, since global routing follows anyway
    # rel40's partition, whose balance routes each ended with congestion, stopped in the repair's incremental
    # routing on GRT-0232, and with congestion allowed there on GRT-0228 (an edge usage of 65535).
    repair_timing_helper
} else {
    estimate_parasitics -placement
    # Repair setup and hold against the propagated clocks
    repair_timing_helper
}
detailed_placement
check_placement -verbose
