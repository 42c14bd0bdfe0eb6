# Register clock arrivals of a partition database, for the spread table of runs/31
#
# Settings from the environment: SPREAD_ODB the database, SPREAD_LIBS the slow corner's Liberty files (kit and
# memories), SPREAD_SDC the partition's functional constraints, SPREAD_PARASITICS "placement" or "global_routing",
# SPREAD_OUT the file written: one line a register clock pin, its name, its arrival (midway between the early and
# late rise, as the port budgets take it) and its instance's place in um. PLATFORM_DIR and CORNER_CAP_SCALE as in
# the flow.
foreach name {SPREAD_ODB SPREAD_LIBS SPREAD_SDC SPREAD_PARASITICS SPREAD_OUT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts stderr "clock_spread: $name is not set"
        exit 2
    }
}
foreach path [concat $::env(SPREAD_ODB) $::env(SPREAD_LIBS) $::env(SPREAD_SDC)] {
    if {![file readable $path]} {
        puts stderr "clock_spread: cannot read $path"
        exit 2
    }
}
read_db $::env(SPREAD_ODB)
foreach lib $::env(SPREAD_LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SPREAD_SDC)
# The flow's layer parasitics (flow/lib/layer_rc.tcl, which reads PLATFORM_DIR and CORNER_CAP_SCALE)
source [file join [file dirname [file normalize [info script]]] .. flow lib layer_rc.tcl]
switch -- $::env(SPREAD_PARASITICS) {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    default {
        puts stderr "clock_spread: SPREAD_PARASITICS must be placement or global_routing"
        exit 2
    }
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
# Written under a temporary name, so that a stop leaves no partial table behind
file delete $::env(SPREAD_OUT)
set out [open $::env(SPREAD_OUT).part w]
set count 0
foreach pin [all_registers -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    if {$late eq "INF" || $late eq "-INF"} {
        continue
    }
    set arrival [expr {($late + [get_property $pin arrival_min_rise]) / 2.0}]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL"} {
        puts stderr "clock_spread: no instance for [get_full_name $pin]"
        exit 1
    }
    lassign [$inst getLocation] x y
    puts $out [format "%s %.4f %.2f %.2f" [get_full_name $pin] $arrival [expr {$x / $dbu}] [expr {$y / $dbu}]]
    incr count
}
close $out
if {$count == 0} {
    puts stderr "clock_spread: no register clock pin with an arrival"
    exit 1
}
file rename -force $::env(SPREAD_OUT).part $::env(SPREAD_OUT)
puts "clock_spread: $count register clock pins written to $::env(SPREAD_OUT)"
