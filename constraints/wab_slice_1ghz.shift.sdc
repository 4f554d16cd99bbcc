# wab_slice scan shift mode, 1 GHz grade

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Scan enable
# Shift mode holds scan_en high, so every flop loads its scan input and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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
set macros [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros
set_timing_derate -late -cell_check 1.10 $macros

# Port budgets
# Budget 2, counted from the mean clock arrival at the slice's registers. Each
# port's outside share is the latest or earliest arrival that flat timing of the
# first routed assembly of both packages (runs flat-11 and flat-12) found in
# any of the four copies, widened by 40 ps for setup and 10 ps for hold
# (scripts/budget2.py). scan_en has no path and keeps its 3 ns.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Lookup requests and responses
set_input_delay {*}$outside -max 260 [get_ports {lk_age_hold*}]
set_input_delay {*}$outside -min 6 [get_ports {lk_age_hold*}]
set_output_delay {*}$outside -max 187 [get_ports {lk_credit*}]
set_output_delay {*}$outside -min 2 [get_ports {lk_credit*}]
set_input_delay {*}$outside -max 211 [get_ports {lk_req_id*}]
set_input_delay {*}$outside -min 0 [get_ports {lk_req_id*}]
set_input_delay {*}$outside -max 191 [get_ports {lk_req_sector*}]
set_input_delay {*}$outside -min 5 [get_ports {lk_req_sector*}]
set_input_delay {*}$outside -max 301 [get_ports {lk_req_set*}]
set_input_delay {*}$outside -min 4 [get_ports {lk_req_set*}]
set_input_delay {*}$outside -max 207 [get_ports {lk_req_tag*}]
set_input_delay {*}$outside -min 6 [get_ports {lk_req_tag*}]
set_input_delay {*}$outside -max 215 [get_ports {lk_req_valid*}]
set_input_delay {*}$outside -min 7 [get_ports {lk_req_valid*}]
set_input_delay {*}$outside -max 194 [get_ports {lk_req_write*}]
set_input_delay {*}$outside -min 2 [get_ports {lk_req_write*}]
set_output_delay {*}$outside -max 188 [get_ports {lk_rsp_hit*}]
set_output_delay {*}$outside -min 1 [get_ports {lk_rsp_hit*}]
set_output_delay {*}$outside -max 191 [get_ports {lk_rsp_id*}]
set_output_delay {*}$outside -min 1 [get_ports {lk_rsp_id*}]
set_output_delay {*}$outside -max 187 [get_ports {lk_rsp_valid*}]
set_output_delay {*}$outside -min 1 [get_ports {lk_rsp_valid*}]
set_output_delay {*}$outside -max 212 [get_ports {lk_rsp_way*}]
set_output_delay {*}$outside -min 3 [get_ports {lk_rsp_way*}]

# Destage reads
set_input_delay {*}$outside -max 200 [get_ports {rd_credit*}]
set_input_delay {*}$outside -min 5 [get_ports {rd_credit*}]
set_output_delay {*}$outside -max 211 [get_ports {rd_set*}]
set_output_delay {*}$outside -min 1 [get_ports {rd_set*}]
set_output_delay {*}$outside -max 187 [get_ports {rd_valid*}]
set_output_delay {*}$outside -min 2 [get_ports {rd_valid*}]
set_output_delay {*}$outside -max 208 [get_ports {rd_way*}]
set_output_delay {*}$outside -min 1 [get_ports {rd_way*}]

# Fill words
set_input_delay {*}$outside -max 230 [get_ports {fill_data*}]
set_input_delay {*}$outside -min -3 [get_ports {fill_data*}]
set_input_delay {*}$outside -max 245 [get_ports {fill_valid*}]
set_input_delay {*}$outside -min 10 [get_ports {fill_valid*}]

# Page stream
set_input_delay {*}$outside -max 211 [get_ports {pg_credit*}]
set_input_delay {*}$outside -min 2 [get_ports {pg_credit*}]
set_output_delay {*}$outside -max 239 [get_ports {pg_data*}]
set_output_delay {*}$outside -min 2 [get_ports {pg_data*}]
set_output_delay {*}$outside -max 178 [get_ports {pg_first*}]
set_output_delay {*}$outside -min 2 [get_ports {pg_first*}]
set_output_delay {*}$outside -max 181 [get_ports {pg_last*}]
set_output_delay {*}$outside -min 4 [get_ports {pg_last*}]
set_output_delay {*}$outside -max 170 [get_ports {pg_ready*}]
set_output_delay {*}$outside -min 1 [get_ports {pg_ready*}]
set_output_delay {*}$outside -max 175 [get_ports {pg_valid*}]
set_output_delay {*}$outside -min 2 [get_ports {pg_valid*}]

# Media acknowledges
set_input_delay {*}$outside -max 205 [get_ports {ack_page*}]
set_input_delay {*}$outside -min 2 [get_ports {ack_page*}]
set_input_delay {*}$outside -max 264 [get_ports {ack_valid*}]
set_input_delay {*}$outside -min 1 [get_ports {ack_valid*}]

# Configuration
set_input_delay {*}$outside -max 196 [get_ports {cfg_age_threshold*}]
set_input_delay {*}$outside -min 5 [get_ports {cfg_age_threshold*}]

# Status
set_output_delay {*}$outside -max 180 [get_ports {sts_dirty_lines*}]
set_output_delay {*}$outside -min 0 [get_ports {sts_dirty_lines*}]
set_output_delay {*}$outside -max 281 [get_ports {sts_init_done*}]
set_output_delay {*}$outside -min 3 [get_ports {sts_init_done*}]

# Reset
set_input_delay {*}$outside -max 191 [get_ports {rst_n}]
set_input_delay {*}$outside -min 6 [get_ports {rst_n}]

# Scan chain ends
set_input_delay {*}$outside -max 3000 [get_ports {scan_en*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en*}]
set_input_delay {*}$outside -max 5176 [get_ports {scan_in*}]
set_input_delay {*}$outside -min 4990 [get_ports {scan_in*}]
set_output_delay {*}$outside -max 5128 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 1 [get_ports {scan_out*}]
