`verilator_config
// Chain 8 is stitched after synthesis, so scan_in[8] has no load in RTL
lint_off -rule UNUSEDSIGNAL -file "*/wab_top.sv" -match "*'scan_in'*"
// Reserved command bits and the byte offset within a 64-byte sector are ignored
lint_off -rule UNUSEDSIGNAL -file "*/wab_ingress.sv" -match "*'host_req_cmd'*"
// Register addresses are word aligned
lint_off -rule UNUSEDSIGNAL -file "*/wab_reg_port.sv" -match "*'reg_addr'*"
