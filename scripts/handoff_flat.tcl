# Flat timing model for the hand-off comparison

# Stop with a failure line
proc stop {text} {
    puts "FAIL handoff_flat: $text"
    exit 1
}

# Return a setting of the environment, or stop
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
    return $::env($name)
}

# Return a path that must name a file
proc input_file {path} {
    if {![file isfile $path]} {
        stop "missing file $path"
    }
    return $path
}

# Run a command and return what it printed
proc captured {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} result]
    set text [sta::redirect_string_end]
    if {$failed} {
        return -code error "$text$result"
    }
    return $text
}

# Select the corner's views
set corner [setting HANDOFF_CORNER]
set kit [setting FLOW_HOME]/platforms/ihp-sg13g2
switch -- $corner {
    slow {
        set stdcell $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        set memory_corner slow_1p08V_125C
    }
    fast {
        set stdcell $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
        set memory_corner fast_1p32V_m55C
    }
    default { stop "HANDOFF_CORNER must be slow or fast" }
}
set memories {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set libraries [list [input_file $stdcell]]
foreach memory $memories {
    lappend libraries [input_file [setting HANDOFF_MEMORY_VIEWS]/${memory}_$memory_corner.lib]
}
# HANDOFF_DESIGN names the block (fdlm unless set) and HANDOFF_PARTITIONS its copies of fdlm_part (4 unless set);
# with none, the partition's netlist and extraction are not read.
set design [expr {[info exists ::env(HANDOFF_DESIGN)] ? $::env(HANDOFF_DESIGN) : "fdlm"}]
set partitions [expr {[info exists ::env(HANDOFF_PARTITIONS)] ? $::env(HANDOFF_PARTITIONS) : 4}]
set top_netlist [input_file [setting HANDOFF_TOP_NETLIST]]
set top_spef [input_file [setting HANDOFF_TOP_SPEF]]
set netlists [list $top_netlist]
if {$partitions > 0} {
    set part_netlist [input_file [setting HANDOFF_PART_NETLIST]]
    set part_spef [input_file [setting HANDOFF_PART_SPEF]]
    set netlists [list $part_netlist $top_netlist]
}
set sdc [input_file [setting HANDOFF_SDC]]
set model [setting HANDOFF_MODEL]
set paths_file [setting HANDOFF_PATHS]
set slacks_file [setting HANDOFF_FLAT_SLACKS]
set clocks_file [setting HANDOFF_FLAT_CLOCKS]
source [file join [file dirname [file normalize [info script]]] handoff_ports.tcl]
puts "handoff_flat: $corner corner"

# Read the views and link both levels
foreach library $libraries {
    if {[catch {captured [list read_liberty $library]} message]} {
        stop "$library does not read: $message"
    }
}
foreach netlist $netlists {
    puts "handoff_flat: reading $netlist"
    if {[catch {captured [list read_verilog $netlist]} message]} {
        stop "$netlist does not read: $message"
    }
}
if {[catch {captured [list link_design $design]} message] || [string trim $message] ne ""} {
    stop "$design does not link cleanly: $message"
}
for {set index 0} {$index < $partitions} {incr index} {
    set instance [get_cells -quiet u_part$index]
    if {[llength $instance] != 1 || ![get_property $instance is_hierarchical]} {
        stop "u_part$index is no netlist of fdlm_part"
    }
}

# Read the parasitics, the partition's once for each copy
# The reader names each net that it cannot place in a warning, so any message is a mismatch.
set reads [list [list $top_spef ""]]
for {set index 0} {$index < $partitions} {incr index} {
    lappend reads [list $part_spef u_part$index]
}
foreach read $reads {
    lassign $read spef path
    puts "handoff_flat: reading $spef[expr {$path eq "" ? "" : " into $path"}]"
    set command [list read_spef $spef]
    if {$path ne ""} {
        set command [list read_spef -path $path $spef]
    }
    if {[catch {captured $command} message]} {
        stop "$spef does not read: $message"
    }
    if {[string trim $message] ne ""} {
        puts [join [lrange [split $message "\n"] 0 10] "\n"]
        stop "$spef does not match the netlist"
    }
}

# Read the functional constraints with the mode pins held
set ::env(HOLD_MODE_PINS) 1
set ::clock_tree_built 1
if {[catch {captured [list read_sdc $sdc]} message] || [string trim $message] ne ""} {
    stop "$sdc does not read cleanly: $message"
}
set_clock_latency -source 0 [all_clocks]

# Write the flat model, the hand-off view, before anything is timed
# write_timing_model gives later clock-to-output arcs once the session has been timed (flow/fdlm_part/abstract.tcl).
puts "handoff_flat: writing the flat model"
file mkdir [file dirname $model]
write_timing_model -library_name ${design}_$corner -cell_name $design $model

# Each port's worst slacks, and each clock's earliest and latest register clock arrival
set count [write_port_slacks $slacks_file]
puts "handoff_flat: $count port slacks in [file tail $slacks_file]"
set output [open $clocks_file w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} {
        stop "clock $name has [llength $sources] sources"
    }
    set earliest {}
    set latest {}
    set sinks 0
    foreach pin [all_registers -clock $name -clock_pins] {
        lassign [clock_arrivals $pin] early late
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
            continue
        }
        lappend earliest $early
        lappend latest $late
        incr sinks
    }
    if {$sinks == 0} {
        stop "clock $name reaches no register"
    }
    puts $output [format "clock %s port %s registers %d earliest %.6f latest %.6f" $name \
        [get_full_name [lindex $sources 0]] $sinks [tcl::mathfunc::min {*}$earliest] [tcl::mathfunc::max {*}$latest]]
}
close $output
puts "handoff_flat: clock arrivals in [file tail $clocks_file]"

# Return the memories on a path
proc memories_on {path} {
    set found {}
    foreach pin [$path pins] {
        if {[$pin is_top_level_port]} {
            continue
        }
        set instance [$pin instance]
        if {[string match RM_IHPSG13_* [get_property $instance ref_name]]} {
            lappend found [get_property $instance ref_name]
        }
    }
    return [lsort -unique $found]
}

# List the worst path of each port and the memories on it
puts "handoff_flat: tracing the worst path of each port"
set output [open $paths_file w]
puts $output [format "%-22s %-6s %9s  %s" port check slack "startpoint -> endpoint, memories"]
set ports [dict create]
foreach object [concat [all_inputs] [all_outputs]] {
    dict set ports [get_name $object] $object
}
foreach port [lsort -dictionary [dict keys $ports]] {
    set object [dict get $ports $port]
    set side [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
    foreach delay {max min} check {setup hold} {
        set ends [find_timing_paths $side $object -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends] == 0} {
            continue
        }
        set path [[lindex $ends 0] path]
        set start [get_full_name [[$path start_path] pin]]
        set end [get_full_name [$path pin]]
        puts $output [format "%-22s %-6s %9.3f  %s -> %s %s" $port $check \
            [sta::time_sta_ui [[lindex $ends 0] slack]] $start $end [join [memories_on $path] ,]]
    }
}
close $output
puts "handoff_flat: [file tail $model] and [file tail $paths_file] written"
