# Maradi-DET panel partition: the specification's limits
kind = "block"
kit = "asap7"
# Planned size: 45,000 cells at four MAC lanes, the fewest that meet the
# throughput, as synthesized at RTL freeze; the ceiling is twice that.
cells = 90000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_128x64 = 1.5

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
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline at the specification's panel utilization of 54%, standard cells
# and macros over the core, with the routed panel's cell area
[[goal]]
figure = "die_area_um2"
max = 27000

# Release 1.1: power on the workload at TT, with the memories' own figures,
# after clock gating and clock tree sizing
[[goal]]
figure = "power_mw"
max = 49.0
