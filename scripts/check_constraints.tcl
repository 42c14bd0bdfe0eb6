# Constraint check

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
set files $::env(CHECK_SDC_FILES)
puts "check_constraints: $::env(DESIGN_NAME) at $::env(CHECK_ODB) against $files"
set failures 0

# Read one constraint file and fail on any message, so that a name matching nothing stops the flow
# The captured command runs outside this scope, and an error in it comes back as the result.
proc read_strictly {sdc hold_mode_pins} {
    if {$hold_mode_pins} {
        set ::env(HOLD_MODE_PINS) 1
    }
    set result [with_output_to_variable report [list read_sdc $sdc]]
    unset -nocomplain ::env(HOLD_MODE_PINS)
    set label "[file tail $sdc][expr {$hold_mode_pins ? " with the mode pins held" : ""}]"
    if {[string trim "$report$result"] ne ""} {
        puts "$report$result"
        puts "FAIL $label: a constraint matches nothing or does not read"
        return 1
    }
    puts "PASS $label reads without a message"
    return 0
}

# Read the functional constraints as the flow does and fail on any endpoint without a constraint
incr failures [read_strictly [lindex $files 0] 0]
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
if {[string trim $report] ne ""} {
    puts $report
    puts "FAIL unconstrained endpoints in [file tail [lindex $files 0]]"
    incr failures
} else {
    puts "PASS every endpoint is constrained"
}

# Read every file again with the mode pins held, as sign-off reads them, and the other modes both ways
incr failures [read_strictly [lindex $files 0] 1]
foreach sdc [lrange $files 1 end] {
    incr failures [read_strictly $sdc 0]
    incr failures [read_strictly $sdc 1]
}

if {$failures > 0} {
    utl::error FLW 970 "check_constraints: $failures checks failed"
}
puts "check_constraints: all checks passed"
