# ============================================================================
# maradi_det_func.sdc : top-level constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 909   [get_ports clk_core]
create_clock -name clk_fe   -period 2034  [get_ports clk_fe]
create_clock -name clk_reg  -period 10000 [get_ports clk_reg]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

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
# Every clk_fe register is inside a panel, where the mean arrival is not
# measured. Once the tree is built the budgets count from a panel's clk_fe
# pin, which the trunk reaches at the same time in all eight.
if {[llength $fe] == 2 && [info exists ::clock_tree_built] && $::clock_tree_built} {
    lappend fe -reference_pin [get_pins u_panel_4/clk_fe]
}
set reg  [at_mean_arrival clk_reg]

# ingress
set_input_delay  {*}$fe -max 920 [get_ports {ing_data* ing_valid* ing_first* ing_batch*}]
set_input_delay  {*}$fe -min 0   [get_ports {ing_data* ing_valid* ing_first* ing_batch*}]
set_output_delay {*}$fe -max 920 [get_ports ing_ready*]
set_output_delay {*}$fe -min 0   [get_ports ing_ready*]

# decoder links
set dec_inputs  [get_ports {dec_prior_data* dec_prior_valid dec_prior_first dec_prior_tag* dec_llr_ready}]
set dec_outputs [get_ports {dec_prior_ready dec_llr_data* dec_llr_valid dec_llr_first dec_llr_tag*}]
set_input_delay  {*}$core -max 410 $dec_inputs
set_input_delay  {*}$core -min 0   $dec_inputs
set_output_delay {*}$core -max 365 $dec_outputs
set_output_delay {*}$core -min 0   $dec_outputs

# register port
set_input_delay  {*}$reg -max 5000 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay  {*}$reg -min 0    [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$reg -max 5000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg -min 0    [get_ports {reg_ack reg_rdata*}]

# scan chains by clock: panel p owns 4p to 4p+3 with 4p+3 on clk_fe, the top
# logic owns 32 and 33 on clk_core and 34 on clk_reg
set core_chains {0 1 2 4 5 6 8 9 10 12 13 14 16 17 18 20 21 22 24 25 26 28 29 30 32 33}
set fe_chains   {3 7 11 15 19 23 27 31}
set reg_chains  {34}
proc chain_ports {name chains} {
    get_ports [lmap chain $chains { format {%s[%d]} $name $chain }]
}

# scan ports: a nominal 100 in functional mode, where scan_en holds them idle
set_input_delay  {*}$core -max 100 [chain_ports scan_in  $core_chains]
set_input_delay  {*}$core -min 0   [chain_ports scan_in  $core_chains]
set_input_delay  {*}$fe   -max 100 [chain_ports scan_in  $fe_chains]
set_input_delay  {*}$fe   -min 0   [chain_ports scan_in  $fe_chains]
set_input_delay  {*}$reg  -max 100 [chain_ports scan_in  $reg_chains]
set_input_delay  {*}$reg  -min 0   [chain_ports scan_in  $reg_chains]
set_output_delay {*}$core -max 100 [chain_ports scan_out $core_chains]
set_output_delay {*}$core -min 0   [chain_ports scan_out $core_chains]
set_output_delay {*}$fe   -max 100 [chain_ports scan_out $fe_chains]
set_output_delay {*}$fe   -min 0   [chain_ports scan_out $fe_chains]
set_output_delay {*}$reg  -max 100 [chain_ports scan_out $reg_chains]
set_output_delay {*}$reg  -min 0   [chain_ports scan_out $reg_chains]

# With scan_en held at 0 no scan_in value is sampled and no scan_out value is
# read, so the chain ends carry no timed data in this mode. They run up to
# 700 um to the west edge and are timed with their 4 ns budget in shift.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The raw resets are asynchronous and reach only reset synchronizers, in the
# top logic and in every panel. One clk_core cycle keeps their arrival at all
# synchronizers within one cycle of each other.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_core_n rst_fe_n rst_reg_n}]
# Asynchronous assertion has no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_core_n rst_fe_n rst_reg_n}]

# ----------------------------------------------------------------------------
# Crossings between clk_reg and clk_core
# ----------------------------------------------------------------------------

# Register port request and the shadow registers it qualifies, into the core
# side. Bound at min(909, 10000) = 909, under the two synchronizer cycles of
# the handshake.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Acknowledge and status, into the register side.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# The clocks have no phase relation, so no hold check into the core side.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Nor into the register side.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
