# Clock insertion and skew

set root [file dirname [file dirname [file normalize [info script]]]]
set label clock_skew

# Print a failed input and stop
# A check that cannot run must never read as a pass, so every input fault ends the session with exit code 1.
proc stop {text} {
    puts "FAIL $::label: $text"
    exit 1
}

# Return a variable of the environment, or stop
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default ne ""} {
        return $default
    }
    stop "$name is not set"
}

# Return a path that must name a readable file
proc input_file {path} {
    if {![file isfile $path] || ![file readable $path]} {
        stop "missing file $path"
    }
    return $path
}

# Read the database and find its level
set database [input_file [setting SKEW_ODB]]
read_db $database
set design [[ord::get_db_block] getName]
set part_design fdlm_part
switch -- $design {
    fdlm_part {
        set level partition
    }
    fdlm {
        set level top
    }
    default {
        stop "$database holds $design, neither fdlm nor fdlm_part"
    }
}
set label "$design clock_skew"
puts "clock_skew: $level level, $database"

# Read the slow corner's libraries
set kit [setting FLOW_HOME]/platforms/ihp-sg13g2
set libraries [list [input_file $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib]]
if {$level eq "partition"} {
    set memory_views [setting SKEW_MEMORY_VIEWS]
    foreach memory {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
        lappend libraries [input_file $memory_views/${memory}_slow_1p08V_125C.lib]
    }
} else {
    lappend libraries [input_file [setting SKEW_PART_VIEWS]/${part_design}_slow.lib]
    set part_figures [input_file [setting SKEW_PART_FIGURES]]
}
foreach library $libraries {
    read_liberty $library
}

# Read the level's constraints with the tree in place
set sdc [input_file [setting SKEW_SDC $root/constraints/${design}_func.sdc]]
set ::env(HOLD_MODE_PINS) 1
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        stop "clock [get_name $clock] is ideal after $sdc"
    }
}

# Load parasitics, extracted where given
if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
    read_spef [input_file $::env(SKEW_SPEF)]
    set parasitics "extracted parasitics"
} else {
    source [input_file $kit/setRC.tcl]
    estimate_parasitics -placement
    set parasitics "placement parasitics"
}
puts "clock_skew: slow corner, $sdc, $parasitics"

# Collect each clock's sinks with their insertion delay
# A sink's delay is taken midway between its early and late arrival, as the port budgets take the mean clock
# arrival. Sinks that no clock reaches, such as tied spare registers, are left out.
set sinks [dict create]
set macro_sinks [dict create]
set partition_pins [dict create]
set leaf_nets [dict create]
foreach pin [all_registers -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    if {$late eq "-INF" || $late eq "INF"} {
        continue
    }
    set delay [expr {($late + [get_property $pin arrival_min_rise]) / 2.0}]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set instance [get_cells -of_objects $pin]
    if {[get_property $instance ref_name] eq $part_design} {
        dict lappend partition_pins $clock [list [get_full_name $pin] $delay]
        continue
    }
    dict lappend sinks $clock $delay
    if {[get_property [get_lib_cells -of_objects $instance] is_memory]} {
        dict lappend macro_sinks $clock [list [get_full_name $pin] $delay]
    }
    dict incr leaf_nets [get_full_name [get_nets -of_objects $pin]]
}

# Check that a tree drives the sinks
# Without a tree a clock port or gate drives its sinks directly, so a net that drives more sinks than a leaf
# buffer may carry shows a missing tree.
set leaf_limit [setting SKEW_LEAF_LIMIT 16]
set crowded 0
dict for {net count} $leaf_nets {
    if {$count > $leaf_limit} {
        puts "clock_skew: $net drives $count sinks"
        incr crowded
    }
}
if {$crowded > 0} {
    stop "$crowded clock nets drive more than $leaf_limit sinks, so the clock tree is missing"
}
if {[dict size $sinks] == 0} {
    stop "no clock reaches a register"
}

# Return the count, minimum, maximum and mean of a list of delays
proc range {delays} {
    set sum 0.0
    foreach delay $delays {
        set sum [expr {$sum + $delay}]
    }
    set count [llength $delays]
    return [list $count [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] [expr {$sum / $count}]]
}

# Report each clock and keep the figures
set figures_file [setting SKEW_FIGURES]
file mkdir [file dirname $figures_file]
set figures [open $figures_file w]
set registers [dict create]
foreach clock [lsort [dict keys $sinks]] {
    lassign [range [dict get $sinks $clock]] count low high mean
    dict set registers $clock [list $low $high]
    set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    puts [format "clock_skew: %s %s, %d sinks, insertion min %.3f max %.3f mean %.3f ns, skew %.3f ns" \
        $design $clock $count $low $high $mean [expr {$high - $low}]]
    puts $figures [format "clock %s port %s sinks %d min %.4f max %.4f mean %.4f" $clock $port $count $low $high $mean]
    if {[dict exists $macro_sinks $clock]} {
        foreach entry [lsort -index 0 [dict get $macro_sinks $clock]] {
            lassign $entry pin delay
            puts [format "clock_skew: %s %s at macro pin %s, insertion %.3f ns" $design $clock $pin $delay]
        }
    }
}
close $figures
puts "clock_skew: figures in $figures_file"
if {$level eq "partition"} {
    exit 0
}

# Read the partition's figures
# Each line gives one of its clocks with its port and the range of its sinks' insertion delay.
set part_ranges [dict create]
set channel [open $part_figures]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^clock (\S+) port (\S+) sinks \d+ min (\S+) max (\S+) mean \S+$} $line -> clock port low high]} {
        dict set part_ranges $port [list $low $high]
    } elseif {[string trim $line] ne ""} {
        stop "unexpected line in $part_figures: $line"
    }
}
close $channel
if {[dict size $part_ranges] == 0} {
    stop "$part_figures gives no clock"
}

# Add the top's arrival at each partition's clock pin to the partition's own range
# The partition's figures count from its clock port, so the sum is the flat insertion of its sinks.
foreach clock [lsort [dict keys $partition_pins]] {
    if {![dict exists $registers $clock]} {
        stop "$clock reaches the partitions and no register of the top"
    }
    lassign [dict get $registers $clock] flat_low flat_high
    set instances 0
    foreach entry [lsort -index 0 [dict get $partition_pins $clock]] {
        lassign $entry pin arrival
        set port [lindex [split $pin /] end]
        if {![dict exists $part_ranges $port]} {
            stop "$part_figures gives no clock at port $port"
        }
        lassign [dict get $part_ranges $port] low high
        set low [expr {$arrival + $low}]
        set high [expr {$arrival + $high}]
        puts [format "clock_skew: %s %s at %s, arrival %.3f ns, flat insertion %.3f to %.3f ns" \
            $design $clock $pin $arrival $low $high]
        set flat_low [expr {min($flat_low, $low)}]
        set flat_high [expr {max($flat_high, $high)}]
        incr instances
    }
    lassign [dict get $registers $clock] low high
    puts [format "clock_skew: %s %s flat, top registers %.3f to %.3f ns, with %d partitions %.3f to %.3f ns, skew %.3f ns" \
        $design $clock $low $high $instances $flat_low $flat_high [expr {$flat_high - $flat_low}]]
}
