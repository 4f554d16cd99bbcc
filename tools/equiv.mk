# Equivalence with the RTL
# Included at the end of flow/flow.mk, after the settings of both levels.

EQUIV_WALL_S ?= 1800
comma := ,
empty :=
space := $(empty) $(empty)

# Job from a template: $(call equiv_job,template,libraries,job)
equiv_job = sed -e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(2),'$(lib)')))|" \
    -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' $(1) > $(3)

# Check in a folder: $(call equiv_run,folder,label)
# The checker refuses a path through a link and inputs beside its job, so it
# runs in the resolved folder with every input in in/. Only exit 0 passes, as
# 2 (no answer) can hide a real difference.
equiv_run = cd "$$(realpath $(1))" && rm -rf equiv.log report.json exit.code eqcheck.work.* && \
    { $(call prove,job.yaml) 2>&1; echo $$? > exit.code; } | tee run.log | grep --line-buffered -E "^eqcheck:|Verdict:"; \
    status=$$(cat exit.code); \
    if [ "$$status" != 0 ]; then grep -E "Found difference|diagnosis:" run.log | head -8; echo "$(2): FAIL (exit $$status)"; exit 1; fi; \
    echo "$(2): PASS"

# Findings of the reference: $(call equiv_findings,file,label)
# An x that the RTL leaves (a read past the end of a table, a case arm that
# no item selects) may be any value in the netlist, so the jobs take
# golden_x: dont_care. A stop ends the check.
equiv_findings = if grep -q '^stop' $(1); then grep '^stop' $(1); echo "$(2): FAIL (no reference)"; exit 1; fi; \
    echo "$(2): reference has $$(grep -c '^x ' $(1)) x findings, $$(grep -c '^warning ' $(1)) warnings"; \
    grep -E '^(x|undriven|latch|warning) ' $(1) | cut -c1-160 || true

.PHONY: slice-equiv top-equiv

# Slice: the placed netlist after scan swap, stitching and repair
# The chains drive scan_out, which the RTL ties low, so both designs lose it.
# Without the stages of synthesis as hints the search finds no relation
# between the registers within the budget.
SLICE_EQUIV := $(SLICE_DIR)/equiv

slice-equiv: $(SLICE_DIR)/place.done
	@rm -rf $(SLICE_EQUIV)/in
	@mkdir -p $(SLICE_EQUIV)/in $(SLICE_DIR)/logs
	@echo "slice equiv: reference from $(words $(SLICE_RTL)) files"
	@gatesyn ref --top $(SLICE) $(addprefix --lib ,$(SLICE_LIBS_SS)) --remove-port scan_out \
	    --findings $(SLICE_EQUIV)/in/reference.findings -o $(SLICE_EQUIV)/in/$(SLICE).ref.v \
	    $(SLICE_RTL) > $(SLICE_DIR)/logs/equiv_reference.log 2>&1 \
	    || { tail -20 $(SLICE_DIR)/logs/equiv_reference.log; exit 1; }
	@$(call equiv_findings,$(SLICE_EQUIV)/in/reference.findings,slice equiv)
	@echo "slice equiv: netlist from $(SLICE_DIR)/place.odb"
	@$(slice_env) NETLIST_OUT=$(SLICE_EQUIV)/$(SLICE).placed.v \
	$(call run_layout,$(SLICE_SCRIPTS)/netlist.tcl,$(SLICE_DIR)/logs/equiv_netlist.log)
	@python3 $(TOOLS_DIR)/drop_ports.py $(SLICE_EQUIV)/$(SLICE).placed.v $(SLICE) $(SLICE_EQUIV)/in/$(SLICE).net.v scan_out
	@test -f $(SLICE_DIR)/synth/stages/hints.lec || { echo "slice equiv: no synthesis stages in $(SLICE_DIR)/synth"; exit 1; }
	@cp -r $(SLICE_DIR)/synth/stages $(SLICE_EQUIV)/in/stages
	@$(call equiv_job,$(TOOLS_DIR)/equiv_slice.yaml,$(SLICE_LIBS_SS),$(SLICE_EQUIV)/job.yaml)
	@echo "slice equiv: check with $(EQUIV_THREADS) threads, at most $(EQUIV_WALL_S) s"
	@$(call equiv_run,$(SLICE_EQUIV),slice equiv)

# Top: the synthesized netlist, with the slices as black boxes
# The reference takes the slice's own module for its ports alone. The stages
# of synthesis know the slice as a library cell, which the checker cannot
# read beside the box, and the check passes without them.
TOP_EQUIV := $(TOP_DIR)/equiv
TOP_EQUIV_LIBS = $(filter-out $(SLICE_VIEWS)/$(SLICE)_ss.lib,$(TOP_LIBS_SS))

top-equiv: $(TOP_SYNTH_DIR)/synth.done
	@rm -rf $(TOP_EQUIV)/in
	@mkdir -p $(TOP_EQUIV)/in $(TOP_DIR)/logs
	@echo "top equiv: reference from $(words $(TOP_RTL)) files, $(SLICE) as a black box"
	@gatesyn ref --top $(TOP) $(addprefix --lib ,$(TOP_EQUIV_LIBS)) --blackbox $(SLICE) \
	    --findings $(TOP_EQUIV)/in/reference.findings -o $(TOP_EQUIV)/in/$(TOP).ref.v \
	    $(TOP_RTL) $(filter %/$(SLICE).sv,$(SLICE_RTL)) > $(TOP_DIR)/logs/equiv_reference.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/logs/equiv_reference.log; exit 1; }
	@$(call equiv_findings,$(TOP_EQUIV)/in/reference.findings,top equiv)
	@cp $(TOP_SYNTH_DIR)/synth/$(TOP).v $(TOP_EQUIV)/in/$(TOP).net.v
	@$(call equiv_job,$(TOOLS_DIR)/equiv_top.yaml,$(TOP_EQUIV_LIBS),$(TOP_EQUIV)/job.yaml)
	@echo "top equiv: check with $(EQUIV_THREADS) threads, at most $(EQUIV_WALL_S) s"
	@$(call equiv_run,$(TOP_EQUIV),top equiv)
