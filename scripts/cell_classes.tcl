# Cell classes by stage

# Settings from the environment
# CELL_CLASSES_STAGES holds label=database pairs in flow order, CELL_CLASSES_OUT the table file, CELL_CLASSES_FROM the
# build that the databases come from, CELL_CLASSES_EXCLUDE the masters whose instances are left out (the top's
# partitions), and CELL_CLASSES_APPEND=1 adds the tables to the file. An instance that no rule takes is counted as
# unclassified, and the script then exits with status 1.
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return [string trim $::env($name)]
    }
    if {$default eq ""} {
        puts stderr "cell_classes: $name is not set"
        exit 2
    }
    return $default
}

set stages {}
foreach pair [setting CELL_CLASSES_STAGES] {
    if {![regexp {^([^=]+)=(.+)$} $pair -> label path]} {
        puts stderr "cell_classes: '$pair' is not label=database"
        exit 2
    }
    if {![file readable $path]} {
        puts stderr "cell_classes: no database $path for $label"
        exit 2
    }
    lappend stages $label $path
}
set out_path [setting CELL_CLASSES_OUT]
set from [setting CELL_CLASSES_FROM]
set excluded [setting CELL_CLASSES_EXCLUDE none]
set append [setting CELL_CLASSES_APPEND 0]

# Classes in table order
set classes {
    logic_registers  "synthesized registers"
    logic_gates      "synthesized combinational cells"
    synth_buffers    "synthesis buffers and delay cells"
    ties             "tie cells"
    port_buffers     "port buffers (input*, output*)"
    scan             "scan port buffers"
    repair_design    "repair_design buffers"
    setup_buffers    "setup buffers and clones"
    hold_buffers     "hold buffers (hold*)"
    clock_tree       "clock tree buffers and inverters"
    clock_gates      "clock gates"
    spares           "spare cells (spare_*)"
    antenna          "antenna diodes"
    fill             "fill, decap and taps"
    sram             "SRAM macros"
    unclassified     "unclassified"
}
set class_keys [dict keys $classes]

# Name patterns that the flow and OpenROAD give to the cells they add
# place* are repair_design's buffers kept by timing-driven global placement; clksplit_ and clkreach_ come from
# flow/lib/cts.tcl and flow/lib/clock_reach.tcl, spare_ from flow/lib/spares.tcl, scan_port_buffer_ from
# flow/lib/scan.tcl.
set name_rules {
    {^spare_}                                   spares
    {^(clkbuf_|clkload\d|delaybuf_|clksplit_|clkreach_|clkinv)} clock_tree
    {^hold\d+$}                                 hold_buffers
    {^(input|output)\d+$}                       port_buffers
    {^scan_port_buffer_}                        scan
    {^(place|wire|fanout|max_cap|load_slew|max_length|slew)\d+$} repair_design
    {^(rebuffer|split|clone|gate_clone)\d+$}    setup_buffers
}

# Return the area of a master in square microns
proc master_area {master dbu} {
    return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Return whether a master is a buffer, inverter or delay cell
proc is_repeater {master} {
    return [regexp {_(buf|inv|dlygate\w*|clkbuf|clkinv)_\d+$} [$master getName]]
}

# Return whether a master is an integrated clock gate
proc is_clock_gate {master} {
    return [expr {[$master findMTerm GCLK] ne "NULL" || [regexp {lgcp} [$master getName]]}]
}

# Return the driver of a net: an iterm, a bterm or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return NULL
}

