# Galangal-ICP sign-off limits of the 140 MHz speed grade: the specification's
# targets with the core clock at 7.14 ns

kind  = "block"
kit   = "ihp-sg13g2"
cells = 210000   # ceiling: twice the planned 105,000

[limits]
ir_drop_pct = 3  # static drop per rail

[routing]
top_layer        = "Metal5"     # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"  # TopMetal2 belongs to the chip

# Clocks

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 7.14   # 140 MHz
uncertainty_ns = [0.05, 0.235]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.235]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.235]

# Port budgets

[[timing.port]]
name      = "pts_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "mdl_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "pose_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver    = "sg13g2_buf_2"
load_ff   = 50

[[timing.port]]
name      = "ring_in_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 20.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "ring_out_*"
modes     = ["func", "shift"]
output_ns = [0.0, 20.0]
load_ff   = 20

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
driver    = "sg13g2_buf_2"

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 20.0]
load_ff   = 20

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# Throughput and latency, from the workload run

[[goal]]
figure = "bench_iteration_cycles"
max    = 692

[[goal]]
figure = "bench_point_latency_cycles"
max    = 18

[[goal]]
figure = "bench_pose_latency_cycles"
max    = 180

# Outline, frozen with the RTL: die 2395.20 x 1614.06 um at 66% starting
# utilization of the frozen netlist

[[goal]]
figure = "die_area_um2"
max    = 3865997
