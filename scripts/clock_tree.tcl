# Clock tree figures of a routed block

# Settings from the environment
# CLOCK_TREE_LEFS and CLOCK_TREE_LIBS list the kit's and the memories' views, CLOCK_TREE_NETLIST and CLOCK_TREE_TOP
# the sign-off netlist, CLOCK_TREE_SPEF its extraction, CLOCK_TREE_SDC the constraints, CLOCK_TREE_ODB the routed
# database whose wires are measured, CLOCK_TREE_SETTINGS the flow files and log that hold the tree's settings.
proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts stderr "clock_tree: $name is not set"
        exit 2
    }
    return [string trim $::env($name)]
}

proc readable {paths} {
    foreach path $paths {
        if {![file readable $path]} {
            puts stderr "clock_tree: cannot read $path"
            exit 2
        }
    }
    return $paths
}

set lefs [readable [setting CLOCK_TREE_LEFS]]
set libs [readable [setting CLOCK_TREE_LIBS]]
set netlist [readable [setting CLOCK_TREE_NETLIST]]
set top [setting CLOCK_TREE_TOP]
set spef [readable [setting CLOCK_TREE_SPEF]]
set sdc [readable [setting CLOCK_TREE_SDC]]
set odb_path [readable [setting CLOCK_TREE_ODB]]
set settings_files [readable [setting CLOCK_TREE_SETTINGS]]
set out_path [setting CLOCK_TREE_OUT]
set from [setting CLOCK_TREE_FROM]

# Load the sign-off netlist with its extraction and constraints
puts "clock_tree: loading $netlist"
foreach lef $lefs {
    read_lef $lef
}
foreach lib $libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $top
read_spef $spef
# Functional mode as sign-off reads it, with scan_en held and the clocks propagated
set ::env(HOLD_MODE_PINS) 1
set ::clock_tree_built 1
foreach file $sdc {
    read_sdc $file
}
set block [ord::get_db_block]

# Find the clock ports from the constraints
set ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend ports [get_full_name $source]
    }
}
if {[llength $ports] == 0} {
    puts stderr "clock_tree: the constraints define no clock on a port"
    exit 1
}
puts "clock_tree: clock ports $ports"

proc is_repeater {master} {
    return [regexp {_(buf|inv|dlygate\w*)_\d+$} [$master getName]]
}

proc is_clock_gate {master} {
    return [expr {[$master findMTerm GCLK] ne "NULL"}]
}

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

# Trace a net back to a clock port: {port repeaters gates cells nets}, or {} when it reaches none
proc trace_net {net} {
    global traced ports
    set name [$net getName]
    if {[dict exists $traced $name]} {
        return [dict get $traced $name]
    }
    dict set traced $name {}
    set driver [net_driver $net]
    set result {}
    if {$driver eq "NULL"} {
        set result {}
    } elseif {[string match *dbBTerm* $driver]} {
        if {[lsearch -exact $ports [$driver getName]] >= 0} {
            set result [list [$driver getName] 0 0 {} [list $name]]
        }
    } else {
        set inst [$driver getInst]
        set master [$inst getMaster]
        set input NULL
        set gate 0
        if {[is_clock_gate $master]} {
            set input [$inst findITerm CLK]
            set gate 1
        } elseif {[is_repeater $master]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set input $iterm
                }
            }
        }
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set upstream [trace_net [$input getNet]]
            if {[llength $upstream] > 0} {
                lassign $upstream port repeaters gates cells nets
                set result [list $port [expr {$repeaters + 1 - $gate}] [expr {$gates + $gate}] \
                    [concat $cells [list [$inst getName]]] [concat $nets [list $name]]]
            }
        }
    }
    dict set traced $name $result
    return $result
}

# Trace every clock pin
puts "clock_tree: tracing the clock pins"
set traced [dict create]
set sinks {}
set off_tree 0
set tree_cells [dict create]
set tree_nets [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        set path [expr {$net eq "NULL" ? {} : [trace_net $net]}]
        if {[llength $path] == 0} {
            incr off_tree
            continue
        }
        if {[$master isBlock]} {
            set kind memory
        } elseif {[is_clock_gate $master]} {
            set kind gate
        } else {
            set kind register
        }
        lassign $path port repeaters gates cells nets
        lappend sinks [list "[$inst getName]/[[$iterm getMTerm] getName]" $kind $repeaters $gates]
        foreach cell $cells {
            dict set tree_cells $cell 1
        }
        foreach name $nets {
            dict set tree_nets $name 1
        }
    }
}

