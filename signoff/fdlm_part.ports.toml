# Line-end partition: port budgets
# Every budget counts outside the partition, against the mean clock arrival at its registers.

# Distributed reset and test ports in functional mode, driven from beside the partition's pins
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Beat, wave and register bus ports, each registered beside its pin
[[timing.port]]
name = ["vin_*", "iout_*", "win_*", "wout_*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Every port in scan shift, half the shift period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10
