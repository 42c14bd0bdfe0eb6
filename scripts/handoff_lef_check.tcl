# Hand-off abstract check

# Print a failure and count it
set failures 0
proc fail {text} {
    puts "FAIL handoff_lef_check: $text"
    incr ::failures
}

if {[llength $argv] != 5} {
    puts "FAIL handoff_lef_check: usage handoff_lef_check.tcl LEF NETLIST STRAP_PITCH STRAP_CORRIDOR TAPS_PER_RAIL"
    exit 1
}
lassign $argv lef_file netlist_file pitch_um corridor_um taps
foreach file [list $lef_file $netlist_file] {
    if {![file isfile $file]} {
        puts "FAIL handoff_lef_check: missing file $file"
        exit 1
    }
}
puts "handoff_lef_check: $lef_file against $netlist_file"

# Return a length in nanometres
proc nm {value} {
    return [expr {round($value * 1000)}]
}

# Read the macro
# Each pin maps to its use and rectangles, the obstructions to rectangles by layer.
set input [open $lef_file]
set lines [split [read $input] "\n"]
close $input
set macro ""
set size {}
set pins [dict create]
set obstructions [dict create]
set section ""
set pin ""
set layer ""
foreach line $lines {
    if {[regexp {^MACRO (\S+)} $line -> name]} {
        set macro $name
    } elseif {[regexp {^\s*SIZE (\S+) BY (\S+) ;} $line -> width height]} {
        set size [list [nm $width] [nm $height]]
    } elseif {[regexp {^  PIN (\S+)} $line -> pin]} {
        set section pin
        dict set pins $pin [dict create use SIGNAL rects {}]
    } elseif {[regexp {^  END (\S+)} $line -> name] && $section eq "pin" && $name eq $pin} {
        set section ""
    } elseif {[regexp {^  OBS\s*$} $line]} {
        set section obs
    } elseif {[regexp {^  END\s*$} $line] && $section eq "obs"} {
        set section ""
    } elseif {[regexp {^\s*USE (\S+) ;} $line -> use] && $section eq "pin"} {
        dict set pins $pin use $use
    } elseif {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    } elseif {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
        set rect [list $layer [nm $x1] [nm $y1] [nm $x2] [nm $y2]]
        if {$section eq "pin"} {
            dict with pins $pin {
                lappend rects $rect
            }
        } elseif {$section eq "obs"} {
            dict lappend obstructions $layer [lrange $rect 1 end]
        } else {
            fail "rectangle outside a pin or the obstructions: $line"
        }
    }
}
if {$macro eq "" || [llength $size] != 2} {
    puts "FAIL handoff_lef_check: no macro with a size in $lef_file"
    exit 1
}
lassign $size width height

# Read the netlist's ports
set input [open $netlist_file]
set text [read $input]
close $input
if {![regexp "module $macro\\s*\\((\[^;\]*)\\);" $text -> port_list]} {
    puts "FAIL handoff_lef_check: no module $macro in $netlist_file"
    exit 1
}
set ports {}
foreach line [split $text "\n"] {
    if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction range high low name]} {
        if {$range eq ""} {
            lappend ports $name
        } else {
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                lappend ports "$name\[$bit\]"
            }
        }
    }
}

# Check the pins against the ports
set signal_pins [lsort [lmap {name figures} $pins {expr {[dict get $figures use] eq "SIGNAL" ? $name : [continue]}}]]
if {$signal_pins ne [lsort $ports]} {
    set missing [lmap port $ports {expr {$port in $signal_pins ? [continue] : $port}}]
    set extra [lmap name $signal_pins {expr {$name in $ports ? [continue] : $name}}]
    fail "signal pins differ from the netlist's ports, missing [lrange $missing 0 9], extra [lrange $extra 0 9]"
}
dict for {name figures} $pins {
    if {[llength [dict get $figures rects]] == 0} {
        fail "pin $name has no shape"
    }
}
puts "handoff_lef_check: [llength $signal_pins] signal pins for [llength $ports] ports"