# Cells on the tree's nets that drive nothing, the tree builder's dummy loads
set loads [dict create]
dict for {name flag} $tree_nets {
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $tree_cells [$inst getName]]} {
            continue
        }
        set drives 0
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                set drives 1
            }
        }
        if {!$drives} {
            dict set loads [$inst getName] 1
        }
    }
}
puts "clock_tree: [llength $sinks] sinks, [dict size $tree_cells] cells and [dict size $tree_nets] nets on the tree,\
    [dict size $loads] dummy loads, $off_tree clock pins off the tree"

# Tree cells by master
set by_master [dict create]
dict for {name flag} $tree_cells {
    set master [[[$block findInst $name] getMaster] getName]
    dict set by_master [list tree $master] [expr {[dict exists $by_master [list tree $master]] ?
        [dict get $by_master [list tree $master]] + 1 : 1}]
}
dict for {name flag} $loads {
    set master [[[$block findInst $name] getMaster] getName]
    dict set by_master [list load $master] [expr {[dict exists $by_master [list load $master]] ?
        [dict get $by_master [list load $master]] + 1 : 1}]
}

# Measure the routed length of the tree's nets in the routed database
# The length is that of the wire paths' centre lines, vias aside.
puts "clock_tree: measuring the wires in $odb_path"
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $odb_path
set routed_block [[$routed_db getChip] getBlock]
proc wire_length {wire} {
    set total 0
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set shape [odb::new_dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        set point [$path cget -point]
        set x [$point getX]
        set y [$point getY]
        while {[$paths getNextShape $shape]} {
            set point [$shape cget -point]
            set total [expr {$total + abs([$point getX] - $x) + abs([$point getY] - $y)}]
            set x [$point getX]
            set y [$point getY]
        }
    }
    return $total
}
set length 0
set unrouted {}
dict for {name flag} $tree_nets {
    set net [$routed_block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        lappend unrouted $name
        continue
    }
    set length [expr {$length + [wire_length [$net getWire]]}]
}
set length_um [expr {double($length) / [$routed_block getDbUnitsPerMicron]}]

# Read each tree net's total capacitance from the extraction
puts "clock_tree: reading the net capacitances in $spef"
set channel [open $spef]
set names [dict create]
set unit ""
set caps [dict create]
while {[gets $channel line] >= 0} {
    if {[string index $line 0] ne "*"} {
        continue
    }
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> scale suffix]} {
        set factor [dict get {PF 1e-12 FF 1e-15 NF 1e-9} [string toupper $suffix]]
        set unit [expr {$scale * $factor}]
    } elseif {[regexp {^\*(\d+)\s+(\S+)$} $line -> index name]} {
        dict set names *$index [regsub -all {\\(.)} $name {\1}]
    } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> key cap]} {
        set name [expr {[dict exists $names $key] ? [dict get $names $key] : [regsub -all {\\(.)} $key {\1}]}]
        if {[dict exists $tree_nets $name]} {
            dict set caps $name $cap
        }
    }
}
close $channel
if {$unit eq ""} {
    puts stderr "clock_tree: no *C_UNIT in $spef"
    exit 1
}
set missing_caps {}
set cap_total 0.0
dict for {name flag} $tree_nets {
    if {![dict exists $caps $name]} {
        lappend missing_caps $name
        continue
    }
    set cap_total [expr {$cap_total + [dict get $caps $name] * $unit}]
}

# Clock arrival at each sink at this corner, late and early, rising edge
puts "clock_tree: timing the clock pins"
set arrivals [dict create]
foreach sink $sinks {
    lassign $sink pin kind
    set object [get_pins $pin]
    set late [get_property $object arrival_max_rise]
    set early [get_property $object arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        puts stderr "clock_tree: no clock arrival at $pin"
        exit 1
    }
    dict lappend arrivals $kind [list $late $early]
}

# Write the tables
proc stats {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

set out [open $out_path w]
puts $out "Generated by scripts/clock_tree.tcl from $from"
puts $out "  netlist $netlist ($top), extraction $spef"
puts $out "  constraints $sdc, functional mode (scan_en held at 0), clocks propagated"
puts $out "  libraries [join $libs {, }]"
puts $out "  wires of $odb_path"
puts $out ""

puts $out "Tree settings"
foreach file $settings_files {
    set channel [open $file]
    set in_list 0
    foreach line [split [read $channel] "\n"] {
        if {$in_list && [regexp {^\s+(sg13g2_\w+)$} $line -> cell]} {
            puts $out "  buffer list entry: $cell ([file tail $file])"
            continue
        }
        set in_list [regexp {CTS-0052} $line]
        if {[regexp {^export\s+(CTS_\w+|SKIP_CTS_REPAIR_TIMING|POST_CTS_TCL|HOLD_SLACK_MARGIN|SETUP_SLACK_MARGIN)\s*=\s*(.*)$} \
            $line -> name value]} {
            puts $out [format "  %-26s %-40s %s" $name [string trim $value] [file tail $file]]
        } elseif {[regexp {^(clock_tree_synthesis .*)$} $line -> command]} {
            puts $out "  command: $command ([file tail $file])"
        } elseif {[regexp {CTS-00(49|50|51|52)\]\s*(.*)$} $line -> code text]} {
            puts $out "  CTS-00$code: [string trim $text] ([file tail $file])"
        } elseif {[regexp {^(fdlm_split_clock_nets|fdlm_clock_pin_slew)\s+(.*)$} $line -> command value]} {
            puts $out "  $command $value ([file tail $file])"
        }
    }
    close $channel
}
puts $out ""

