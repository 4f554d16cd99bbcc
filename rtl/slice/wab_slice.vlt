`verilator_config
// Scan chains are stitched after synthesis, so scan_in has no load in RTL
lint_off -rule UNUSEDSIGNAL -file "*/wab_slice.sv" -match "*'scan_in'*"
