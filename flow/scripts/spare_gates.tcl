# SPARE GROUPS TURNED ON
# A metal-only change turns a spare group on by moving its gate's enable from the anchor's TIELO
# to the anchor's TIEHI. The timer passes no rising edge through an ICG whose enable is held at 1,
# so a timing session of our own takes that pin off its net and leaves the enable free. The
# database is changed in memory only and is never written from such a session.
proc free_spare_enables {} {
  set freed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_*_gate [$inst getName]]} {
      continue
    }
    set enable [$inst findITerm ENA]
    set net [$enable getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match TIEHI* [[[$driver getInst] getMaster] getName]]} {
        $enable disconnect
        lappend freed [$inst getName]
        break
      }
    }
  }
  puts "spare gates: [llength $freed] turned on, enables left free [lsort $freed]"
  return $freed
}
