# ============================================================================
# det_panel_shift.sdc : panel constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives both clock pins at 10 ns.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fe   -period 10000 [get_ports clk_fe]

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

# functional ports keep their functional budgets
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

# scan: top budget 4000 + 450 top wire to the farthest panel = 4450
set_input_delay  {*}$core -max 4450 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay  {*}$core -min 0    [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay  {*}$fe   -max 4450 [get_ports {scan_in[3]}]
set_input_delay  {*}$fe   -min 0    [get_ports {scan_in[3]}]
set_output_delay {*}$core -max 4450 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core -min 0    [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$fe   -max 4450 [get_ports {scan_out[3]}]
set_output_delay {*}$fe   -min 0    [get_ports {scan_out[3]}]

# scan_en is live here and reaches flops and clock gates of both domains
set_input_delay  {*}$core -max 4450 [get_ports scan_en]
set_input_delay  {*}$core -min 0    [get_ports scan_en]
set_input_delay  {*}$fe   -max 4450 [get_ports scan_en] -add_delay
set_input_delay  {*}$fe   -min 0    [get_ports scan_en] -add_delay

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
# reset catch, into the core side. The functional bound of 909 is kept for
# the capture cycle after shift.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_core]
# Gray read pointer, loss flag and the core side's reset catch, into the
# write side.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fe]
# The clocks have no phase relation, so no hold check into the core side.
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_core]
# Nor into the write side.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fe]

# scan_en is budgeted above against each domain's own edge. Where it reaches
# the other domain's flip-flops it is no crossing, so the shift period bounds
# it in place of the crossing bound above. Hold between the domains stays
# unchecked by the false paths above, and within each domain it is checked.
set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks clk_core]
# scan_en into clk_fe: the shift period, as above
set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks clk_fe]
