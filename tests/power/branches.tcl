source [file join [file dirname [info script]] power.tcl]

set scene [sta::cmd_scene]

# INSTANCE POWER
# Each cell gets the group that report_power puts it in: memories, then cells whose outputs
# are all clock, then cells with registers, then the rest.
foreach register [all_registers -cells] {
  set registers([get_full_name $register]) 1
}
set count 0
foreach inst [get_cells *] {
  set cell [sta::Instance_liberty_cell $inst]
  if {$cell eq "NULL"} {
    continue
  }
  set name [get_full_name $inst]
  set group clock
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    if {![sta::is_clock $pin]} {
      set group [expr {[info exists registers($name)] ? "sequential" : "combinational"}]
      break
    }
  }
  if {[get_property [get_lib_cells -of_objects $inst] is_memory]} {
    set group macro
  }
  puts "instance $name $group [sta::instance_power $inst $scene]"
  incr count
}

# CLOCK NETWORKS
# The walk goes on through every cell that passes the clock to its output (buffers, inverters,
# gates) and stops at every other pin that the clock reaches.
proc walk {net parent} {
  global scene seen
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set inst [get_cells -of_objects $pin]
    set name [get_full_name $inst]
    set clock_out ""
    foreach output [get_pins -of_objects $inst -filter "direction==output"] {
      if {[sta::is_clock $output]} {
        set clock_out $output
      }
    }
    if {$clock_out eq ""} {
      set port [sta::Pin_liberty_port $pin]
      puts "sink $name [get_property $pin lib_pin_name] $parent [sta::LibertyPort_capacitance $port $scene max]"
    } elseif {![info exists seen($name)]} {
      set seen($name) 1
      set load [get_nets -of_objects $clock_out]
      puts "clock $name $parent [sta::Net_capacitance $load $scene max]"
      walk $load $name
    }
  }
}

foreach port {clk hclk} {
  puts "port $port"
  walk [get_nets $port] $port
}

puts "end $count"
