# ============================================================================
# pdn.tcl : power grid of the det_panel partition
# ============================================================================

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# The M5 straps run the full core height and are the supply pins, so the top
# reaches them anywhere along the panel by via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.096 -pitch 4.32 -offset 0.288
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Macros
# Their supply stripes are on M4 along the macro, crossed here by the M5 straps.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } { lappend macro_masters [[$inst getMaster] getName] }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $macro_masters] \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}
