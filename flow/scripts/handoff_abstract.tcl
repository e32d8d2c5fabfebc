read_db $::env(HANDOFF_SOURCE)/final.odb

# A level of hardened units feeds the units' own straps through its M7 stripes over them, which
# its supply pins leave out, so every M7 stripe of each supply joins that supply's pin. The top
# then finds a pin under every feed point.
if {[info exists ::env(HANDOFF_SUPPLY_STRIPES)] && $::env(HANDOFF_SUPPLY_STRIPES)} {
  set block [ord::get_db_block]
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
      }
    }
    set added 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} {
          continue
        }
        set key [list M7 [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        if {[dict exists $shapes $key]} {
          continue
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        $bpin setPlacementStatus FIRM
        dict set shapes $key 1
        incr added
      }
    }
    puts "abstract: $name pin takes $added M7 stripes besides its [expr {[dict size $shapes] - $added}] own shapes"
  }
}

# Every layer that the block uses is closed over the whole outline, pins included. The top routes
# nothing over the block, and the package layer feeds its M7 straps directly.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_VIEW)
