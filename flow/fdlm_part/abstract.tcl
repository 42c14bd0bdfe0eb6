# Partition abstract and timing view

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(ABSTRACT_STAGE)
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    utl::error FLW 995 "write one corner's view per session, not $corner"
}
if {$stage eq "final"} {
    read_db $::env(RESULTS_DIR)/6_final.odb
} elseif {$stage eq "cts"} {
    read_db $::env(RESULTS_DIR)/4_cts.odb
} elseif {$stage eq "place"} {
    read_db $::env(RESULTS_DIR)/3_place.odb
} else {
    utl::error FLW 997 "unknown abstract stage $stage"
}

# Read the functional constraints without their driving cells
# write_timing_model counts an input's driving cell into every arc from it, which the top would count again.
set source [open $::env(SDC_FILE)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set filtered [open $::env(OBJECTS_DIR)/abstract.sdc w]
set dropped 0
foreach line [split $text "\n"] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        incr dropped
        continue
    }
    puts $filtered $line
}
close $filtered
if {$dropped == 0} {
    utl::error FLW 996 "no set_driving_cell found to leave out of [file tail $::env(SDC_FILE)]"
}

# Time the final database with its tree and extracted parasitics, the tree's with placement parasitics
if {$stage eq "final"} {
    set ::clock_tree_built 1
    read_sdc $::env(OBJECTS_DIR)/abstract.sdc
    source $::env(LAYER_PARASITICS_FILE)
    read_corner_spefs $::env(RESULTS_DIR)/6_final.spef
} elseif {$stage eq "cts"} {
    set ::clock_tree_built 1
    read_sdc $::env(OBJECTS_DIR)/abstract.sdc
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
} else {
    read_sdc $::env(OBJECTS_DIR)/abstract.sdc
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
}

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
puts "Abstract: core_clk arrival, sinks (count min max mean) $sinks, port registers $ports"

# Write the view of this corner, with no source latency in its arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name fdlm_part_$corner $views/fdlm_part_$corner.lib
puts "Abstract: $views/fdlm_part_$corner.lib written from the $stage database"

# Write the abstract once, with the slow view
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/fdlm_part.lef
    puts "Abstract: $views/fdlm_part.lef written from the $stage database"
}
