# Decoupling capacitors

# Raise the cut spacing between nets ahead of pin access
source [file join [file dirname [info script]] cut_spacing.tcl]

# Fill every free site left after the spares with decoupling capacitors
# Placed before detailed routing, they keep Metal1 clean. Gaps narrower than the smallest one get fill cells.
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
connect_supplies
set decaps 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $::env(DECAP_CELLS) [[$inst getMaster] getName]] >= 0} {
        incr decaps
    }
}
puts "Decap: $decaps decoupling cells placed"
