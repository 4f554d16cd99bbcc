tb/wab_ref_model.sv
tb/wab_tb_pkg.sv
tb/wab_host_agent.sv
tb/wab_dram_model.sv
tb/wab_media_model.sv
tb/wab_reg_agent.sv
tb/wab_tb.sv
