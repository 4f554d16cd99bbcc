# Ruwenzori-WAB top level, 1 GHz grade, derivative for the package whose hotspot lies beside u_slice_se
include = "signoff/wab_top_1ghz.limits.toml"
design = "designs/wab_top_1ghz.json"
patience = 3

# The slice's views; checks that stop at placement point this at the views of
# the placed slice
[vars]
slice_views = "build/1ghz/slice/views"

[files]
synth = "build/1ghz/top/synth/wab_top.v"
def = "build/1ghz/top_se/final/wab_top.def"
gds = "build/1ghz/top_se/final/wab_top.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/wab_top_1ghz.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wab_top_1ghz.shift.sdc"]

# Hardened slice, one set of views for all four instances
[[macro]]
name = "wab_slice"
lef = "$slice_views/wab_slice.lef"
gds = "build/1ghz/slice/final/wab_slice.gds"
lib = { slow = "$slice_views/wab_slice_ss.lib", typical = "$slice_views/wab_slice_tt.lib", fast = "$slice_views/wab_slice_ff.lib" }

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
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Fields that the interface defines as ignored or reserved
[[allow]]
what = "constant_output"
names = ["host_rsp_data[13]", "host_rsp_data[14]", "host_rsp_data[15]", "host_rsp_data[16]", "host_rsp_data[17]",
         "host_rsp_data[18]", "host_rsp_data[19]", "host_rsp_data[20]", "host_rsp_data[21]"]
reason = "bits 21:13 of a response are reserved and driven 0"

[[allow]]
what = "unread_input"
names = ["host_req_cmd[0]", "host_req_cmd[1]", "host_req_cmd[2]", "host_req_cmd[3]", "host_req_cmd[4]", "host_req_cmd[5]"]
reason = "a request addresses a 64-byte sector, so the byte offset in bits 5:0 of the command is ignored"

[[allow]]
what = "unread_input"
names = ["host_req_cmd[38]", "host_req_cmd[39]", "host_req_cmd[40]", "host_req_cmd[41]", "host_req_cmd[42]",
         "host_req_cmd[43]", "host_req_cmd[44]", "host_req_cmd[45]", "host_req_cmd[46]", "host_req_cmd[47]",
         "host_req_cmd[56]", "host_req_cmd[57]", "host_req_cmd[58]", "host_req_cmd[59]", "host_req_cmd[60]",
         "host_req_cmd[61]", "host_req_cmd[62]"]
reason = "bits 47:38 and 62:56 of the command are reserved"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32 bits wide and word aligned, so bits 1:0 of the register address are ignored"

# Register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_forward"]
reason = "request of the four-phase handshake from reg_clk into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.ack_core"]
reason = "acknowledge of the four-phase handshake from clk into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["reg_addr", "reg_wdata", "reg_write"]
reason = "the host holds address, data and direction from the rise of reg_req to the rise of reg_ack, and the core samples them once for each request, when it takes it outside its reset in the first cycle in which it sees the synchronized request (its zone operation registers also load in cycles of a core reset before that), and never again for a request that it has taken, so always before it raises the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_data"]
reason = "the core loads read data only when it answers a request and holds it until it serves the next one, through a core reset too, and reg_clk samples it only once the synchronized acknowledge of that request is high"

# Scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold each scan chain's data for half a period where it enters a slice"

[[inserted]]
hold = { scan_en = 0, "u_slice_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and lockup latches are added and the chains stitched after synthesis"

# Faults that the bench must catch at any clk period
[[fault]]
patch = "tests/faults/zone_wait_pulse.patch"
fails = "bench:run/test=zone_wait"

[[fault]]
patch = "tests/faults/core_reset_take.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/faults/reset_entry_late.patch"
fails = "bench:run/test=latency,reset_entry"

[[fault]]
patch = "tests/faults/page_reuse_number.patch"
fails = "bench:run/test=flush,page_reuse"

[[fault]]
patch = "tests/faults/reg_cut_served_twice.patch"
fails = "bench:run/test=reg_reset,reg_cut,reg_pulse"

[[fault]]
patch = "tests/faults/reg_cut_reload.patch"
fails = "bench:run/test=reg_reset,reg_cut,reg_pulse"

[[fault]]
patch = "tests/faults/reg_reset_pulse.patch"
fails = "bench:run/test=reg_reset,reg_cut,reg_pulse"

[[fault]]
patch = "tests/faults/reg_reset_early.patch"
fails = "bench:run/test=reg_reset,reg_cut,reg_pulse"
