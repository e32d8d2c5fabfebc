set clock_tree_built 1
set load_from $::env(METAL_BASE_DIR)/final.odb
source flow/scripts/load.tcl
source flow/scripts/spare_gates.tcl
source flow/metal/common.tcl
set block [ord::get_db_block]
file mkdir $out_dir/reports

# BASE TIMING
# The base's own extraction, so that the scan links are judged on the released wires. No gate is
# on in a released base, but a base that carries an earlier change may have some.
foreach corner [dict keys $corners] {
  read_spef -corner $corner $::env(METAL_BASE_DIR)/final.spef
}
free_spare_enables
set fast_corner [lindex [dict keys $corners] end]

# PATCH
set patch_path $::env(METAL_PATCH)
if {![file readable $patch_path]} {
  flow_fail "patch $patch_path not readable"
}
set kinds {}
foreach {master count} $spare_kinds {
  regexp {^([A-Za-z0-9]+)_} $master -> kind
  if {![string match TIEHI* $kind]} {
    dict set kinds $kind $master
  }
}
regexp {^([A-Za-z0-9]+)_} $spare_flop -> flop_kind
regexp {^([A-Za-z0-9]+)_} $spare_tie -> tie_kind
set clock_names [dict keys $scan_clock_chains]
set db [ord::get_db]

set cells {}
set order {}
set pins {}
set drives {}
set file [open $patch_path]
set number 0
while {[gets $file line] >= 0} {
  incr number
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  set where "$patch_path:$number"
  if {[lindex $words 0] eq "cell"} {
    lassign $words - name kind
    if {![regexp {^[A-Za-z][A-Za-z0-9_]*$} $name] || [dict exists $cells $name]} {
      flow_fail "$where: cell name '$name' is not a new word"
    }
    if {![dict exists $kinds $kind]} {
      flow_fail "$where: '$kind' is no spare kind ([dict keys $kinds])"
    }
    set options {}
    foreach word [lrange $words 3 end] {
      if {![regexp {^(clock|register)=(\S+)$} $word -> key value]} {
        flow_fail "$where: unparsed option '$word'"
      }
      dict set options $key $value
    }
    if {$kind eq $flop_kind} {
      if {![dict exists $options clock] || ![dict exists $options register]} {
        flow_fail "$where: flop $name needs clock= and register="
      }
      if {[dict get $options clock] ni $clock_names} {
        flow_fail "$where: clock [dict get $options clock] is none of $clock_names"
      }
    } elseif {[dict size $options] > 0} {
      flow_fail "$where: only a flop takes clock= and register="
    }
    dict set cells $name [dict merge {clock "" register ""} $options [list kind $kind master [dict get $kinds $kind]]]
    lappend order $name
  } elseif {[lindex $words 0] eq "drive" && [llength $words] == 3} {
    lassign $words - target net
    set slash [string last / $target]
    set inst [$block findInst [string range $target 0 [expr {$slash - 1}]]]
    if {$slash < 1 || $inst eq "NULL"} {
      flow_fail "$where: no base instance in '$target'"
    }
    set iterm [$inst findITerm [string range $target [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      flow_fail "$where: '$target' is no input pin"
    }
    lappend drives [list $iterm $net $where]
  } elseif {[llength $words] == 2 && [regexp {^([A-Za-z][A-Za-z0-9_]*)\.(\w+)$} [lindex $words 0] -> name pin]} {
    if {![dict exists $cells $name]} {
      flow_fail "$where: pin of '$name', which no cell line names before it"
    }
    if {[dict exists $pins $name $pin]} {
      flow_fail "$where: $name.$pin is listed twice"
    }
    if {[dict get $cells $name kind] eq $flop_kind && $pin in {CLK SE SI}} {
      flow_fail "$where: $name.$pin belongs to the stage"
    }
    set mterm [[$db findMaster [dict get $cells $name master]] findMTerm $pin]
    if {$mterm eq "NULL" || [$mterm getSigType] ne "SIGNAL"} {
      flow_fail "$where: [dict get $cells $name kind] has no pin $pin"
    }
    dict set pins $name $pin [lindex $words 1]
  } else {
    flow_fail "$where: unparsed line '$line'"
  }
}
close $file
if {[llength $order] == 0} {
  flow_fail "$patch_path names no cell"
}
puts "metal: patch $patch_path, [llength $order] cells, [llength $drives] moved base pins"

# NETS OF THE PATCH
# base:NAME must exist; any other name becomes eco_NAME, which must not, and has one driver.
proc patch_net {word where} {
  set block [ord::get_db_block]
  if {[regexp {^base:(.+)$} $word -> name]} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      flow_fail "$where: no base net $name"
    }
    if {[$net isSpecial]} {
      flow_fail "$where: $name is a supply net"
    }
    return [list base $name]
  }
  if {[$block findNet eco_$word] ne "NULL"} {
    flow_fail "$where: eco_$word is a net of the base already"
  }
  return [list new eco_$word]
}

