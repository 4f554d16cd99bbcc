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

# Port budget 2, [min, max] in ns from the mean clock arrival at the slice's
# registers, written by scripts/budget2.py from the flat timing of runs flat-11
# and flat-12
[[timing.port]]
name = "ack_page*"
modes = ["func"]
input_ns = [0.002, 0.205]

[[timing.port]]
name = "ack_valid*"
modes = ["func"]
input_ns = [0.001, 0.264]

[[timing.port]]
name = "cfg_age_threshold*"
modes = ["func"]
input_ns = [0.005, 0.196]

[[timing.port]]
name = "fill_data*"
modes = ["func"]
input_ns = [-0.003, 0.230]

[[timing.port]]
name = "fill_valid*"
modes = ["func"]
input_ns = [0.010, 0.245]

[[timing.port]]
name = "lk_age_hold*"
modes = ["func"]
input_ns = [0.006, 0.260]

[[timing.port]]
name = "lk_credit*"
modes = ["func"]
output_ns = [0.002, 0.187]

[[timing.port]]
name = "lk_req_id*"
modes = ["func"]
input_ns = [0.000, 0.211]

[[timing.port]]
name = "lk_req_sector*"
modes = ["func"]
input_ns = [0.005, 0.191]

[[timing.port]]
name = "lk_req_set*"
modes = ["func"]
input_ns = [0.004, 0.301]

[[timing.port]]
name = "lk_req_tag*"
modes = ["func"]
input_ns = [0.006, 0.207]

[[timing.port]]
name = "lk_req_valid*"
modes = ["func"]
input_ns = [0.007, 0.215]

[[timing.port]]
name = "lk_req_write*"
modes = ["func"]
input_ns = [0.002, 0.194]

[[timing.port]]
name = "lk_rsp_hit*"
modes = ["func"]
output_ns = [0.001, 0.188]

[[timing.port]]
name = "lk_rsp_id*"
modes = ["func"]
output_ns = [0.001, 0.191]

[[timing.port]]
name = "lk_rsp_valid*"
modes = ["func"]
output_ns = [0.001, 0.187]

[[timing.port]]
name = "lk_rsp_way*"
modes = ["func"]
output_ns = [0.003, 0.212]

[[timing.port]]
name = "pg_credit*"
modes = ["func"]
input_ns = [0.002, 0.211]

[[timing.port]]
name = "pg_data*"
modes = ["func"]
output_ns = [0.002, 0.239]

[[timing.port]]
name = "pg_first*"
modes = ["func"]
output_ns = [0.002, 0.178]

[[timing.port]]
name = "pg_last*"
modes = ["func"]
output_ns = [0.004, 0.181]

[[timing.port]]
name = "pg_ready*"
modes = ["func"]
output_ns = [0.001, 0.170]

[[timing.port]]
name = "pg_valid*"
modes = ["func"]
output_ns = [0.002, 0.175]

[[timing.port]]
name = "rd_credit*"
modes = ["func"]
input_ns = [0.005, 0.200]

[[timing.port]]
name = "rd_set*"
modes = ["func"]
output_ns = [0.001, 0.211]

[[timing.port]]
name = "rd_valid*"
modes = ["func"]
output_ns = [0.002, 0.187]

[[timing.port]]
name = "rd_way*"
modes = ["func"]
output_ns = [0.001, 0.208]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.006, 0.191]

[[timing.port]]
name = "scan_en*"
modes = ["func"]
input_ns = [0.000, 0.500]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.490, 0.676]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.001, 0.628]

[[timing.port]]
name = "sts_dirty_lines*"
modes = ["func"]
output_ns = [0.000, 0.180]

[[timing.port]]
name = "sts_init_done*"
modes = ["func"]
output_ns = [0.003, 0.281]

[[timing.port]]
name = "ack_page*"
modes = ["shift"]
input_ns = [0.002, 0.205]

[[timing.port]]
name = "ack_valid*"
modes = ["shift"]
input_ns = [0.001, 0.264]

[[timing.port]]
name = "cfg_age_threshold*"
modes = ["shift"]
input_ns = [0.005, 0.196]

[[timing.port]]
name = "fill_data*"
modes = ["shift"]
input_ns = [-0.003, 0.230]

[[timing.port]]
name = "fill_valid*"
modes = ["shift"]
input_ns = [0.010, 0.245]

[[timing.port]]
name = "lk_age_hold*"
modes = ["shift"]
input_ns = [0.006, 0.260]

[[timing.port]]
name = "lk_credit*"
modes = ["shift"]
output_ns = [0.002, 0.187]

[[timing.port]]
name = "lk_req_id*"
modes = ["shift"]
input_ns = [0.000, 0.211]

[[timing.port]]
name = "lk_req_sector*"
modes = ["shift"]
input_ns = [0.005, 0.191]

[[timing.port]]
name = "lk_req_set*"
modes = ["shift"]
input_ns = [0.004, 0.301]

[[timing.port]]
name = "lk_req_tag*"
modes = ["shift"]
input_ns = [0.006, 0.207]

[[timing.port]]
name = "lk_req_valid*"
modes = ["shift"]
input_ns = [0.007, 0.215]

[[timing.port]]
name = "lk_req_write*"
modes = ["shift"]
input_ns = [0.002, 0.194]

[[timing.port]]
name = "lk_rsp_hit*"
modes = ["shift"]
output_ns = [0.001, 0.188]

[[timing.port]]
name = "lk_rsp_id*"
modes = ["shift"]
output_ns = [0.001, 0.191]

[[timing.port]]
name = "lk_rsp_valid*"
modes = ["shift"]
output_ns = [0.001, 0.187]

[[timing.port]]
name = "lk_rsp_way*"
modes = ["shift"]
output_ns = [0.003, 0.212]

[[timing.port]]
name = "pg_credit*"
modes = ["shift"]
input_ns = [0.002, 0.211]

[[timing.port]]
name = "pg_data*"
modes = ["shift"]
output_ns = [0.002, 0.239]

[[timing.port]]
name = "pg_first*"
modes = ["shift"]
output_ns = [0.002, 0.178]

[[timing.port]]
name = "pg_last*"
modes = ["shift"]
output_ns = [0.004, 0.181]

[[timing.port]]
name = "pg_ready*"
modes = ["shift"]
output_ns = [0.001, 0.170]

[[timing.port]]
name = "pg_valid*"
modes = ["shift"]
output_ns = [0.002, 0.175]

[[timing.port]]
name = "rd_credit*"
modes = ["shift"]
input_ns = [0.005, 0.200]

[[timing.port]]
name = "rd_set*"
modes = ["shift"]
output_ns = [0.001, 0.211]

[[timing.port]]
name = "rd_valid*"
modes = ["shift"]
output_ns = [0.002, 0.187]

[[timing.port]]
name = "rd_way*"
modes = ["shift"]
output_ns = [0.001, 0.208]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.006, 0.191]

[[timing.port]]
name = "scan_en*"
modes = ["shift"]
input_ns = [0.000, 3.000]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [4.990, 5.176]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.001, 5.128]

[[timing.port]]
name = "sts_dirty_lines*"
modes = ["shift"]
output_ns = [0.000, 0.180]

[[timing.port]]
name = "sts_init_done*"
modes = ["shift"]
output_ns = [0.003, 0.281]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after synthesis"
