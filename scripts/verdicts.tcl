# Sign-off verdicts

# Print each run's verdict and fail unless every one passed
# A sign-off log passes on its last line SIGNOFF PASS, a project script's log on a last line that starts with PASS.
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
    if {$last eq "SIGNOFF PASS" || [string match "PASS*" $last]} {
        puts "PASS $log: $last"
    } else {
        puts "FAIL $log: $last"
        incr failed
    }
}
if {$failed > 0} {
    puts "verdicts: $failed of [llength $argv] runs did not pass"
    exit 1
}
puts "verdicts: all [llength $argv] runs passed"
