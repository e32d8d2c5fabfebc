# LIBRARIES
# The timer keeps the units as instances, so their SPEF can be read under each of them. It needs
# no LEF, and the units are read as their routed netlist, not as their views.
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}

# DESIGN AND PARASITICS
read_verilog $::env(POWER_UNIT_NETLIST)
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# Each unit takes its own SPEF under its instance. The nets on a unit's pins are read again from
# the pair's SPEF, which holds their wires in the channels.
foreach unit $::env(POWER_UNITS) {
  read_spef -path $unit $::env(POWER_UNIT_SPEF)
}
read_spef $::env(POWER_SPEF)

# A driver with loads and no wire means that a SPEF missed its instance. Drivers without loads
# (spare and unused outputs) have no wire to read. A net through a unit's pin keeps the pair's
# wire only, so its pins inside the unit are listed as partly annotated.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partly]} {
  puts "no parasitic annotation report"
  exit 1
}
set loaded {}
foreach line [split [regsub {Found \d+ partially unannotated drivers.*} $annotation {}] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "unannotated driver $name not found"
    exit 1
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && $net ne "NULL"
      && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded $name
  }
}
puts "parasitics: $bare drivers without a wire, [llength $loaded] of them with loads; $partly partly annotated"
if {[llength $loaded]} {
  puts "drivers with loads and no wire: [lrange $loaded 0 9]"
  exit 1
}

# ACTIVITY AND POWER
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power -digits 6
