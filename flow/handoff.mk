# Hand-off views of both levels
# Included after flow/top.mk. The SDC views have stages of their own here. The
# copy takes every view from the stage that made it and makes none again, and a
# missing or empty view fails it before anything is copied.

HANDOFF_DIR ?= $(BUILD)/handoff$(VARIANT_SUFFIX)
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

HANDOFF_TOP_DIR = $(TOP_DIR)
HANDOFF_TOP_STAGE = top
HANDOFF_TOP_SIGNOFF = $(TOP_NAME)$(GRADE_SUFFIX)
HANDOFF_SLICE_SIGNOFF := $(SLICE)$(GRADE_SUFFIX)

# Parasitics
# The SPEF views are the sign-off's own extraction of each level, so that a
# timer given the hand-off views times what was signed off. The flow's
# extraction, which its stages time with, carries about 8% more wire
# capacitance (run handoff-sdc-01).
signoff_spef = $(SIGNOFF_DIR)/$(1)/parasitics/$(2).spef
upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

# SDC views
# Each mode's committed constraints are read on the routed DEF with the
# sign-off's parasitics and libraries of one corner, and the timer writes them
# back as plain SDC with every port budget's reference register resolved.
# Sign-off picks the reference register for each corner on its own, so each
# mode has a view for each corner, and each view a session of its own, since a
# port delay with a reference pin cannot be replaced. OpenROAD stands in for
# the layout tool here, which times with delays of its own and averages a
# different set of registers in the helper (run handoff-sdc-02).
SDC_VIEWS_SCRIPT := $(FLOW_DIR)/handoff/sdc_views.tcl
SDC_HELPER := /opt/signoff/sdc.tcl
SDC_GATE_ARCS := scripts/clock_gate_arcs.py

# Libraries of a corner, with the SEQ libraries as sign-off reads them:
# $(call LEVEL_sdc_libs,CORNER,corner,copies folder)
seq_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(lib)))
gate_arc_libs = $(foreach lib,$(CELL_LIBS_$(1)),$(if $(call seq_libs,$(lib)),$(2)/$(notdir $(lib)),$(lib)))
slice_sdc_libs = $(call gate_arc_libs,$(1),$(3)) $(SLICE_MACRO_LIBS)
top_sdc_libs = $(call gate_arc_libs,$(1),$(3)) $(TOP_VIEW_MACRO_LIBS) $(SLICE_VIEWS)/$(SLICE)_$(2).lib
slice_sdc_lefs = $(TECH_LEF) $(SC_LEF) $(SLICE_LEFS)
top_sdc_lefs = $(TECH_LEF) $(SC_LEF) $(TOP_LEFS)

# Write a level's views: $(call sdc_views,level,design,stage folder,libraries,sign-off run,LEF files)
define sdc_views
mkdir -p $(3)/views $(3)/logs; \
python3 $(SDC_GATE_ARCS) --out $(3)/sdc_liberty $(call seq_libs,$(CELL_LIBS_SS) $(CELL_LIBS_TT) $(CELL_LIBS_FF)) \
    > $(3)/logs/sdc_liberty.log || { cat $(3)/logs/sdc_liberty.log; exit 1; }; \
for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
    case $$corner in \
        ss) libs="$(call $(4),SS,ss,$(3)/sdc_liberty)"; spef=$(call signoff_spef,$(5),SS);; \
        tt) libs="$(call $(4),TT,tt,$(3)/sdc_liberty)"; spef=$(call signoff_spef,$(5),TT);; \
        ff) libs="$(call $(4),FF,ff,$(3)/sdc_liberty)"; spef=$(call signoff_spef,$(5),FF);; \
    esac; \
    echo "$(1): SDC view of $$mode at $$corner"; \
    SDC_DESIGN=$(2) SDC_DEF=$(3)/final/$(2).def SDC_LEFS="$(6)" SDC_MODE=$$mode SDC_CORNER=$$corner \
    SDC_FILE=constraints/$(2)$(GRADE_SUFFIX).$$mode.sdc SDC_OUT=$(3)/views/$(2)_$$corner.$$mode.sdc SDC_LIBS="$$libs" SDC_SPEF=$$spef \
    $(call run_viewer,$(SDC_VIEWS_SCRIPT),$(3)/logs/sdc_$${mode}_$${corner}.log) || { tail -20 $(3)/logs/sdc_$${mode}_$${corner}.log; exit 1; }; \
    grep -E "^sdc view: $(2) $$mode $$corner[ ,]" $(3)/logs/sdc_$${mode}_$${corner}.log; \