set drivers {}
set readers {}
foreach name $order {
  set master [$db findMaster [dict get $cells $name master]]
  dict for {pin word} [expr {[dict exists $pins $name] ? [dict get $pins $name] : {}}] {
    lassign [patch_net $word "$name.$pin"] type net
    set output [expr {[[$master findMTerm $pin] getIoType] eq "OUTPUT"}]
    if {$output && $type eq "base"} {
      flow_fail "$name.$pin would drive base net $net, which has a driver"
    }
    if {$output} {
      if {[dict exists $drivers $net]} {
        flow_fail "$net has two drivers, [dict get $drivers $net] and $name.$pin"
      }
      dict set drivers $net $name.$pin
    } else {
      dict lappend readers $net $name.$pin
    }
  }
}
foreach drive $drives {
  lassign $drive iterm word where
  lassign [patch_net $word $where] type net
  lappend readers_base($net) $iterm
}
foreach net [concat [dict keys $readers] [array names readers_base]] {
  if {[string match eco_* $net] && ![dict exists $drivers $net]} {
    flow_fail "new net $net has no driver in the patch"
  }
}

# SPARES
# Free spares by kind: every input on the cluster's tie and every output open.
set plan [read_plan $::env(METAL_BASE_DIR)/reports/spares.tsv]
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(c\d+)_([A-Za-z0-9]+)_(\d+)$} [$inst getName] -> cluster kind]} {
    continue
  }
  set ok 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      if {$net eq "NULL" || [$net getName] ne "spare_${cluster}_zero"} {
        set ok 0
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      set ok 0
    }
  }
  if {$ok} {
    dict set free [$inst getName] [list $cluster $kind]
  }
}
puts "metal: [dict size $free] free spares in [dict size $plan] clusters"

set used {}
set cell_inst {}

