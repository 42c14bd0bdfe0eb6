# Top placement additions

# Stitch the top's own registers by clock, so that no chain crosses a clock domain
# The core clock's registers are split west and east into two chains of equal length.
set core_flops {}
set fabric_flops {}
foreach inst [scan_flops] {
    switch [clock_port $inst] {
        core_clk {lappend core_flops [list $inst [lindex [$inst getLocation] 0]]}
        hclk {lappend fabric_flops $inst}
        default {utl::error FLW 992 "[$inst getName] is clocked from neither core_clk nor hclk"}
    }
}
set core_flops [lsort -integer -index 1 $core_flops]
set half [expr {[llength $core_flops] / 2}]
set west {}
set east {}
foreach entry [lrange $core_flops 0 [expr {$half - 1}]] {
    lappend west [lindex $entry 0]
}
foreach entry [lrange $core_flops $half end] {
    lappend east [lindex $entry 0]
}
stitch_chain $west {scan_in[16]} {scan_out[16]}
stitch_chain $east {scan_in[17]} {scan_out[17]}
stitch_chain $fabric_flops {scan_in[18]} {scan_out[18]}

# Place the spare groups
place_spare_groups $::env(SPARE_PITCH) $::env(SPARE_SHARE)

# Join the new cells to the supplies
connect_supplies
