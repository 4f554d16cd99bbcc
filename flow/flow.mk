# Layout flow

FLOW_DIR ?= flow
TOOLS_DIR ?= tools
include $(TOOLS_DIR)/tools.mk

# Kit
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF := $(PLATFORM_DIR)/lef
flavor_lib = $(KIT_LIB)/asap7sc7p5t_AO_$(1)VT_$(2)_nldm_211120.lib.gz \
             $(KIT_LIB)/asap7sc7p5t_INVBUF_$(1)VT_$(2)_nldm_220122.lib.gz \
             $(KIT_LIB)/asap7sc7p5t_OA_$(1)VT_$(2)_nldm_211120.lib.gz \
             $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(1)VT_$(2)_nldm_211120.lib.gz \
             $(KIT_LIB)/asap7sc7p5t_SEQ_$(1)VT_$(2)_nldm_220123.lib
CELL_LIBS_SS := $(foreach flavor,$(FLAVORS),$(call flavor_lib,$(flavor),SS))
SYNTH_CELL_LIBS_SS := $(foreach flavor,$(SYNTH_FLAVORS),$(call flavor_lib,$(flavor),SS))
CELL_LIBS_TT := $(foreach flavor,$(FLAVORS),$(call flavor_lib,$(flavor),TT))
CELL_LIBS_FF := $(foreach flavor,$(FLAVORS),$(call flavor_lib,$(flavor),FF))
export TECH_LEF := $(KIT_LEF)/asap7_tech_1x_201209.lef

# Row fill of every flavour in use, since each flavour's implant needs its own
export FILL_CELLS := $(foreach flavor,$(FLAVORS),FILLER_ASAP7_75t_$(flavor) FILLERxp5_ASAP7_75t_$(flavor))
export SC_LEF := $(foreach flavor,$(FLAVORS),$(KIT_LEF)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)

# Cells kept out of the netlist
# DFFHQx4 has no scan twin, and scan flops come in by the swap after the
# floorplan. The weakest sizes stay out to ease routing, as in the kit's flow.
SYNTH_DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN*
export DONT_USE_CELLS := $(strip *x1p*_ASAP7* *xp*_ASAP7* SDFL* DFF* DHL* DLL* $(GRADE_DONT_USE))

# Restart by content
# A stage's sum file changes only when one of its inputs or settings does. The
# new sum goes to a file of the shell's own, since the two top variants are
# built side by side and both read the shared stages' sums.
.PHONY: always
define update_sum
	@mkdir -p $(dir $(1))
	@new=$(1).new.$$$$; { echo '$(2)'; sha256sum $(3); } > $$new; \
	if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); echo "$(1): inputs changed"; fi
endef

# Slice
SLICE := wab_slice
SLICE_DIR := $(BUILD)/slice
SLICE_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
SLICE_MACROS := fakeregfile_128x64 fakeram_256x64
SLICE_LIBS_SS = $(CELL_LIBS_SS) $(SLICE_MACRO_LIBS)
SLICE_SYNTH_LIBS = $(SYNTH_CELL_LIBS_SS) $(SLICE_MACRO_LIBS)
SLICE_LIBS_FF = $(CELL_LIBS_FF) $(SLICE_MACRO_LIBS)
SLICE_MACRO_LIBS := $(foreach macro,$(SLICE_MACROS),$(KIT_LIB)/$(macro).lib)
SLICE_LEFS := $(foreach macro,$(SLICE_MACROS),$(KIT_LEF)/$(macro).lef)
SLICE_SCRIPTS := $(FLOW_DIR)/slice
SLICE_PLACE_DENSITY ?= 0.5

# Clock inverters stay on the clock. Repairs took them for the scan enable
# tree, where the scan tracer does not know them.
SLICE_DONT_USE_CELLS = $(DONT_USE_CELLS) CKINVDC*

