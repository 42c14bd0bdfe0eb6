# The hand-off timing model of one corner as a Liberty cell, against flat timing
# Instantiates the model's cell in a harness with the hand-off netlist's ports, reads the model's constraints (the
# plain SDC without driving cells) on the harness ports, and compares each port's worst setup and hold slack with
# flat timing of the same constraints (scripts/handoff_flat.tcl), and each clock's clock-tree paths in the model
# with the earliest and latest register clock arrival there. The model is read by OpenSTA's Liberty reader and by
# this script's, not by the writer that made it. Constraints on the block's own pins, cells and nets do not reach a
# harness and are left out. write_timing_model writes arcs without the SDC's derates, so the model's instance takes
# them from the constraints as the chip's cells do.
# HANDOFF_MODEL_CASE may name a case of tests/cases whose line "PORT TIMING_TYPE DELTA" adds DELTA ns to every
# value of that arc in a copy of the model first: the check must then fail.

# Stop with a failure line
proc stop {text} {
    puts "FAIL handoff_harness: $text"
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

source [file join [file dirname [file normalize [info script]]] handoff_ports.tcl]
set corner [setting HANDOFF_CORNER]
set kit [setting FLOW_HOME]/platforms/ihp-sg13g2
switch -- $corner {
    slow { set stdcell $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib }
    fast { set stdcell $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib }
    default { stop "HANDOFF_CORNER must be slow or fast" }
}
set model [input_file [setting HANDOFF_MODEL]]
set netlist [input_file [setting HANDOFF_NETLIST]]
set sdc [input_file [setting HANDOFF_SDC]]
set flat_slacks [input_file [setting HANDOFF_FLAT_SLACKS]]
set flat_clocks [input_file [setting HANDOFF_FLAT_CLOCKS]]
set tolerance [setting HANDOFF_MODEL_TOLERANCE]
set work [setting HANDOFF_WORK]
set design [setting HANDOFF_DESIGN]
file mkdir $work

# Read the model's text, and shift one arc for a case
set input [open $model]
set text [read $input]
close $input
if {[info exists ::env(HANDOFF_MODEL_CASE)] && $::env(HANDOFF_MODEL_CASE) ne ""} {
    set case [open [input_file $::env(HANDOFF_MODEL_CASE)]]
    set rule [string trim [read $case]]
    close $case
    if {![regexp {^(\S+) (\w+) (-?[0-9.]+)$} $rule -> case_port case_type case_delta]} {
        stop "unreadable case: $rule"
    }
    set lines {}
    set depth 0
    set pin_depth -1
    set arc_depth -1
    set arc_lines {}
    set shifted 0
    foreach line [split $text "\n"] {
        set opens [regexp -all {\{} $line]
        set closes [regexp -all {\}} $line]
        if {$pin_depth < 0 && [regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name] && $name eq $case_port} {
            set pin_depth $depth
        }
        if {$pin_depth >= 0 && $arc_depth < 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
            set arc_depth $depth
            set arc_lines {}
        }
        if {$arc_depth >= 0} {
            lappend arc_lines $line
        } else {
            lappend lines $line
        }
        incr depth [expr {$opens - $closes}]
        if {$arc_depth >= 0 && $depth <= $arc_depth} {
            if {[regexp "timing_type\\s*:\\s*\"?$case_type\"?\\s*;" [join $arc_lines "\n"]]} {
                set arc_lines [lmap arc_line $arc_lines {
                    if {[regexp {^(\s*values\(")([^"]+)("\).*)$} $arc_line -> head values tail]} {
                        set shifted_values [lmap value [split $values ,] {format %.6f [expr {[string trim $value] + $case_delta}]}]
                        set arc_line "$head[join $shifted_values ,]$tail"
                        incr shifted
                    }
                    set arc_line
                }]
            }
            lappend lines {*}$arc_lines
            set arc_depth -1
        }
        if {$pin_depth >= 0 && $depth <= $pin_depth} {
            set pin_depth -1
        }
    }
    if {$shifted == 0} {
        stop "the case finds no $case_type arc on $case_port"
    }
    set text [join $lines "\n"]
    set model $work/case_model_$corner.lib
    set output [open $model w]
    puts -nonewline $output $text
    close $output
    puts "handoff_harness: case shifts $shifted tables of the $case_type arc of $case_port by $case_delta ns"
}

# Read the rising clock-tree paths of each clock pin from the model's text, in ns: the first value of each cell_rise
# table, since the harness drives its clock ports with no transition, the first index. The registers are clocked
# on the rising edge.
proc tree_paths {text} {
    set found [dict create]
    set depth 0
    set pin ""
    set arc_depth -1
    set table ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name]} {
            set pin $name
        } elseif {$pin ne "" && [regexp {^\s*timing\(\)\s*\{} $line]} {
            set arc_depth $depth
            set type ""
            set rise {}
        } elseif {$arc_depth >= 0 && [regexp {timing_type\s*:\s*"?(\w+)"?} $line -> type]} {
        } elseif {$arc_depth >= 0 && [regexp {^\s*(\w+)\(\w*\)\s*\{} $line -> table]} {
        } elseif {$arc_depth >= 0 && $table eq "cell_rise" && [regexp {^\s*values\("([^"]+)"} $line -> numbers]} {
            set rise [string trim [lindex [split $numbers ,] 0]]
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$arc_depth >= 0 && $depth <= $arc_depth} {
            if {$type in {min_clock_tree_path max_clock_tree_path} && $rise ne ""} {
                dict set found $pin $type $rise
            }
            set arc_depth -1
        }
    }
    return $found
}
set model_text $text
set trees [tree_paths $model_text]

# Write the harness from the netlist's ports
set input [open $netlist]
set netlist_text [read $input]
close $input
set declarations {}
set connections {}
set inside 0
foreach line [split $netlist_text "\n"] {
    if {!$inside} {
        set inside [regexp "^\\s*module\\s+$design\\M" $line]
        continue
    }
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\S+)\s*;\s*$} $line -> direction range name]} {
        set range [expr {$range eq "" ? "" : "[string trim $range] "}]
        lappend declarations "  $direction $range$name;"
        lappend connections "    .$name\($name\)"
    } elseif {[regexp {^\s*(wire|endmodule|assign)\M} $line] || [regexp {^\s*[A-Za-z_]\S*\s+\S+\s*\(} $line]} {
        break
    }
}
if {[llength $declarations] == 0} {
    stop "no port declarations in module $design of $netlist"
}
set harness $work/harness_$corner.v
set output [open $harness w]
puts $output "module ${design}_harness ([join [lmap connection $connections {regsub {^\s+\.(\S+)\(.*$} $connection {\1}}] {, }]);"
puts $output [join $declarations "\n"]
puts $output "  $design u_$design (\n[join $connections ",\n"]\n  );"
puts $output "endmodule"
close $output
puts "handoff_harness: [llength $declarations] port declarations in [file tail $harness]"

# Read the views and link the harness
read_liberty [input_file $stdcell]
read_liberty $model
read_verilog $harness
link_design ${design}_harness

# Read the constraints on the harness ports
set input [open $sdc]
set lines [split [string map [list "\\\n" " "] [read $input]] "\n"]
close $input
set kept {}
set dropped 0
foreach line $lines {
    if {[regexp {^\s*current_design\M} $line]} {
        continue
    }
    if {[regexp {get_(pins|cells|nets)\M} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
set harness_sdc $work/harness_$corner.sdc
set output [open $harness_sdc w]
puts $output [join $kept "\n"]
close $output
read_sdc $harness_sdc

# The constraints' cell derates, which the chip applies to the model's clock-tree paths as to its own cells
# write_timing_model writes nominal figures.
set derates [dict create]
foreach line $kept {
    if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+(?:-cell_delay\s+)?([0-9.]+)\s*$} $line -> side value]} {
        dict set derates $side $value
    }
}
if {![dict exists $derates early] || ![dict exists $derates late]} {
    stop "no early and late cell derate in [file tail $sdc]"
}
puts "handoff_harness: [file tail $sdc] read on the harness, $dropped lines on the block's own objects left out"

# Compare the port slacks
# With HANDOFF_HARNESS_ONLY set, only write them, for scripts/handoff_calibrate.tcl.
set slacks $work/harness_slacks_$corner.txt
set count [write_port_slacks $slacks]
if {[info exists ::env(HANDOFF_HARNESS_ONLY)] && $::env(HANDOFF_HARNESS_ONLY) ne ""} {
    puts "handoff_harness: $count port slacks of the model in [file tail $slacks]"
    exit 0
}
set differences [compare_port_slacks $flat_slacks $slacks $tolerance]

# Compare the clock-tree paths with the flat clock arrivals
set input [open $flat_clocks]
while {[gets $input line] >= 0} {
    if {![regexp {^clock (\S+) port (\S+) registers (\d+) earliest (\S+) latest (\S+)$} $line -> clock port registers earliest latest]} {
        close $input
        stop "unexpected line in $flat_clocks: $line"
    }
    foreach type {min_clock_tree_path max_clock_tree_path} side {early late} flat_value [list $earliest $latest] {
        if {![dict exists $trees $port $type]} {
            lappend differences "$clock at $port: no $type in the model"
            continue
        }
        set value [expr {[dict get $trees $port $type] * [dict get $derates $side]}]
        puts [format "handoff_harness: %s %s model %.4f (derated %s), flat %.4f ns (%d registers)" $clock $type $value \
            [dict get $derates $side] $flat_value $registers]
        if {abs($value - $flat_value) > $tolerance} {
            lappend differences [format "%s %s: model %.4f against flat %.4f (%+.4f ns)" $clock $type $value \
                $flat_value [expr {$value - $flat_value}]]
        }
    }
}
close $input

foreach difference $differences {
    puts "handoff_harness: $difference"
}
if {[llength $differences] > 0} {
    stop "[llength $differences] figures of the $corner model differ from flat timing by more than $tolerance ns"
}
puts "PASS handoff_harness: $corner corner, $count port slacks and every clock-tree path within $tolerance ns of\
    flat timing"