# Takes the free spare of a kind whose summed distance to the points is least.
proc take_spare {kind points clock use} {
  global free plan used
  set best ""
  set best_cost inf
  foreach name [lsort [dict keys $free]] {
    lassign [dict get $free $name] cluster spare_kind
    if {$spare_kind ne $kind || ($clock ne "" && [dict get $plan $cluster clock] ne $clock)} {
      continue
    }
    lassign [inst_centre [[ord::get_db_block] findInst $name]] x y
    set cost 0
    foreach point $points {
      set cost [expr {$cost + abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    }
    if {$cost < $best_cost} {
      set best $name
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    flow_fail "no free $kind spare[expr {$clock ne "" ? " on $clock" : ""}] left for $use"
  }
  set cluster [lindex [dict get $free $best] 0]
  dict unset free $best
  set distance [expr {[ord::dbu_to_microns $best_cost]}]
  dict set used $best [list $use $kind $cluster $distance]
  puts [format "metal: %-24s %-28s %-8s %s %8.2f um" $use $best $kind $cluster $distance]
  return $best
}

# PORT BUFFERS
# A base input port without a load has no port buffer yet, so one is taken here nearest its pin,
# and the patch reads the buffer.
set port_nets {}
foreach net [lsort -unique [concat [dict keys $readers] [array names readers_base]]] {
  set base_net [$block findNet $net]
  if {$base_net eq "NULL" || [$base_net getBTermCount] == 0 || [$base_net getITermCount] > 0} {
    continue
  }
  set bterm [lindex [$base_net getBTerms] 0]
  set buffer [take_spare BUFx2 [list [box_centre [$bterm getBBox]]] "" "port $net"]
  set buffered eco_port_[regsub -all {[^A-Za-z0-9_]} [regsub -all {\[(\d+)\]} $net {_\1}] _]
  dict set port_nets $net [list $buffer $buffered]
}

# CHOICE
# Each cell takes the free spare nearest the pins that it connects: on every net the pin nearest
# the candidate, which is where the router will join it, among the base pins of the net, the base
# pins moved onto it and the spares already chosen on it. Counting every pin of a shared new net
# instead pulled a gate on a critical base net 180 um towards the other loads of the hold term. Cells that drive a moved base pin go
# first, so that each stands by the register or gate that it feeds, then those with the most known
# pins.
proc net_points {net} {
  global port_nets readers_base cell_inst pins
  set block [ord::get_db_block]
  set points {}
  if {[dict exists $port_nets $net]} {
    return [list [inst_centre [$block findInst [lindex [dict get $port_nets $net] 0]]]]
  }
  set base_net [$block findNet $net]
  if {$base_net ne "NULL"} {
    foreach iterm [$base_net getITerms] {
      lappend points [box_centre [$iterm getBBox]]
    }
    foreach bterm [$base_net getBTerms] {
      lappend points [box_centre [$bterm getBBox]]
    }
    return [list nearest $points]
  }
  if {[info exists readers_base($net)]} {
    foreach iterm $readers_base($net) {
      lappend points [box_centre [$iterm getBBox]]
    }
  }
  dict for {name inst} $cell_inst {
    foreach word [dict values [dict get $pins $name]] {
      if {[net_of_word $word] eq $net} {
        lappend points [inst_centre [$block findInst $inst]]
        break
      }
    }
  }
  if {[llength $points] == 0} {
    return {}
  }
  return [list nearest $points]
}

proc net_of_word {word} {
  if {[regexp {^base:(.+)$} $word -> name]} {
    return $name
  }
  return eco_$word
}

set waiting $order
while {[llength $waiting] > 0} {
  set pick ""
  set pick_count 0
  foreach name $waiting {
    set count 0
    set master [$db findMaster [dict get $cells $name master]]
    dict for {pin word} [expr {[dict exists $pins $name] ? [dict get $pins $name] : {}}] {
      set net [net_of_word $word]
      if {[[$master findMTerm $pin] getIoType] eq "OUTPUT" && [info exists readers_base($net)]} {
        incr count 1000
      }
      set points [net_points $net]
      if {[lindex $points 0] eq "nearest" || [llength $points] > 0} {
        incr count
      }
    }
    if {$count > $pick_count} {
      set pick $name
      set pick_count $count
    }
  }
  if {$pick eq ""} {
    flow_fail "cells [join $waiting {, }] connect no base pin or chosen cell"
  }
  set kind [dict get $cells $pick kind]
  set clock [dict get $cells $pick clock]

  # Nearest pin of a base net is measured from every candidate, so the candidates are scored here.
  set best ""
  set best_cost inf
  foreach spare [lsort [dict keys $free]] {
    lassign [dict get $free $spare] cluster spare_kind
    if {$spare_kind ne $kind || ($clock ne "" && [dict get $plan $cluster clock] ne $clock)} {
      continue
    }
    lassign [inst_centre [$block findInst $spare]] x y
    set cost 0
    dict for {pin word} [dict get $pins $pick] {
      set points [net_points [net_of_word $word]]
      if {[lindex $points 0] eq "nearest"} {
        set points [list [nearest_point $x $y [lindex $points 1]]]
      }
      foreach point $points {
        set cost [expr {$cost + abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      }
    }
    if {$cost < $best_cost} {
      set best $spare
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    flow_fail "no free $kind spare[expr {$clock ne "" ? " on $clock" : ""}] left for $pick"
  }
  set cluster [lindex [dict get $free $best] 0]
  dict unset free $best
  dict set used $best [list $pick $kind $cluster [ord::dbu_to_microns $best_cost]]
  dict set cell_inst $pick $best
  puts [format "metal: %-24s %-28s %-8s %s %8.2f um" $pick $best $kind $cluster [ord::dbu_to_microns $best_cost]]
  set waiting [lsearch -all -inline -exact -not $waiting $pick]
}

# CONNECT
# Spares and tie nets are dont_touch, which is lifted while the pins move.
set changed {}
set created {}
proc move_pin {iterm net_name} {
  global changed created
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set changed [$old getName] 1
    $old setDoNotTouch 0
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    dict set created $net_name 1
  }
  $iterm connect $net
  dict set changed $net_name 1
}

dict for {net entry} $port_nets {
  lassign $entry buffer buffered
  set inst [$block findInst $buffer]
  move_pin [$inst findITerm A] $net
  move_pin [$inst findITerm Y] $buffered
}
proc patch_target {net} {
  global port_nets
  if {[dict exists $port_nets $net]} {
    return [lindex [dict get $port_nets $net] 1]
  }
  return $net
}
foreach name $order {
  set inst [$block findInst [dict get $cell_inst $name]]
  dict for {pin word} [dict get $pins $name] {
    move_pin [$inst findITerm $pin] [patch_target [net_of_word $word]]
  }
}
foreach net [array names readers_base] {
  foreach iterm $readers_base($net) {
    move_pin $iterm [patch_target $net]
  }
}

# LARGE FANOUT
# The stage's own estimate of each new net: its pins' load and a wire as long as a spanning tree
# of the pins, checked with the flow's margin against the slew and capacitance limits. Where it
# is over, the farther half of the loads moves behind a spare BUFx2 at their centre.
set wire_capacitance [wire_capacitance_per_um $platform_dir/setRC.tcl]
set fanout_buffers {}
foreach net_name [lsort [dict keys $created]] {
  set net [$block findNet $net_name]
  lassign [net_estimate $net $wire_capacitance] slew_share capacitance_share length
  if {$slew_share <= 100 - $slew_margin && $capacitance_share <= 100 - $capacitance_margin} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  # A single load takes the buffer between it and the driver.
  lassign [box_centre [$driver getBBox]] dx dy
  set far {}
  foreach iterm $loads {
    lassign [box_centre [$iterm getBBox]] x y
    lappend far [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm]
  }
  set far [lrange [lsort -real -decreasing -index 0 $far] 0 [expr {max(0, [llength $far] / 2 - 1)}]]
  set points {}
  foreach entry $far {
    lappend points [box_centre [[lindex $entry 1] getBBox]]
  }
  if {[llength $loads] == 1} {
    lappend points [list $dx $dy]
  }
  set buffer [take_spare BUFx2 $points "" "fanout $net_name"]
  set inst [$block findInst $buffer]
  move_pin [$inst findITerm A] $net_name
  move_pin [$inst findITerm Y] ${net_name}_far
  foreach entry $far {
    move_pin [lindex $entry 1] ${net_name}_far
  }
  dict set created ${net_name}_far 1
  foreach part [list $net_name ${net_name}_far] {
    lassign [net_estimate [$block findNet $part] $wire_capacitance] part_slew part_capacitance part_length
    puts [format "metal: %s then at %.0f%% of its slew and %.0f%% of its capacitance limit (%.1f um)" \
      $part $part_slew $part_capacitance $part_length]
  }
  lappend fanout_buffers [list $net_name $buffer [llength $far] $slew_share $capacitance_share $length]
  puts [format "metal: %s estimated at %.0f%% of its slew and %.0f%% of its capacitance limit (%.1f um),\
    %d loads behind %s" $net_name $slew_share $capacitance_share $length [llength $far] $buffer]
}

# SCAN CHAINS
# Each used flop breaks a link A -> B of a chain of its clock: A's net now ends at the spare's SI
# and the spare's QN goes to B's SI. The link is the nearest one whose hold at FF, estimated from
# the clock arrivals on both sides, keeps the margin. The in side keeps the link's own data path
# to a new capture flop, the out side is a direct QN to SI hop like the chain's unbuffered links.
# Where no link nearby keeps both, the nearest takes a spare buffer on the side that misses.
set chains [trace_chains $::env(METAL_BASE_DIR)/reports/scan_chains.tsv]
set flops {}
foreach name $order {
  if {[dict get $cells $name kind] eq $flop_kind} {
    dict set flops [dict get $cell_inst $name] [dict get $cells $name clock]
  }
}
set scan_links {}
set scan_reach 40
dict for {spare clock} $flops {
  set inst [$block findInst $spare]
  lassign [inst_centre $inst] sx sy
  lassign [clock_arrival $inst $fast_corner] spare_early spare_late

  # Nearest links of the clock, their SI nets held to the lower layers
  set candidates {}
  dict for {chain entry} $chains {
    lassign $entry chain_clock links
    if {$chain_clock ne $clock} {
      continue
    }
    foreach link $links {
      lassign $link from to
      lassign [inst_centre [$block findInst $from]] ax ay
      lassign [inst_centre [$block findInst $to]] bx by
      lappend candidates [list [expr {abs($sx - $ax) + abs($sy - $ay) + abs($sx - $bx) + abs($sy - $by)}] $chain $from $to]
    }
  }
  set candidates [lrange [lsort -integer -index 0 $candidates] 0 [expr {$scan_reach - 1}]]
  set direct {}
  set judged {}
  foreach candidate $candidates {
    lassign $candidate distance chain from to
    set si [[$block findInst $to] findITerm SI]
    if {[high_wiring [$si getNet]] ne ""} {
      continue
    }
    lassign [clock_arrival [$block findInst $from] $fast_corner] from_early from_late
    lassign [clock_arrival [$block findInst $to] $fast_corner] to_early to_late
    set hold [pin_hold_slack $si $fast_corner]
    lappend judged [list $distance $chain $from $to $from_early $to_late $hold]
    set driver [net_driver [$si getNet]]
    if {$driver ne "" && [[$driver getInst] getName] eq $from} {
      lappend direct [expr {$hold - $from_early + $to_late}]
    }
  }
  if {[llength $judged] == 0} {
    flow_fail "no chain link of $clock near $spare without wiring on V5 or above"
  }
  set hop [expr {[llength $direct] > 0 ? [tcl::mathfunc::min {*}$direct] : 0.0}]
  set choice ""
  foreach entry $judged {
    lassign $entry distance chain from to from_early to_late hold
    set slack_in [expr {$hold + $to_late - $spare_late}]
    set slack_out [expr {$hop + $spare_early - $to_late}]
    if {$slack_in >= $hold_margin && $slack_out >= $hold_margin} {
      set choice [list $entry $slack_in $slack_out]
      break
    }
  }
  set reason "arrivals keep hold"
  if {$choice eq ""} {
    set entry [lindex $judged 0]
    lassign $entry distance chain from to from_early to_late hold
    set choice [list $entry [expr {$hold + $to_late - $spare_late}] [expr {$hop + $spare_early - $to_late}]]
    set reason "no link within $scan_reach keeps hold"
  }
  lassign $choice entry slack_in slack_out
  lassign $entry distance chain from to from_early to_late hold
  set to_si [[$block findInst $to] findITerm SI]
  set link_net [[$to_si getNet] getName]

  # In side, with a buffer in front of the spare's SI where the estimate misses
  set in_buffer -
  if {$slack_in < $hold_margin} {
    set in_buffer [take_spare BUFx2 [list [list $sx $sy]] "" "scan in $spare"]
    set buffer [$block findInst $in_buffer]
    move_pin [$buffer findITerm A] $link_net
    move_pin [$buffer findITerm Y] eco_scan_${spare}_in
    move_pin [$inst findITerm SI] eco_scan_${spare}_in
  } else {
    move_pin [$inst findITerm SI] $link_net
  }

  # Out side: B's SI joins the spare's QN net, or a new one when the patch leaves QN open
  set qn [$inst findITerm QN]
  if {[$qn getNet] eq "NULL"} {
    move_pin $qn eco_scan_$spare
  }
  set out_net [[$qn getNet] getName]
  set out_buffer -
  if {$slack_out < $hold_margin} {
    set out_buffer [take_spare BUFx2 [list [box_centre [$to_si getBBox]]] "" "scan out $spare"]
    set buffer [$block findInst $out_buffer]
    move_pin [$buffer findITerm A] $out_net
    move_pin [$buffer findITerm Y] eco_scan_${spare}_out
    move_pin $to_si eco_scan_${spare}_out
  } else {
    move_pin $to_si $out_net
  }

  # Scan enable from the nearest flop whose SE net stays below V5
  set enable [nearest_scan_enable $sx $sy]
  move_pin [$inst findITerm SE] [$enable getName]
  lappend scan_links [list $spare $clock $chain $from $to [format %.2f [ord::dbu_to_microns $distance]] \
    $from_early $to_late $spare_early $spare_late [format %.1f $hold] [format %.1f $slack_in] [format %.1f $slack_out] \
    $in_buffer $out_buffer [$enable getName] $reason]
  puts [format "metal: %s joins chain %s between %s and %s (%.1f um), hold estimate in %.1f ps, out %.1f ps, %s" \
    $spare $chain $from $to [ord::dbu_to_microns $distance] $slack_in $slack_out $reason]
}

# HOLD
# The registers that the patch feeds, spare flops and moved D pins alike, are held to the flow's
# hold margin at the fast corner. New nets have no wire yet, so the estimate errs short. A miss
# takes a spare BUFx2 nearest the D pin, in front of it, up to three in a row. This runs before the
# groups are turned on, while the spare gates still pass the clock through their free test enable.
set hold_buffers {}
set endpoints {}
dict for {spare clock} $flops {
  lappend endpoints [[$block findInst $spare] findITerm D]
}
foreach net [array names readers_base] {
  foreach iterm $readers_base($net) {
    if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] isSequential]} {
      lappend endpoints $iterm
    }
  }
}
foreach iterm $endpoints {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set before [pin_hold_slack $iterm $fast_corner]
  set slack $before
  set added {}
  while {$slack < $hold_margin && [llength $added] < 3} {
    set buffer [take_spare BUFx2 [list [box_centre [$iterm getBBox]]] "" "hold $name"]
    set inst [$block findInst $buffer]
    set upstream [[$iterm getNet] getName]
    set delayed eco_hold_[regsub -all {[^A-Za-z0-9_]} $name _]_[llength $added]
    move_pin [$inst findITerm A] $upstream
    move_pin [$inst findITerm Y] $delayed
    move_pin $iterm $delayed
    dict set created $delayed 1
    lappend added $buffer
    set slack [pin_hold_slack $iterm $fast_corner]
  }
  if {[llength $added] > 0} {
    lappend hold_buffers [list $name [format %.1f $before] [format %.1f $slack] $added]
    puts [format "metal: hold at %s %.1f ps, %.1f ps behind %s" $name $before $slack [join $added {, }]]
  }
  if {$slack < $hold_margin} {
    flow_fail [format "hold at %s is %.1f ps after three spare buffers, under the %s ps margin" $name $slack $hold_margin]
  }
}

# GROUPS
# A group whose flop is used is turned on: its gate's enable moves from the anchor's tie to a new
# net driven by the anchor's TIEHI.
set groups {}
dict for {spare clock} $flops {
  regexp {^spare_(c\d+)_} $spare -> cluster
  dict set groups [dict get $plan $cluster gate] 1
}
set groups_on {}
foreach anchor [lsort [dict keys $groups]] {
  set gate [$block findInst spare_${anchor}_gate]
  set tiehi [$block findInst spare_${anchor}_TIEHIx1_0]
  if {$gate eq "NULL" || $tiehi eq "NULL"} {
    flow_fail "group $anchor has no gate or no TIEHI"
  }
  set enable [$gate findITerm ENA]
  set high [$tiehi findITerm H]
  if {[$enable getNet] eq "NULL" || [[$enable getNet] getName] ne "spare_${anchor}_zero" || [$high getNet] ne "NULL"} {
    flow_fail "group $anchor: its gate's enable is not on spare_${anchor}_zero or its TIEHI is in use"
  }
  dict set used spare_${anchor}_gate [list "group $anchor" ICGx1 $anchor 0.0]
  dict set used spare_${anchor}_TIEHIx1_0 [list "group $anchor" TIEHIx1 $anchor 0.0]
  move_pin $high eco_enable_$anchor
  move_pin $enable eco_enable_$anchor
  lappend groups_on [list $anchor spare_${anchor}_gate spare_${anchor}_TIEHIx1_0 eco_enable_$anchor]
  puts "metal: group $anchor turned on"
}

# HELD MASKS
# A changed net is routed again on M5 and below, so none may have wiring on V5 or above now.
set high {}
foreach name [lsort [dict keys $changed]] {
  set layers [high_wiring [$block findNet $name]]
  if {$layers ne ""} {
    lappend high "$name ($layers)"
  }
}
if {[llength $high] > 0} {
  flow_fail "changed nets with wiring on V5 or above, which the change must hold: [join $high {, }];\
    the patch must take these signals from another net"
}

# REPORTS
set table [open $out_dir/reports/spares_used.tsv w]
puts $table "patch_cell\tinstance\tkind\tcluster\tdistance_um"
dict for {inst entry} $used {
  lassign $entry use kind cluster distance
  puts $table [join [list $use $inst $kind $cluster [format %.2f $distance]] "\t"]
}
close $table

set table [open $out_dir/reports/groups_on.tsv w]
puts $table "anchor\tgate\ttiehi\tenable_net"
foreach entry $groups_on {
  puts $table [join $entry "\t"]
}
close $table

set table [open $out_dir/reports/scan_links.tsv w]
puts $table [join {spare clock chain from to distance_um from_early_ps to_late_ps spare_early_ps spare_late_ps
  link_hold_ps hold_in_ps hold_out_ps buffer_in buffer_out scan_enable reason} \t]
foreach entry $scan_links {
  puts $table [join $entry "\t"]
}
close $table

set table [open $out_dir/reports/fanout_buffers.tsv w]
puts $table "net\tbuffer\tloads_moved\tslew_pct\tcapacitance_pct\tlength_um"
foreach entry $fanout_buffers {
  puts $table [join $entry "\t"]
}
close $table

set table [open $out_dir/reports/hold_buffers.tsv w]
puts $table "pin\thold_before_ps\thold_after_ps\tbuffers"
foreach entry $hold_buffers {
  lassign $entry pin before after added
  puts $table [join [list $pin $before $after [join $added ,]] "\t"]
}
close $table

set table [open $out_dir/reports/registers.txt w]
foreach name $order {
  if {[dict get $cells $name kind] eq $flop_kind} {
    puts $table "[dict get $cell_inst $name]=[dict get $cells $name register]"
  }
}
close $table

# WIRES
# Every changed net loses its wires and is routed again; the rest stay as they are.
set list [open $out_dir/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $list $name
}
close $list
puts "metal: [dict size $changed] nets to route, [dict size $created] of them new"

foreach inst [dict keys $used] {
  set inst [$block findInst $inst]
  if {[[$inst getMaster] getName] ni [list $spare_flop $spare_gate]} {
    $inst setDoNotTouch 1
  }
}
foreach cluster [dict keys $plan] {
  [$block findNet spare_${cluster}_zero] setDoNotTouch 1
}

write_def $out_dir/edit.def
write_verilog $out_dir/edit.v