puts $out "Tree cells by master (tree: on a path from a clock port to a sink; dummy load: on a tree net, driving nothing)"
puts $out [format "  %-8s %-24s %8s" role master count]
foreach key [lsort [dict keys $by_master]] {
    lassign $key role master
    puts $out [format "  %-8s %-24s %8d" [expr {$role eq "tree" ? "tree" : "dummy"}] $master [dict get $by_master $key]]
}
puts $out ""

puts $out "Sinks and levels (repeaters from the port to the sink; gates: clock gates on the way)"
puts $out [format "  %-24s %7s %11s %11s %9s %9s" kind count "min levels" "max levels" "min gates" "max gates"]
set kinds {register "register clock pins" memory "SRAM clock pins" gate "clock gate clock pins"}
foreach {kind title} $kinds {
    set chosen [lsearch -all -inline -index 1 $sinks $kind]
    if {[llength $chosen] == 0} {
        puts $out [format "  %-24s %7d" $title 0]
        continue
    }
    set levels [lmap sink $chosen { lindex $sink 2 }]
    set gates [lmap sink $chosen { lindex $sink 3 }]
    puts $out [format "  %-24s %7d %11d %11d %9d %9d" $title [llength $chosen] [tcl::mathfunc::min {*}$levels] \
        [tcl::mathfunc::max {*}$levels] [tcl::mathfunc::min {*}$gates] [tcl::mathfunc::max {*}$gates]]
}
puts $out [format "  %-24s %7d" "all sinks" [llength $sinks]]
puts $out [format "  %-24s %7d" "clock pins off the tree" $off_tree]
puts $out ""

set sink_count [llength $sinks]
puts $out "Tree nets"
puts $out [format "  %-44s %12d" "nets from the ports to the sinks" [dict size $tree_nets]]
puts $out [format "  %-44s %12.1f" "routed length, um" $length_um]
puts $out [format "  %-44s %12d" "nets without routed wires" [llength $unrouted]]
puts $out [format "  %-44s %12.2f" "extracted capacitance, pF" [expr {$cap_total * 1e12}]]
puts $out [format "  %-44s %12d" "nets missing from the extraction" [llength $missing_caps]]
puts $out [format "  %-44s %12.1f" "capacitance per sink, fF" [expr {$cap_total * 1e15 / $sink_count}]]
puts $out [format "  %-44s %12.1f" "routed length per sink, um" [expr {$length_um / $sink_count}]]
puts $out ""

puts $out "Clock arrival at the sinks, rising edge, ns (late: with the constraints' late derate; early: early derate)"
puts $out [format "  %-24s %7s %8s %8s %8s %8s %8s %8s" kind count "late min" "late avg" "late max" \
    "early min" "early avg" "early max"]
foreach {kind title} $kinds {
    if {![dict exists $arrivals $kind]} {
        continue
    }
    set pairs [dict get $arrivals $kind]
    lassign [stats [lmap pair $pairs { lindex $pair 0 }]] late_min late_avg late_max
    lassign [stats [lmap pair $pairs { lindex $pair 1 }]] early_min early_avg early_max
    puts $out [format "  %-24s %7d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $title [llength $pairs] $late_min $late_avg \
        $late_max $early_min $early_avg $early_max]
}
set registers [dict get $arrivals register]
set midpoints [lmap pair $registers { expr {([lindex $pair 0] + [lindex $pair 1]) / 2} }]
puts $out [format "  %-40s %8.3f" "register mean, midway early to late" [lindex [stats $midpoints] 1]]
if {[dict exists $arrivals memory]} {
    set memory_late [lindex [stats [lmap pair [dict get $arrivals memory] { lindex $pair 0 }]] 1]
    set register_late [lindex [stats [lmap pair $registers { lindex $pair 0 }]] 1]
    puts $out [format "  %-40s %+8.3f" "SRAM late avg less register late avg" [expr {$memory_late - $register_late}]]
}
close $out
puts "clock_tree: tables written to $out_path"

if {[llength $unrouted] > 0 || [llength $missing_caps] > 0} {
    puts stderr "clock_tree: [llength $unrouted] tree nets unrouted, [llength $missing_caps] missing from the extraction"
    exit 1
}
