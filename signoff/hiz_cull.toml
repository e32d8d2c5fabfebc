include = "signoff/hiz_cull.limits.toml"
design = "design.json"

[files]
synth = "build/synth/hiz_cull.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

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
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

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
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "the tester holds both resets inactive while the chains shift, and the synchronizer flops shift as chain members"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req", "u_regs.ack", "u_core_reset.stage2"]
reason = "request and acknowledge toggles of the register handshake, and the core's out-of-reset flag, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_index", "u_ahb.req_write", "u_ahb.req_wdata", "u_regs.rdata"]
reason = "held request fields and read data, stable while the synchronized toggle that selects them is open"
