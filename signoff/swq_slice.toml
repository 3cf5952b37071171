include = "signoff/swq_slice.limits.toml"
design = "designs/swq_slice.json"

[files]
synth = "build/swq_slice/1_synth.v"
def = "build/swq_slice/final/swq_slice.def"
gds = "build/swq_slice/final/swq_slice.gds"

# HAND-OFF VIEWS
# The views committed under handoff/ against those that make handoff builds
# from this layout. The manifest holds the commit and the date of its
# writing, so it is left out.
[[rebuilt]]
committed = "handoff/swq_slice/*.lef"
built = "build/handoff/swq_slice/*.lef"

[[rebuilt]]
committed = "handoff/swq_slice/*.lib"
built = "build/handoff/swq_slice/*.lib"

[[rebuilt]]
committed = "handoff/swq_slice/*.sdc"
built = "build/handoff/swq_slice/*.sdc"

[[rebuilt]]
committed = "handoff/swq_slice/*.scan_chains.tsv"
built = "build/handoff/swq_slice/*.scan_chains.tsv"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/swq_slice.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "bist"
sdc = ["constraints/swq_slice.sdc"]
vars = { MODE = "bist" }

[[mode]]
name = "shift"
sdc = ["constraints/swq_slice.sdc"]
vars = { MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/swq_slice.sdc"]
vars = { MODE = "capture" }

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/swq_fault_pkg.sv", "tb/models/fakeram7_64x256.sv"]
lib = { slow = "build/macro_views/fakeram7_64x256.lib", typical = "build/macro_views/fakeram7_64x256.lib", fast = "build/macro_views/fakeram7_64x256.lib" }

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/swq_fault_pkg.sv", "tb/models/fakeram7_64x28.sv"]
lib = { slow = "build/macro_views/fakeram7_64x28.lib", typical = "build/macro_views/fakeram7_64x28.lib", fast = "build/macro_views/fakeram7_64x28.lib" }

# SLICE BENCH
# The slice at its own ports, for the rules of the interface that the top
# bench cannot see: write answers, outputs in reset, the BIST run length and
# the idle status.
[[extra_bench]]
top = "swq_slice_tb"
files = ["tb/models/swq_fault_pkg.sv", "tb/swq_ref_pkg.sv", "tb/swq_slice_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=config", "+test=reset", "+test=bist", "+test=idle"]

# PORT BUDGETS
# The slice's budgets follow from the top floorplan. Each registered port
# meets a top register across the spine, which takes 70% of the cycle; the
# grants come from a column register beside the slice. Scan ports carry no
# data in the functional modes, and every port has 40% in shift and capture.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["disp_grant", "disp_grant_beat"]
modes = ["func", "bist"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["core_rst_n", "cfg_*", "sub_*", "resp_*", "fetch_*", "done_*", "disp_push", "disp_valid", "disp_desc*",
        "disp_pasid*", "disp_priv", "disp_ctx*", "disp_wq*", "bist_*"]
modes = ["func", "bist"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched after global placement"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the exit of each scan chain, which holds shift data half a cycle across the slice edge"

[[allow]]
what = "constant_output"
names = ["disp_desc[49]", "disp_desc[50]", "disp_desc[51]", "disp_desc[52]", "disp_desc[53]", "disp_desc[54]", "disp_desc[55]"]
reason = "header bits 55:49 of a dispatched descriptor are zero by the interface specification"

[[allow]]
what = "constant_output"
names = ["fetch_addr[0]", "fetch_addr[1]", "fetch_addr[2]", "fetch_addr[3]", "fetch_addr[4]", "fetch_addr[5]"]
reason = "fetch addresses are 64-byte aligned"

[[allow]]
what = "constant_output"
names = ["done_status[3]", "done_status[4]", "done_status[5]", "done_status[6]", "done_status[7]"]
reason = "completion status codes are 1 to 4, so the upper five bits are zero"

[[allow]]
what = "unread_input"
names = ["sub_desc[16]", "sub_desc[17]", "sub_desc[18]", "sub_desc[19]", "sub_desc[20]", "sub_desc[21]", "sub_desc[22]", "sub_desc[23]", "sub_desc[24]", "sub_desc[25]", "sub_desc[26]", "sub_desc[27]", "sub_desc[28]", "sub_desc[29]", "sub_desc[30]", "sub_desc[31]", "sub_desc[32]", "sub_desc[33]", "sub_desc[34]", "sub_desc[35]", "sub_desc[36]", "sub_desc[37]", "sub_desc[38]", "sub_desc[39]", "sub_desc[40]", "sub_desc[41]", "sub_desc[42]", "sub_desc[43]", "sub_desc[44]", "sub_desc[45]", "sub_desc[46]", "sub_desc[47]", "sub_desc[48]", "sub_desc[49]", "sub_desc[50]", "sub_desc[51]", "sub_desc[52]", "sub_desc[53]", "sub_desc[54]", "sub_desc[55]"]
reason = "header bits 55:16 of a submission are rewritten by the slice (process ID, privilege, context, tag)"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "registers are 32-bit words, and no slice register has bits 31:28 that can be written"
