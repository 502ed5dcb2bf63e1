# ============================================================================
# pdn.tcl : power grid of the maradi_det top level
# ============================================================================

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# M8 and M9 carry the supply along and across the row. The via arrays of a
# stack above M6 need a wider cut pitch than pdngen's default to meet the
# deck's via spacing (V6 at 0.078 um, V8 at 0.114 um).
# M8 straps are 0.6 um wide, so that the M6 and M7 pads of each stack stay
# under the deck's 0.64 um bound on M6, and come three times as often as
# 1.6 um straps would, for the same cuts and M6 tracks. IR analysis feeds
# each of a panel's M5 pins at the panels' middle (99.36 um), and the via
# stacks next to that point carry the pin's current, so its drop is mostly
# theirs. A pair of straps is centred on the middle, 0.25 um from either
# rail's feed point, and the pairs come every 3.6 um, so that the next
# stack of each rail lies 3.6 um further along the pin and takes its share.
# In run 21 a VSS strap 1.33 um from the feed points read 3.28% of static
# drop on VSS, and the centred pair every 7.2 um 2.51%, against 2.5%. M9
# takes the widest strap that the layer allows (2 um) at a quarter of the
# bump pitch, so that each bump's pad lies over three straps of its rail.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.096 -pitch 4.32 -offset 0.288
add_pdn_stripe -grid core -layer M8 -width 0.6   -spacing 0.5   -pitch 3.6  -offset 1.07
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.125 -pitch 6.25 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Panels
# Their supply pins are the M5 straps, reached from M8 by via stacks.
define_pdn_grid -name panels -voltage_domains CORE -macro -cells det_panel -orient {R0 MY} \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid panels -layers {M5 M8} -cut_pitch {0.078 0.078}
