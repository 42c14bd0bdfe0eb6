# Partition database for its views: one stage, one corner, the functional constraints without driving cells
# Sourced by flow/fdlm_part/abstract.tcl and flow/fdlm_part/tree.tcl, each in a session of its own.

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

