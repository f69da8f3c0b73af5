# Levanzo-E2EC: the specification's limits for the flat block

kind = "block"
kit = "ihp-sg13g2"

# planned 33,000 standard cells; the ceiling allows for synthesis settings
cells = 66000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 1.0
max_delay_ns = 7.5

# Clocks: functional periods, then scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Switch links, time base, error outputs and register port
[[timing.port]]
name = ["in*", "out*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["timebase*"]
modes = ["func"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = ["err_*"]
modes = ["func"]
output_ns = [0.0, 4.1]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

# Scan ports in every mode, and every port in scan shift
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Drive and load at every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20

# Throughput and latency of the sustained workload
[[goal]]
figure = "bench_throughput_pct"
min = 100.0

[[goal]]
figure = "bench_latency_cycles"
max = 8

# Outline at 52% starting utilization, 3:2 with the switch on the long north edge: die 2,105.76 x 1,406.16 um
[[goal]]
figure = "die_area_um2"
max = 2961036
