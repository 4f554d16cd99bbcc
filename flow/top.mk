# Top-level layout flow
# Included after flow.mk, whose kit settings, slice views, restart sums and
# synthesis of wab_top (top-synth) it builds on.

TOP_SCRIPTS := $(FLOW_DIR)/top
TOP_SLICE_LEF ?= $(SLICE_VIEWS)/$(SLICE).lef

# Slice views bounded by the budget
# The top's layout times each slice port against the more restrictive of the
# slice's routed view and its budget-2 share, so that the top keeps to its
# side of every budget and not only to what the routed slice leaves it. One
# bounded view serves both modes, since their budgets agree but for the scan
# ports, whose shift budgets are half periods that their lockup latches meet.
# Each maximum is tightened by a small margin, and flat timing, which counts
# from each copy's own mean clock arrival, decides. The hold repair adds its
# own margin to every bound, so the bounded view gives that back at the slice
# ports, where the hold buffers it would add cost the same paths' setup.
TOP_BUDGET_DIR := $(BUILD)/slice/budget
TOP_BUDGET_MARGIN ?= 3
TOP_BUDGET_SDCS := $(SLICE_SDC) $(SLICE_SHIFT_SDC)
TOP_SLICE_LIB ?= $(TOP_BUDGET_DIR)/$(SLICE)_ss.lib
TOP_SLICE_LIB_FF ?= $(TOP_BUDGET_DIR)/$(SLICE)_ff.lib

.PHONY: top-budget-views
top-budget-views: $(TOP_BUDGET_DIR)/budget.done

$(TOP_BUDGET_DIR)/budget.sum: $(SLICE_DIR)/insertion.done always
	$(call update_sum,$@,$(TOP_BUDGET_MARGIN) $(TOP_HOLD_MARGIN)$(if $(GRADE_SUFFIX), $(CLOCK_PERIOD)),$(TOP_BUDGET_SDCS) scripts/budget_views.py \
	    $(foreach corner,ss ff,$(SLICE_VIEWS)/$(SLICE)_$(corner).lib $(SLICE_VIEWS)/$(SLICE)_insertion_$(corner).txt))

$(TOP_BUDGET_DIR)/budget.done: $(TOP_BUDGET_DIR)/budget.sum
	@for corner in ss ff; do \
	    python3 scripts/budget_views.py --view $(SLICE_VIEWS)/$(SLICE)_$$corner.lib --corner $$corner \
	        --out $(TOP_BUDGET_DIR)/$(SLICE)_$$corner.lib --report $(TOP_BUDGET_DIR)/bounds_$$corner.csv \
	        --sdc $(word 1,$(TOP_BUDGET_SDCS)) --check-sdc $(word 2,$(TOP_BUDGET_SDCS)) \
	        --insertion $(SLICE_VIEWS)/$(SLICE)_insertion_$$corner.txt --exempt scan_in,scan_out \
	        --period $(CLOCK_PERIOD) --margin $(TOP_BUDGET_MARGIN) --repair-hold-margin $(TOP_HOLD_MARGIN) > $(TOP_BUDGET_DIR)/budget_$$corner.log 2>&1 \
	        || { cat $(TOP_BUDGET_DIR)/budget_$$corner.log; exit 1; }; \
	    grep -E "ports bounded|wrote .*lib" $(TOP_BUDGET_DIR)/budget_$$corner.log; \
	done
	@touch $@
TOP_LEFS = $(foreach macro,$(TOP_MACROS),$(KIT_LEF)/$(macro).lef) $(TOP_SLICE_LEF)
TOP_PLACE_LIBS = $(filter-out $(SLICE_VIEWS)/$(SLICE)_ss.lib,$(TOP_LIBS_SS)) $(TOP_SLICE_LIB)
TOP_NETLIST ?= $(TOP_SYNTH_DIR)/synth/$(TOP).v
TOP_PLACE_DENSITY ?= 0.55