slice_env = DESIGN_NAME=$(SLICE) RESULTS_DIR=$(SLICE_DIR) REPORTS_DIR=$(SLICE_DIR)/reports \
    NETLIST=$(SLICE_DIR)/synth/$(SLICE).v SDC_FILE=$(SLICE_SDC) LIB_FILES="$(SLICE_LIBS_SS)" \
    LIB_FILES_FF="$(SLICE_LIBS_FF)" ADDITIONAL_LEFS="$(SLICE_LEFS)" PLACE_DENSITY=$(SLICE_PLACE_DENSITY) \
    DONT_USE_CELLS="$(SLICE_DONT_USE_CELLS)"

PICTURES := runs/pictures
.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-views

slice-synth: $(SLICE_DIR)/synth.done
slice-floorplan: $(SLICE_DIR)/floorplan.done
slice-place: $(SLICE_DIR)/place.done
slice-cts: $(SLICE_DIR)/cts.done
slice-route: $(SLICE_DIR)/route.done
slice-final: $(SLICE_DIR)/final.done
slice-views: $(SLICE_DIR)/views.done

$(SLICE_DIR)/synth.sum: always
	$(call update_sum,$@,$(SLICE) $(SLICE_SYNTH_LIBS) $(SYNTH_DONT_USE_CELLS),$(SLICE_RTL) $(SLICE_SDC) $(TOOLS_DIR)/synth.tcl)

$(SLICE_DIR)/synth.done: $(SLICE_DIR)/synth.sum
	@mkdir -p $(SLICE_DIR)/synth $(SLICE_DIR)/logs
	@printf '%s\n' $(abspath $(SLICE_RTL)) > $(SLICE_DIR)/synth/files.f
	@echo "slice: synthesis of $(words $(SLICE_RTL)) files"
	@SYNTH_TOP=$(SLICE) SYNTH_FILES=$(SLICE_DIR)/synth/files.f SYNTH_LIBS="$(SLICE_SYNTH_LIBS)" \
	SYNTH_LEFS="$(TECH_LEF) $(SC_LEF)" SYNTH_SDC=$(SLICE_SDC) SYNTH_OUT=$(SLICE_DIR)/synth \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE_CELLS)" \
	$(call synthesize,$(SLICE_DIR)/logs/synth.log)
	@touch $@

$(SLICE_DIR)/floorplan.sum: $(SLICE_DIR)/synth.done always
	$(call update_sum,$@,$(SLICE_LIBS_SS) $(SLICE_LEFS) $(SLICE_DONT_USE_CELLS),$(SLICE_DIR)/synth/$(SLICE).v $(SLICE_SDC) \
	    $(addprefix $(SLICE_SCRIPTS)/,read.tcl floorplan.tcl pins.tcl pdn.tcl scan_swap.tcl))

$(SLICE_DIR)/floorplan.done: $(SLICE_DIR)/floorplan.sum
	@echo "slice: floorplan"
	@$(slice_env) $(call run_layout,$(SLICE_SCRIPTS)/floorplan.tcl,$(SLICE_DIR)/logs/floorplan.log)
	@grep -E "^(floorplan|pins|scan swap):" $(SLICE_DIR)/logs/floorplan.log || true
	@touch $@

$(SLICE_DIR)/place.sum: $(SLICE_DIR)/floorplan.done always
	$(call update_sum,$@,$(SLICE_LIBS_SS) $(SLICE_DONT_USE_CELLS) $(SLICE_PLACE_DENSITY),$(SLICE_DIR)/floorplan.odb $(SLICE_SDC) \
	    $(addprefix $(SLICE_SCRIPTS)/,place.tcl scan_stitch.tcl) $(LAYOUT_HOOKS))

$(SLICE_DIR)/place.done: $(SLICE_DIR)/place.sum
	@echo "slice: placement"
	@$(slice_env) $(call run_layout,$(SLICE_SCRIPTS)/place.tcl,$(SLICE_DIR)/logs/place.log)
	@grep -E "^(place|scan stitch):|^tns|^wns|^worst slack" $(SLICE_DIR)/logs/place.log || true
	@echo "slice: picture"
	@mkdir -p $(PICTURES)
	@TECH_LEF=$(TECH_LEF) SC_LEF="$(SC_LEF)" ADDITIONAL_LEFS="$(SLICE_LEFS)" PICTURE_DEF=$(SLICE_DIR)/place.def \
	PICTURE_WIDTH=520 PICTURE_FILE=$(PICTURES)/$(SLICE)$(GRADE_SUFFIX)_placed.png \
	$(call run_viewer,$(SLICE_SCRIPTS)/picture.tcl,$(SLICE_DIR)/logs/picture.log)
	@touch $@

