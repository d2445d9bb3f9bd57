# stc_detector: limits of the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3.0

[timing]
max_delay_ns = 8.68

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Sample input, from the adjacent front end
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.5]

# Data and estimate outputs
[[timing.port]]
name = ["out_*", "est_*"]
modes = ["func"]
output_ns = [0.0, 4.3]

# Register port
[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*"]
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = ["reg_rdata*", "reg_ack"]
modes = ["func"]
output_ns = [0.0, 9.0]

# Scan shift, every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Drivers and loads, every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Seven 512 x 64 buffer SRAMs at full size
[[goal]]
figure = "macro_area_um2"
min = 1050000

# Throughput over two consecutive frames
[[goal]]
figure = "bench_sample_rate_msps"
min = 38.4

[[goal]]
figure = "bench_dropped_samples"
max = 0

# Estimates ready after the pilot's last sample
[[goal]]
figure = "bench_estimate_latency_cycles"
max = 1200

# Outline fixed at RTL freeze: 53% starting utilization of the frozen RTL's
# cells and the seven SRAMs, die 2,602.4 x 1,626.5 um at 1.6:1
[[goal]]
figure = "die_area_um2"
min = 4225000
max = 4233000