done; done
endef

# A level's SDC stage: $(call sdc_stage,level,design,stage folder,libraries,sign-off run,LEF files)
sdc_stage_libs = $(sort $(foreach corner,ss tt ff,$(call $(2),$(call upper,$(corner)),$(corner),$(1)/sdc_liberty)))
define sdc_stage
$(3)/sdc.sum: $(3)/final.done always
	$$(call update_sum,$$@,$(5) $$(call sdc_stage_libs,$(3),$(4)) $(6),$(3)/final/$(2).def \
	    $$(foreach corner,SS TT FF,$$(call signoff_spef,$(5),$$(corner))) \
	    $$(filter-out $$(KIT_LIB)/% $(3)/sdc_liberty/%,$$(call sdc_stage_libs,$(3),$(4))) $$(filter-out $$(KIT_LEF)/%,$(6)) \
	    $$(call seq_libs,$$(CELL_LIBS_SS) $$(CELL_LIBS_TT) $$(CELL_LIBS_FF)) $$(foreach mode,$$(HANDOFF_MODES),constraints/$(2)$$(GRADE_SUFFIX).$$(mode).sdc) \
	    $$(SDC_HELPER) $$(SDC_VIEWS_SCRIPT) $$(SDC_GATE_ARCS))

$(3)/sdc.done: $(3)/sdc.sum
	@$$(call sdc_views,$(1),$(2),$(3),$(4),$(5),$(6))
	@touch $$@
endef

$(eval $(call sdc_stage,slice,$(SLICE),$(SLICE_DIR),slice_sdc_libs,$(HANDOFF_SLICE_SIGNOFF),$(slice_sdc_lefs)))
$(eval $(call sdc_stage,$(HANDOFF_TOP_STAGE),$(TOP),$(HANDOFF_TOP_DIR),top_sdc_libs,$(HANDOFF_TOP_SIGNOFF),$(top_sdc_lefs)))

.PHONY: slice-sdc top-sdc
slice-sdc: $(SLICE_DIR)/sdc.done
top-sdc: $(HANDOFF_TOP_DIR)/sdc.done

# Views as LEVEL:VIEW:CORNER_OR_MODE:STAGE:FILE[:NAME]
# $(call handoff_level,design,stage,stage folder,sign-off run)
handoff_level = \
    $(1):gds:-:$(2)-final:$(3)/final/$(1).gds \
    $(1):def:-:$(2)-final:$(3)/final/$(1).def \
    $(1):lef:-:$(2)-views:$(3)/views/$(1).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(1):liberty:$(corner):$(2)-views:$(3)/views/$(1)_$(corner).lib) \
    $(1):netlist:-:$(2)-final:$(3)/final/$(1).v \
    $(foreach corner,$(HANDOFF_CORNERS),$(1):spef:$(corner):signoff:$(call signoff_spef,$(4),$(call upper,$(corner))):$(1)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1):sdc:$(mode)/$(corner):$(2)-sdc:$(3)/views/$(1)_$(corner).$(mode).sdc))
HANDOFF_VIEWS = $(call handoff_level,$(SLICE),slice,$(SLICE_DIR),$(HANDOFF_SLICE_SIGNOFF)) \
    $(call handoff_level,$(TOP),$(HANDOFF_TOP_STAGE),$(HANDOFF_TOP_DIR),$(HANDOFF_TOP_SIGNOFF))

.PHONY: handoff

handoff: $(SLICE_DIR)/views.done $(HANDOFF_TOP_DIR)/views.done $(SLICE_DIR)/sdc.done $(HANDOFF_TOP_DIR)/sdc.done
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views of $(SLICE) and $(TOP) ($(HANDOFF_TOP_STAGE)) into $(HANDOFF_DIR)"
	@python3 scripts/handoff.py --out $(HANDOFF_DIR) $(HANDOFF_VIEWS)

