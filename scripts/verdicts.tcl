# Sign-off verdicts

# Print each run's verdict and fail unless every one passed
# A sign-off log passes only on a last line "SIGNOFF PASS", alone or followed by the design and its counts
# ("SIGNOFF PASS fdlm_part: 29 passed; not applicable: ..."); SIGNOFF OPEN, PARTIAL, FAIL and ERROR do not pass.
# A project check's log passes on a last line "PASS", alone or followed by a space and the check's name.
# A missing or empty log fails.
proc verdict_passes {last} {
    if {[regexp {^SIGNOFF (\S+)} $last -> word]} {
        return [expr {$word eq "PASS" || [string match "PASS:*" $word]}]
    }
    return [expr {$last eq "PASS" || [string match "PASS *" $last]}]
}

set failed 0
foreach log $argv {
    if {![file exists $log]} {
        puts "FAIL $log: missing"
        incr failed
        continue
    }
    set channel [open $log]
    set lines [split [string trimright [read $channel]] "\n"]
    close $channel
    set last [string trim [lindex $lines end]]
    if {$last eq ""} {
        puts "FAIL $log: empty"
        incr failed
    } elseif {[verdict_passes $last]} {
        puts "PASS $log: $last"
    } else {
        puts "FAIL $log: $last"
        incr failed
    }
}
if {[llength $argv] == 0} {
    puts "verdicts: no log given"
    exit 1
}
if {$failed > 0} {
    puts "verdicts: $failed of [llength $argv] runs did not pass"
    exit 1
}
puts "verdicts: all [llength $argv] runs passed"
