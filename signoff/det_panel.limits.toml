# Maradi-DET panel partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000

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