# Hand-off SDC check, after make handoff
# A fresh timer session reads a level's hand-off netlist, SDC and SPEF with the
# kit's libraries of the corner, and at the top the slice's hand-off model.
# Setup at SS and hold at FF of each mode must lie within
# HANDOFF_CHECK_TOLERANCE (ps) of the sign-off's figures for the same layout.
HANDOFF_CHECK_DIR ?= $(BUILD)/handoff_check$(VARIANT_SUFFIX)
HANDOFF_CHECK_VIEWS ?= $(HANDOFF_DIR)
HANDOFF_CHECK_SIGNOFF ?= $(SIGNOFF_DIR)
HANDOFF_CHECK_TOLERANCE ?= 1.0
HANDOFF_CHECK_SCRIPT := $(FLOW_DIR)/handoff/sdc_check.tcl
HANDOFF_CHECK_SESSIONS := ss:setup ff:hold
HANDOFF_CHECK_LIBERTY = $(HANDOFF_CHECK_DIR)/liberty

# Libraries of a session: $(call check_libs,design,CORNER,corner)
check_cell_libs = $(call gate_arc_libs,$(1),$(HANDOFF_CHECK_LIBERTY))
check_libs = $(call check_cell_libs,$(2)) \
    $(if $(filter $(TOP),$(1)),$(TOP_VIEW_MACRO_LIBS) $(HANDOFF_CHECK_VIEWS)/$(SLICE)_$(3).lib,$(SLICE_MACRO_LIBS))

# Sessions of one level
define handoff_check_level
for mode in $(HANDOFF_MODES); do for session in $(HANDOFF_CHECK_SESSIONS); do \
    corner=$${session%%:*}; check=$${session#*:}; name=$(1)_$${mode}_$${corner}_$$check; \
    case $$corner in ss) libs="$(call check_libs,$(1),SS,ss)";; ff) libs="$(call check_libs,$(1),FF,ff)";; esac; \
    echo "handoff-sdc-check: $(1) $$mode, $$check at $$corner"; \
    CHECK_DESIGN=$(1) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_PATH=$$check CHECK_VIEWS=$(HANDOFF_CHECK_VIEWS) \
    CHECK_LIBS="$$libs" CHECK_OUT=$(HANDOFF_CHECK_DIR)/timing \
    $(call run_timer,$(HANDOFF_CHECK_SCRIPT),$(HANDOFF_CHECK_DIR)/timing/$$name.log) \
        || echo "handoff-sdc-check: the $$name session stopped, see $(HANDOFF_CHECK_DIR)/timing/$$name.log"; \
done; done
endef

.PHONY: handoff-sdc-check

handoff-sdc-check:
	@rm -rf $(HANDOFF_CHECK_DIR)/timing $(HANDOFF_CHECK_DIR)/handoff_sdc_check.csv
	@mkdir -p $(HANDOFF_CHECK_DIR)/timing
	@echo "handoff-sdc-check: kit SEQ libraries with unconditioned clock gate arcs, as sign-off reads them"
	@python3 scripts/clock_gate_arcs.py --out $(HANDOFF_CHECK_LIBERTY) $(call seq_libs,$(CELL_LIBS_SS) $(CELL_LIBS_FF))
	@$(call handoff_check_level,$(SLICE))
	@$(call handoff_check_level,$(TOP))
	@python3 scripts/handoff_sdc_check.py --views $(HANDOFF_CHECK_VIEWS) \
	    --report $(SLICE)=$(HANDOFF_CHECK_SIGNOFF)/$(HANDOFF_SLICE_SIGNOFF)/report.json \
	    --report $(TOP)=$(HANDOFF_CHECK_SIGNOFF)/$(HANDOFF_TOP_SIGNOFF)/report.json \
	    --layout $(SLICE)=$(SLICE_FINAL)/$(SLICE).def --layout $(TOP)=$(HANDOFF_TOP_DIR)/final/$(TOP).def \
	    --results $(HANDOFF_CHECK_DIR)/timing --tolerance $(HANDOFF_CHECK_TOLERANCE) --table $(HANDOFF_CHECK_DIR)/handoff_sdc_check.csv \
	    $(foreach level,$(SLICE) $(TOP),$(foreach mode,$(HANDOFF_MODES),$(foreach session,$(HANDOFF_CHECK_SESSIONS),$(level):$(mode):$(session))))
