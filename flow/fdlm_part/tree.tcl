# Partition clock arrivals for the top's tree builder, one corner
# Written in a session of its own, after the view: timing the database here would change what write_timing_model
# gives (flow/fdlm_part/abstract.tcl).

source [file join [file dirname [file normalize [info script]]] view_load.tcl]

# Return the count, minimum, maximum and mean clock arrival of some register clock pins
# Each pin's arrival is taken midway between its early and late rise, as the port budgets take it.
proc arrival_range {pins} {
    set delays {}
    foreach pin $pins {
        set late [get_property $pin arrival_max_rise]
        if {$late eq "INF" || $late eq "-INF"} {
            continue
        }
        lappend delays [expr {($late + [get_property $pin arrival_min_rise]) / 2.0}]
    }
    if {[llength $delays] == 0} {
        utl::error FLW 994 "no clock reaches the registers measured for the top's tree"
    }
    set sum 0.0
    foreach delay $delays {
        set sum [expr {$sum + $delay}]
    }
    return [format "%d %.4f %.4f %.4f" [llength $delays] [tcl::mathfunc::min {*}$delays] \
        [tcl::mathfunc::max {*}$delays] [expr {$sum / [llength $delays]}]]
}

# Measure the clock arrival of every sink and of the port registers
# The top's tree builder balances the partition's clock pin to the view's clock-tree path, which is the latest sink,
# a memory. The top gives its tree builder a copy of the view with the mean sink arrival in its place
# (flow/lib/tree_view.tcl), the arrival from which the port budgets count.
set views $::env(PARTITION_VIEWS)
file mkdir $views
set port_registers [concat \
    [get_fanout -from [get_ports -filter "direction == input" {vin_* win_* cfg_*}] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports -filter "direction == output" {vin_* iout_* wout_* cfg_*}] -startpoints_only -only_cells]]
set port_pins {}
foreach pin [get_pins -of_objects [lsort -unique $port_registers]] {
    if {[get_property $pin is_register_clock]} {
        lappend port_pins $pin
    }
}
set sinks [arrival_range [all_registers -clock_pins]]
set ports [arrival_range $port_pins]
set insertion [open $views/fdlm_part_$corner.tree w]
puts $insertion "clock core_clk sinks $sinks port_registers $ports"
close $insertion
puts "Tree: core_clk arrival, sinks (count min max mean) $sinks, port registers $ports"

