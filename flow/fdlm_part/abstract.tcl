# Partition abstract and timing view of one corner

source [file join [file dirname [file normalize [info script]]] view_load.tcl]

# Write the view of this corner, with no source latency in its arcs, before anything is timed
# write_timing_model gives clock-to-output arcs 0.041 to 0.046 ns later once the session has been timed (run 23's
# views, written after the sink measurement that is now flow/fdlm_part/tree.tcl, in a session of its own). So this
# session times nothing before the view is written; doc/signoff.rst compares both with the partition's own paths.
set views $::env(PARTITION_VIEWS)
file mkdir $views
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name fdlm_part_$corner $views/fdlm_part_$corner.lib
puts "Abstract: $views/fdlm_part_$corner.lib written from the $stage database"

# Write the abstract once, with the slow view
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/fdlm_part.lef
    puts "Abstract: $views/fdlm_part.lef written from the $stage database"
}

# Return the setup and hold arcs of every input from the worst paths that the session times
# Each arc is the data delay plus the check's margin less the capture clock's latency, for setup, and the reverse
# for hold, as write_timing_model forms it.
proc check_arcs {} {
    set arcs {}
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        foreach check {setup hold} side {max min} {
            foreach edge {rise fall} {
                foreach path_end [find_timing_paths -path_delay $side -${edge}_from $port -group_path_count 8 \
                    -endpoint_path_count 1 -sort_by_slack] {
                    if {![$path_end is_check]} {
                        continue
                    }
                    set path [$path_end path]
                    set data [expr {[$path arrival] - [[$path start_path] arrival]}]
                    set latency [$path_end target_clk_delay]
                    if {$check eq "setup"} {
                        set arc [expr {$data + [$path_end margin] - $latency}]
                    } else {
                        set arc [expr {$latency + [$path_end margin] - $data}]
                    }
                    dict set arcs $name,$check,$edge [sta::time_sta_ui $arc]
                    break
                }
            }
        }
    }
    return $arcs
}

# Put the partition's derates into the setup and hold arcs
# write_timing_model leaves the derates out of every arc. The top derates the clock-to-output arcs as the macro's
# cell delays, but no derate reaches a setup or hold arc, so those are rewritten from the derated paths. The same
# arcs timed without derates must give back what write_timing_model wrote, or the view is not trusted.
set derated [check_arcs]
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0
set plain [check_arcs]
set channel [open $views/fdlm_part_$corner.lib]
set lines [split [read $channel] "\n"]
close $channel
set rewritten 0
set worst 0.0
set pin ""
set check ""
set edge ""
set output {}
foreach line $lines {
    if {[regexp {^\s*pin\("(.*)"\)} $line -> pin]} {
        set check ""
    } elseif {[regexp {^\s*timing_type : (setup|hold)_rising;} $line -> check]} {
    } elseif {[regexp {^\s*timing_type :} $line]} {
        set check ""
    } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
    } elseif {$check ne "" && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);)$} $line -> head written tail]} {
        set key $pin,$check,$edge
        if {![dict exists $derated $key] || ![dict exists $plain $key]} {
            utl::error FLW 993 "no $check path from $pin on its $edge edge for the view's arc"
        }
        set offset [expr {abs([dict get $plain $key] - $written)}]
        set worst [expr {max($worst, $offset)}]
        if {$offset > 0.002} {
            utl::error FLW 992 [format "the %s arc of %s, %s edge, is %.5f ns in the view and %.5f ns timed" \
                $check $pin $edge $written [dict get $plain $key]]
        }
        set line [format {%s%.5f%s} $head [dict get $derated $key] $tail]
        incr rewritten
    }
    lappend output $line
}
if {$rewritten == 0} {
    utl::error FLW 991 "no setup or hold arc found in $views/fdlm_part_$corner.lib"
}
set channel [open $views/fdlm_part_$corner.lib w]
puts -nonewline $channel [join $output "\n"]
close $channel
puts [format "Abstract: %d setup and hold arcs derated, arcs timed without derates within %.4f ns of the written view" \
    $rewritten $worst]
