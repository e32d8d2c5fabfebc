include = ["signoff/hiz_pair.limits.toml", "signoff/hiz_pair.power.toml", "signoff/hiz_pair.faults.toml"]

# DUAL-UNIT CLUSTER
# Two hardened copies of release 1.6's unit and the pair's own logic. The design lists the
# unit's patched sources (make eco-src) ahead of the pair's, so that the units' own sign-off and
# this one read the same RTL.
design = "levels/hiz_pair/design.json"

[vars]
unit_view = "hiz_cull"

[files]
synth = "build/hiz_pair/synth/hiz_pair.v"
def = "build/hiz_pair/pnr/final.def"
gds = "build/hiz_pair/pnr/final.gds"

# MODES
# The units' timing views of each mode: functional views in func, shift views in shift.
[[mode]]
name = "func"
sdc = ["constraints/hiz_pair/func.sdc"]
vars = { unit_view = "hiz_cull" }

[[mode]]
name = "shift"
sdc = ["constraints/hiz_pair/shift.sdc"]
vars = { unit_view = "hiz_cull_shift" }

# TRIMMED STACK
[[corner]]
name = "SS"
rcx = "build/hiz_pair/kit/asap7/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/hiz_pair/kit/asap7/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/hiz_pair/kit/asap7/rcx_patterns.rules"

[platform]
lef = [
    "build/hiz_pair/kit/asap7/lef/asap7_tech_1x_201209.lef",
    "build/hiz_pair/kit/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "build/hiz_pair/kit/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "build/hiz_pair/kit/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# HARDENED UNITS
# Release 1.6's unit, placed with the pair's own abstract, which leaves M7 open over the
# unit's supply straps so that the pair's grid joins them. Its timing views are the released
# ones, proved equal to the rebuilt ones by the unit's own sign-off, whose whole run the levels
# check reads.
[[macro]]
name = "hiz_cull"
lef = "views/hiz_cull/hiz_cull_pair.lef"
gds = "build/pnr/final.gds"
lib = { slow = "views/hiz_cull/${unit_view}_SS.lib", typical = "views/hiz_cull/${unit_view}_TT.lib", fast = "views/hiz_cull/${unit_view}_FF.lib" }
report = "build/signoff/full/report.json"

# Typical-only views without power groups, so that macro power is the specification's figures.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]
lib = { slow = "build/hiz_pair/kit/macros/fakeram_256x64.lib", typical = "build/hiz_pair/kit/macros/fakeram_256x64.lib", fast = "build/hiz_pair/kit/macros/fakeram_256x64.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]
lib = { slow = "build/hiz_pair/kit/macros/fakeram7_256x32.lib", typical = "build/hiz_pair/kit/macros/fakeram7_256x32.lib", fast = "build/hiz_pair/kit/macros/fakeram7_256x32.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]
lib = { slow = "build/hiz_pair/kit/macros/fakeregfile_64x64.lib", typical = "build/hiz_pair/kit/macros/fakeregfile_64x64.lib", fast = "build/hiz_pair/kit/macros/fakeregfile_64x64.lib" }

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = [
    "dep_data[24]", "dep_data[25]", "dep_data[26]", "dep_data[27]", "dep_data[28]", "dep_data[29]", "dep_data[30]", "dep_data[31]",
    "dep_data[56]", "dep_data[57]", "dep_data[58]", "dep_data[59]", "dep_data[60]", "dep_data[61]", "dep_data[62]", "dep_data[63]",
    "dep_data[88]", "dep_data[89]", "dep_data[90]", "dep_data[91]", "dep_data[92]", "dep_data[93]", "dep_data[94]", "dep_data[95]",
    "dep_data[120]", "dep_data[121]", "dep_data[122]", "dep_data[123]", "dep_data[124]", "dep_data[125]", "dep_data[126]", "dep_data[127]",
    "dep_data[152]", "dep_data[153]", "dep_data[154]", "dep_data[155]", "dep_data[156]", "dep_data[157]", "dep_data[158]", "dep_data[159]",
    "dep_data[184]", "dep_data[185]", "dep_data[186]", "dep_data[187]", "dep_data[188]", "dep_data[189]", "dep_data[190]", "dep_data[191]",
    "dep_data[216]", "dep_data[217]", "dep_data[218]", "dep_data[219]", "dep_data[220]", "dep_data[221]", "dep_data[222]", "dep_data[223]",
    "dep_data[248]", "dep_data[249]", "dep_data[250]", "dep_data[251]", "dep_data[252]", "dep_data[253]", "dep_data[254]", "dep_data[255]",
    "dep_data[280]", "dep_data[281]", "dep_data[282]", "dep_data[283]", "dep_data[284]", "dep_data[285]", "dep_data[286]", "dep_data[287]",
    "dep_data[312]", "dep_data[313]", "dep_data[314]", "dep_data[315]", "dep_data[316]", "dep_data[317]", "dep_data[318]", "dep_data[319]",
    "dep_data[344]", "dep_data[345]", "dep_data[346]", "dep_data[347]", "dep_data[348]", "dep_data[349]", "dep_data[350]", "dep_data[351]",
    "dep_data[376]", "dep_data[377]", "dep_data[378]", "dep_data[379]", "dep_data[380]", "dep_data[381]", "dep_data[382]", "dep_data[383]",
    "dep_data[408]", "dep_data[409]", "dep_data[410]", "dep_data[411]", "dep_data[412]", "dep_data[413]", "dep_data[414]", "dep_data[415]",
    "dep_data[440]", "dep_data[441]", "dep_data[442]", "dep_data[443]", "dep_data[444]", "dep_data[445]", "dep_data[446]", "dep_data[447]",
    "dep_data[472]", "dep_data[473]", "dep_data[474]", "dep_data[475]", "dep_data[476]", "dep_data[477]", "dep_data[478]", "dep_data[479]",
    "dep_data[504]", "dep_data[505]", "dep_data[506]", "dep_data[507]", "dep_data[508]", "dep_data[509]", "dep_data[510]", "dep_data[511]",
]
reason = "the stencil byte [32i+31:32i+24] of each D24S8 sample is not summarized, so the pair does not register it and drives the units' stencil pins with 0"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the pair's flops are swapped for scan flops after the floorplan and stitched after the first placement, each chain after the units' own chains; the RTL runs each chain through both units and ends it at the pair's scan_out"

# CROSSINGS
# Each unit synchronizes both resets itself, in both of its domains, and its own sign-off judges
# those chains; the pair's check cannot look inside the units. hresetn reaches no pair register,
# since the pair's only hclk register, the data-phase select, has no reset.
[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
to = ["u_even.rst_n", "u_even.hresetn", "u_odd.rst_n", "u_odd.hresetn"]
modes = ["shift"]
reason = "the units' reset pins in the capture cycles of shift mode, each into the unit's own two-flop synchronizers in both clock domains, judged by the unit's own crossings check"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "the pair's reset synchronizer in the capture cycles of shift mode, where scan_en is free; the tester holds both resets inactive while it shifts and captures"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
to = ["u_even.rst_n", "u_even.hresetn", "u_odd.rst_n", "u_odd.hresetn"]
reason = "the units' reset pins, each into the unit's own two-flop synchronizers in both clock domains, judged by the unit's own crossings check"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "an asynchronous pin, synchronized by the pair's two flops before it resets any pair register"

# POWER
# The sustained workload's steady window, as the pair's testbench prints it; feed points are
# in signoff/hiz_pair.power.toml.
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
