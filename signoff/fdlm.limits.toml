# Arbelos-FDLM block top: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the planned 12,000 instances of the top's own logic
cells = 24000

[limits]
# 2% per rail at 1.25 times the workload power is 1.6% at the workload power,
# shared 0.8% to the top and 0.8% to each partition
ir_drop_pct = 0.8

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[decks]
density = true

[timing]
# Clock-domain crossings and asynchronous resets: one core clock period at most
max_delay_ns = 7.4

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

# Fabric clock at 100 MHz, asynchronous to the core clock
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

# Solver link, abutting on the south
[[timing.port]]
name = ["vin_*", "iout_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

# AHB-Lite from the fabric, entering on the west
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Clocks, resets and test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput: one line end's step in 270 cycles at full pole capacity
[[goal]]
figure = "bench_step_cycles"
max = 270

# Latency: voltage beat in to current beat out
[[goal]]
figure = "bench_latency_cycles"
max = 32

# The same two bounds over every run of the testbench, so that the worst filter
# mix and the register traffic of the scenario runs are held to them too
[[goal]]
figure = "bench_max_step_cycles"
max = 270

[[goal]]
figure = "bench_max_latency_cycles"
max = 32

# Lanes within the accepted range
[[goal]]
figure = "bench_lanes"
min = 3
max = 5

# Workload runs the full pole capacity of 42 entries a lane
[[goal]]
figure = "pole_capacity_shortfall"
value = "42 * bench_lanes - bench_poles"
max = 0

# Outline at RTL freeze: four partitions at 53% starting utilization, channels,
# margins and the top strip, 4,592.64 x 2,090.34 um = 9,600,180 um2, with 1%
# for channels widened up to the 40 um that the specification allows
[[goal]]
figure = "die_area_um2"
max = 9696000
