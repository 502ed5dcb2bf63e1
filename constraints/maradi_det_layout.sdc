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
