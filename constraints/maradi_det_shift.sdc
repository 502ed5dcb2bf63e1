# ============================================================================
# maradi_det_shift.sdc : top-level constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives all three clock pins at 10 ns.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fe   -period 10000 [get_ports clk_fe]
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

# functional ports keep their functional budgets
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

# scan
set_input_delay  {*}$core -max 4000 [chain_ports scan_in  $core_chains]
set_input_delay  {*}$core -min 0    [chain_ports scan_in  $core_chains]
set_input_delay  {*}$fe   -max 4000 [chain_ports scan_in  $fe_chains]
set_input_delay  {*}$fe   -min 0    [chain_ports scan_in  $fe_chains]
set_input_delay  {*}$reg  -max 4000 [chain_ports scan_in  $reg_chains]
set_input_delay  {*}$reg  -min 0    [chain_ports scan_in  $reg_chains]
set_output_delay {*}$core -max 4000 [chain_ports scan_out $core_chains]
set_output_delay {*}$core -min 0    [chain_ports scan_out $core_chains]
set_output_delay {*}$fe   -max 4000 [chain_ports scan_out $fe_chains]
set_output_delay {*}$fe   -min 0    [chain_ports scan_out $fe_chains]
set_output_delay {*}$reg  -max 4000 [chain_ports scan_out $reg_chains]
set_output_delay {*}$reg  -min 0    [chain_ports scan_out $reg_chains]

# scan_en is live here and reaches flops and clock gates of all three domains
set_input_delay  {*}$core -max 4000 [get_ports scan_en]
set_input_delay  {*}$core -min 0    [get_ports scan_en]
set_input_delay  {*}$fe   -max 4000 [get_ports scan_en] -add_delay
set_input_delay  {*}$fe   -min 0    [get_ports scan_en] -add_delay
set_input_delay  {*}$reg  -max 4000 [get_ports scan_en] -add_delay
set_input_delay  {*}$reg  -min 0    [get_ports scan_en] -add_delay

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The raw resets are asynchronous and reach only reset synchronizers, in the
# top logic and in every panel. The functional bound of 909 is kept.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_core_n rst_fe_n rst_reg_n}]
# Asynchronous assertion has no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_core_n rst_fe_n rst_reg_n}]

# ----------------------------------------------------------------------------
# Crossings between clk_reg and clk_core
# ----------------------------------------------------------------------------

# Register port request and the shadow registers it qualifies, into the core
# side. The functional bound of 909 is kept for the capture cycle after
# shift.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Acknowledge and status, into the register side.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# The clocks have no phase relation, so no hold check into the core side.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Nor into the register side.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# scan_en is budgeted above against each domain's own edge. Where it reaches
# another domain's flip-flops it is no crossing, so the shift period bounds
# it in place of any crossing bound above. Within each domain its hold is
# checked, and between domains it has no hold relation.
set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks clk_core]
# scan_en into clk_fe: the shift period, as above
set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks clk_fe]
# scan_en into clk_reg: the shift period, as above
set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks clk_reg]
# scan_en into the panels' clk_fe side, launched on clk_core or clk_reg: no hold relation
set_false_path -hold -from [get_clocks {clk_core clk_reg}] -through [get_pins u_panel_*/scan_en] -to [get_clocks clk_fe]
# scan_en launched on clk_fe into the top logic: no hold relation between the clocks
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks {clk_core clk_reg}]
