# Functional ECO of the released top
# Included after flow/top.mk. The ECO starts from the top's final database,
# which the release's own stages build, and changes none of their inputs. Its
# RTL and bench changes are patches in eco/, applied to a copy of rtl/ and tb/.

ECO := zone_wait
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_SCRIPTS := $(FLOW_DIR)/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_START := $(TOP_FINAL)/$(TOP).odb
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))
eco_env = $(top_corner_env) RESULTS_DIR=$(ECO_DIR) REPORTS_DIR=$(ECO_DIR)/reports

# Registers whose fan-in the patch changes, the new ones among them
ECO_REGISTERS := u_reg_port.read_data* u_reg_port.zone_wait*

.PHONY: eco-src eco-synth eco-edit eco-route eco-final eco
eco: eco-final
eco-src: $(ECO_DIR)/src.done
eco-synth: $(ECO_DIR)/synth.done
eco-edit: $(ECO_DIR)/edit.done
eco-route: $(ECO_DIR)/route.done
eco-final: $(ECO_DIR)/final.done

# Patched copy of the sources
$(ECO_DIR)/src.sum: always
	$(call update_sum,$@,$(ECO),$(sort $(wildcard rtl/*/*.sv tb/*.sv tb/*/*.sv)) $(ECO_PATCHES))

$(ECO_DIR)/src.done: $(ECO_DIR)/src.sum
	@echo "eco: sources patched by $(notdir $(ECO_PATCHES))"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -a rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	@touch $@

# Synthesis of the patched top, as the release's top is synthesized
$(ECO_DIR)/synth.sum: $(ECO_DIR)/src.done $(SLICE_VIEWS).done always
	$(call update_sum,$@,$(TOP) $(TOP_LIBS_SS) $(SYNTH_DONT_USE_CELLS),$(ECO_RTL) $(TOP_SDC) $(TOOLS_DIR)/synth.tcl $(SLICE_VIEWS)/$(SLICE)_ss.lib)

$(ECO_DIR)/synth.done: $(ECO_DIR)/synth.sum
	@mkdir -p $(ECO_DIR)/synth $(ECO_DIR)/logs
	@printf '%s\n' $(abspath $(ECO_RTL)) > $(ECO_DIR)/synth/files.f
	@echo "eco: synthesis of the patched top"
	@SYNTH_TOP=$(TOP) SYNTH_FILES=$(ECO_DIR)/synth/files.f SYNTH_LIBS="$(TOP_LIBS_SS)" \
	SYNTH_LEFS="$(TECH_LEF) $(SC_LEF)" SYNTH_SDC=$(TOP_SDC) SYNTH_OUT=$(ECO_DIR)/synth \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE_CELLS)" \
	$(call synthesize,$(ECO_DIR)/logs/synth.log)
	@touch $@

# Cones of the changed registers, copied into the routed top and routed
$(ECO_DIR)/edit.sum: $(ECO_DIR)/synth.done $(TOP_DIR)/final.done always
	$(call update_sum,$@,$(ECO_REGISTERS) $(TOP_PLACE_LIBS) $(TOP_LIBS_FF),$(ECO_DIR)/synth/$(TOP).v $(TOP_DIR)/synth/$(TOP).v \
	    $(ECO_START) $(TOP_SDC) scripts/eco_cones.py scripts/scan_chains.py $(TOP_CORNER_SCRIPTS) \
	    $(addprefix $(ECO_SCRIPTS)/,common.tcl edit.tcl))

$(ECO_DIR)/edit.done: $(ECO_DIR)/edit.sum
	@echo "eco: cones of $(ECO_REGISTERS)"
	@python3 scripts/eco_cones.py --patched $(ECO_DIR)/synth/$(TOP).v --release $(TOP_DIR)/synth/$(TOP).v \
	    $(addprefix --register ,$(ECO_REGISTERS)) --out $(ECO_DIR)/cones.tcl
	@echo "eco: edit of the routed top"
	@$(eco_env) ECO_START=$(ECO_START) ECO_CONES=$(ECO_DIR)/cones.tcl \
	    $(call run_layout,$(ECO_SCRIPTS)/edit.tcl,$(ECO_DIR)/logs/edit.log)
	@grep -E "^eco:" $(ECO_DIR)/logs/edit.log
	@touch $@

