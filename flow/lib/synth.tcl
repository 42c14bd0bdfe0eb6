# Synthesis with inferred clock gates

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# List the wires, registers, instances and connections of each module in an RTLIL file
proc read_modules {file} {
    set modules {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {[regexp {^module (\S+)$} $line -> module]} {
            set connections($module) {}
            dict set modules $module {wire {} register {} instance {}}
        } elseif {[regexp {^wire (.*?)\s*(\S+)$} $line -> options wire]} {
            set width [expr {[regexp {width (\d+)} $options -> width] ? $width : 1}]
            if {[regexp {offset|upto} $options]} {
                set width 0
            }
            dict set modules $module wire $wire $width
        } elseif {[regexp {^cell (\S+) (\S+)$} $line -> type cell]} {
            if {[string index $type 0] eq "\\"} {
                dict set modules $module instance $cell $type
            }
        } elseif {[info exists cell] && [regexp {^\$\w*(?:ff|FF|latch|LATCH)} $type]
                && [regexp {^connect \\Q (.+)$} $line -> signal]} {
            dict set modules $module register $cell [list $type $signal]
        } elseif {![info exists cell] && [regexp {^connect (.+)$} $line -> signals]} {
            lappend connections($module) $signals
        } elseif {$line eq "end"} {
            unset -nocomplain cell
        }
    }
    close $channel
    foreach module [dict keys $modules] {
        dict set modules $module connect $connections($module)
    }
    return $modules
}

