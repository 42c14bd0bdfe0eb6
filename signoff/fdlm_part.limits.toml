# Arbelos-FDLM line-end partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the planned 16,500 instances of one partition
cells = 33000

[limits]
# 2% per rail at 1.25 times the workload power is 1.6% at the workload power,
# shared 0.8% to the partition and 0.8% to the top
ir_drop_pct = 0.8

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[decks]
density = true

# Scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

# Core clock at 135 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.22]

# Outline at the 53% starting utilization of the netlist frozen at RTL freeze:
# 1,117.92 x 1,799.28 um = 2,011,450 um2, with 1% for placement-grid rounding
[[goal]]
figure = "die_area_um2"
max = 2031500