top_env = DESIGN_NAME=$(TOP) MONITOR="$(MONITOR)" RESULTS_DIR=$(TOP_DIR) REPORTS_DIR=$(TOP_DIR)/reports \
    NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) LIB_FILES="$(TOP_PLACE_LIBS)" \
    TECH_LEF=$(TECH_LEF) SC_LEF="$(SC_LEF)" ADDITIONAL_LEFS="$(TOP_LEFS)" \
    DONT_USE_CELLS="$(DONT_USE_CELLS)" PLACE_DENSITY=$(TOP_PLACE_DENSITY)

TOP_FLOORPLAN_SCRIPTS := $(addprefix $(TOP_SCRIPTS)/,setup.tcl lefs.tcl common.tcl floorplan.tcl scan_swap.tcl pins.tcl pdn.tcl) $(LAYOUT_HOOKS)

.PHONY: top-floorplan top-place check-floorplan-top check-floorplan-slice

top-floorplan: $(TOP_DIR)/floorplan.done
top-place: $(TOP_DIR)/place.done

# Floorplan, pins and power grid
$(TOP_DIR)/floorplan.sum: $(TOP_SYNTH_DIR)/synth.done $(TOP_BUDGET_DIR)/budget.done always
	$(call update_sum,$@,$(TOP_PLACE_LIBS) $(TOP_LEFS) $(DONT_USE_CELLS) $(MONITOR),$(TOP_NETLIST) $(TOP_SDC) \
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
	    $(TOP_SLICE_LIB) $(addprefix $(TOP_SCRIPTS)/,setup.tcl lefs.tcl place.tcl scan_stitch.tcl) $(LAYOUT_HOOKS))

$(TOP_DIR)/place.done: $(TOP_DIR)/place.sum
	@echo "top: placement"
	$(top_env) $(call run_layout,$(TOP_SCRIPTS)/place.tcl,$(TOP_DIR)/logs/place.log) \
	    || { tail -20 $(TOP_DIR)/logs/place.log; exit 1; }
	@grep -E "^(place:|Total +[0-9]|Net  +:|Percentage drop)" $(TOP_DIR)/logs/place.log || true
	@touch $@
	@echo "top: picture"
	@mkdir -p $(PICTURES)
	$(top_env) PICTURE_DEF=$(TOP_DIR)/place.def PICTURE_WIDTH=640 PICTURE_FILE=$(PICTURES)/$(TOP_NAME)$(GRADE_SUFFIX)_placed.png \
	$(call run_viewer,$(TOP_SCRIPTS)/picture.tcl,$(TOP_DIR)/logs/picture.log)

# SRAM plan of each variant
# The zone SRAM stands on the spine's axis unless the keep-out takes that
# place, as in the derivative, where it stands in the spine's west half.
SRAM_PLAN_release := axis
SRAM_PLAN_se := west

# Floorplan targets of a placed layout, at either level
FLOORPLAN_TOP_LAYOUT ?= $(TOP_DIR)/place.def
FLOORPLAN_TOP_MONITOR ?= $(MONITOR)
FLOORPLAN_TOP_SRAMS ?= $(SRAM_PLAN_$(TOP_VARIANT))
check-floorplan-top: $(TOP_DIR)/place.done
	FLOORPLAN_LEVEL=top FLOORPLAN_LAYOUT=$(FLOORPLAN_TOP_LAYOUT) FLOORPLAN_FLOW=$(TOP_SCRIPTS)/floorplan.tcl \
	FLOORPLAN_MONITOR="$(FLOORPLAN_TOP_MONITOR)" FLOORPLAN_SRAMS="$(FLOORPLAN_TOP_SRAMS)" \
	FLOORPLAN_LEFS="$(TECH_LEF) $(SC_LEF) $(TOP_LEFS)" \
	$(call run_viewer,scripts/check_floorplan.tcl,$(TOP_DIR)/logs/check_floorplan.log); \
	status=$$?; grep -E "^(PASS|FAIL|floorplan check)" $(TOP_DIR)/logs/check_floorplan.log; exit $$status

