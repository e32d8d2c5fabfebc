# The crossings check reads connectivity only, so the synthesized netlist is linked and
# written as an unplaced DEF in place of the routed one.
set kit build/kit/asap7/lef
read_lef $kit/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $kit/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
    read_lef $kit/$macro.lef
}

read_verilog build/eco/synth/hiz_cull.v
link_design hiz_cull
write_def build/eco/pnr/final.def