# Repair in both modes after the ECO's own routing
# Func repairs slews, setup and hold, then shift repairs its own hold, and func
# runs once more on shift's buffers. Each routes its changes before the next
# reads the extracted wires.
# The setup margin is wide, since a repair on extracted wires prices the new
# buffers' wires only once they are routed. The register read path reached
# +15.8 ps with 60 and +8.3 ps with 30, on the flow's extraction.
ECO_HOLD_MARGIN ?= 3
ECO_SETUP_MARGIN ?= 60
ECO_REPAIR_SETTINGS = SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) HOLD_BUFFER_PERCENT=$(TOP_HOLD_BUFFER_PERCENT)

$(ECO_DIR)/route.sum: $(ECO_DIR)/edit.done always
	$(call update_sum,$@,$(ECO_REPAIR_SETTINGS) $(TOP_PLACE_LIBS) $(TOP_LIBS_FF),$(ECO_DIR)/edit.odb $(TOP_SDC) $(TOP_SHIFT_SDC) \
	    $(TOP_CORNER_SCRIPTS) $(ECO_DIR)/start_cells.txt $(addprefix $(ECO_SCRIPTS)/,common.tcl repair.tcl))

$(ECO_DIR)/route.done: $(ECO_DIR)/route.sum
	@echo "eco: repair in func"
	@$(eco_env) $(ECO_REPAIR_SETTINGS) ECO_MODE=func ECO_IN=edit ECO_OUT=func \
	    $(call run_layout,$(ECO_SCRIPTS)/repair.tcl,$(ECO_DIR)/logs/repair_func.log)
	@grep -E "^eco:" $(ECO_DIR)/logs/repair_func.log
	@echo "eco: repair in shift"
	@$(eco_env) $(ECO_REPAIR_SETTINGS) ECO_MODE=shift ECO_IN=func ECO_OUT=shift ECO_SDC=$(TOP_SHIFT_SDC) \
	    $(call run_layout,$(ECO_SCRIPTS)/repair.tcl,$(ECO_DIR)/logs/repair_shift.log)
	@grep -E "^eco:" $(ECO_DIR)/logs/repair_shift.log
	@echo "eco: func again after the shift buffers"
	@$(eco_env) $(ECO_REPAIR_SETTINGS) ECO_MODE=func ECO_IN=shift ECO_OUT=route \
	    $(call run_layout,$(ECO_SCRIPTS)/repair.tcl,$(ECO_DIR)/logs/repair_func2.log)
	@grep -E "^eco:" $(ECO_DIR)/logs/repair_func2.log
	@touch $@

# Final layout, netlist, parasitics and GDS, written by the release's own final stage
ECO_FINAL := $(ECO_DIR)/final
ECO_PICTURE_AREA := 130 40 210 120

$(ECO_DIR)/final.sum: $(ECO_DIR)/route.done always
	$(call update_sum,$@,$(TOP_PLACE_LIBS) $(TOP_LIBS_FF) $(TOP_KIT_GDS) $(TOP_GDS_EMPTY),$(ECO_DIR)/route.odb $(TOP_SDC) \
	    $(TOP_SLICE_INSERTION) $(wildcard $(SLICE_GDS)) $(TOP_CORNER_SCRIPTS) $(addprefix $(TOP_SCRIPTS)/,final.tcl gds.py) $(ECO_SCRIPTS)/picture.tcl)

$(ECO_DIR)/final.done: $(ECO_DIR)/final.sum
	@echo "eco: final views"
	@$(eco_env) $(call run_layout,$(TOP_SCRIPTS)/final.tcl,$(ECO_DIR)/logs/final.log)
	@grep -E "^final:" $(ECO_DIR)/logs/final.log || true
	@echo "eco: GDS"
	@klayout -zz -r $(TOP_SCRIPTS)/gds.py -rd def_file=$(ECO_FINAL)/$(TOP).def -rd gds_file=$(ECO_FINAL)/$(TOP).gds \
	    -rd tech_file=$(TOP_LAYER_TECH) -rd lef_files="$(abspath $(TECH_LEF) $(SC_LEF) $(TOP_LEFS))" -rd cell_gds="$(abspath $(TOP_GDS_CELLS))" \
	    -rd allow_empty='$(TOP_GDS_EMPTY)' > $(ECO_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO_DIR)/logs/gds.log; exit 1; }
	@grep -E "^gds:" $(ECO_DIR)/logs/gds.log
	@echo "eco: picture"
	@$(top_env) PICTURE_DEF=$(ECO_FINAL)/$(TOP).def PICTURE_WIDTH=480 PICTURE_AREA="$(ECO_PICTURE_AREA)" \
	    PICTURE_FILE=$(PICTURES)/$(TOP)_eco.png $(call run_viewer_window,$(ECO_SCRIPTS)/picture.tcl,$(ECO_DIR)/logs/picture.log)
	@touch $@

