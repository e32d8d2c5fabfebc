# Timing, worst paths by start and end point, and the summary figures of a stage.
proc stage_reports {stage} {
  global out_dir slow_corner timing_report_paths scan_enable
  set report $out_dir/reports/${stage}_timing.rpt
  report_tns -digits 1 > $report
  report_wns -digits 1 >> $report
  report_worst_slack -max -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_checks -path_delay max -corner $slow_corner -group_path_count 5 -endpoint_path_count 1 \
    -fields {input_pins slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -format end -group_path_count 10 >> $report

  # The worst paths by start and end point, for the RTL owners.
  set table [open $out_dir/reports/${stage}_worst_paths.tsv w]
  puts $table "slack_ps\tstages\tstartpoint\tendpoint"
  foreach path [find_timing_paths -path_delay max -corner $slow_corner \
      -group_path_count $timing_report_paths -sort_by_slack] {
    puts $table [join [list [format %.1f [get_property $path slack]] \
      [expr {[llength [get_property $path points]] / 2}] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] "\t"]
  }
  close $table

  set cells 0
  set slvt_cells 0
  set cell_area 0
  set macro_area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr slvt_cells
      }
      set cell_area [expr {$cell_area + $area}]
    }
  }
  # The scan enable tree as the repairs left it: buffers and the largest fanout of any of its nets.
  set tree_buffers 0
  set tree_fanout 0
  set nets [list [[[ord::get_db_block] findBTerm $scan_enable] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|HB|INV)} [$master getName]]} {
        incr tree_buffers
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set tree_fanout [expr {max($tree_fanout, $loads)}]
  }

  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  set summary [open $out_dir/reports/${stage}_summary.txt w]
  puts $summary "cells $cells"
  puts $summary "slvt_share_pct [format %.1f [expr {100.0 * $slvt_cells / $cells}]]"
  puts $summary "cell_area_um2 [format %.0f $cell_area]"
  puts $summary "macro_area_um2 [format %.0f $macro_area]"
  puts $summary "core_area_um2 [format %.0f $core_area]"
  puts $summary "scan_enable_buffers $tree_buffers"
  puts $summary "scan_enable_max_fanout $tree_fanout"
  foreach {name delay} {setup max hold min} {
    set worst [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    puts $summary "${name}_worst_slack_ps [format %.1f [get_property $worst slack]]"
    utl::redirectStringBegin
    report_tns -$delay -digits 1
    puts $summary "${name}_tns_ps [lindex [utl::redirectStringEnd] end]"
  }
  close $summary
}

# Sign-off times each corner alone, with port delays from that corner's mean register. This
# session times all corners from one register, whose distance from each corner's mean is what
# port hold reads better here than at sign-off.
proc report_port_reference {clock} {
  set reference [lindex [at_mean_arrival $clock] end]
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    set mean [mean_clock_arrival $clock $corner]
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $reference}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      flow_fail "no arrival at the port reference [get_full_name $reference]"
    }
    puts [format "port reference %s at %s: %.1f ps, %.1f ps from the mean register arrival" \
      [get_full_name $reference] $corner [expr {($early + $late) / 2}] [expr {($early + $late) / 2 - $mean}]]
  }
}
