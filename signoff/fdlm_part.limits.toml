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
