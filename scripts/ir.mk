# Static IR check of the top

# The layout is read back from DEF, so that the grid is solved as the sign-off
# solves it. The router's own solver already draws a block's current all along
# its pins, and does not give the sign-off's figures.
IR_DIR ?= $(BUILD)/ir_check
IR_LAYOUT ?= $(TOP_DIR)/final/$(TOP).def
IR_LEFS = $(TECH_LEF) $(SC_LEF) $(TOP_LEFS)
IR_POWER ?= $(BUILD)/signoff/$(TOP)/power/instances.tsv
IR_SLICE_REPORT ?= $(BUILD)/signoff/$(SLICE)/report.json
IR_LIMITS ?= signoff/$(TOP).limits.toml
IR_RC ?= $(PLATFORM_DIR)/setRC.tcl
IR_NETS ?= VDD VSS
IR_SUPPLY ?= 0.7

# Spreading of the slices' current
# The pitch is that of the slice's M5 straps. IR_SPREAD=0 leaves the current at
# the middle of each pin shape, as in the sign-off.
IR_SPREAD ?= 1
IR_SPREAD_PITCH ?= 5.4

# A value from the sign-off's limits or report: $(call ir_value,file,keys)
# A table of values comes out as name=value pairs.
ir_value = python3 -c 'import functools, json, operator, sys, tomllib; name = sys.argv[1]; \
    data = tomllib.load(open(name, "rb")) if name.endswith(".toml") else json.load(open(name)); \
    value = functools.reduce(operator.getitem, sys.argv[2:], data); \
    print(" ".join(f"{key}={item}" for key, item in value.items()) if isinstance(value, dict) else value)' $(1) $(2)

.PHONY: check-ir-top

check-ir-top:
	@mkdir -p $(IR_DIR)
	@rm -f $(IR_DIR)/ir_top.log
	@for input in $(IR_LAYOUT) $(IR_POWER) $(IR_SLICE_REPORT) $(IR_LIMITS) $(IR_RC) $(IR_LEFS); do \
	    test -f $$input || { echo "check-ir-top: FAIL, $$input is missing"; exit 1; }; \
	done
	@limit=$$($(call ir_value,$(IR_LIMITS),limits ir_drop_pct)) && \
	source_layer=$$($(call ir_value,$(IR_LIMITS),routing top_supply_layer)) && \
	macro_mw=$$($(call ir_value,$(IR_LIMITS),power macro_mw)) && \
	slice_mw=$$($(call ir_value,$(IR_SLICE_REPORT),figures power_mw)) || \
	    { echo "check-ir-top: FAIL, a setting is missing from $(IR_LIMITS) or $(IR_SLICE_REPORT)"; exit 1; }; \
	echo "ir: solving $(IR_NETS) of $(IR_LAYOUT)"; \
	IR_DIR=$(IR_DIR) IR_LAYOUT=$(IR_LAYOUT) IR_LEFS="$(IR_LEFS)" IR_POWER=$(IR_POWER) IR_RC=$(IR_RC) \
	IR_NETS="$(IR_NETS)" IR_SUPPLY=$(IR_SUPPLY) IR_LIMIT=$$limit IR_SOURCE_LAYER=$$source_layer \
	IR_MACRO_MW="$$macro_mw" IR_SLICE=$(SLICE) IR_SLICE_MW=$$slice_mw \
	IR_SPREAD=$(IR_SPREAD) IR_SPREAD_PITCH=$(IR_SPREAD_PITCH) \
	$(call run_viewer,scripts/ir_spread.tcl,$(IR_DIR)/ir_top.log); \
	status=$$?; \
	grep -E "^(ir|check-ir-top):" $(IR_DIR)/ir_top.log; \
	if [ $$status -eq 0 ] && grep -q "^check-ir-top: PASS" $(IR_DIR)/ir_top.log; then exit 0; fi; \
	if ! grep -q "^check-ir-top: FAIL" $(IR_DIR)/ir_top.log; then \
	    grep -E "^Error|ERROR" $(IR_DIR)/ir_top.log | tail -5; \
	    echo "check-ir-top: FAIL, the analysis stopped (exit $$status), see $(IR_DIR)/ir_top.log"; \
	fi; \
	exit 1
