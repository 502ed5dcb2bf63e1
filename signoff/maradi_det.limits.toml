# Maradi-DET top level: the specification's limits
kind = "block"
kit = "asap7"
# Planned size of the top logic: 121,500 cells, its synthesis at RTL freeze,
# where 17,000 were first estimated; the ceiling is twice that.
cells = 243000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_fe"
modes = ["func"]
period_ns = 2.034
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.92]
output_ns = [0.0, 0.92]

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.365]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_pass_cycles_per_rb"
max = 600

# Outline of 7:1 from eight panels at 54% utilization, the top logic region
# and the channels
[[goal]]
figure = "die_area_um2"
max = 280000

# Release 1.1: power of the block on the workload at TT, eight panels at
# their own runs' figures and the top logic, after clock gating and clock
# tree sizing
[[goal]]
figure = "power_mw"
max = 430.0