# Mark the repeaters and gates between a clock pin and an input port
# Returns 1 when the net reaches a port through buffers, inverters and clock gates only.
proc trace_clock {net} {
    global reaches on_path
    set id [$net getId]
    if {[dict exists $reaches $id]} {
        return [dict get $reaches $id]
    }
    dict set reaches $id 0
    set driver [net_driver $net]
    set result 0
    if {$driver eq "NULL"} {
        set result 0
    } elseif {[string match *dbBTerm* $driver]} {
        set result 1
    } else {
        set inst [$driver getInst]
        set master [$inst getMaster]
        set input NULL
        if {[is_clock_gate $master]} {
            set input [$inst findITerm CLK]
        } elseif {[is_repeater $master] && ![$master isSequential]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set input $iterm
                }
            }
        }
        if {$input ne "NULL" && [$input getNet] ne "NULL" && [trace_clock [$input getNet]]} {
            dict set on_path [$inst getName] 1
            set result 1
        }
    }
    dict set reaches $id $result
    return $result
}

# Return the class of an instance and the name pattern it matched
proc classify {inst} {
    global name_rules on_path excluded
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    set type [$master getType]
    if {[lsearch -exact $excluded $master_name] >= 0} {
        return {excluded {}}
    }
    if {[$master isBlock]} {
        if {[string match RM_IHPSG13_* $master_name]} {
            return {sram {}}
        }
        return {unclassified {}}
    }
    if {$type in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_TIEHIGH CORE_TIELOW} &&
        ![string match *tie* $master_name]} {
        return [list fill [regsub -all {\d+} $name N]]
    }
    if {$type eq "CORE_ANTENNACELL" || [string match *antenna* $master_name]} {
        return [list antenna [regsub -all {\d+} $name N]]
    }
    foreach {pattern class} $name_rules {
        if {[regexp $pattern $name]} {
            return [list $class [regsub -all {\d+} $name N]]
        }
    }
    if {[is_clock_gate $master]} {
        return {clock_gates {}}
    }
    if {[dict exists $on_path $name]} {
        return {clock_tree "(synthesized, on a clock path)"}
    }
    if {[string match *tie* $master_name]} {
        return {ties {}}
    }
    # Yosys names its cells _N_ and its registers after the RTL signal with a $_DFF... suffix
    if {[regexp {^_\d+_$} $name] || [string first {$} $name] >= 0} {
        if {[is_repeater $master] && ![string match *_inv_* $master_name]} {
            return {synth_buffers {}}
        }
        if {[$master isSequential]} {
            return {logic_registers {}}
        }
        return {logic_gates {}}
    }
    return {unclassified {}}
}

# Return the plain register that a scan register replaced
proc plain_twin {master_name} {
    if {[regexp {^sg13g2_s(dfrbp\w*)$} $master_name -> rest]} {
        return sg13g2_$rest
    }
    return ""
}

set counts [dict create]
set areas [dict create]
set changes {}
set scan_figures {}
set trace_figures {}
set off_class {}
set detail [dict create]
set unclassified_names {}
set previous_masters {}
set previous_label ""
set labels {}