# Expand an RTLIL signal into "wire index" bits, least significant first
proc signal_bits {signal widths} {
    set chunks {}
    foreach {- wire range} [regexp -all -inline {(\\\S+|\$\S+|\d+'[01xz]+)(?: \[([0-9:]+)\])?} $signal] {
        set chunk {}
        if {[regexp {^\d+'([01xz]+)$} $wire -> value]} {
            foreach bit [lreverse [split $value {}]] {
                lappend chunk [list constant $bit]
            }
        } else {
            lassign [split $range :] high low
            if {$range eq ""} {
                set high [expr {[dict get $widths $wire] - 1}]
                set low 0
            } elseif {$low eq ""} {
                set low $high
            }
            for {set index $low} {$index <= $high} {incr index} {
                lappend chunk [list $wire $index]
            }
        }
        lappend chunks $chunk
    }
    return [concat {*}[lreverse $chunks]]
}

# Map each bit of a module's nets to the bit that its drivers connect to
proc read_aliases {module} {
    set widths [dict get $module wire]
    set aliases {}
    foreach connection [dict get $module connect] {
        regexp {^(\{[^\}]*\}|\S+(?: \[[0-9:]+\])?) (.+)$} $connection -> left right
        foreach left_bit [signal_bits $left $widths] right_bit [signal_bits $right $widths] {
            dict set aliases $left_bit $right_bit
        }
    }
    return $aliases
}

# Map the flattened name of each register bit to its RTL variable, below the top or one kept module
proc map_registers {root module path} {
    global checkpoint rtl rtl_names unmatched keep_modules
    dict for {cell register} [dict get $checkpoint $module register] {
        set bits [signal_bits [lindex $register 1] [dict get $checkpoint $module wire]]
        set variable_bits {}
        if {[dict exists $rtl $module register $cell]} {
            set variable_bits [signal_bits [lindex [dict get $rtl $module register $cell] 1] \
                [dict get $rtl $module wire]]
        }
        if {[llength $variable_bits] != [llength $bits]} {
            lappend unmatched "$path$cell"
            continue
        }
        foreach bit $bits variable_bit $variable_bits {
            lassign $bit wire index
            lassign $variable_bit variable variable_index
            if {[string index $wire 0] ne "\\" || [string index $variable 0] ne "\\"
                    || [dict get $rtl $module wire $variable] == 0} {
                lappend unmatched "$path$cell"
                break
            }
            set name "\\$path[string range $variable 1 end]"
            if {[dict get $rtl $module wire $variable] > 1} {
                append name "\[$variable_index\]"
            }
            dict set rtl_names $root [list "\\$path[string range $wire 1 end]" $index] $name
        }
    }
    dict for {instance type} [dict get $checkpoint $module instance] {
        if {[dict exists $checkpoint $type] && [lsearch -exact $keep_modules $type] < 0} {
            map_registers $root $type "$path[string range $instance 1 end]."
        }
    }
}

# Find the RTL variable of each register
# The checkpoint has lost every variable that only aliases an output port (u_direct.vm_q drives lane_inputs), so the
# RTL is read once more. That read runs in a separate Yosys, because one in this Yosys shifts the automatic names
# and with them the mapping. Yosys offers no query of a cell's connections, so the names are found in RTLIL files.
set rtl_file $::env(OBJECTS_DIR)/1_2_rtl.rtlil
set rtl_script [open $::env(OBJECTS_DIR)/1_2_rtl.tcl w]
puts $rtl_script "source $::env(SCRIPTS_DIR)/synth_preamble.tcl"
puts $rtl_script "read_design_sources"
puts $rtl_script "write_rtlil $rtl_file"
close $rtl_script
exec $::env(YOSYS_EXE) -q -c $::env(OBJECTS_DIR)/1_2_rtl.tcl > $::env(LOG_DIR)/1_2_rtl.log
set rtl [read_modules $rtl_file]
set checkpoint [read_modules $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil]
set keep_modules {}
foreach module [dict keys $checkpoint] {
    foreach pattern [env_var_or_empty SYNTH_KEEP_MODULES] {
        if {[string match "\\$pattern*" $module]} {
            lappend keep_modules $module
        }
    }
}
set rtl_names {}
set unmatched {}
foreach root [list "\\$::env(DESIGN_NAME)" {*}$keep_modules] {
    dict set rtl_names $root {}
    map_registers $root $root ""
}

# Keep each instance of the listed modules whole and apart until mapping
# Flattening first would let equal registers of different instances merge, such as the reset distribution stages
# that each serve one partition. The front end names each instance's module after the module and the instance.
foreach module [env_var_or_empty SYNTH_KEEP_MODULES] {
    setattr -mod -set keep_hierarchy 1 "$module*"
    setattr -set keep 1 "t:$module*"
}

# Keep equal registers apart
# opt_merge merges registers with the same inputs, such as u_direct.b_q and its twin in run 16, and the RTL register
# left without a cell then leaves the logic that it feeds unproved in the comparison with the RTL (48 bits of
# u_direct.acc_q). The processes are turned into registers first, so that each can be marked.
yosys proc
setattr -set keep 1 t:\$*dff* t:\$*dlatch*
set kept_registers [llength [tee -q -s result.string select -list t:\$*dff* t:\$*dlatch*]]
puts "Registers kept from merging: $kept_registers"

# Elaborate and flatten, with Booth multipliers
synth -flatten -booth -run :fine

# Finish the generic synthesis, with the wide adders' carry units kept out of ABC's generic pass
# synth's own abc pass turned the adders' parallel carry trees into ripple chains, which the mapping to the kit's
# cells kept: run 18's worst paths ran through 40 NAND2 stages of the 48-bit accumulators (u_direct.acc_q, the
# lanes' sum_q), and its placement missed setup by 0.614 ns (TNS -32.9 ns). Carry units at least SYNTH_CARRY_WIDTH
# bits wide (45 of 272 at 24 bits) are mapped as Brent-Kung trees after that pass, the narrower ones before it.
# The same placement then missed by 0.095 ns on one endpoint, for 1.2% more standard-cell area. Keeping all 272
# out of the pass grew that area by 7%, and the 53% starting utilization would have turned it into an outline over
# its goal; keeping only the eight of 40 bits and more left the multipliers' final adders as ripple chains (-1.044 ns).
set carry_width $::env(SYNTH_CARRY_WIDTH)
opt -fast -full
memory_map
opt -full
techmap -dont_map \$lcu
set carry_units [llength [tee -q -s result.string select -list t:\$lcu]]
set wide_units [llength [tee -q -s result.string select -list t:\$lcu r:WIDTH>=$carry_width %i]]
techmap t:\$lcu r:WIDTH<$carry_width %i
opt -fast
abc
opt -fast
techmap
opt -fast
hierarchy -check -top $::env(DESIGN_NAME)
check
puts "Carry units mapped after the generic pass: $wide_units of $carry_units, $carry_width bits wide and wider"
chformal -remove
delete t:\$print

# Find the net of each register bit before the purge, which keeps one name of each net
write_rtlil $::env(OBJECTS_DIR)/1_2_unpurged.rtlil
set unpurged [read_modules $::env(OBJECTS_DIR)/1_2_unpurged.rtlil]
set net_names {}
set unpurged_aliases {}
dict for {root names} $rtl_names {
    set aliases [read_aliases [dict get $unpurged $root]]
    dict set net_names $root {}
    dict for {bit name} $names {
        if {[dict exists $aliases $bit]} {
            set bit [dict get $aliases $bit]
        }
        dict set net_names $root $bit $name
    }
    dict set unpurged_aliases $root $aliases
}
opt -purge

# Name each register after the wire it drives, so that the layout and the constraints keep the RTL's names
yosys rename -wire

# List the new name of each register, after the RTL variable where the wire is a port or the parent's net
# The registers are renamed after the logic is mapped, because renaming them now would reorder the cells.
write_rtlil $::env(OBJECTS_DIR)/1_2_purged.rtlil
set purged [read_modules $::env(OBJECTS_DIR)/1_2_purged.rtlil]
set renames {}
set unnamed {}
dict for {root names} $net_names {
    set widths [dict get $purged $root wire]
    set aliases [dict get $unpurged_aliases $root]
    dict for {cell register} [dict get $purged $root register] {
        lassign $register type output
        set bit [lindex [signal_bits $output $widths] 0]
        if {[dict exists $aliases $bit]} {
            set bit [dict get $aliases $bit]
        }
        if {![dict exists $names $bit]} {
            lappend unnamed $cell
        } elseif {"[dict get $names $bit]$type" ne $cell} {
            dict set renames $root $cell "[dict get $names $bit]$type"
        }
    }
}
if {[llength $unmatched] > 0} {
    puts "Warning: [llength $unmatched] registers have no RTL variable of their own: [join $unmatched]"
}
if {[llength $unnamed] > 0} {
    puts "Warning: [llength $unnamed] registers keep the name of their net: [join $unnamed]"
}

# Gate the clocks of enabled registers
# Every inferred gate is the kit's scan clock gate, the cell inside fdlm_clkgate, so that scan shift opens it.
set gate_cell sg13g2_slgcp_1
set gates_before [tee -q -s result.string select -list t:$gate_cell]
clockgate -pos $gate_cell GATE:CLK:GCLK -min_net_size $::env(CLOCK_GATE_MIN_REGISTERS)

# Tie the scan enable of each inferred gate to scan_en
yosys cd $::env(DESIGN_NAME)
set inferred 0
foreach gate [tee -q -s result.string select -list t:$gate_cell] {
    if {[lsearch -exact $gates_before $gate] < 0} {
        connect -port [lindex [split $gate /] end] SCE scan_en
        incr inferred
    }
}
yosys cd
puts "Clock gates inferred and joined to scan_en: $inferred"

# Map latches and registers
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

# Map the logic, then flatten the kept modules
setundef -zero
abc {*}$abc_args

# Rename the registers listed above
# Each passes through a temporary name first, because a new name can still belong to a register renamed later.
set renamed 0
dict for {root names} $renames {
    yosys cd $root
    dict for {cell name} $names {
        yosys tee -q rename $cell \$rtl_rename\$[incr renamed]
    }
    set renamed [expr {$renamed - [dict size $names]}]
    dict for {cell name} $names {
        yosys tee -q rename \$rtl_rename\$[incr renamed] $name
    }
    yosys cd
}
puts "Registers renamed after their RTL variables: $renamed"
foreach module [env_var_or_empty SYNTH_KEEP_MODULES] {
    setattr -mod -unset keep_hierarchy "$module*"
}
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write the netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(RESULTS_DIR)/1_2_yosys.v $::env(RESULTS_DIR)/1_synth.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
