set load_from $::env(PNR_DIR)/gplace.odb
source flow/scripts/load.tcl

# REPAIR
# Every port gets a buffer of its own, as sign-off wants between a port and the logic.
# A level may ask the later repairs to keep them (the pair). In run 035 the repair had removed
# prim_data[23]'s, and hold repair then put the pin's first cell at its capture register 118 um
# away, so the pair's view lumped the wire into the pin and read hold 6.6 ps easier than flat
# timing. The repairs still put buffers of their own ahead of some ports, but near the pins. The
# settings stay with the design for the later stages.
if {[info exists keep_port_buffers] && $keep_port_buffers} {
  if {![info exists port_buffer_settings]} {
    flow_fail "keep_port_buffers is set but no repair settings keep them"
  }
  set_opt_config {*}$port_buffer_settings
}
buffer_ports

# The depth and primitive inputs meet flops clocked after the mean arrival that their delays
# count from, so their port buffers are delay cells, which carry the first part of the hold
# padding that those flops need.
set db [ord::get_db]
set swapped 0
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getIoType] ne "INPUT" || ![regexp $port_delay_pattern [$port getName]]} {
    continue
  }
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      $inst swapMaster [$db findMaster $port_delay_cell]
      incr swapped
    }
  }
}
puts "port buffers made delay cells: $swapped"
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
global_connect

# CHECKS
check_placement -verbose
check_macros
check_supplies
check_constraints $out_dir/reports/place_check_setup.rpt

# REPORTS
estimate_parasitics -placement
report_design_area
stage_reports place

write_stage place
