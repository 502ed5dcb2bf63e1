# ============================================================================
# det_panel_func.sdc : panel constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 909  [get_ports clk_core]
create_clock -name clk_fe   -period 2034 [get_ports clk_fe]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories ship a typical view only, so they carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fe   [at_mean_arrival clk_fe]

# ingress: top budget 920 + 60 lane wire above a mirrored panel = 980
set_input_delay  {*}$fe -max 980 [get_ports {ing_data* ing_valid ing_first ing_batch*}]
set_input_delay  {*}$fe -min 0   [get_ports {ing_data* ing_valid ing_first ing_batch*}]
# ing_ready: budgeted so that the port meets the top's 920 even if counted
# from the die pin's edge, behind the top's clk_fe trunk of about 800 ps.
# 2034 - 920 top budget - 60 lane wire - 800 trunk leaves about 250 ps from
# the panel's clock pin, or 1850 from its mean arrival, about 75 ps later.
set_output_delay {*}$fe -max 1850 [get_ports ing_ready]
set_output_delay {*}$fe -min 0   [get_ports ing_ready]

# broadcast and chain hops, registered at both ends
#   909 = 200 launch + 20 channel wire + 50 inter-level skew + 639 capture
#   the capture side holds the chain adder, the launch side only a register
#   input max = 200 + 20 + 50 = 270, output max = 909 - 200 = 709
#   input min = -50 skew
set_input_delay  {*}$core -max 270 [get_ports {bc_in_* chn_in_*}]
set_input_delay  {*}$core -min -50 [get_ports {bc_in_* chn_in_*}]
set_output_delay {*}$core -max 709 [get_ports {bc_out_* chn_out_*}]
set_output_delay {*}$core -min 0   [get_ports {bc_out_* chn_out_*}]

# scan: top budget 100 + 450 top wire to the farthest panel = 550
set_input_delay  {*}$core -max 550 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay  {*}$core -min 0   [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay  {*}$fe   -max 550 [get_ports {scan_in[3]}]
set_input_delay  {*}$fe   -min 0   [get_ports {scan_in[3]}]
set_output_delay {*}$core -max 550 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core -min 0   [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$fe   -max 550 [get_ports {scan_out[3]}]
set_output_delay {*}$fe   -min 0   [get_ports {scan_out[3]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The raw resets are asynchronous and reach only reset synchronizers.
# Bound: top 909 from the die pin = 609 top wire + 300 inside the panel.
set_max_delay 300 -ignore_clock_latency -from [get_ports {rst_core_n rst_fe_n}]
# Asynchronous assertion has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_core_n rst_fe_n}]

# ----------------------------------------------------------------------------
# Crossings between clk_fe and clk_core
# ----------------------------------------------------------------------------

# Gray write pointer, the ingress words it qualifies and the write side's
# reset catch, into the core side. Bound at min(909, 2034) = 909, so pointer
# bits skew by less than one cycle of either clock.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_core]
# Gray read pointer, loss flag and the core side's reset catch, into the
# write side.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fe]
# The clocks have no phase relation, so no hold check into the core side.
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_core]
# Nor into the write side.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fe]
