# Hand-off views of both levels
# Included after flow/top.mk. The views are copied from the stages that made
# them, and none is made again here. A missing or empty view fails the target
# before anything is copied.

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

# Views as LEVEL:VIEW:CORNER_OR_MODE:STAGE:FILE
handoff_level = \
    $(1):gds:-:$(2)-final:$(3)/final/$(1).gds \
    $(1):def:-:$(2)-final:$(3)/final/$(1).def \
    $(1):lef:-:$(2)-views:$(3)/views/$(1).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(1):liberty:$(corner):$(2)-views:$(3)/views/$(1)_$(corner).lib) \
    $(1):netlist:-:$(2)-final:$(3)/final/$(1).v \
    $(foreach corner,$(HANDOFF_CORNERS),$(1):spef:$(corner):$(2)-final:$(3)/final/$(1)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(1):sdc:$(mode):committed:constraints/$(1).$(mode).sdc)
HANDOFF_VIEWS = $(call handoff_level,$(SLICE),slice,$(SLICE_DIR)) $(call handoff_level,$(TOP),top,$(TOP_DIR))

.PHONY: handoff

handoff: $(SLICE_DIR)/views.done $(TOP_DIR)/views.done
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views of $(SLICE) and $(TOP) into $(HANDOFF_DIR)"
	@python3 scripts/handoff.py --out $(HANDOFF_DIR) $(HANDOFF_VIEWS)
