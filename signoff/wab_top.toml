# Ruwenzori-WAB top level
include = "signoff/wab_top.limits.toml"
design = "designs/wab_top.json"
patience = 3

[files]
synth = "build/top/synth/wab_top.v"
def = "build/top/final/wab_top.def"
gds = "build/top/final/wab_top.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/wab_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wab_top.shift.sdc"]

# Hardened slice, one set of views for all four instances
[[macro]]
name = "wab_slice"
lef = "build/slice/views/wab_slice.lef"
gds = "build/slice/final/wab_slice.gds"
lib = { slow = "build/slice/views/wab_slice_ss.lib", typical = "build/slice/views/wab_slice_tt.lib", fast = "build/slice/views/wab_slice_ff.lib" }

# Memories at this level and inside the slice
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"

# Ports that the specification gives no budget in func: half the period outside
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.588]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

# Scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold each scan chain's data for half a period where it enters a slice"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and lockup latches are added and the chains stitched after synthesis"
