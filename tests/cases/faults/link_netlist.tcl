# The crossings check reads connectivity only, so the synthesized netlist is linked and
# written as an unplaced DEF in place of the routed one. LINK_PLATFORM_DIR, LINK_NETLIST and
# LINK_DEF name a level's kit, netlist and DEF, and release 1.6's are taken where they are unset.
proc link_path {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set kit [link_path LINK_PLATFORM_DIR build/kit/asap7]/lef
set netlist [link_path LINK_NETLIST build/synth/hiz_cull.v]
set def [link_path LINK_DEF build/pnr/final.def]

# KIT AND MACRO VIEWS
read_lef $kit/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $kit/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
    read_lef $kit/$macro.lef
}

# LINK AND WRITE
if {![file isfile $netlist]} {
    puts "link_netlist: no netlist $netlist"
    exit 1
}
read_verilog $netlist
link_design hiz_cull
file mkdir [file dirname $def]
write_def $def
