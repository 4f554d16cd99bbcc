# Ruwenzori-WAB slice partition
include = "signoff/wab_slice.limits.toml"
design = "designs/wab_slice.json"

[files]
synth = "build/slice/synth/wab_slice.v"
def = "build/slice/final/wab_slice.def"
gds = "build/slice/final/wab_slice.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/wab_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wab_slice.shift.sdc"]

# Macros
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"

# Memories of the top, which the bench around the slice needs
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"

# Port budget 1: half the period on each side of every slice port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after synthesis"
