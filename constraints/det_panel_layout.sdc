# ============================================================================
# det_panel_layout.sdc : scan_en budget added for layout
# ============================================================================

# Layout reads the functional constraints with this in place of their case
# analysis on scan_en. A live scan_en gets a buffer tree at its port, and the
# shift paths get hold repair. The budget leaves the panel's own scan_en tree
# about 400 ps of the core period and the clock gates their setup, and the
# shift mode's 4.45 ns then holds it with room.
set_input_delay  {*}$core -max 300 [get_ports scan_en]
set_input_delay  {*}$core -min 0   [get_ports scan_en]
set_input_delay  {*}$fe   -max 300 [get_ports scan_en] -add_delay
set_input_delay  {*}$fe   -min 0   [get_ports scan_en] -add_delay
