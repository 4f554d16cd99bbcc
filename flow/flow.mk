# Layout flow

FLOW_DIR ?= flow
TOOLS_DIR ?= tools
BUILD ?= build
include $(TOOLS_DIR)/tools.mk

# Kit
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF := $(PLATFORM_DIR)/lef
FLAVORS := R L
flavor_lib = $(KIT_LIB)/asap7sc7p5t_AO_$(1)VT_$(2)_nldm_211120.lib.gz \
             $(KIT_LIB)/asap7sc7p5t_INVBUF_$(1)VT_$(2)_nldm_220122.lib.gz \
             $(KIT_LIB)/asap7sc7p5t_OA_$(1)VT_$(2)_nldm_211120.lib.gz \
             $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(1)VT_$(2)_nldm_211120.lib.gz \
             $(KIT_LIB)/asap7sc7p5t_SEQ_$(1)VT_$(2)_nldm_220123.lib
CELL_LIBS_SS := $(foreach flavor,$(FLAVORS),$(call flavor_lib,$(flavor),SS))
CELL_LIBS_TT := $(foreach flavor,$(FLAVORS),$(call flavor_lib,$(flavor),TT))
CELL_LIBS_FF := $(foreach flavor,$(FLAVORS),$(call flavor_lib,$(flavor),FF))
export TECH_LEF := $(KIT_LEF)/asap7_tech_1x_201209.lef
export SC_LEF := $(foreach flavor,$(FLAVORS),$(KIT_LEF)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)

# Cells kept out of the netlist
# DFFHQx4 has no scan twin, and scan flops come in by the swap after the
# floorplan. The weakest sizes stay out to ease routing, as in the kit's flow.
SYNTH_DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN*
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDFL* DFF* DHL* DLL*

# Restart by content
# A stage's sum file changes only when one of its inputs or settings does.
.PHONY: always
define update_sum
	@mkdir -p $(dir $(1))
	@{ echo '$(2)'; sha256sum $(3); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(1): inputs changed"; fi
endef

# Slice
SLICE := wab_slice
SLICE_DIR := $(BUILD)/slice
SLICE_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
SLICE_MACROS := fakeregfile_128x64 fakeram_256x64
SLICE_LIBS_SS = $(CELL_LIBS_SS) $(SLICE_MACRO_LIBS)
SLICE_MACRO_LIBS := $(foreach macro,$(SLICE_MACROS),$(KIT_LIB)/$(macro).lib)
SLICE_LEFS := $(foreach macro,$(SLICE_MACROS),$(KIT_LEF)/$(macro).lef)
SLICE_SDC := constraints/wab_slice.func.sdc
SLICE_SCRIPTS := $(FLOW_DIR)/slice
SLICE_PLACE_DENSITY ?= 0.5

slice_env = DESIGN_NAME=$(SLICE) RESULTS_DIR=$(SLICE_DIR) REPORTS_DIR=$(SLICE_DIR)/reports \
    NETLIST=$(SLICE_DIR)/synth/$(SLICE).v SDC_FILE=$(SLICE_SDC) LIB_FILES="$(SLICE_LIBS_SS)" \
    ADDITIONAL_LEFS="$(SLICE_LEFS)" PLACE_DENSITY=$(SLICE_PLACE_DENSITY)

PICTURES := runs/pictures
.PHONY: slice-synth slice-floorplan slice-place slice-views

slice-synth: $(SLICE_DIR)/synth.done
slice-floorplan: $(SLICE_DIR)/floorplan.done
slice-place: $(SLICE_DIR)/place.done
slice-views: $(SLICE_DIR)/views.done

$(SLICE_DIR)/synth.sum: always
	$(call update_sum,$@,$(SLICE) $(SLICE_LIBS_SS) $(SYNTH_DONT_USE_CELLS),$(SLICE_RTL) $(SLICE_SDC) $(TOOLS_DIR)/synth.tcl)

$(SLICE_DIR)/synth.done: $(SLICE_DIR)/synth.sum
	@mkdir -p $(SLICE_DIR)/synth $(SLICE_DIR)/logs
	@printf '%s\n' $(abspath $(SLICE_RTL)) > $(SLICE_DIR)/synth/files.f
	@echo "slice: synthesis of $(words $(SLICE_RTL)) files"
	@SYNTH_TOP=$(SLICE) SYNTH_FILES=$(SLICE_DIR)/synth/files.f SYNTH_LIBS="$(SLICE_LIBS_SS)" \
	SYNTH_LEFS="$(TECH_LEF) $(SC_LEF)" SYNTH_SDC=$(SLICE_SDC) SYNTH_OUT=$(SLICE_DIR)/synth \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE_CELLS)" \
	$(call synthesize,$(SLICE_DIR)/logs/synth.log)
	@touch $@

$(SLICE_DIR)/floorplan.sum: $(SLICE_DIR)/synth.done always
	$(call update_sum,$@,$(SLICE_LIBS_SS) $(SLICE_LEFS) $(DONT_USE_CELLS),$(SLICE_DIR)/synth/$(SLICE).v $(SLICE_SDC) \
	    $(addprefix $(SLICE_SCRIPTS)/,read.tcl floorplan.tcl pins.tcl pdn.tcl scan_swap.tcl))