foreach {label path} $stages {
    lappend labels $label
    puts "cell_classes: $label from $path"
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        puts stderr "cell_classes: $path holds no block"
        exit 2
    }
    set block [$chip getBlock]
    set dbu [$block getDbUnitsPerMicron]

    # Trace every clock pin back to its port
    set reaches [dict create]
    set on_path [dict create]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                trace_clock [$iterm getNet]
            }
        }
    }

    # Classify every instance
    set masters [dict create]
    set scan_count 0
    set scan_extra 0.0
    set excluded_count 0
    foreach class $class_keys {
        dict set counts $label $class 0
        dict set areas $label $class 0.0
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        set master_name [$master getName]
        set area [master_area $master $dbu]
        lassign [classify $inst] class pattern
        if {$class eq "excluded"} {
            incr excluded_count
            continue
        }
        dict set masters $name [list $master_name $area $class]
        dict set counts $label $class [expr {[dict get $counts $label $class] + 1}]
        dict set areas $label $class [expr {[dict get $areas $label $class] + $area}]
        if {$class eq "unclassified"} {
            lappend unclassified_names "$label: $name ($master_name)"
        }
        if {$class ni {logic_registers logic_gates ties synth_buffers}} {
            set key [list $class $pattern $master_name]
            dict set detail $label $key [expr {[dict exists $detail $label $key] ? [dict get $detail $label $key] + 1 : 1}]
        }
        set twin [plain_twin $master_name]
        if {$twin ne "" && $class ne "spares"} {
            set plain [$db findMaster $twin]
            if {$plain eq "NULL"} {
                puts stderr "cell_classes: no plain twin $twin of $master_name in $path"
                exit 2
            }
            incr scan_count
            set scan_extra [expr {$scan_extra + $area - [master_area $plain $dbu]}]
        }
    }
    dict set scan_figures $label [list $scan_count $scan_extra]

    # Check the clock-tree names against the traced clock paths
    set traced 0
    set traced_named 0
    dict for {name flag} $on_path {
        incr traced
        set class [lindex [dict get $masters $name] 2]
        if {$class in {clock_tree clock_gates}} {
            incr traced_named
        } else {
            lappend off_class "$label: $name is on a clock path but classed as [dict get $classes $class]"
        }
    }
    dict set trace_figures $label [list $traced $traced_named]
    puts "cell_classes: $label has [dict size $masters] instances, $excluded_count excluded,\
        [dict get $counts $label unclassified] unclassified"

    # Compare masters by instance name with the stage before
    if {$previous_label ne ""} {
        set added [dict create]
        set removed [dict create]
        set resized [dict create]
        set resized_area [dict create]
        set swapped 0
        dict for {name item} $masters {
            lassign $item master_name area class
            if {![dict exists $previous_masters $name]} {
                dict incr added $class
                continue
            }
            lassign [dict get $previous_masters $name] old_master old_area
            if {$old_master eq $master_name} {
                continue
            }
            if {[plain_twin $master_name] eq $old_master} {
                incr swapped
                continue
            }
            dict incr resized $class
            dict set resized_area $class [expr {([dict exists $resized_area $class] ?
                [dict get $resized_area $class] : 0.0) + $area - $old_area}]
        }
        dict for {name item} $previous_masters {
            if {![dict exists $masters $name]} {
                dict incr removed [lindex $item 2]
            }
        }
        lappend changes [list "$previous_label to $label" $added $removed $resized $resized_area $swapped]
    }
    set previous_masters $masters
    set previous_label $label
    odb::dbDatabase_destroy $db
}

# Write the tables
set out [open $out_path [expr {$append ? "a" : "w"}]]
if {$append} {
    puts $out ""
}
puts $out "Generated by scripts/cell_classes.tcl from $from"
foreach {label path} $stages {
    puts $out "  $label: $path"
}
if {$excluded ne "none"} {
    puts $out "  instances of $excluded left out"
}
puts $out ""

proc row {out first cells {width 10}} {
    set line [format "%-36s" $first]
    foreach cell $cells {
        append line [format " %${width}s" $cell]
    }
    puts $out [string trimright $line]
}

proc thousands {value} {
    set text [format %.0f $value]
    while {[regsub {^([-]?\d+)(\d{3})} $text {\1,\2} text]} {}
    return $text
}

# Counts and areas by stage
foreach {title table} [list "Instances by class" $counts "Area by class, um2" $areas] {
    puts $out $title
    row $out class $labels
    set totals [lrepeat [llength $labels] 0.0]
    set placed [lrepeat [llength $labels] 0.0]
    foreach class $class_keys {
        set cells {}
        set index 0
        foreach label $labels {
            set value [dict get $table $label $class]
            lappend cells [thousands $value]
            lset totals $index [expr {[lindex $totals $index] + $value}]
            if {$class ne "fill"} {
                lset placed $index [expr {[lindex $placed $index] + $value}]
            }
            incr index
        }
        row $out [dict get $classes $class] $cells
    }
    row $out "all instances" [lmap value $totals { thousands $value }]
    row $out "all but fill, decap and taps" [lmap value $placed { thousands $value }]
    row $out "  standard cells among them" [lmap value $placed label $labels {
        thousands [expr {$value - [dict get $table $label sram]}]
    }]
    row $out "registers, combinational, clock gates" [lmap label $labels {
        thousands [expr {[dict get $table $label logic_registers] + [dict get $table $label logic_gates] +
            [dict get $table $label clock_gates]}]
    }]
    puts $out ""
}

