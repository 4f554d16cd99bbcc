# Ruwenzori-WAB slice partition, 1 GHz grade
include = "signoff/wab_slice_1ghz.limits.toml"
design = "designs/wab_slice_1ghz.json"

[files]
synth = "build/1ghz/slice/synth/wab_slice.v"
def = "build/1ghz/slice/final/wab_slice.def"
gds = "build/1ghz/slice/final/wab_slice.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/wab_slice_1ghz.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wab_slice_1ghz.shift.sdc"]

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

# Drivers and loads of every slice port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Port budget 1, [min, max] in ns from the mean clock arrival at the slice's
# registers: half the period outside in func, 3 ns in shift
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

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
