# Ruwenzori-WAB build

SHELL := /bin/bash
GRADE ?= 850mhz
TOOLS_DIR ?= tools
FLOW_DIR ?= flow
SIGNOFF_JOBS ?= 8

include $(FLOW_DIR)/grade.mk
include $(FLOW_DIR)/flow.mk
include $(FLOW_DIR)/top.mk
include $(FLOW_DIR)/flat.mk
include $(FLOW_DIR)/handoff.mk
include scripts/checks.mk

.PHONY: all ci ci-function ci-flow ci-equiv ci-early model sim sim-periods place signoff help prove-packer

all: place

help:
	@echo "make ci          checks of every landing (function, slice flow to placement, equivalence, early sign-off, floorplan)"
	@echo "make sim         every bench run in the simulator"
	@echo "make sim-periods every bench run at four clk periods, three seeds each"
	@echo "make model       protocol models (outside CI)"
	@echo "make prove-packer  proof that the packer's surviving line-enable mutant changes no output"
	@echo "make place       both levels through placement"
	@echo "make signoff     both levels to GDS and views, the project's checks, and the whole sign-off of each"
	@echo "make handoff     every view of both levels copied into $(BUILD)/handoff with a manifest"
	@echo "make handoff-sdc-check  the hand-off views timed in a fresh session against the sign-off's figures"

place: slice-place top-place

# Whole sign-off of both levels, in both package variants of the top
# The slice is signed off first, since each top's check of its levels reads
# the slice's run. The two tops share the slice, the synthesis and the bounded
# slice views, which are built first, and are laid out side by side. The
# project's checks, the floorplan check, flat timing and the hand-off then run
# on each variant. Each run writes its figures to runs/signoff.csv, and flat
# timing fails on any negative figure.
SIGNOFF_RECORD ?= --record
VARIANT_LOG = $(BUILD)/logs/variant_$(1).log

