# Flat timing of the assembly
# Included after flow/top.mk. The top is linked with each slice copy as its
# routed netlist and parasitics, and timed in one session for each mode and
# corner, setup at SS and hold at FF. The two modes run side by side. A
# negative slack is listed and reported, and fails the target only with
# FLAT_REQUIRE_POSITIVE=1. So is a slice port whose figure lies outside the
# slice's budget on the top's side, which fails with FLAT_REQUIRE_BUDGET=1.

FLAT_DIR := $(BUILD)/flat$(VARIANT_SUFFIX)
FLAT_SCRIPT := $(FLOW_DIR)/flat/flat_timing.tcl
FLAT_CHECK_SCRIPT := $(FLOW_DIR)/flat/flat_check.awk
FLAT_TOP_DIR ?= $(TOP_FINAL)
FLAT_SLICE_DIR ?= $(SLICE_FINAL)
FLAT_INSTANCES := u_slice_ne u_slice_nw u_slice_se u_slice_sw
FLAT_SLICE_CLOCKS := clk
FLAT_TOP_CLOCKS := clk reg_clk
FLAT_MODES := func shift
FLAT_SESSIONS := ss:setup ff:hold
FLAT_SDC_func := $(TOP_SDC)
FLAT_SDC_shift := $(TOP_SHIFT_SDC)
FLAT_SLICE_SDC_func := $(SLICE_SDC)
FLAT_SLICE_SDC_shift := $(SLICE_SHIFT_SDC)
FLAT_REQUIRE_POSITIVE ?= 0
FLAT_REQUIRE_BUDGET ?= 0
FLAT_TABLE ?= $(FLAT_DIR)/flat_timing.csv
FLAT_MEANS ?= $(FLAT_DIR)/flat_means.csv
FLAT_MACRO_LIBS = $(SLICE_MACRO_LIBS) $(foreach macro,$(TOP_MACROS),$(KIT_LIB)/$(macro).lib)
FLAT_INPUTS = $(FLAT_SLICE_DIR)/$(SLICE).v $(FLAT_TOP_DIR)/$(TOP).v $(TOP_SDC) \
    $(foreach corner,ss ff,$(FLAT_TOP_DIR)/$(TOP)_$(corner).spef $(FLAT_SLICE_DIR)/$(SLICE)_$(corner).spef)
FLAT_TIMING_INPUTS = $(FLAT_INPUTS) $(foreach mode,$(FLAT_MODES),$(FLAT_SDC_$(mode)) $(FLAT_SLICE_SDC_$(mode)))

flat_env = FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_SLICE_DIR=$(FLAT_SLICE_DIR) \
    FLAT_INSTANCES="$(FLAT_INSTANCES)" FLAT_SLICE_CLOCKS="$(FLAT_SLICE_CLOCKS)"

# Sessions of one mode, one corner after the other
define flat_mode
for session in $(FLAT_SESSIONS); do \
    corner=$${session%%:*}; check=$${session#*:}; out=$(FLAT_DIR)/$(1)/$$corner; \
    case $$corner in ss) libs="$(CELL_LIBS_SS) $(FLAT_MACRO_LIBS)";; ff) libs="$(CELL_LIBS_FF) $(FLAT_MACRO_LIBS)";; esac; \
    mkdir -p $$out; \
    ( $(flat_env) FLAT_MODE=$(1) FLAT_SDC=$(FLAT_SDC_$(1)) FLAT_SLICE_SDC=$(FLAT_SLICE_SDC_$(1)) \
        FLAT_CORNER=$$corner FLAT_CHECK=$$check FLAT_LIBS="$$libs" FLAT_OUT=$$out \
        $(call run_layout,$(FLAT_SCRIPT),$$out/flat_timing.log) ) \
        || { echo "flat-timing: FAIL, the $(1) $$corner session stopped"; exit 1; }; \
done
endef

# Ports of a module in a netlist, as name:direction
flat_ports = awk '/^module $(2) /{found = 1} found && /^ *(input|output) /{sub(/;.*/, ""); print $$NF ":" $$1} \
    found && /^ *(wire|endmodule)/{exit}' $(1) | tr '\n' ' '

# Check the table
# Every row of every section must be there once and parse, with the ports
# taken from the netlists.
define flat_check
slice_ports=$$($(call flat_ports,$(FLAT_SLICE_DIR)/$(SLICE).v,$(SLICE))); \
top_ports=$$($(call flat_ports,$(FLAT_TOP_DIR)/$(TOP).v,$(TOP))); \
awk -F, -f $(FLAT_CHECK_SCRIPT) -v modes="$(FLAT_MODES)" -v sessions="$(FLAT_SESSIONS)" \
    -v instances="$(FLAT_INSTANCES)" -v slice_ports="$$slice_ports" -v top_ports="$$top_ports" \
    -v slice_clocks="$(FLAT_SLICE_CLOCKS)" -v top_clocks="$(FLAT_TOP_CLOCKS)" \
    -v require=$(FLAT_REQUIRE_POSITIVE) -v require_budget=$(FLAT_REQUIRE_BUDGET) $(1) $(2)
