set clock_tree_built 1
set load_from $::env(ECO_BASE_ODB)
source flow/scripts/load.tcl

set block [ord::get_db_block]

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    flow_fail "ECO: no instance $name"
  }
  return $inst
}

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    puts "ECO: new net $name"
  }
  return $net
}

# Disconnects the pin, connects it to the named net and records both nets as changed. Spares and
# their tie nets are dont_touch, which the edit lifts for as long as it lasts.
proc eco_connect {inst_name pin net_name} {
  global changed held
  set inst [eco_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    flow_fail "ECO: no pin $pin on $inst_name"
  }
  set old [$iterm getNet]
  foreach object [list $inst $old] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    dict set changed [$old getName] 1
    $iterm disconnect
  }
  set net [eco_net $net_name]
  $iterm connect $net
  dict set changed $net_name 1
  puts "ECO: $inst_name/$pin [expr {$old eq "NULL" ? "-" : [$old getName]}] -> $net_name"
}
set changed [dict create]
set held {}

# CTRL[3] REGISTER
# Cluster c03 lies between the CTRL flops and the read-data flops of u_regs. The load mux reuses
# the hold term of CULL_OFF's own mux (u_regs._0742_, reset released and no CTRL write) and its
# complement, and the NOR2 gives the written bit with the synchronized core reset.
eco_connect spare_c03_NOR2x1_0 A net2534                   ;# core reset, active high
eco_connect spare_c03_NOR2x1_0 B _0028_                    ;# inverted req_wdata[3]
eco_connect spare_c03_NOR2x1_0 Y eco_dw_pass_load
eco_connect spare_c03_AO22x1_0 A1 u_regs._0742_
eco_connect spare_c03_AO22x1_0 A2 eco_dw_pass
eco_connect spare_c03_AO22x1_0 B1 u_regs._0743_
eco_connect spare_c03_AO22x1_0 B2 eco_dw_pass_load
eco_connect spare_c03_AO22x1_0 Y eco_dw_pass_next
eco_connect spare_c03_SDFHx1_0 D eco_dw_pass_next
eco_connect spare_c03_SDFHx1_0 QN eco_dw_pass_n
eco_connect spare_c03_INVx2_0 A eco_dw_pass_n
eco_connect spare_c03_INVx2_0 Y eco_dw_pass

# SCAN
# SE from the scan enable leaf beside the cluster. The flop joins chain 15 between
# track_stale[11] and track_stale[10], which share its clock leaf.
eco_connect spare_c03_SDFHx1_0 SE scan_enable_l0_107_net
eco_connect spare_c03_SDFHx1_0 SI _0333_
eco_connect {u_ingest.track_stale\[10\]$_DFFE_PP_} SI eco_dw_pass_n

# READ DATA
# Cluster c01 sits 5 um below the read-data flops. Index 0 (ID) is the NOR of index bits 3:2
# (u_regs._0173_) and 1:0 (u_regs._0188_), index 1 (CTRL) the NOR of bits 3:2 and of the
# low-bit term u_regs._0297_. The revision moves from 1 to 2, so bit 0 of ID is cleared and
# bit 1 set.
eco_connect spare_c01_NOR2x1_0 A u_regs._0173_
eco_connect spare_c01_NOR2x1_0 B u_regs._0188_
eco_connect spare_c01_NOR2x1_0 Y eco_id_select
eco_connect spare_c01_NOR2x1_1 A u_regs._0761_            ;# inverted old read bit 0
eco_connect spare_c01_NOR2x1_1 B eco_id_select
eco_connect spare_c01_NOR2x1_1 Y eco_rdata0_next
eco_connect {u_regs.rdata\[0\]$_DFFE_PP_} D eco_rdata0_next
eco_connect spare_c01_OAI22x1_0 A1 u_regs._0767_           ;# inverted old read bit 1
eco_connect spare_c01_OAI22x1_0 A2 u_regs._0767_
eco_connect spare_c01_OAI22x1_0 B1 u_regs._0173_
eco_connect spare_c01_OAI22x1_0 B2 u_regs._0188_
eco_connect spare_c01_OAI22x1_0 Y eco_rdata1_next
eco_connect {u_regs.rdata\[1\]$_DFFE_PP_} D eco_rdata1_next
eco_connect spare_c01_AOI22x1_0 A1 u_regs._0173_
eco_connect spare_c01_AOI22x1_0 A2 u_regs._0173_
eco_connect spare_c01_AOI22x1_0 B1 u_regs._0297_
eco_connect spare_c01_AOI22x1_0 B2 u_regs._0297_
eco_connect spare_c01_AOI22x1_0 Y eco_ctrl_select
eco_connect spare_c01_AO22x1_0 A1 eco_ctrl_select
eco_connect spare_c01_AO22x1_0 A2 eco_dw_pass
eco_connect spare_c01_AO22x1_0 B1 u_regs._0777_
eco_connect spare_c01_AO22x1_0 B2 u_regs._0777_
eco_connect spare_c01_AO22x1_0 Y eco_rdata3_next
eco_connect {u_regs.rdata\[3\]$_DFFE_PP_} D eco_rdata3_next

# WALKER TEST DECISION
# The test decision is the AND u_walker._0761_. Its pin C (u_walker._0184_, the no_cull and
# depth-function term) takes the new term, because CULL_OFF's own pin D comes on a net with M6
# wires that the change must not touch. Cluster c18 is 10 um from the AND and from the head's
# depth-write bit (u_walker._0287_), and pin C has 278 ps of setup slack at SS.
eco_connect spare_c18_INVx2_0 A u_walker._0184_
eco_connect spare_c18_INVx2_0 Y eco_test_term_n
eco_connect spare_c18_AOI22x1_0 A1 eco_dw_pass
eco_connect spare_c18_AOI22x1_0 A2 u_walker._0287_
eco_connect spare_c18_AOI22x1_0 B1 eco_test_term_n
eco_connect spare_c18_AOI22x1_0 B2 eco_test_term_n
eco_connect spare_c18_AOI22x1_0 Y eco_test_term
eco_connect u_walker._0761_ C eco_test_term

# WIRES
# Every net whose pins changed loses its wires and is routed again; the rest stay as they are.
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
puts "ECO: [dict size $changed] nets to route"

foreach object [lsort -unique $held] {
  $object setDoNotTouch 1
}

write_def $out_dir/edit.def
write_verilog $out_dir/edit.v
