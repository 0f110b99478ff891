# Piapiac-ROB top (rob_top), holding six rob_slice partitions.
# Limits from the block requirements.
kind = "block"
kit = "asap7"

# Ceiling: twice the estimate of 34,000 cells at the top.
cells = 68000

# Core clock at SS 0.63 V 100 C: 1.1 GHz, setup uncertainty 25 ps, hold 8 ps.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.025]

# Fabric clock, asynchronous to the core clock: 500 MHz, 60 ps.
[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.060, 0.060]

# Scan shift at 100 MHz on both clock ports.
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.060, 0.060]

# Ingress on the west edge: inputs 350 ps. Its ready output takes the
# output figure of 450 ps that the requirements give for the core clock.
[[timing.port]]
name = ["ingress*"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.450]

# Read ports on the east edge: inputs 400 ps, read data and ready 450 ps.
[[timing.port]]
name = ["read*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

# Descriptors on the east edge: outputs 450 ps. Their ready input takes
# the host-side input figure of the read ports, 400 ps.
[[timing.port]]
name = ["descriptor*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

# AHB-Lite on the north edge, on the fabric clock: 900 ps both ways.
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

# Scan shift: every timed port, 2 ns of the 10 ns period each way.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads at every port, clocks included.
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# The top routes signals up to M7; M8 and M9 carry power.
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static IR drop is 3% a rail for the hierarchy: 2% here, 1% in each slice.
[limits]
ir_drop_pct = 2.0

# Throughput: every stream accepts a 128-bit beat each cycle under the
# sustained workload (permille of the offered beats).
[[goal]]
figure = "bench_ingress_permille"
min = 1000

# Read latency without contention, in core cycles.
[[goal]]
figure = "bench_read_latency_cycles"
max = 12

# Outline at RTL freeze: six slices at 62% utilization in two rows of
# three, channels within 12 um, the spine and the pin bands, at 1.5:1
# (642.82 x 430.38 um now; 645.6 x 430.4 um at exactly 1.5:1).
[[goal]]
figure = "die_area_um2"
max = 278000
