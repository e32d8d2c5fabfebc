set design $::env(PNR_DESIGN)
set block_dir $::env(PNR_BLOCK_DIR)
set out_dir $::env(PNR_DIR)
set platform_dir $::env(PNR_PLATFORM_DIR)
source $block_dir/setup.tcl
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
source flow/scripts/checks.tcl
source flow/scripts/reports.tcl
set_thread_count $::env(PNR_THREADS)

# TECHNOLOGY AND CELLS
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_views_from_level [expr {[info exists macro_views_from_level] && $macro_views_from_level}]
if {$macro_views_from_level} {
  foreach lef $::env(PNR_MACRO_LEFS) {
    read_lef $lef
  }
} else {
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

# CORNERS
define_corners {*}[dict keys $corners]
dict for {corner tag} $corners {
  foreach vt $vt_flavours {
    foreach group $liberty_groups {
      set name [string map [list % ${vt}VT_$tag] $group]
      set lib [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${name}.lib*]
      if {[llength $lib] != 1} {
        flow_fail "no single Liberty file for $name at corner $corner"
      }
      read_liberty -corner $corner [lindex $lib 0]
    }
  }

  # Hardened units have a timing view of their own for each corner.
  if {$macro_views_from_level} {
    foreach pattern $::env(PNR_MACRO_LIBS) {
      read_liberty -corner $corner [string map [list % $tag] $pattern]
    }
    continue
  }

  # The macros have one typical view. The timer takes a library only once by name, so each
  # corner reads its own renamed copy.
  file mkdir $out_dir/views
  foreach master $macro_masters {
    set source [open $platform_dir/lib/NLDM/$master.lib]
    set text [read $source]
    close $source
    set copy [open $out_dir/views/${master}_$corner.lib w]
    puts -nonewline $copy [regsub {library\s*\(\s*(\w+)\s*\)} $text "library (\\1_$corner)"]
    close $copy
    read_liberty -corner $corner $out_dir/views/${master}_$corner.lib
  }
}

# DESIGN
if {$load_from eq "netlist"} {
  read_verilog $::env(PNR_NETLIST)
  link_design $design
} else {
  read_db $load_from
}
read_sdc_strict $::env(PNR_SDC)

# PARASITICS AND LAYERS
# Routing layers need the tracks, which the floorplan makes.
source $platform_dir/setRC.tcl
set_dont_use $dont_use
if {$load_from ne "netlist"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