signoff: slice-final slice-views top-synth top-budget-views
	@mkdir -p $(BUILD)/logs
	@status=0; \
	for variant in $(TOP_VARIANTS); do \
	    ( $(MAKE) top-final top-views TOP_VARIANT=$$variant > $(call VARIANT_LOG,$$variant) 2>&1 \
	        || { echo "signoff: the $$variant top failed, see $(call VARIANT_LOG,$$variant)"; exit 1; } ) & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	grep -hE "^(top|final|route):" $(foreach variant,$(TOP_VARIANTS),$(call VARIANT_LOG,$(variant))); \
	[ $$status -eq 0 ] || exit 1; \
	signoff run $(call signoff_config,$(SLICE)) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) hold-cells-slice || status=1; \
	for variant in $(TOP_VARIANTS); do \
	    name=$(TOP)$$( [ $$variant = release ] || echo _$$variant ); \
	    signoff run signoff/$${name}$(GRADE_SUFFIX).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) || status=1; \
	    $(MAKE) -k checks check-floorplan-top CHECK_STAGE=final FLOORPLAN_TOP_LAYOUT=$(BUILD)/$${name#wab_}/final/$(TOP).def \
	        TOP_VARIANT=$$variant || status=1; \
	    $(MAKE) hold-cells TOP_VARIANT=$$variant || status=1; \
	    $(MAKE) -k flat-timing flat-clock FLAT_REQUIRE_POSITIVE=1 FLAT_REQUIRE_BUDGET=1 TOP_VARIANT=$$variant || status=1; \
	    $(MAKE) handoff TOP_VARIANT=$$variant && $(MAKE) handoff-sdc-check TOP_VARIANT=$$variant || status=1; \
	done; \
	exit $$status

# Bench runs in the simulator
SIM_FILES = $(BUILD)/sim/files.f
BENCH_RUNS := workload latency random:1 random:2 hazards model_cases fullset flush core_reset reg_reset credits registers zone_wait \
    reset_entry page_reuse reg_cut reg_pulse

$(SIM_FILES): designs/wab_top.json
	@mkdir -p $(dir $@)
	@python3 -c 'import json; d = json.load(open("$<")); print("\n".join(d["files"] + ["tb/macros/fakeregfile_128x64.sv", "tb/macros/fakeregfile_64x64.sv", "tb/macros/fakeram_256x64.sv", "tb/macros/fakeram_256x128.sv", "tb/cells/ICGx1_ASAP7_75t_R.sv"] + d["bench"]["files"]))' > $@

sim: $(SIM_FILES)
	@failed=0; for run in $(BENCH_RUNS); do \
	    test=$${run%%:*}; seed=$${run#*:}; [ "$$seed" = "$$run" ] && seed=1; \
	    $(call simulate,$(SIM_FILES),wab_tb,$$seed) +test=$$test +seed=$$seed +period_ns=$(CLOCK_PERIOD_NS) > $(BUILD)/sim/$$test-$$seed.log 2>&1; \
	    result=$$(grep -E "^BENCH (PASS|FAIL)" $(BUILD)/sim/$$test-$$seed.log | tail -1); \
	    echo "sim: test=$$test seed=$$seed: $${result:-no verdict}"; \
	    [ "$$result" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	echo "sim: $$failed runs failed"; [ $$failed -eq 0 ]

# Proof that the packer's surviving mutant changes no output
prove-packer:
	bash scripts/prove_packer.sh

# Bench runs over clk periods
# Every run of BENCH_RUNS at each period, with seeds 1 to 3, or with its own
# seed where it names one (random:1, random:2). Four runs of one thread each
# go side by side, and each prints its line as it ends.
SIM_PERIODS ?= 0.950 1.000 1.176 1.250
SIM_SEEDS ?= 1 2 3
SIM_JOBS ?= 4
SIM_PERIODS_DIR = $(BUILD)/sim/periods
SIM_RUN_LOG = $(SIM_PERIODS_DIR)/$$0/$$1-$$2.log

sim-periods: SIM_THREADS = 1
sim-periods: $(SIM_FILES)
	@rm -rf $(SIM_PERIODS_DIR)
	@$(foreach period,$(SIM_PERIODS),mkdir -p $(SIM_PERIODS_DIR)/$(period);)
	@start=$$(date +%s); \
	for period in $(SIM_PERIODS); do \
	    for run in $(BENCH_RUNS); do \
	        test=$${run%%:*}; seeds=$${run#*:}; [ "$$seeds" = "$$run" ] && seeds="$(SIM_SEEDS)"; \
	        for seed in $$seeds; do echo "$$period $$test $$seed"; done; \
	    done; \
	done | xargs -P $(SIM_JOBS) -L 1 sh -c '\
	    $(call simulate,$(SIM_FILES),wab_tb,$$2) +test=$$1 +seed=$$2 +period_ns=$$0 > $(SIM_RUN_LOG) 2>&1; \
	    result=$$(grep -E "^BENCH (PASS|FAIL)" $(SIM_RUN_LOG) | tail -1); \
	    echo "sim-periods: $$0 ns test=$$1 seed=$$2: $${result:-no verdict}"' | tee $(SIM_PERIODS_DIR)/runs.txt; \
	runs=$$(grep -c "^sim-periods:" $(SIM_PERIODS_DIR)/runs.txt); \
	failed=$$(grep -vc ": BENCH PASS$$" $(SIM_PERIODS_DIR)/runs.txt); \
	echo "sim-periods: $$failed of $$runs runs failed, $$(( $$(date +%s) - start )) s"; \
	[ $$runs -gt 0 ] && [ $$failed -eq 0 ]

# Protocol models
model:
	bash model/check.sh

# Continuous integration
ci:
	bash scripts/ci.sh

ci-function:
	@echo "ci: function of the slice and the top"
	signoff run $(call signoff_config,$(SLICE)) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/slice-function -j $(SIGNOFF_JOBS)
	signoff run $(call signoff_config,$(TOP)) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/top-function -j $(SIGNOFF_JOBS)

ci-flow: slice-place top-synth
	@echo "ci: floorplan and placement targets"
	$(MAKE) check-floorplan-slice

ci-equiv: slice-place top-synth
	@echo "ci: equivalence of the placed slice and the synthesized top"
	$(MAKE) slice-equiv top-equiv

ci-early: slice-place top-synth
	@echo "ci: early sign-off of both levels"
	signoff run $(call signoff_config,$(SLICE)) --early $(SLICE_DIR)/place.def --out $(BUILD)/ci/slice-early -j $(SIGNOFF_JOBS)
	signoff run $(call signoff_config,$(TOP)) --early $(TOP_SYNTH_DIR)/synth/wab_top.v -D slice_views=$(TOP_SYNTH_VIEWS) --out $(BUILD)/ci/top-early -j $(SIGNOFF_JOBS)
