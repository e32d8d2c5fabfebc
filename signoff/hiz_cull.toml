include = ["signoff/hiz_cull.limits.toml", "signoff/power.toml", "signoff/faults.toml"]

# FOUR LANES
# Release 1.6's function with the port mends, laid out by the flow. The design is the patched
# copy of the sources (make eco-src).
design = "eco/design.json"

[files]
synth = "build/synth/hiz_cull.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# The 1.2 GHz grade keeps 15 ps of setup at SS beyond the limits, for the spread between the
# flow's extraction and sign-off's.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.015

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# TRIMMED STACK
# The extraction rules are cut to M7 along with the technology LEF; the kit's own rules misread
# a seven-metal stack.
[[corner]]
name = "SS"
rcx = "build/kit/asap7/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit/asap7/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit/asap7/rcx_patterns.rules"

[platform]
lef = [
    "build/kit/asap7/lef/asap7_tech_1x_201209.lef",
    "build/kit/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "build/kit/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "build/kit/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# MACROS
# Typical-only views without power groups, so that macro power is the specification's figures.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]
lib = { slow = "build/kit/macros/fakeram_256x64.lib", typical = "build/kit/macros/fakeram_256x64.lib", fast = "build/kit/macros/fakeram_256x64.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]
lib = { slow = "build/kit/macros/fakeram7_256x32.lib", typical = "build/kit/macros/fakeram7_256x32.lib", fast = "build/kit/macros/fakeram7_256x32.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]
lib = { slow = "build/kit/macros/fakeregfile_64x64.lib", typical = "build/kit/macros/fakeregfile_64x64.lib", fast = "build/kit/macros/fakeregfile_64x64.lib" }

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
reason = "the stencil byte [32i+31:32i+24] of each D24S8 sample is not summarized"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "bursts are taken as single accesses and protection is not checked; htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = [
    "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]",
    "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]",
    "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]",
    "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]",
]
reason = "only the CTRL and ERROR registers take write data, in bits 4:0"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and the chains are stitched after the first placement; the RTL leaves scan_in unread and ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous pins, each synchronized by two flops in both clock domains before it resets anything"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "the same reset synchronizers in the capture cycles of shift mode, where scan_en is free; the tester holds both resets inactive while it shifts and captures"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req", "u_regs.ack", "u_core_reset.stage2"]
reason = "request and acknowledge toggles of the register handshake, and the core's out-of-reset flag, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_index", "u_ahb.req_write", "u_ahb.req_wdata", "u_regs.rdata"]
reason = "held request fields and read data, stable while the synchronized toggle that selects them is open. req_wdata holds all five write-data bits in flops of the RTL, COUNT_HOLD among them"

# POWER
# The sustained workload's steady window, as the testbench prints it; feed points are in
# signoff/power.toml.
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# RELEASED VIEWS
# The LEF and Liberty views committed for the pair level are those that the hand-off builds from
# this layout.
[[rebuilt]]
committed = "views/hiz_cull/hiz_cull.lef"
built = "build/handoff/views/hiz_cull.lef"

[[rebuilt]]
committed = "views/hiz_cull/hiz_cull_*.lib"
built = "build/handoff/views/hiz_cull_*.lib"