# Clock tree and repair
# The tree is bounded in skew. Each macro is clocked ahead of the registers
# around it by the lead, through a buffer of its own from a tap of the tree.
# Hold is repaired after the tree and again on global routes, where it keeps
# its margin for flat timing at the top.
SLICE_CTS_MAX_SKEW ?= 30
SLICE_SETUP_MARGIN ?= 10
SLICE_CTS_HOLD_MARGIN ?= 4
SLICE_HOLD_MARGIN ?= 13
SLICE_HOLD_CELLS ?= HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
SLICE_MACRO_CLOCK_LEAD ?= 50
SLICE_MACRO_CLOCK_BUFFER ?= BUFx24_ASAP7_75t_R
SLICE_MACRO_CLOCK_SIZES ?= BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R
SLICE_MACRO_TAP_REACH ?= 70
SLICE_MACRO_TAP_TRIALS ?= 8
SLICE_SCAN_ORDER_STEP ?= 4
SLICE_CTS_SETTINGS = CTS_MAX_SKEW=$(SLICE_CTS_MAX_SKEW) CTS_BUFFERS="$(SLICE_CTS_BUFFERS)" SETUP_MARGIN=$(SLICE_SETUP_MARGIN) \
    HOLD_MARGIN=$(SLICE_CTS_HOLD_MARGIN) HOLD_CELLS="$(SLICE_HOLD_CELLS)" \
    MACRO_CLOCK_LEAD=$(SLICE_MACRO_CLOCK_LEAD) MACRO_CLOCK_BUFFER=$(SLICE_MACRO_CLOCK_BUFFER) \
    MACRO_CLOCK_SIZES="$(SLICE_MACRO_CLOCK_SIZES)" MACRO_TAP_REACH=$(SLICE_MACRO_TAP_REACH) \
    MACRO_TAP_TRIALS=$(SLICE_MACRO_TAP_TRIALS) SCAN_ORDER_STEP=$(SLICE_SCAN_ORDER_STEP)
SLICE_ROUTE_SETTINGS = SETUP_MARGIN=$(SLICE_SETUP_MARGIN) HOLD_MARGIN=$(SLICE_HOLD_MARGIN) \
    HOLD_CELLS="$(SLICE_HOLD_CELLS)"

$(SLICE_DIR)/cts.sum: $(SLICE_DIR)/place.done always
	$(call update_sum,$@,$(SLICE_LIBS_SS) $(SLICE_LIBS_FF) $(SLICE_DONT_USE_CELLS) $(SLICE_CTS_SETTINGS),$(SLICE_DIR)/place.odb $(SLICE_SDC) \
	    $(addprefix $(SLICE_SCRIPTS)/,cts.tcl scan_order.tcl macro_clock.tcl clock_arrivals.tcl utilization.tcl) $(LAYOUT_HOOKS))

$(SLICE_DIR)/cts.done: $(SLICE_DIR)/cts.sum
	@echo "slice: clock tree"
	@$(slice_env) $(SLICE_CTS_SETTINGS) $(call run_layout,$(SLICE_SCRIPTS)/cts.tcl,$(SLICE_DIR)/logs/cts.log)
	@grep -E "^(cts|macro clock):|^tns|^wns|^worst slack" $(SLICE_DIR)/logs/cts.log || true
	@touch $@

# Routing and fill
$(SLICE_DIR)/route.sum: $(SLICE_DIR)/cts.done always
	$(call update_sum,$@,$(SLICE_LIBS_SS) $(SLICE_LIBS_FF) $(SLICE_DONT_USE_CELLS) $(SLICE_ROUTE_SETTINGS),$(SLICE_DIR)/cts.odb $(SLICE_SDC) $(SLICE_SCRIPTS)/route.tcl $(LAYOUT_HOOKS))

