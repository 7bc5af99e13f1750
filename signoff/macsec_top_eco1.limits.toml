kind = "block"
kit = "asap7"
cells = 30000                  # as the released top: twice its own planned 15,000

[limits]
ir_drop_pct = 2.0              # the top's share of 3% at 1.25x full-rate power (2.4% at the workload's power), slice 0.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "bist", "tap"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "capture", "bist", "tap"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.027]

# descriptor link from the egress pipeline
[[timing.port]]
name = ["din*"]
modes = ["func", "capture", "bist", "tap"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# crypto-engine link: 65% of the period
[[timing.port]]
name = ["dout*"]
modes = ["func", "capture", "bist", "tap"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]

# scan and TAP ports: 40% of their clock's period
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "shift", "capture", "bist", "tap"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# throughput and latency from the workload run of the testbench
[[goal]]
figure = "bench_throughput_permille"
min = 1000

[[goal]]
figure = "bench_latency_cycles"
max = 15

# outline of the released top, unchanged by the ECO: 524.16 x 315.36 um, two rows of four slices and the spine
[[goal]]
figure = "die_area_um2"
max = 165299.2