check-floorplan-slice: $(SLICE_DIR)/place.done
	FLOORPLAN_LEVEL=slice FLOORPLAN_LAYOUT=$(SLICE_DIR)/place.def \
	FLOORPLAN_FLOW="$(wildcard $(SLICE_SCRIPTS)/*.tcl)" FLOORPLAN_LEFS="$(TECH_LEF) $(SC_LEF) $(SLICE_LEFS)" \
	$(call run_viewer,scripts/check_floorplan.tcl,$(SLICE_DIR)/logs/check_floorplan.log); \
	status=$$?; grep -E "^(PASS|FAIL|floorplan check)" $(SLICE_DIR)/logs/check_floorplan.log; exit $$status

# Both corners for the clock tree, routing and the final views
TOP_LIBS_FF = $(CELL_LIBS_FF) $(foreach macro,$(TOP_MACROS),$(KIT_LIB)/$(macro).lib) $(TOP_SLICE_LIB_FF)
top_corner_env = $(top_env) LIB_FILES_FF="$(TOP_LIBS_FF)" SLICE_INSERTION_DIR=$(SLICE_VIEWS) SHIFT_SDC_FILE=$(TOP_SHIFT_SDC)
TOP_SLICE_INSERTION = $(foreach corner,ss ff,$(SLICE_VIEWS)/$(SLICE)_insertion_$(corner).txt)

# Clock tree and repair
# The trunk runs from the clk pin to the die centre, where four like branches
# go to the slice clock pins and one to the spine's tree. Each SRAM is clocked
# ahead of the registers beside its pins by the lead, through a buffer of its
# own. Hold keeps a margin for the slices' own variation. Every input port
# needs hold cells, since its budget counts from the mean arrival, early, and
# the register that it reaches takes the clock late, about 400 ps into the
# tree, so the cap on hold buffers is raised.
# Every hold repair pads only the ends that miss its margin, and the last one,
# on the routed layout, times both modes on extracted wires. The kit's delay
# cells serve hold alone.
TOP_CTS_MAX_SKEW ?= 30
TOP_CTS_MAX_SINK_SLEW ?= 60
TOP_PORT_CLOCK_LEAD ?= 30
TOP_SETUP_MARGIN ?= 10
TOP_HOLD_MARGIN ?= 13
TOP_HOLD_BUFFER_PERCENT ?= 50
TOP_SCAN_ORDER_STEP ?= 4
TOP_HOLD_CELLS ?= HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
TOP_CTS_SETTINGS = CTS_MAX_SKEW=$(TOP_CTS_MAX_SKEW) CTS_MAX_SINK_SLEW=$(TOP_CTS_MAX_SINK_SLEW) CTS_BUFFERS="$(TOP_CTS_BUFFERS)" SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
    HOLD_BUFFER_PERCENT=$(TOP_HOLD_BUFFER_PERCENT) HOLD_CELLS="$(TOP_HOLD_CELLS)" \
    CTS_TRUNK_BUFFER=BUFx16f_ASAP7_75t_R CTS_BRANCH_BUFFER=BUFx16f_ASAP7_75t_R CTS_DELAY_BUFFER=BUFx2_ASAP7_75t_R \
    CTS_BALANCE_STEPS=16 CTS_REGISTER_STEPS=24 CTS_BALANCE_TOLERANCE=10 \
    SRAM_CLOCK_LEAD=50 SRAM_CLOCK_BUFFER=BUFx12f_ASAP7_75t_R SRAM_CLOCK_REACH=15 SRAM_TAP_REACH=80 \
    SRAM_TAP_TRIALS=8 SRAM_BUFFER_DELAY=30 \
    PORT_CLOCK_LEAD=$(TOP_PORT_CLOCK_LEAD) PORT_CLOCK_MAX_LEAD=$(PORT_CLOCK_MAX_LEAD) PORT_CLOCK_BUFFER=BUFx12f_ASAP7_75t_R PORT_TAP_REACH=160 PORT_TAP_TRIALS=8 \
    PORT_GATE_OTHERS=5 SCAN_ORDER_STEP=$(TOP_SCAN_ORDER_STEP)