$(SLICE_DIR)/route.done: $(SLICE_DIR)/route.sum
	@echo "slice: routing"
	@$(slice_env) $(SLICE_ROUTE_SETTINGS) $(call run_layout,$(SLICE_SCRIPTS)/route.tcl,$(SLICE_DIR)/logs/route.log)
	@grep -E "^route:|^Total .*%|^worst slack" $(SLICE_DIR)/logs/route.log || true
	@touch $@

# Final layout, netlist, parasitics and GDS
# The fake macros of the kit have no layout, so they stay empty in the GDS.
SLICE_FINAL := $(SLICE_DIR)/final
KIT_GDS := $(foreach flavor,$(FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
SLICE_GDS_EMPTY := fake.*

$(SLICE_DIR)/final.sum: $(SLICE_DIR)/route.done always
	$(call update_sum,$@,$(SLICE_LIBS_SS) $(SLICE_LIBS_FF) $(KIT_GDS) $(SLICE_GDS_EMPTY),$(SLICE_DIR)/route.odb $(SLICE_SDC) \
	    $(addprefix $(SLICE_SCRIPTS)/,final.tcl clock_arrivals.tcl utilization.tcl gds.py))

$(SLICE_DIR)/final.done: $(SLICE_DIR)/final.sum
	@echo "slice: final views"
	@$(slice_env) $(call run_layout,$(SLICE_SCRIPTS)/final.tcl,$(SLICE_DIR)/logs/final.log)
	@grep -E "^final:|^tns|^wns|^worst slack" $(SLICE_DIR)/logs/final.log || true
	@echo "slice: GDS"
	@klayout -zz -r $(SLICE_SCRIPTS)/gds.py -rd def_file=$(SLICE_FINAL)/$(SLICE).def -rd gds_file=$(SLICE_FINAL)/$(SLICE).gds \
	    -rd tech_file=$(KLAYOUT_TECH) -rd lef_files="$(TECH_LEF) $(SC_LEF) $(SLICE_LEFS)" -rd cell_gds="$(KIT_GDS)" \
	    -rd allow_empty='$(SLICE_GDS_EMPTY)' > $(SLICE_DIR)/logs/gds.log 2>&1 || { tail -20 $(SLICE_DIR)/logs/gds.log; exit 1; }
	@grep -E "^gds:" $(SLICE_DIR)/logs/gds.log
	@echo "slice: picture"
	@mkdir -p $(PICTURES)
	@TECH_LEF=$(TECH_LEF) SC_LEF="$(SC_LEF)" ADDITIONAL_LEFS="$(SLICE_LEFS)" PICTURE_DEF=$(SLICE_FINAL)/$(SLICE).def \
	PICTURE_WIDTH=520 PICTURE_FILE=$(PICTURES)/$(SLICE)$(GRADE_SUFFIX)_routed.png PICTURE_WIRES=1 \
	$(call run_viewer,$(SLICE_SCRIPTS)/picture.tcl,$(SLICE_DIR)/logs/picture_routed.log)
	@touch $@

# Views for the top: an abstract, one timing model a corner, the netlist and
# the parasitics. The models are written without the driving cells of the
# ports, which would otherwise be counted into every arc.
SLICE_VIEWS := $(SLICE_DIR)/views

$(SLICE_DIR)/views.sum: $(SLICE_DIR)/final.done always
	$(call update_sum,$@,$(CELL_LIBS_SS) $(CELL_LIBS_TT) $(CELL_LIBS_FF),$(SLICE_FINAL)/$(SLICE).odb \
	    $(foreach corner,ss tt ff,$(SLICE_FINAL)/$(SLICE)_$(corner).spef) $(SLICE_SDC) $(SLICE_SCRIPTS)/views.tcl)

$(SLICE_DIR)/views.done: $(SLICE_DIR)/views.sum
	@mkdir -p $(SLICE_VIEWS)
	@grep -v '^set_driving_cell' $(SLICE_SDC) > $(SLICE_VIEWS)/$(SLICE).views.sdc
	@for corner in ss tt ff; do \
	    case $$corner in ss) libs="$(CELL_LIBS_SS)";; tt) libs="$(CELL_LIBS_TT)";; ff) libs="$(CELL_LIBS_FF)";; esac; \
	    echo "slice: views at $$corner"; \
	    $(slice_env) VIEWS_DIR=$(SLICE_VIEWS) VIEW_CORNER=$$corner \
	    VIEW_SDC=$(SLICE_VIEWS)/$(SLICE).views.sdc LIB_FILES="$$libs $(SLICE_MACRO_LIBS)" \
	    $(call run_layout,$(SLICE_SCRIPTS)/views.tcl,$(SLICE_DIR)/logs/views_$$corner.log) || exit 1; \
	    cp $(SLICE_FINAL)/$(SLICE)_$$corner.spef $(SLICE_VIEWS)/; \
	done
	@cp $(SLICE_FINAL)/$(SLICE).v $(SLICE_VIEWS)/
	@grep -hE "^views:" $(SLICE_DIR)/logs/views_*.log
	@touch $@

