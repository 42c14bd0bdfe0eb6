# Top placement additions

# Stitch the top's own registers into two chains, one for each clock, so that no chain crosses a clock domain
set core_flops {}
set fabric_flops {}
foreach inst [scan_flops] {
    switch [clock_port $inst] {
        core_clk {lappend core_flops $inst}
        hclk {lappend fabric_flops $inst}
        default {utl::error FLW 992 "[$inst getName] is clocked from neither core_clk nor hclk"}
    }
}
stitch_chain $core_flops {scan_in[16]} {scan_out[16]}
stitch_chain $fabric_flops {scan_in[17]} {scan_out[17]}

# Place the spare groups
place_spare_groups $::env(SPARE_PITCH) $::env(SPARE_SHARE)

# Join the new cells to the supplies
connect_supplies