TOP_CORNER_SCRIPTS := $(addprefix $(TOP_SCRIPTS)/,lefs.tcl corners.tcl) $(LAYOUT_HOOKS) $(TOP_HOOKS)

.PHONY: top-cts top-route top-hold top-final
top-cts: $(TOP_DIR)/cts.done
top-route: $(TOP_DIR)/route.done
top-hold: $(TOP_DIR)/hold.done
top-final: $(TOP_DIR)/final.done

# Shift mode gets a hold repair of its own after the tree, from its own
# constraints (TOP_SHIFT_SDC).

$(TOP_DIR)/cts.sum: $(TOP_DIR)/place.done $(SLICE_DIR)/insertion.done always
	$(call update_sum,$@,$(TOP_PLACE_LIBS) $(TOP_LIBS_FF) $(DONT_USE_CELLS) $(TOP_CTS_SETTINGS),$(TOP_DIR)/place.odb $(TOP_SDC) \
	    $(TOP_SLICE_LIB) $(TOP_SLICE_LIB_FF) $(TOP_SLICE_INSERTION) $(TOP_SHIFT_SDC) $(TOP_CORNER_SCRIPTS) \
	    $(addprefix $(TOP_SCRIPTS)/,common.tcl cts.tcl sram_clock.tcl port_clock.tcl scan_order.tcl shift_hold.tcl clock_figures.tcl))

$(TOP_DIR)/cts.done: $(TOP_DIR)/cts.sum
	@echo "top: clock tree"
	@$(top_corner_env) $(TOP_CTS_SETTINGS) $(call run_layout,$(TOP_SCRIPTS)/cts.tcl,$(TOP_DIR)/logs/cts.log)
	@grep -E "^(cts|sram clock):" $(TOP_DIR)/logs/cts.log || true
	@echo "top: hold in shift mode"
	@$(top_corner_env) $(TOP_CTS_SETTINGS) $(call run_layout,$(TOP_SCRIPTS)/shift_hold.tcl,$(TOP_DIR)/logs/shift_hold.log)
	@grep -E "^shift hold:" $(TOP_DIR)/logs/shift_hold.log || true
	@touch $@

# Routing and fill
# The global routes get the same repair margins as the tree.
TOP_ROUTE_SETTINGS = SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
    HOLD_BUFFER_PERCENT=$(TOP_HOLD_BUFFER_PERCENT) HOLD_CELLS="$(TOP_HOLD_CELLS)"

$(TOP_DIR)/route.sum: $(TOP_DIR)/cts.done always
	$(call update_sum,$@,$(TOP_PLACE_LIBS) $(TOP_LIBS_FF) $(DONT_USE_CELLS) $(TOP_ROUTE_SETTINGS),$(TOP_DIR)/cts.odb $(TOP_SDC) \
	    $(TOP_SLICE_LIB) $(TOP_SLICE_LIB_FF) $(TOP_CORNER_SCRIPTS) $(addprefix $(TOP_SCRIPTS)/,route.tcl clock_figures.tcl))

$(TOP_DIR)/route.done: $(TOP_DIR)/route.sum
	@echo "top: routing"
	@$(top_corner_env) $(TOP_ROUTE_SETTINGS) $(call run_layout,$(TOP_SCRIPTS)/route.tcl,$(TOP_DIR)/logs/route.log)
	@grep -E "^route:|^Total .*%" $(TOP_DIR)/logs/route.log || true
	@touch $@

