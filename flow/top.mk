# Top-level layout flow
# Included after flow.mk, whose kit settings, slice views, restart sums and
# synthesis of wab_top (top-synth) it builds on.

TOP_SCRIPTS := $(FLOW_DIR)/top
TOP_SLICE_LEF ?= $(SLICE_VIEWS)/$(SLICE).lef
TOP_SLICE_LIB ?= $(SLICE_VIEWS)/$(SLICE)_ss.lib
TOP_LEFS = $(foreach macro,$(TOP_MACROS),$(KIT_LEF)/$(macro).lef) $(TOP_SLICE_LEF)
TOP_PLACE_LIBS = $(filter-out $(SLICE_VIEWS)/$(SLICE)_ss.lib,$(TOP_LIBS_SS)) $(TOP_SLICE_LIB)
TOP_NETLIST ?= $(TOP_DIR)/synth/$(TOP).v
TOP_PLACE_DENSITY ?= 0.55

top_env = DESIGN_NAME=$(TOP) RESULTS_DIR=$(TOP_DIR) REPORTS_DIR=$(TOP_DIR)/reports \
    NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) LIB_FILES="$(TOP_PLACE_LIBS)" \
    TECH_LEF=$(TECH_LEF) SC_LEF="$(SC_LEF)" ADDITIONAL_LEFS="$(TOP_LEFS)" \
    DONT_USE_CELLS="$(DONT_USE_CELLS)" PLACE_DENSITY=$(TOP_PLACE_DENSITY)

TOP_FLOORPLAN_SCRIPTS := $(addprefix $(TOP_SCRIPTS)/,setup.tcl lefs.tcl common.tcl floorplan.tcl pins.tcl pdn.tcl)

.PHONY: top-floorplan top-place check-floorplan-top check-floorplan-slice

top-floorplan: $(TOP_DIR)/floorplan.done
top-place: $(TOP_DIR)/place.done

# Floorplan, pins and power grid
$(TOP_DIR)/floorplan.sum: $(TOP_DIR)/synth.done always
	$(call update_sum,$@,$(TOP_PLACE_LIBS) $(TOP_LEFS) $(DONT_USE_CELLS),$(TOP_NETLIST) $(TOP_SDC) \
	    $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) $(TOP_FLOORPLAN_SCRIPTS))

$(TOP_DIR)/floorplan.done: $(TOP_DIR)/floorplan.sum
	@mkdir -p $(TOP_DIR)/logs
	@echo "top: floorplan"
	$(top_env) $(call run_layout,$(TOP_SCRIPTS)/floorplan.tcl,$(TOP_DIR)/logs/floorplan.log) \
	    || { tail -20 $(TOP_DIR)/logs/floorplan.log; exit 1; }
	@grep -E "^(die|slice abstract|monitor|station region)|PSM-0040" $(TOP_DIR)/logs/floorplan.log || true
	@touch $@

# Placement of the spine
$(TOP_DIR)/place.sum: $(TOP_DIR)/floorplan.done always
	$(call update_sum,$@,$(TOP_PLACE_LIBS) $(DONT_USE_CELLS) $(TOP_PLACE_DENSITY),$(TOP_DIR)/floorplan.odb $(TOP_SDC) \
	    $(TOP_SLICE_LIB) $(addprefix $(TOP_SCRIPTS)/,setup.tcl lefs.tcl place.tcl))

$(TOP_DIR)/place.done: $(TOP_DIR)/place.sum
	@echo "top: placement"
	$(top_env) $(call run_layout,$(TOP_SCRIPTS)/place.tcl,$(TOP_DIR)/logs/place.log) \
	    || { tail -20 $(TOP_DIR)/logs/place.log; exit 1; }
	@grep -E "^(place:|Total +[0-9]|Net  +:|Percentage drop)" $(TOP_DIR)/logs/place.log || true
	@touch $@
	@echo "top: picture"
	@mkdir -p $(PICTURES)
	$(top_env) PICTURE_DEF=$(TOP_DIR)/place.def PICTURE_WIDTH=640 PICTURE_FILE=$(PICTURES)/$(TOP)_placed.png \
	$(call run_viewer,$(TOP_SCRIPTS)/picture.tcl,$(TOP_DIR)/logs/picture.log)

# Floorplan targets of a placed layout, at either level
check-floorplan-top: $(TOP_DIR)/place.done
	FLOORPLAN_LEVEL=top FLOORPLAN_LAYOUT=$(TOP_DIR)/place.def FLOORPLAN_FLOW=$(TOP_SCRIPTS)/floorplan.tcl \
	FLOORPLAN_LEFS="$(TECH_LEF) $(SC_LEF) $(TOP_LEFS)" \
	$(call run_viewer,scripts/check_floorplan.tcl,$(TOP_DIR)/logs/check_floorplan.log); \
	status=$$?; grep -E "^(PASS|FAIL|floorplan check)" $(TOP_DIR)/logs/check_floorplan.log; exit $$status

check-floorplan-slice: $(SLICE_DIR)/place.done
	FLOORPLAN_LEVEL=slice FLOORPLAN_LAYOUT=$(SLICE_DIR)/place.def \
	FLOORPLAN_FLOW="$(wildcard $(SLICE_SCRIPTS)/*.tcl)" FLOORPLAN_LEFS="$(TECH_LEF) $(SC_LEF) $(SLICE_LEFS)" \
	$(call run_viewer,scripts/check_floorplan.tcl,$(SLICE_DIR)/logs/check_floorplan.log); \
	status=$$?; grep -E "^(PASS|FAIL|floorplan check)" $(SLICE_DIR)/logs/check_floorplan.log; exit $$status