# The frozen check's exceptions, written from the edit stage for signoff/
.PHONY: eco-frozen
eco-frozen: $(ECO_DIR)/edit.done
	python3 scripts/eco_frozen.py --removed $(ECO_DIR)/removed_cells.txt --cones $(ECO_DIR)/cones.tcl \
	    --out signoff/wab_top_eco.frozen.toml

# Views of the ECO'd top for the chip, written as the release's top views are
ECO_VIEWS := $(ECO_DIR)/views

.PHONY: eco-views
eco-views: $(ECO_DIR)/views.done

$(ECO_DIR)/views.sum: $(ECO_DIR)/final.done always
	$(call update_sum,$@,$(CELL_LIBS_SS) $(CELL_LIBS_TT) $(CELL_LIBS_FF) $(TOP_VIEW_MACRO_LIBS),$(ECO_FINAL)/$(TOP).odb \
	    $(foreach corner,ss tt ff,$(ECO_FINAL)/$(TOP)_$(corner).spef $(SLICE_VIEWS)/$(SLICE)_$(corner).lib) \
	    $(TOP_SDC) $(TOP_SCRIPTS)/views.tcl)

$(ECO_DIR)/views.done: $(ECO_DIR)/views.sum
	@mkdir -p $(ECO_VIEWS)
	@grep -v '^set_driving_cell' $(TOP_SDC) > $(ECO_VIEWS)/$(TOP).views.sdc
	@for corner in ss tt ff; do \
	    case $$corner in ss) libs="$(CELL_LIBS_SS)";; tt) libs="$(CELL_LIBS_TT)";; ff) libs="$(CELL_LIBS_FF)";; esac; \
	    echo "eco: views at $$corner"; \
	    $(top_env) RESULTS_DIR=$(ECO_DIR) VIEWS_DIR=$(ECO_VIEWS) VIEW_CORNER=$$corner VIEW_SDC=$(ECO_VIEWS)/$(TOP).views.sdc \
	    LIB_FILES="$$libs $(TOP_VIEW_MACRO_LIBS) $(SLICE_VIEWS)/$(SLICE)_$$corner.lib" \
	    $(call run_layout,$(TOP_SCRIPTS)/views.tcl,$(ECO_DIR)/logs/views_$$corner.log) || exit 1; \
	done
	@grep -hE "^views:" $(ECO_DIR)/logs/views_*.log
	@touch $@

# Flat timing and clock arrival of the ECO'd top with the released slice
ECO_FLAT_DIR := $(ECO_DIR)/flat

.PHONY: eco-flat
eco-flat: $(ECO_DIR)/final.done
	$(MAKE) -k flat-timing flat-clock FLAT_TOP_DIR=$(ECO_FINAL) FLAT_DIR=$(ECO_FLAT_DIR) FLAT_CLOCK_DIR=$(ECO_FLAT_DIR)

# The project's own checks on the ECO'd top
# Four-state reset on the patched RTL and its synthesized netlist, the SLVT
# share, and scan shift through every chain of the ECO's layout.
.PHONY: eco-checks
eco-checks: $(ECO_DIR)/src.done
	$(MAKE) -k check-xprop check-slvt check-scan-top CHECKS_DIR=$(ECO_DIR)/checks XPROP_DESIGN=designs/$(TOP)_eco.json \
	    XPROP_NETLIST=$(ECO_DIR)/synth/$(TOP).v SCAN_TOP_DB=$(ECO_FINAL)/$(TOP).odb \
	    SLVT_LAYOUTS="slice=$(SLICE_FINAL)/$(SLICE).def top=$(ECO_FINAL)/$(TOP).def"