# Hold repair on the routed layout
# Both modes at both corners are timed on extracted wires, hold is repaired to
# its margin with setup kept, and the new cells are placed and routed into the
# layout as it stands.
TOP_ROUTED_SETUP_MARGIN ?= 3
TOP_SHIFT_CROSSING_HOLD ?= 8
TOP_HOLD_SETTINGS = SETUP_MARGIN=$(TOP_ROUTED_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN) SHIFT_CROSSING_HOLD=$(TOP_SHIFT_CROSSING_HOLD) \
    HOLD_BUFFER_PERCENT=$(TOP_HOLD_BUFFER_PERCENT) HOLD_CELLS="$(TOP_HOLD_CELLS)" \
    MEND_CELL=BUFx2_ASAP7_75t_R MEND_SETUP_ROOM=30
TOP_SCENE_SCRIPTS := $(addprefix $(TOP_SCRIPTS)/,lefs.tcl scenes.tcl clock_figures.tcl) $(LAYOUT_HOOKS) $(TOP_HOOKS)

$(TOP_DIR)/hold.sum: $(TOP_DIR)/route.done always
	$(call update_sum,$@,$(TOP_PLACE_LIBS) $(TOP_LIBS_FF) $(DONT_USE_CELLS) $(TOP_HOLD_SETTINGS),$(TOP_DIR)/route.odb $(TOP_SDC) \
	    $(TOP_SHIFT_SDC) $(TOP_SLICE_LIB) $(TOP_SLICE_LIB_FF) $(TOP_SCENE_SCRIPTS) $(TOP_SCRIPTS)/hold.tcl)

$(TOP_DIR)/hold.done: $(TOP_DIR)/hold.sum
	@echo "top: hold on the routed layout"
	@$(top_corner_env) $(TOP_HOLD_SETTINGS) $(call run_layout,$(TOP_SCRIPTS)/hold.tcl,$(TOP_DIR)/logs/hold.log)
	@grep -E "^hold:" $(TOP_DIR)/logs/hold.log || true
	@touch $@

