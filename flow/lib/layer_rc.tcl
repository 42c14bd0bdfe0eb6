# Layer parasitics for the flow's estimates
# The platform's values, with Metal5's capacitance replaced: fitted per layer against the extraction of run 10's
# routed partition (scripts/layer_rc_fit.py, 56,222 nets), Metal2 to Metal4 came within 1% of the platform's, and
# Metal5 at 0.179 fF/um, 2.1 times the platform's 0.0857. Long nets on Metal5 were estimated at half their extracted
# load, and their drivers left unrepaired.
set layer_rc {
    Metal1 8.54576E-03 1e-10
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 1.79E-04
}

# Return the capacitance scale of a corner
# Sign-off reads the extracted capacitance times 1.12 at the slow corner and 0.88 at the fast one (the C_UNIT of
# its SPEF files), so the flow estimates and times each corner alike.
proc corner_cap_scale {corner} {
    foreach {name scale} $::env(CORNER_CAP_SCALE) {
        if {$name eq $corner} {
            return $scale
        }
    }
    return 1.0
}

# Set the platform's vias, then each corner's layers and wires
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner [sta::scenes] {
    set scale [corner_cap_scale $corner]
    foreach {layer resistance capacitance} $layer_rc {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance \
            -capacitance [expr {$capacitance * $scale}]
    }
    set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
    set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
}

# Read an extracted SPEF at every corner, with the corner's capacitance scale in its unit line
proc read_corner_spefs {spef} {
    set source [open $spef]
    set text [read $source]
    close $source
    foreach corner [sta::scenes] {
        set scale [corner_cap_scale $corner]
        set scaled [file rootname $spef]_$corner.spef
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" corner_text]} {
            utl::error FLW 975 "no capacitance unit of 1 PF in $spef"
        }
        set target [open $scaled w]
        puts -nonewline $target $corner_text
        close $target
        read_spef -corner $corner $scaled
        puts "Parasitics: $scaled read at the $corner corner, capacitance times $scale"
    }
}

# The flow's transition limit, tighter than the Liberty's
# Sign-off checks the Liberty's limits, up to 2.5 ns on the standard cells. At those, run 16's partition left 919
# drivers above 0.75 ns at sign-off's slow corner, two of them long wires on the worst setup path (0.99 and 0.66 ns)
# and others in the reset tree. The flow repairs to a tenth of the clock period (FLOW_MAX_TRANSITION) instead; the
# constraint files that sign-off reads stay as they are.
if {[info exists ::env(FLOW_MAX_TRANSITION)] && $::env(FLOW_MAX_TRANSITION) ne ""} {
    set_max_transition $::env(FLOW_MAX_TRANSITION) [current_design]
}
