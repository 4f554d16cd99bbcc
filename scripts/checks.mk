# Project checks outside sign-off

# The checks read the flow's results and build none of them, so a missing
# input fails its check. This file is included after flow/flow.mk.

CHECKS_DIR ?= $(BUILD)/checks$(VARIANT_SUFFIX)
CHECK_STAGE ?= place

# A stage's database and layout; the final ones lie in a folder of their own
check_layout = $(if $(filter final,$(CHECK_STAGE)),$(1)/final/$(2).$(3),$(1)/$(CHECK_STAGE).$(3))
CHECK_TIMEOUT ?= 600
CHECK_SEED ?= 1

.PHONY: checks check-xprop check-slvt check-scan-slice check-scan-top check-util hold-cells hold-cells-slice

checks: check-xprop check-slvt check-scan-slice check-util check-scan-top

check-scan-slice check-scan-top: PNR_THREADS = 3

# Kit cell models
# The kit models only its RVT cells. The other flavours have the same function,
# so they get copies under their own names.
KIT_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
FLAVOR_MODELS := $(foreach flavor,L SL,$(addprefix $(CHECKS_DIR)/cells/$(flavor)-,$(notdir $(KIT_MODELS))))
CELL_MODELS = $(KIT_MODELS) $(FLAVOR_MODELS)
BENCH_MACROS := $(sort $(wildcard tb/macros/*.sv))

$(CHECKS_DIR)/cells/%.v: $(KIT_MODELS)
	@mkdir -p $(dir $@)
	@flavor=$$(echo $(notdir $@) | cut -d- -f1); source=$(PLATFORM_DIR)/verilog/stdcell/$$(echo $(notdir $@) | cut -d- -f2-); \
	sed "s/^\(module [A-Za-z0-9_]*\)_ASAP7_75t_R /\1_ASAP7_75t_$$flavor /" $$source > $@

# File lists from a design description: $(call design_files,json,key,extra files)
# XPROP_SWAP takes pairs ORIGINAL=COPY and puts each copy in place of its original.
XPROP_SWAP ?=
design_files = python3 -c 'import json, sys; d = json.load(open("$(1)")); swap = dict(p.split("=", 1) for p in sys.argv[1:]); \
    print("\n".join(swap.get(f, f) for f in $(2) + "$(3)".split()))' $(XPROP_SWAP)

# Four-state reset check of the top, on the RTL and on the synthesized netlist
XPROP_DIR = $(CHECKS_DIR)/xprop
XPROP_NETLIST ?= $(TOP_SYNTH_DIR)/synth/$(TOP).v
XPROP_DESIGN ?= designs/wab_top.json
xprop_summary = grep "^xprop:" $(1) | grep -v "^xprop: cycle"; grep -m 10 "^xprop: cycle" $(1)

check-xprop: $(FLAVOR_MODELS)
	@mkdir -p $(XPROP_DIR)
	@$(call design_files,$(XPROP_DESIGN),d["files"],$(BENCH_MACROS) tb/cells/ICGx1_ASAP7_75t_R.sv tests/xprop_tb.sv) > $(XPROP_DIR)/rtl.f
	@$(call design_files,designs/wab_slice.json,d["files"],$(CELL_MODELS) $(XPROP_NETLIST) $(BENCH_MACROS) tests/xprop_tb.sv) > $(XPROP_DIR)/netlist.f
	@status=0; \
	echo "xprop: RTL of $(TOP) from $(XPROP_DESIGN) with the RTL of the slices"; \
	timeout $(CHECK_TIMEOUT) $(call simulate,$(XPROP_DIR)/rtl.f,xprop_tb,$(CHECK_SEED)) > $(XPROP_DIR)/rtl.log 2>&1; \
	result=$$?; $(call xprop_summary,$(XPROP_DIR)/rtl.log); \
	if [ $$result -ne 0 ] || ! grep -q "^xprop: PASS" $(XPROP_DIR)/rtl.log; then \
	    echo "xprop: RTL failed (exit $$result), see $(XPROP_DIR)/rtl.log"; status=1; fi; \
	echo "xprop: netlist $(XPROP_NETLIST) with the RTL of the slices"; \
	if [ ! -f $(XPROP_NETLIST) ]; then \
	    echo "xprop: netlist missing"; status=1; \
	else \
	    timeout $(CHECK_TIMEOUT) $(call simulate_netlist,$(XPROP_DIR)/netlist.f,xprop_tb,$(CHECK_SEED)) > $(XPROP_DIR)/netlist.log 2>&1; \
	    result=$$?; $(call xprop_summary,$(XPROP_DIR)/netlist.log); \
	    if [ $$result -ne 0 ] || ! grep -q "^xprop: PASS" $(XPROP_DIR)/netlist.log; then \
	        echo "xprop: netlist failed (exit $$result), see $(XPROP_DIR)/netlist.log"; status=1; fi; \
	fi; \
	if [ $$status -eq 0 ]; then echo "check-xprop: PASS on the RTL and the netlist"; \
	else echo "check-xprop: FAIL"; fi; \
	exit $$status

# SLVT share of each level
SLVT_LAYOUTS ?= slice=$(call check_layout,$(SLICE_DIR),$(SLICE),def) top=$(call check_layout,$(TOP_DIR),$(TOP),def)

check-slvt:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/check_slvt.py --limit 32 $(SLVT_LAYOUTS) 2>&1 | tee $(CHECKS_DIR)/slvt.log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ]; then echo "check-slvt: PASS"; else echo "check-slvt: FAIL"; fi; exit $$status

# Utilization of the slice
# The halo is the one that the slice floorplan puts around every macro. The
# figure is defined after placement and its repair, ahead of the clock tree
# and the hold buffers of later stages.
UTIL_LAYOUT ?= $(SLICE_DIR)/place.def
UTIL_HALO ?= 1.0
UTIL_LEFS = $(TECH_LEF) $(foreach flavor,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) $(SLICE_LEFS)

check-util:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/check_util.py --def $(UTIL_LAYOUT) $(addprefix --lef ,$(UTIL_LEFS)) \
	    --halo $(UTIL_HALO) --target 52 --tolerance 0.5 2>&1 | tee $(CHECKS_DIR)/util.log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ]; then echo "check-util: PASS"; else echo "check-util: FAIL"; fi; exit $$status

# Hold cells of the routed top by cause
# Every instance whose name begins with the prefix counts, whatever its master,
# since the hold repair may take buffers or the kit's delay cells.
HOLD_CELLS_NETLIST ?= $(TOP_DIR)/final/$(TOP).v
HOLD_CELLS_PATTERN ?= hold
HOLD_CELLS_LEFS = $(TECH_LEF) $(SC_LEF) $(TOP_LEFS)

hold-cells:
	@mkdir -p $(TOP_DIR)/reports
	@python3 scripts/hold_cells.py --netlist $(HOLD_CELLS_NETLIST) $(addprefix --lef ,$(HOLD_CELLS_LEFS)) \
	    --pattern $(HOLD_CELLS_PATTERN) --label $(TOP_VARIANT) --csv $(TOP_DIR)/reports/hold_cells.csv 2>&1 \
	    | tee $(TOP_DIR)/reports/hold_cells.log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ]; then echo "hold-cells: done"; else echo "hold-cells: FAIL"; fi; exit $$status

# Hold cells of the routed slice by cause
hold-cells-slice:
	@mkdir -p $(SLICE_DIR)/reports
	@python3 scripts/hold_cells.py --level slice --netlist $(SLICE_FINAL)/$(SLICE).v \
	    $(addprefix --lef ,$(TECH_LEF) $(SC_LEF) $(SLICE_LEFS)) --pattern $(HOLD_CELLS_PATTERN) --label slice$(GRADE_SUFFIX) \
	    --csv $(SLICE_DIR)/reports/hold_cells.csv 2>&1 | tee $(SLICE_DIR)/reports/hold_cells.log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ]; then echo "hold-cells-slice: done"; else echo "hold-cells-slice: FAIL"; fi; exit $$status

# Scan shift through every chain of a layout's netlist
# $(call scan_shift,folder,top,chains,tracer options,netlists)
define scan_shift
	@rm -f $(1)/scan_chains_pkg.sv $(1)/scan_dut.sv; \
	python3 scripts/scan_chains.py --top $(2) --chains $(3) $(4) --params $(1)/scan_chains_pkg.sv \
	    --wrapper $(1)/scan_dut.sv $(5) > $(1)/chains.log 2>&1; \
	status=$$?; cat $(1)/chains.log; \
	printf '%s\n' $(CELL_MODELS) $(5) $(BENCH_MACROS) $(1)/scan_chains_pkg.sv $(1)/scan_dut.sv tests/scan_shift_tb.sv > $(1)/files.f; \
	if [ $$status -ne 0 ] && [ ! -s $(1)/scan_dut.sv ]; then echo "$@: FAIL, the chains could not be traced"; exit 1; fi; \
	echo "scan shift: simulating $(2)"; \
	timeout $(CHECK_TIMEOUT) $(call simulate_netlist,$(1)/files.f,scan_shift_tb,$(CHECK_SEED)) > $(1)/sim.log 2>&1; \
	result=$$?; grep "^scan shift:" $(1)/sim.log | grep -v " cycle [0-9]*: out"; \
	grep -m 10 " cycle [0-9]*: out" $(1)/sim.log; \
	if [ $$result -ne 0 ] || ! grep -q "^scan shift: PASS" $(1)/sim.log; then \
	    echo "scan shift: simulation failed (exit $$result), see $(1)/sim.log"; status=1; fi; \
	if [ $$status -eq 0 ]; then echo "$@: PASS"; else echo "$@: FAIL"; fi; exit $$status
endef

# Netlist of a layout database: $(call layout_netlist,database,netlist,log)
layout_netlist = test -f $(1) || { echo "$@: FAIL, $(1) is missing"; exit 1; }; \
    NETLIST_DB=$(1) NETLIST_OUT=$(2) timeout $(CHECK_TIMEOUT) $(call run_layout,scripts/write_netlist.tcl,$(3)); \
    grep "^netlist:" $(3)

SCAN_SLICE_DIR = $(CHECKS_DIR)/scan_slice
SCAN_SLICE_DB ?= $(call check_layout,$(SLICE_DIR),$(SLICE),odb)
SCAN_SLICE_NETLIST ?=
scan_slice_netlist = $(or $(SCAN_SLICE_NETLIST),$(SCAN_SLICE_DIR)/$(SLICE).v)

check-scan-slice: $(FLAVOR_MODELS)
	@mkdir -p $(SCAN_SLICE_DIR)
	@$(if $(SCAN_SLICE_NETLIST),echo "scan shift: given netlist $(SCAN_SLICE_NETLIST)", \
	    $(call layout_netlist,$(SCAN_SLICE_DB),$(SCAN_SLICE_DIR)/$(SLICE).v,$(SCAN_SLICE_DIR)/netlist.log))
	$(call scan_shift,$(SCAN_SLICE_DIR),$(SLICE),8,,$(scan_slice_netlist))

# The top's chains run through the slices, so the slice netlist comes along.
# Chains 0 to 7 shift on clk and chain 8 on reg_clk, both from the shift clock.
SCAN_TOP_DIR = $(CHECKS_DIR)/scan_top
SCAN_TOP_DB ?= $(call check_layout,$(TOP_DIR),$(TOP),odb)
SCAN_TOP_NETLIST ?=
scan_top_netlist = $(or $(SCAN_TOP_NETLIST),$(SCAN_TOP_DIR)/$(TOP).v)

check-scan-top: $(FLAVOR_MODELS)
	@mkdir -p $(SCAN_TOP_DIR)
	@$(if $(SCAN_TOP_NETLIST),echo "scan shift: given netlist $(SCAN_TOP_NETLIST)", \
	    $(call layout_netlist,$(SCAN_TOP_DB),$(SCAN_TOP_DIR)/$(TOP).v,$(SCAN_TOP_DIR)/netlist.log))
	@$(if $(SCAN_SLICE_NETLIST),true, \
	    $(call layout_netlist,$(SCAN_SLICE_DB),$(SCAN_TOP_DIR)/$(SLICE).v,$(SCAN_TOP_DIR)/slice_netlist.log))
	$(call scan_shift,$(SCAN_TOP_DIR),$(TOP),9,--clock 8=reg_clk,$(scan_top_netlist) $(or $(SCAN_SLICE_NETLIST),$(SCAN_TOP_DIR)/$(SLICE).v))