endef

# Print the table and the means
define flat_print
grep -E "^#" $(1) | sed "s/^# /flat-timing: /"; \
grep -vE "^#" $(1) | awk -F, '{ printf "flat| %-8s %-5s %-10s %-18s %-9s %-5s %-3s %8s %8s %8s %9s %6s  %s%s%s\n", \
    $$1, $$2, $$3, $$4, $$5, $$6, $$7, $$8, $$9, $$10, $$11, $$12, $$13, $$13 == "" ? "" : " -> ", $$14 }'; \
awk -F, 'NR > 1 { printf "flat-timing: %s %s mean %s arrival %s ps over %s registers of %s%s\n", \
    $$1, $$2, $$3, $$6, $$5, $$4, $$7 == "" ? "" : ", reference " $$7 " (" $$8 ":" $$9 " ps)" }' $(2)
endef

.PHONY: flat-timing flat-timing-check

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@missing=0; for file in $(FLAT_TIMING_INPUTS); do \
	    if [ ! -s $$file ]; then echo "flat-timing: FAIL, $$file is missing or empty"; missing=1; fi; \
	done; exit $$missing
	@rm -rf $(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/$(mode)) $(FLAT_DIR)/flat_timing.csv $(FLAT_DIR)/flat_means.csv
	@echo "flat-timing: $(TOP) with $(words $(FLAT_INSTANCES)) copies of $(SLICE), modes $(FLAT_MODES) side by side, sessions $(FLAT_SESSIONS)"
	@pids=""; \
	$(foreach mode,$(FLAT_MODES),( $(call flat_mode,$(mode)) ) & pids="$$pids $$!";) \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for mode in $(FLAT_MODES); do for session in $(FLAT_SESSIONS); do \
	    grep -hsE "^flat" $(FLAT_DIR)/$$mode/$${session%%:*}/flat_timing.log; \
	done; done; exit $$status
	@first=1; for mode in $(FLAT_MODES); do for session in $(FLAT_SESSIONS); do \
	    out=$(FLAT_DIR)/$$mode/$${session%%:*}; \
	    for file in flat_timing.csv flat_means.csv setup.rpt hold.rpt; do \
	        test -s $$out/$$file || { echo "flat-timing: FAIL, no $$out/$$file written"; exit 1; }; \
	    done; \
	    grep -q "slack (" $$out/setup.rpt && grep -q "slack (" $$out/hold.rpt \
	        || { echo "flat-timing: FAIL, no path in the reports of $$out"; exit 1; }; \
	    if [ $$first = 1 ]; then \
	        grep -E "^#" $$out/flat_timing.csv > $(FLAT_DIR)/flat_timing.csv; \
	        grep -vE "^#" $$out/flat_timing.csv | head -1 >> $(FLAT_DIR)/flat_timing.csv; \
	        head -1 $$out/flat_means.csv > $(FLAT_DIR)/flat_means.csv; \
	        first=0; \
	    fi; \
	    grep -vE "^#" $$out/flat_timing.csv | tail -n +2 >> $(FLAT_DIR)/flat_timing.csv; \
	    tail -n +2 $$out/flat_means.csv >> $(FLAT_DIR)/flat_means.csv; \
	done; done
	@$(call flat_print,$(FLAT_DIR)/flat_timing.csv,$(FLAT_DIR)/flat_means.csv)
	@echo "flat-timing: table $(FLAT_DIR)/flat_timing.csv, means $(FLAT_DIR)/flat_means.csv"
	@$(call flat_check,$(FLAT_DIR)/flat_timing.csv,$(FLAT_DIR)/flat_means.csv)

# Check a table again, such as an edited copy: make flat-timing-check FLAT_TABLE=FILE
flat-timing-check:
	@$(call flat_check,$(FLAT_TABLE),$(FLAT_MEANS))

# Clock arrival across both levels
# Each corner is timed in a session of its own. A copy's mean register arrival
# must lie within FLAT_CLOCK_BALANCE of the top's, and the other figures are
# listed without a bound. FLAT_CLOCK_DERATE takes pairs of a copy and a factor
# for its clock cells' delays, to see the check fail.
FLAT_CLOCK_DIR ?= $(BUILD)/flat$(VARIANT_SUFFIX)
FLAT_CLOCK_SCRIPT := $(FLOW_DIR)/flat/clock_skew.tcl
FLAT_CLOCK_BALANCE ?= 30
FLAT_CLOCK_DERATE ?=

flat_clock_env = FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_SLICE_DIR=$(FLAT_SLICE_DIR) FLAT_OUT=$(FLAT_CLOCK_DIR) \
    FLAT_INSTANCES="$(FLAT_INSTANCES)" FLAT_SDC=$(TOP_SDC) FLAT_CLOCK_BALANCE=$(FLAT_CLOCK_BALANCE) \
    FLAT_CLOCK_DERATE="$(FLAT_CLOCK_DERATE)"

