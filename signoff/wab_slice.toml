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

# Drivers and loads of every slice port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Port budget 2, [min, max] in ns from the mean clock arrival at the slice's
# registers, written by scripts/budget2.py from the flat timing of run flat-03
[[timing.port]]
name = "ack_page*"
modes = ["func"]
input_ns = [0.020, 0.233]

[[timing.port]]
name = "ack_valid*"
modes = ["func"]
input_ns = [0.026, 0.263]

[[timing.port]]
name = "cfg_age_threshold*"
modes = ["func"]
input_ns = [0.026, 0.237]

[[timing.port]]
name = "fill_data*"
modes = ["func"]
input_ns = [0.025, 0.304]

[[timing.port]]
name = "fill_valid*"
modes = ["func"]
input_ns = [0.025, 0.221]

[[timing.port]]
name = "lk_age_hold*"
modes = ["func"]
input_ns = [0.030, 0.233]

[[timing.port]]
name = "lk_credit*"
modes = ["func"]
output_ns = [0.005, 0.246]

[[timing.port]]
name = "lk_req_id*"
modes = ["func"]
input_ns = [0.028, 0.336]

[[timing.port]]
name = "lk_req_sector*"
modes = ["func"]
input_ns = [0.046, 0.260]

[[timing.port]]
name = "lk_req_set*"
modes = ["func"]
input_ns = [0.028, 0.272]

[[timing.port]]
name = "lk_req_tag*"
modes = ["func"]
input_ns = [0.025, 0.331]

[[timing.port]]
name = "lk_req_valid*"
modes = ["func"]
input_ns = [0.027, 0.205]

[[timing.port]]
name = "lk_req_write*"
modes = ["func"]
input_ns = [0.027, 0.201]

[[timing.port]]
name = "lk_rsp_hit*"
modes = ["func"]
output_ns = [0.007, 0.231]

[[timing.port]]
name = "lk_rsp_id*"
modes = ["func"]
output_ns = [0.001, 0.229]

[[timing.port]]
name = "lk_rsp_valid*"
modes = ["func"]
output_ns = [0.005, 0.226]

[[timing.port]]
name = "lk_rsp_way*"
modes = ["func"]
output_ns = [0.006, 0.240]

[[timing.port]]
name = "pg_credit*"
modes = ["func"]
input_ns = [0.027, 0.203]

[[timing.port]]
name = "pg_data*"
modes = ["func"]
output_ns = [-0.049, 0.118]

[[timing.port]]
name = "pg_first*"
modes = ["func"]
output_ns = [0.001, 0.198]

[[timing.port]]
name = "pg_last*"
modes = ["func"]
output_ns = [-0.010, 0.169]

[[timing.port]]
name = "pg_ready*"
modes = ["func"]
output_ns = [0.002, 0.204]

[[timing.port]]
name = "pg_valid*"
modes = ["func"]
output_ns = [-0.012, 0.173]

[[timing.port]]
name = "rd_credit*"
modes = ["func"]
input_ns = [0.027, 0.235]

[[timing.port]]
name = "rd_set*"
modes = ["func"]
output_ns = [0.002, 0.228]

[[timing.port]]
name = "rd_valid*"
modes = ["func"]
output_ns = [-0.002, 0.209]

[[timing.port]]
name = "rd_way*"
modes = ["func"]
output_ns = [0.002, 0.228]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.025, 0.219]

[[timing.port]]
name = "scan_en*"
modes = ["func"]
input_ns = [0.000, 0.588]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.604, 0.811]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.033, 0.722]

[[timing.port]]
name = "sts_dirty_lines*"
modes = ["func"]
output_ns = [-0.038, 0.168]

[[timing.port]]
name = "sts_init_done*"
modes = ["func"]
output_ns = [-0.029, 0.139]

[[timing.port]]
name = "ack_page*"
modes = ["shift"]
input_ns = [0.020, 0.233]

[[timing.port]]
name = "ack_valid*"
modes = ["shift"]
input_ns = [0.026, 0.263]

[[timing.port]]
name = "cfg_age_threshold*"
modes = ["shift"]
input_ns = [0.026, 0.237]

[[timing.port]]
name = "fill_data*"
modes = ["shift"]
input_ns = [0.025, 0.304]

[[timing.port]]
name = "fill_valid*"
modes = ["shift"]
input_ns = [0.025, 0.221]

[[timing.port]]
name = "lk_age_hold*"
modes = ["shift"]
input_ns = [0.030, 0.233]

[[timing.port]]
name = "lk_credit*"
modes = ["shift"]
output_ns = [0.005, 0.246]

[[timing.port]]
name = "lk_req_id*"
modes = ["shift"]
input_ns = [0.028, 0.336]

[[timing.port]]
name = "lk_req_sector*"
modes = ["shift"]
input_ns = [0.046, 0.260]

[[timing.port]]
name = "lk_req_set*"
modes = ["shift"]
input_ns = [0.028, 0.272]

[[timing.port]]
name = "lk_req_tag*"
modes = ["shift"]
input_ns = [0.025, 0.331]

[[timing.port]]
name = "lk_req_valid*"
modes = ["shift"]
input_ns = [0.027, 0.205]

[[timing.port]]
name = "lk_req_write*"
modes = ["shift"]
input_ns = [0.027, 0.201]

[[timing.port]]
name = "lk_rsp_hit*"
modes = ["shift"]
output_ns = [0.007, 0.231]

[[timing.port]]
name = "lk_rsp_id*"
modes = ["shift"]
output_ns = [0.001, 0.229]

[[timing.port]]
name = "lk_rsp_valid*"
modes = ["shift"]
output_ns = [0.005, 0.226]

[[timing.port]]
name = "lk_rsp_way*"
modes = ["shift"]
output_ns = [0.006, 0.240]

[[timing.port]]
name = "pg_credit*"
modes = ["shift"]
input_ns = [0.027, 0.203]

[[timing.port]]
name = "pg_data*"
modes = ["shift"]
output_ns = [-0.049, 0.118]

[[timing.port]]
name = "pg_first*"
modes = ["shift"]
output_ns = [0.001, 0.198]

[[timing.port]]
name = "pg_last*"
modes = ["shift"]
output_ns = [-0.010, 0.169]

[[timing.port]]
name = "pg_ready*"
modes = ["shift"]
output_ns = [0.002, 0.204]

[[timing.port]]
name = "pg_valid*"
modes = ["shift"]
output_ns = [-0.012, 0.173]

[[timing.port]]
name = "rd_credit*"
modes = ["shift"]
input_ns = [0.027, 0.235]

[[timing.port]]
name = "rd_set*"
modes = ["shift"]
output_ns = [0.002, 0.228]

[[timing.port]]
name = "rd_valid*"
modes = ["shift"]
output_ns = [-0.002, 0.209]

[[timing.port]]
name = "rd_way*"
modes = ["shift"]
output_ns = [0.002, 0.228]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.025, 0.219]

[[timing.port]]
name = "scan_en*"
modes = ["shift"]
input_ns = [0.000, 3.000]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [5.016, 5.223]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.033, 5.134]

[[timing.port]]
name = "sts_dirty_lines*"
modes = ["shift"]
output_ns = [-0.038, 0.168]

[[timing.port]]
name = "sts_init_done*"
modes = ["shift"]
output_ns = [-0.029, 0.139]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after synthesis"
