# ============================================================================
# maradi_det_layout.sdc : scan_en budget added for layout
# ============================================================================

# Layout reads the functional constraints with this in place of their case
# analysis on scan_en. A live scan_en gets a buffer tree at its port, and the
# shift paths get hold repair. The budget is that of scan_in, which leaves
# the panels 450 ps of top wire.
set_input_delay  {*}$core -max 100 [get_ports scan_en]
set_input_delay  {*}$core -min 0   [get_ports scan_en]
set_input_delay  {*}$fe   -max 100 [get_ports scan_en] -add_delay
set_input_delay  {*}$fe   -min 0   [get_ports scan_en] -add_delay
set_input_delay  {*}$reg  -max 100 [get_ports scan_en] -add_delay
set_input_delay  {*}$reg  -min 0   [get_ports scan_en] -add_delay

# scan_en changes only in the shift mode, whose constraints time it at the
# 10 ns tester period. At the core period its tree across the die cannot
# settle, so layout bounds it at 2 ns from the port, which keeps the tree
# short and leaves its hold checks as they are.
set_max_delay 2000 -from [get_ports scan_en]

# scan_en is budgeted against each clock's own edge. Launched on one clock
# and caught on another it has no hold relation, as in the shift mode.
set_false_path -hold -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks {clk_fe clk_reg}]
set_false_path -hold -from [get_clocks clk_fe] -through [get_ports scan_en] -to [get_clocks {clk_core clk_reg}]
set_false_path -hold -from [get_clocks clk_reg] -through [get_ports scan_en] -to [get_clocks {clk_core clk_fe}]