# Check the clock table
# Every group of both corners must be there with pins and numbers, and every
# copy's balance within the bound.
define flat_clock_summary
awk -F, -v instances="$(FLAT_INSTANCES)" -v bound=$(FLAT_CLOCK_BALANCE) ' \
    function figure(value) { return value ~ /^-?[0-9]+(\.[0-9]+)?$$/ } \
    BEGIN { copies = split(instances, copy, " ") } \
    NR == 1 { next } \
    { seen[$$1 "," $$2 "," $$3 "," $$4]++ } \
    { for (field = 5; field <= 9; field++) if (!figure($$field)) { print "flat-clock: FAIL, no figure in row " NR ": " $$0; bad++; next } } \
    $$5 + 0 < 1 { print "flat-clock: FAIL, empty group in row " NR ": " $$0; bad++; next } \
    $$2 == "all" { skew[$$1] = $$9 } \
    $$2 != "top" && $$2 != "all" && $$3 == "registers" && $$4 == "clk" { \
        if (!figure($$10)) { print "flat-clock: FAIL, no balance in row " NR ": " $$0; bad++; next } \
        balance[$$1] = balance[$$1] sprintf(" %s %+.1f", $$2, $$10); \
        if ($$10 > bound || $$10 < -bound) { print "flat-clock: OVER " $$1 " " $$2 " mean register arrival " $$7 " ps, " $$10 " ps from the top, bound " bound " ps"; over++ } \
    } \
    END { \
        for (corner_index = 1; corner_index <= 2; corner_index++) { \
            corner = corner_index == 1 ? "ss" : "ff"; \
            split("top,registers,clk top,macros,clk top,registers,reg_clk all,registers,clk", wanted, " "); \
            for (index_copy = 1; index_copy <= copies; index_copy++) { \
                wanted[4 + 2 * index_copy - 1] = copy[index_copy] ",registers,clk"; \
                wanted[4 + 2 * index_copy] = copy[index_copy] ",macros,clk"; \
            } \
            for (item = 1; item <= 4 + 2 * copies; item++) \
                if (seen[corner "," wanted[item]] != 1) { print "flat-clock: FAIL, " seen[corner "," wanted[item]] + 0 " rows for " corner " " wanted[item]; bad++ } \
            printf "flat-clock: %s global register skew %s ps, balance against the top (ps):%s\n", corner, skew[corner], balance[corner]; \
        } \
        if (bad) exit 1; \
        if (over) { print "flat-clock: FAIL, " over " balance figures outside the bound of " bound " ps"; exit 1 } \
        print "flat-clock: PASS, every copy within " bound " ps of the top at ss and ff"; \
    }' $(FLAT_CLOCK_DIR)/clock_skew.csv
endef

.PHONY: flat-clock

flat-clock:
	@mkdir -p $(FLAT_CLOCK_DIR)
	@missing=0; for file in $(FLAT_INPUTS); do \
	    if [ ! -s $$file ]; then echo "flat-clock: FAIL, $$file is missing or empty"; missing=1; fi; \
	done; exit $$missing
	@rm -f $(FLAT_CLOCK_DIR)/clock_skew.csv $(FLAT_CLOCK_DIR)/clock_skew_ss.csv $(FLAT_CLOCK_DIR)/clock_skew_ff.csv
	@for corner in ss ff; do \
	    case $$corner in ss) libs="$(CELL_LIBS_SS) $(FLAT_MACRO_LIBS)";; ff) libs="$(CELL_LIBS_FF) $(FLAT_MACRO_LIBS)";; esac; \
	    echo "flat-clock: $(TOP) with $(words $(FLAT_INSTANCES)) copies of $(SLICE) at $$corner"; \
	    ( $(flat_clock_env) FLAT_CORNER=$$corner FLAT_LIBS="$$libs" \
	        $(call run_layout,$(FLAT_CLOCK_SCRIPT),$(FLAT_CLOCK_DIR)/clock_skew_$$corner.log) ) \
	        || { echo "flat-clock: FAIL, the $$corner session stopped"; exit 1; }; \
	    grep -E "^flat-clock" $(FLAT_CLOCK_DIR)/clock_skew_$$corner.log; \
	    test -s $(FLAT_CLOCK_DIR)/clock_skew_$$corner.csv || { echo "flat-clock: FAIL, no $$corner table written"; exit 1; }; \
	done
	@{ head -1 $(FLAT_CLOCK_DIR)/clock_skew_ss.csv; tail -q -n +2 $(FLAT_CLOCK_DIR)/clock_skew_ss.csv $(FLAT_CLOCK_DIR)/clock_skew_ff.csv; } \
	    > $(FLAT_CLOCK_DIR)/clock_skew.csv
	@$(flat_clock_summary)
