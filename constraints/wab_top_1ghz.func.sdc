# wab_top functional mode, 1 GHz grade

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk reg_clk}]

# Scan enable
# Hold scan_en low in the functional mode. The layout flow sets scan_en_free so
# that the shift paths through the scan flops also get hold repair.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 $outputs

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAMs and register files
# The macros come with a typical view only, so their delays get 10% either way
# and their setup checks 10% more.
set macros [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros
set_timing_derate -late -cell_check 1.10 $macros

# Register port crossings
# clk and reg_clk are asynchronous. Every crossing is a handshake whose data
# stays put for two destination cycles or more, so a 5 ns bound keeps the data
# ahead of its synchronized request. The core samples the bus only until it
# takes a request, and loads its read word once for each request, before it
# raises the acknowledge, so neither changes while the other side may sample
# it. A taken request is not sampled again after a core reset. With a 4 ns port
# budget this leaves 1 ns inside the block for the reg_* ports that cross.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] 5000
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] 5000
# Hold is not defined between unrelated edges, so the crossings have no hold check.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Port budgets
# Counted from the mean clock arrival at the registers of each domain.
source /opt/signoff/sdc.tcl
set host_in [get_ports {host_req_valid host_req_cmd[*] host_req_data[*] host_rsp_ready}]
set host_out [get_ports {host_req_ready host_rsp_valid host_rsp_data[*]}]
set dram_in [get_ports {dram_wr_ready dram_rd_ready dram_rdata_valid dram_rdata[*]}]
set dram_out [get_ports {dram_wr_valid dram_wr_addr[*] dram_wr_data[*] dram_rd_valid dram_rd_addr[*] dram_rdata_ready}]
set media_in [get_ports {media_credit media_ack_valid media_ack_page[*]}]
set media_out [get_ports {media_wr_valid media_wr_first media_wr_last media_wr_data[*] media_credit_ready}]
set reg_in [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[8]}]
set reg_out [get_ports {reg_ack reg_rdata[*] scan_out[8]}]
set core_in [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set core [at_mean_arrival clk]
set_input_delay {*}$core -max 451 $host_in
set_input_delay {*}$core -min 0 $host_in
set_output_delay {*}$core -max 451 $host_out
set_output_delay {*}$core -min 0 $host_out
set_input_delay {*}$core -max 400 $dram_in
set_input_delay {*}$core -min 0 $dram_in
set_output_delay {*}$core -max 400 $dram_out
set_output_delay {*}$core -min 0 $dram_out
set_input_delay {*}$core -max 502 $media_in
set_input_delay {*}$core -min 0 $media_in
set_output_delay {*}$core -max 502 $media_out
set_output_delay {*}$core -min 0 $media_out
set_input_delay {*}$core -max 500 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 500 $core_out
set_output_delay {*}$core -min 0 $core_out

set register [at_mean_arrival reg_clk]
set_input_delay {*}$register -max 4000 $reg_in
set_input_delay {*}$register -min 0 $reg_in
set_output_delay {*}$register -max 4000 $reg_out
set_output_delay {*}$register -min 0 $reg_out