# Place the chip's strap corridors about the die's vertical centre line
set pitch [nm $pitch_um]
set half [expr {[nm $corridor_um] / 2}]
set strap [expr {$width / 2 - $pitch / 2}]
while {$strap - $pitch + $half > 0} {
    incr strap -$pitch
}
set corridors {}
for {} {$strap - $half < $width} {incr strap $pitch} {
    lappend corridors [list $strap [expr {max(0, $strap - $half)}] [expr {min($width, $strap + $half)}]]
}

# Check that every layer below TopMetal2 is blocked over the whole die
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set whole 0
    if {[dict exists $obstructions $layer]} {
        foreach rect [dict get $obstructions $layer] {
            if {$rect eq [list 0 0 $width $height]} {
                set whole 1
            }
        }
    }
    if {!$whole} {
        fail "$layer is not blocked over the whole die"
    }
}

# Check that TopMetal2 is blocked outside the corridors and open inside them
set blocked {}
if {[dict exists $obstructions TopMetal2]} {
    set blocked [lsort -integer -index 0 [dict get $obstructions TopMetal2]]
}
set area 0
set right_edge 0
foreach rect $blocked {
    lassign $rect x1 y1 x2 y2
    if {$y1 != 0 || $y2 != $height} {
        fail "TopMetal2 obstruction $rect does not span the die's height"
    }
    if {$x1 < $right_edge} {
        fail "TopMetal2 obstructions overlap at x = [expr {$x1 / 1000.0}] um"
    }
    set right_edge $x2
    foreach corridor $corridors {
        lassign $corridor centre left right
        if {$x1 < $right && $x2 > $left} {
            fail [format "TopMetal2 obstruction from %.3f to %.3f um enters the corridor of the strap at %.3f um" \
                [expr {$x1 / 1000.0}] [expr {$x2 / 1000.0}] [expr {$centre / 1000.0}]]
        }
    }
    incr area [expr {$x2 - $x1}]
}
set open 0
foreach corridor $corridors {
    lassign $corridor centre left right
    incr open [expr {$right - $left}]
}
if {$area + $open != $width} {
    fail [format "TopMetal2 is blocked over %.3f um of the die's %.3f um outside the corridors" \
        [expr {$area / 1000.0}] [expr {($width - $open) / 1000.0}]]
}
puts "handoff_lef_check: [llength $corridors] corridors, TopMetal2 blocked in [llength $blocked] strips"

# Check that the supply pins have pads in alternate corridors
set rails {}
foreach corridor $corridors {
    lassign $corridor centre left right
    set found {}
    dict for {name figures} $pins {
        if {[dict get $figures use] ni {POWER GROUND}} {
            continue
        }
        foreach rect [dict get $figures rects] {
            lassign $rect layer x1 y1 x2 y2
            if {$layer eq "TopMetal1" && $x1 >= $left && $x2 <= $right} {
                lappend found $name
            }
        }
    }
    set found [lsort -unique $found]
    if {[llength $found] > 1} {
        fail [format "the corridor at %.3f um has pads of %s" [expr {$centre / 1000.0}] [join $found " and "]]
    }
    if {[llength $found] == 1} {
        lappend rails $found
    }
}
foreach rail [lsort -unique $rails] {
    set count [llength [lsearch -all $rails $rail]]
    if {$count != $taps} {
        fail "$rail has pads under $count straps, not $taps"
    }
}
for {set index 1} {$index < [llength $rails]} {incr index} {
    if {[lindex $rails $index] eq [lindex $rails [expr {$index - 1}]]} {
        fail "two straps in a row carry [lindex $rails $index]"
    }
}
if {[llength [lsort -unique $rails]] != 2} {
    fail "pads for [llength [lsort -unique $rails]] rails, not 2"
}
puts "handoff_lef_check: supply pads under [llength $rails] straps, [join $rails { }]"

if {$failures > 0} {
    puts "handoff_lef_check: $failures failures"
    exit 1
}
puts "PASS handoff_lef_check: pins, obstructions and corridors of $macro"
