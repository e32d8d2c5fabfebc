# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 rails on every row, then VDD and VSS straps alternating every half pitch on M6 and M7.
# Nothing is drawn on M2 to M5, which stay for signals.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width \
  -spacing [expr {$m6_strap_pitch / 2 - $m6_strap_width}] -pitch $m6_strap_pitch \
  -offset $m6_strap_offset -starts_with POWER
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width \
  -spacing [expr {$m7_strap_pitch / 2 - $m7_strap_width}] -pitch $m7_strap_pitch \
  -offset $m7_strap_offset -starts_with POWER

# Each M7 strap takes a via stack down to every rail it crosses. A rail that runs under an M6
# strap of its own net is shadowed by that strap, so it takes a single stack up into the strap
# instead. V6 cuts are drawn 78 nm apart, since the default array breaks the V6 spacing rule.
add_pdn_connect -grid core -layers {M1 M6} -max_rows 1 -max_columns 1
add_pdn_connect -grid core -layers {M1 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# MACRO GRID
# A stack from M7 to the macros' M4 rails would pass M6, and the grid builder then clears the M6
# straps over the macro, which cuts the mesh at every bank column. Short M5 straps over each macro
# take the M4 rails up to the M6 straps instead, so M6 runs the full width.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid macros -layer M5 -width $m5_macro_strap_width \
  -spacing [expr {$m5_macro_strap_pitch / 2 - $m5_macro_strap_width}] -pitch $m5_macro_strap_pitch \
  -offset $m5_macro_strap_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