# Mean clock insertion of the slice's registers, one file a corner, to which
# the top balances its own registers
$(SLICE_DIR)/insertion.sum: $(SLICE_DIR)/views.done always
	$(call update_sum,$@,$(CELL_LIBS_SS) $(CELL_LIBS_FF),$(SLICE_FINAL)/$(SLICE).odb \
	    $(foreach corner,ss ff,$(SLICE_FINAL)/$(SLICE)_$(corner).spef) $(SLICE_VIEWS)/$(SLICE).views.sdc \
	    $(addprefix $(SLICE_SCRIPTS)/,insertion.tcl clock_arrivals.tcl))

$(SLICE_DIR)/insertion.done: $(SLICE_DIR)/insertion.sum
	@for corner in ss ff; do \
	    case $$corner in ss) libs="$(CELL_LIBS_SS)";; ff) libs="$(CELL_LIBS_FF)";; esac; \
	    $(slice_env) VIEWS_DIR=$(SLICE_VIEWS) VIEW_CORNER=$$corner \
	    VIEW_SDC=$(SLICE_VIEWS)/$(SLICE).views.sdc LIB_FILES="$$libs $(SLICE_MACRO_LIBS)" \
	    $(call run_layout,$(SLICE_SCRIPTS)/insertion.tcl,$(SLICE_DIR)/logs/insertion_$$corner.log) || exit 1; \
	done
	@grep -hE "^insertion:" $(SLICE_DIR)/logs/insertion_*.log
	@touch $@

# Views of the placed slice
# Checks that stop at placement give the top's synthesis a timing model of
# the placed slice, with ideal clocks (SLICE_VIEW_STAGE=place), so that they
# need not route the slice. Layout and sign-off take the routed slice's.
SLICE_VIEW_STAGE ?= final
SLICE_PLACE_VIEWS := $(SLICE_DIR)/place_views

$(SLICE_DIR)/place_views.sum: $(SLICE_DIR)/place.done always
	$(call update_sum,$@,$(CELL_LIBS_SS) $(CELL_LIBS_TT) $(CELL_LIBS_FF),$(SLICE_DIR)/place.odb $(SLICE_SDC) $(SLICE_SCRIPTS)/views.tcl $(LAYOUT_HOOKS))

$(SLICE_DIR)/place_views.done: $(SLICE_DIR)/place_views.sum
	@mkdir -p $(SLICE_PLACE_VIEWS)
	@grep -v '^set_driving_cell' $(SLICE_SDC) > $(SLICE_PLACE_VIEWS)/$(SLICE).views.sdc
	@for corner in ss tt ff; do \
	    case $$corner in ss) libs="$(CELL_LIBS_SS)";; tt) libs="$(CELL_LIBS_TT)";; ff) libs="$(CELL_LIBS_FF)";; esac; \
	    echo "slice: views of the placed slice at $$corner"; \
	    $(slice_env) VIEWS_DIR=$(SLICE_PLACE_VIEWS) VIEW_CORNER=$$corner VIEW_STAGE=place \
	    VIEW_SDC=$(SLICE_PLACE_VIEWS)/$(SLICE).views.sdc LIB_FILES="$$libs $(SLICE_MACRO_LIBS)" \
	    $(call run_layout,$(SLICE_SCRIPTS)/views.tcl,$(SLICE_DIR)/logs/place_views_$$corner.log) || exit 1; \
	done
	@touch $@