$(SLICE_DIR)/floorplan.done: $(SLICE_DIR)/floorplan.sum
	@echo "slice: floorplan"
	@$(slice_env) $(call run_layout,$(SLICE_SCRIPTS)/floorplan.tcl,$(SLICE_DIR)/logs/floorplan.log)
	@grep -E "^(floorplan|pins|scan swap):" $(SLICE_DIR)/logs/floorplan.log || true
	@touch $@

$(SLICE_DIR)/place.sum: $(SLICE_DIR)/floorplan.done always
	$(call update_sum,$@,$(SLICE_LIBS_SS) $(DONT_USE_CELLS) $(SLICE_PLACE_DENSITY),$(SLICE_DIR)/floorplan.odb $(SLICE_SDC) \
	    $(addprefix $(SLICE_SCRIPTS)/,place.tcl scan_stitch.tcl))

$(SLICE_DIR)/place.done: $(SLICE_DIR)/place.sum
	@echo "slice: placement"
	@$(slice_env) $(call run_layout,$(SLICE_SCRIPTS)/place.tcl,$(SLICE_DIR)/logs/place.log)
	@grep -E "^(place|scan stitch):|^tns|^wns|^worst slack" $(SLICE_DIR)/logs/place.log || true
	@echo "slice: picture"
	@mkdir -p $(PICTURES)
	@TECH_LEF=$(TECH_LEF) SC_LEF="$(SC_LEF)" ADDITIONAL_LEFS="$(SLICE_LEFS)" PICTURE_DEF=$(SLICE_DIR)/place.def \
	PICTURE_WIDTH=520 PICTURE_FILE=$(PICTURES)/wab_slice_placed.png \
	$(call run_viewer,$(SLICE_SCRIPTS)/picture.tcl,$(SLICE_DIR)/logs/picture.log)
	@touch $@

# Views for the top: an abstract and one timing model a corner
# The models are written without the driving cells of the ports, which would
# otherwise be counted into every arc.
SLICE_VIEWS := $(SLICE_DIR)/views

$(SLICE_DIR)/views.sum: $(SLICE_DIR)/place.done always
	$(call update_sum,$@,$(CELL_LIBS_SS) $(CELL_LIBS_TT) $(CELL_LIBS_FF),$(SLICE_DIR)/place.odb $(SLICE_SDC) $(SLICE_SCRIPTS)/views.tcl)

$(SLICE_DIR)/views.done: $(SLICE_DIR)/views.sum
	@mkdir -p $(SLICE_VIEWS)
	@grep -v '^set_driving_cell' $(SLICE_SDC) > $(SLICE_VIEWS)/$(SLICE).views.sdc
	@for corner in ss tt ff; do \
	    case $$corner in ss) libs="$(CELL_LIBS_SS)";; tt) libs="$(CELL_LIBS_TT)";; ff) libs="$(CELL_LIBS_FF)";; esac; \
	    echo "slice: views at $$corner"; \
	    $(slice_env) VIEWS_DIR=$(SLICE_VIEWS) VIEW_CORNER=$$corner \
	    VIEW_SDC=$(SLICE_VIEWS)/$(SLICE).views.sdc LIB_FILES="$$libs $(SLICE_MACRO_LIBS)" \
	    $(call run_layout,$(SLICE_SCRIPTS)/views.tcl,$(SLICE_DIR)/logs/views_$$corner.log) || exit 1; \
	done
	@touch $@

# Top
# The slices enter the top's synthesis as hardened blocks, by their timing
# model at SS, so their RTL stays out of the file list.
TOP := wab_top
TOP_DIR := $(BUILD)/top
TOP_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_MACROS := fakeregfile_64x64 fakeram_256x128
TOP_LIBS_SS = $(CELL_LIBS_SS) $(foreach macro,$(TOP_MACROS),$(KIT_LIB)/$(macro).lib) $(SLICE_VIEWS)/$(SLICE)_ss.lib
TOP_SDC := constraints/wab_top.func.sdc

.PHONY: top-synth
top-synth: $(TOP_DIR)/synth.done

$(TOP_DIR)/synth.sum: $(SLICE_DIR)/views.done always
	$(call update_sum,$@,$(TOP) $(TOP_LIBS_SS) $(SYNTH_DONT_USE_CELLS),$(TOP_RTL) $(TOP_SDC) $(TOOLS_DIR)/synth.tcl $(SLICE_VIEWS)/$(SLICE)_ss.lib)

$(TOP_DIR)/synth.done: $(TOP_DIR)/synth.sum
	@mkdir -p $(TOP_DIR)/synth $(TOP_DIR)/logs
	@printf '%s\n' $(abspath $(TOP_RTL)) > $(TOP_DIR)/synth/files.f
	@echo "top: synthesis of $(words $(TOP_RTL)) files"
	@SYNTH_TOP=$(TOP) SYNTH_FILES=$(TOP_DIR)/synth/files.f SYNTH_LIBS="$(TOP_LIBS_SS)" \
	SYNTH_LEFS="$(TECH_LEF) $(SC_LEF)" SYNTH_SDC=$(TOP_SDC) SYNTH_OUT=$(TOP_DIR)/synth \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE_CELLS)" \
	$(call synthesize,$(TOP_DIR)/logs/synth.log)
	@touch $@
