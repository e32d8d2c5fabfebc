# SPARE GROUPS TURNED ON
# The form of free_spare_enables for timer sessions on a Verilog netlist. Each spare gate whose
# enable is on a TIEHI output is taken off that net in the timer's network only, since the timer
# passes no rising edge through a gate whose enable is a constant 1. PREFIX is the block's
# instance path in a top, with its trailing slash.
proc free_netlist_spare_enables {{prefix ""}} {
  set freed {}
  foreach gate [get_cells -quiet ${prefix}spare_*_gate] {
    set enable [get_pins -quiet [get_full_name $gate]/ENA]
    set net [get_nets -quiet -of_objects $enable]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {[string match TIEHI* [get_property [get_cells -of_objects $driver] ref_name]]} {
        disconnect_pin $net $enable
        lappend freed [get_full_name $gate]
        break
      }
    }
  }
  puts "spare gates: [llength $freed] turned on, enables left free [lsort $freed]"
  return $freed
}
