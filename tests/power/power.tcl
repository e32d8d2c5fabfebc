# LIBRARIES
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}

# DESIGN AND PARASITICS
# The routed netlist comes with its SPEF. The placed design has no extraction, so its wires are
# estimated from placement with the kit's layer RC.
if {$::env(POWER_SPEF) ne ""} {
  read_verilog $::env(POWER_NETLIST)
  link_design $::env(POWER_TOP)
  read_sdc $::env(POWER_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(POWER_SPEF)
} else {
  read_def $::env(POWER_DEF)
  read_sdc $::env(POWER_SDC)
  set_propagated_clock [all_clocks]
  source $::env(POWER_RC)
  estimate_parasitics -placement
}

# ACTIVITY AND POWER
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power -digits 6
