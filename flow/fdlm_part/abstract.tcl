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