# Top
# The slices enter the top's synthesis as hardened blocks, by their timing
# model at SS, so their RTL stays out of the file list.
TOP := wab_top

# Package variants of the top
# The monitor keep-out follows the package's hotspot. Each variant names the
# slice that the keep-out lies beside and the keep-out's centre in die
# coordinates (um). The release package has it beside u_slice_nw. The
# derivative (TOP_VARIANT=se) has it beside u_slice_se, at the point
# reflection of the release's centre through the die's centre.
TOP_VARIANT ?= release
TOP_VARIANTS := release se
MONITOR_release := nw 142.386 168.216
MONITOR_se := se 175.89 18.70
MONITOR = $(MONITOR_$(TOP_VARIANT))
VARIANT_SUFFIX := $(if $(filter-out release,$(TOP_VARIANT)),_$(TOP_VARIANT))
TOP_NAME := $(TOP)$(VARIANT_SUFFIX)
TOP_DIR := $(BUILD)/$(TOP_NAME:wab_%=%)

# Both variants are built from one synthesis, in the release's folder
TOP_SYNTH_DIR := $(BUILD)/top
TOP_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_MACROS := fakeregfile_64x64 fakeram_256x128
TOP_LIBS_SS = $(CELL_LIBS_SS) $(foreach macro,$(TOP_MACROS),$(KIT_LIB)/$(macro).lib) $(SLICE_VIEWS)/$(SLICE)_ss.lib

.PHONY: top-synth
top-synth: $(TOP_SYNTH_DIR)/synth.done

TOP_SYNTH_VIEWS = $(if $(filter place,$(SLICE_VIEW_STAGE)),$(SLICE_PLACE_VIEWS),$(SLICE_VIEWS))
TOP_SYNTH_LIBS = $(SYNTH_CELL_LIBS_SS) $(foreach macro,$(TOP_MACROS),$(KIT_LIB)/$(macro).lib) $(TOP_SYNTH_VIEWS)/$(SLICE)_ss.lib

$(TOP_SYNTH_DIR)/synth.sum: $(TOP_SYNTH_VIEWS).done always
	$(call update_sum,$@,$(TOP) $(TOP_SYNTH_LIBS) $(SYNTH_DONT_USE_CELLS),$(TOP_RTL) $(TOP_SDC) $(TOOLS_DIR)/synth.tcl $(TOP_SYNTH_VIEWS)/$(SLICE)_ss.lib)

$(TOP_SYNTH_DIR)/synth.done: $(TOP_SYNTH_DIR)/synth.sum
	@mkdir -p $(TOP_SYNTH_DIR)/synth $(TOP_SYNTH_DIR)/logs
	@printf '%s\n' $(abspath $(TOP_RTL)) > $(TOP_SYNTH_DIR)/synth/files.f
	@echo "top: synthesis of $(words $(TOP_RTL)) files"
	@SYNTH_TOP=$(TOP) SYNTH_FILES=$(TOP_SYNTH_DIR)/synth/files.f SYNTH_LIBS="$(TOP_SYNTH_LIBS)" \
	SYNTH_LEFS="$(TECH_LEF) $(SC_LEF)" SYNTH_SDC=$(TOP_SDC) SYNTH_OUT=$(TOP_SYNTH_DIR)/synth \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE_CELLS)" \
	$(call synthesize,$(TOP_SYNTH_DIR)/logs/synth.log)
	@touch $@

# Equivalence checks
include $(TOOLS_DIR)/equiv.mk