# Scan registers within the synthesized registers
puts $out "Scan registers (counted within the synthesized registers)"
row $out "" $labels
row $out "scan registers" [lmap label $labels { thousands [lindex [dict get $scan_figures $label] 0] }]
row $out "area over the plain twins, um2" [lmap label $labels { thousands [lindex [dict get $scan_figures $label] 1] }]
puts $out ""

# Cells found on clock paths by tracing each clock pin back to a port through repeaters and clock gates
puts $out "Clock paths traced from the clock pins to the ports"
row $out "" $labels
row $out "repeaters and gates on clock paths" [lmap label $labels { thousands [lindex [dict get $trace_figures $label] 0] }]
row $out "  of which classed as clock cells" [lmap label $labels { thousands [lindex [dict get $trace_figures $label] 1] }]
foreach line [lrange $off_class 0 19] {
    puts $out "  $line"
}
puts $out ""

# Changes between stages, by the class of the later stage (removed cells by their earlier class)
puts $out "Changes between stages"
foreach change $changes {
    lassign $change title added removed resized resized_area swapped
    puts $out "$title: $swapped registers swapped to their scan twins"
    row $out "  class" {added removed resized "resize um2"} 11
    foreach class $class_keys {
        set values [list [expr {[dict exists $added $class] ? [dict get $added $class] : 0}] \
            [expr {[dict exists $removed $class] ? [dict get $removed $class] : 0}] \
            [expr {[dict exists $resized $class] ? [dict get $resized $class] : 0}] \
            [expr {[dict exists $resized_area $class] ? [dict get $resized_area $class] : 0.0}]]
        if {[lindex $values 0] == 0 && [lindex $values 1] == 0 && [lindex $values 2] == 0} {
            continue
        }
        row $out "  [dict get $classes $class]" [list [thousands [lindex $values 0]] [thousands [lindex $values 1]] \
            [thousands [lindex $values 2]] [format %+.1f [lindex $values 3]]] 11
    }
    set sums {}
    foreach table [list $added $removed $resized $resized_area] {
        set sum 0
        foreach value [dict values $table] {
            set sum [expr {$sum + $value}]
        }
        lappend sums $sum
    }
    row $out "  all classes" [list [thousands [lindex $sums 0]] [thousands [lindex $sums 1]] \
        [thousands [lindex $sums 2]] [format %+.1f [lindex $sums 3]]] 11
}
puts $out ""

# Cells of the last stage by name pattern and master
set last [lindex $labels end]
puts $out "Cells of $last by name pattern and master, synthesized cells and ties aside"
row $out "  class / name pattern / master" {count} 8
set keys [lsort -command {apply {{a b} {
    global class_keys
    set order [expr {[lsearch $class_keys [lindex $a 0]] - [lsearch $class_keys [lindex $b 0]]}]
    if {$order != 0} { return $order }
    return [string compare [lrange $a 1 2] [lrange $b 1 2]]
}}} [dict keys [dict get $detail $last]]]
foreach key $keys {
    lassign $key class pattern master_name
    set text "  [dict get $classes $class] / [expr {$pattern eq "" ? "-" : $pattern}] / $master_name"
    row $out $text [list [thousands [dict get $detail $last $key]]] 8
}
puts $out ""

if {[llength $unclassified_names] > 0} {
    puts $out "Unclassified instances: [llength $unclassified_names]"
    foreach name [lrange $unclassified_names 0 19] {
        puts $out "  $name"
    }
}
close $out
puts "cell_classes: tables written to $out_path"

if {[llength $unclassified_names] > 0} {
    puts stderr "cell_classes: [llength $unclassified_names] instances unclassified, first: [lindex $unclassified_names 0]"
    exit 1
}