# Final layout, netlist, parasitics, GDS and picture
# The kit's register files and SRAMs have no layout and stay empty. So do the
# slices until their own GDS exists. The GDS step gets absolute LEF paths,
# because the DEF reader looks for relative ones beside the DEF, and a macro
# it misses is placed as an empty cell with no size, so that a mirrored slice
# lands outside the die.
TOP_FINAL := $(TOP_DIR)/final
SLICE_GDS := $(SLICE_DIR)/final/$(SLICE).gds
TOP_KIT_GDS := $(foreach flavor,$(FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
TOP_LAYER_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
TOP_GDS_CELLS = $(TOP_KIT_GDS) $(wildcard $(SLICE_GDS))
TOP_GDS_EMPTY = $(if $(wildcard $(SLICE_GDS)),fake.*,fake.*|$(SLICE))

$(TOP_DIR)/final.sum: $(TOP_DIR)/hold.done always
	$(call update_sum,$@,$(TOP_PLACE_LIBS) $(TOP_LIBS_FF) $(TOP_KIT_GDS) $(TOP_GDS_EMPTY),$(TOP_DIR)/hold.odb $(TOP_SDC) $(TOP_SLICE_INSERTION) \
	    $(TOP_SHIFT_SDC) $(TOP_SLICE_LIB) $(TOP_SLICE_LIB_FF) $(wildcard $(SLICE_GDS)) $(TOP_SCENE_SCRIPTS) \
	    $(addprefix $(TOP_SCRIPTS)/,final.tcl gds.py picture.tcl))

$(TOP_DIR)/final.done: $(TOP_DIR)/final.sum
	@echo "top: final views"
	@$(top_corner_env) $(call run_layout,$(TOP_SCRIPTS)/final.tcl,$(TOP_DIR)/logs/final.log)
	@grep -E "^final:" $(TOP_DIR)/logs/final.log || true
	@echo "top: GDS"
	@klayout -zz -r $(TOP_SCRIPTS)/gds.py -rd def_file=$(TOP_FINAL)/$(TOP).def -rd gds_file=$(TOP_FINAL)/$(TOP).gds \
	    -rd tech_file=$(TOP_LAYER_TECH) -rd lef_files="$(abspath $(TECH_LEF) $(SC_LEF) $(TOP_LEFS))" -rd cell_gds="$(abspath $(TOP_GDS_CELLS))" \
	    -rd allow_empty='$(TOP_GDS_EMPTY)' > $(TOP_DIR)/logs/gds.log 2>&1 || { tail -20 $(TOP_DIR)/logs/gds.log; exit 1; }
	@grep -E "^gds:" $(TOP_DIR)/logs/gds.log
	@echo "top: picture"
	@mkdir -p $(PICTURES)
	@$(top_env) PICTURE_DEF=$(TOP_FINAL)/$(TOP).def PICTURE_WIDTH=480 PICTURE_FILE=$(PICTURES)/$(TOP_NAME)$(GRADE_SUFFIX)_routed.png \
	$(call run_viewer,$(TOP_SCRIPTS)/picture.tcl,$(TOP_DIR)/logs/picture_routed.log)
	@touch $@

# Views for the chip: an abstract and one timing model a corner
# They are written as the slice's are, one corner a session and without the
# driving cells of the ports, with the slices' models of the same corner.
TOP_VIEWS := $(TOP_DIR)/views
TOP_VIEW_MACRO_LIBS = $(foreach macro,$(TOP_MACROS),$(KIT_LIB)/$(macro).lib)

.PHONY: top-views
top-views: $(TOP_DIR)/views.done

$(TOP_DIR)/views.sum: $(TOP_DIR)/final.done always
	$(call update_sum,$@,$(CELL_LIBS_SS) $(CELL_LIBS_TT) $(CELL_LIBS_FF) $(TOP_VIEW_MACRO_LIBS),$(TOP_FINAL)/$(TOP).odb \
	    $(foreach corner,ss tt ff,$(TOP_FINAL)/$(TOP)_$(corner).spef $(SLICE_VIEWS)/$(SLICE)_$(corner).lib) \
	    $(TOP_SDC) $(TOP_SCRIPTS)/views.tcl)

$(TOP_DIR)/views.done: $(TOP_DIR)/views.sum
	@mkdir -p $(TOP_VIEWS)
	@grep -v '^set_driving_cell' $(TOP_SDC) > $(TOP_VIEWS)/$(TOP).views.sdc
	@for corner in ss tt ff; do \
	    case $$corner in ss) libs="$(CELL_LIBS_SS)";; tt) libs="$(CELL_LIBS_TT)";; ff) libs="$(CELL_LIBS_FF)";; esac; \
	    echo "top: views at $$corner"; \
	    $(top_env) VIEWS_DIR=$(TOP_VIEWS) VIEW_CORNER=$$corner VIEW_SDC=$(TOP_VIEWS)/$(TOP).views.sdc \
	    LIB_FILES="$$libs $(TOP_VIEW_MACRO_LIBS) $(SLICE_VIEWS)/$(SLICE)_$$corner.lib" \
	    $(call run_layout,$(TOP_SCRIPTS)/views.tcl,$(TOP_DIR)/logs/views_$$corner.log) || exit 1; \
	done
	@grep -hE "^views:" $(TOP_DIR)/logs/views_*.log
	@touch $@

# A script of your own in the top's two-corner setup, for analysis:
# make top-script SCRIPT=file (its log goes beside the flow's)
.PHONY: top-script
top-script:
	@mkdir -p $(TOP_DIR)/logs
	$(top_corner_env) $(call run_layout,$(SCRIPT),$(TOP_DIR)/logs/$(notdir $(SCRIPT)).log)
