# Flat timing of the assembly
# Included after flow/top.mk. The top is linked with each slice copy as its
# routed netlist and parasitics. A negative slack is listed and reported, and
# fails the target only with FLAT_REQUIRE_POSITIVE=1.

FLAT_DIR := $(BUILD)/flat
FLAT_SCRIPT := $(FLOW_DIR)/flat/flat_timing.tcl
FLAT_TOP_DIR ?= $(TOP_FINAL)
FLAT_SLICE_DIR ?= $(SLICE_FINAL)
FLAT_INSTANCES := u_slice_ne u_slice_nw u_slice_se u_slice_sw
FLAT_PORT_GROUPS := lk_ rd_ fill_ pg_ ack_ cfg_ sts_ rst_n scan_
FLAT_BUDGET_MAX ?= 588
FLAT_BUDGET_MIN ?= 0
FLAT_REQUIRE_POSITIVE ?= 0
FLAT_MACRO_LIBS = $(SLICE_MACRO_LIBS) $(foreach macro,$(TOP_MACROS),$(KIT_LIB)/$(macro).lib)
FLAT_INPUTS = $(FLAT_SLICE_DIR)/$(SLICE).v $(FLAT_TOP_DIR)/$(TOP).v $(TOP_SDC) \
    $(foreach corner,ss ff,$(FLAT_TOP_DIR)/$(TOP)_$(corner).spef $(FLAT_SLICE_DIR)/$(SLICE)_$(corner).spef)

flat_env = FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_SLICE_DIR=$(FLAT_SLICE_DIR) FLAT_OUT=$(FLAT_DIR) \
    FLAT_INSTANCES="$(FLAT_INSTANCES)" FLAT_PORT_GROUPS="$(FLAT_PORT_GROUPS)" FLAT_SDC=$(TOP_SDC) \
    FLAT_LIBS_SS="$(CELL_LIBS_SS) $(FLAT_MACRO_LIBS)" FLAT_LIBS_FF="$(CELL_LIBS_FF) $(FLAT_MACRO_LIBS)" \
    FLAT_BUDGET_MAX=$(FLAT_BUDGET_MAX) FLAT_BUDGET_MIN=$(FLAT_BUDGET_MIN)

# Check the table
# Every design and copy figure must be a number, and a port row a number or
# none. The summary takes the worst setup and hold over all rows.
define flat_summary
awk -F, -v instances=$(words $(FLAT_INSTANCES)) -v require=$(FLAT_REQUIRE_POSITIVE) ' \
    NR == 1 { next } \
    { rows[$$1]++ } \
    $$7 == "none" && $$1 == "port" { untimed++; next } \
    $$7 !~ /^-?[0-9]+(\.[0-9]+)?$$/ { print "flat-timing: FAIL, no slack in row " NR ": " $$0; bad++; next } \
    { if (!($$5 in worst) || $$7 + 0 < worst[$$5]) { worst[$$5] = $$7 + 0; where[$$5] = $$6 " " $$1 " " $$2 " " $$3 " " $$4 } } \
    $$7 + 0 < 0 { negative++; print "flat-timing: NEGATIVE " $$5 " slack " $$7 " ps at " $$6 ", " $$1 " " $$2 " " $$3 " " $$4 ", " $$12 " -> " $$13 } \
    END { \
        if (rows["design"] != 4) { print "flat-timing: FAIL, " rows["design"] + 0 " design rows for 4"; bad++ } \
        if (rows["instance"] != 4 * instances) { print "flat-timing: FAIL, " rows["instance"] + 0 " copy rows for " 4 * instances; bad++ } \
        if (rows["port"] - untimed < 1) { print "flat-timing: FAIL, no port row has a path"; bad++ } \
        if (bad) exit 1; \
        state = negative ? negative " negative figures, not all non-negative" : "all non-negative"; \
        printf "flat-timing: worst setup %.1f ps (%s), worst hold %.1f ps (%s), %d port rows untimed, %s\n", \
            worst["setup"], where["setup"], worst["hold"], where["hold"], untimed, state; \
        if (negative && require == 1) { print "flat-timing: FAIL, negative slack with FLAT_REQUIRE_POSITIVE=1"; exit 1 } \
    }' $(FLAT_DIR)/flat_timing.csv
endef

.PHONY: flat-timing

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@missing=0; for file in $(FLAT_INPUTS); do \
	    if [ ! -s $$file ]; then echo "flat-timing: FAIL, $$file is missing or empty"; missing=1; fi; \
	done; exit $$missing
	@rm -f $(FLAT_DIR)/flat_timing.csv
	@echo "flat-timing: $(TOP) with $(words $(FLAT_INSTANCES)) copies of $(SLICE) at ss and ff"
	@$(flat_env) $(call run_layout,$(FLAT_SCRIPT),$(FLAT_DIR)/flat_timing.log)
	@grep -E "^flat" $(FLAT_DIR)/flat_timing.log
	@test -s $(FLAT_DIR)/flat_timing.csv || { echo "flat-timing: FAIL, no table written"; exit 1; }
	@for report in $(foreach check,setup hold,$(foreach corner,ss ff,$(FLAT_DIR)/$(check)_$(corner).rpt)); do \
	    grep -q "slack (" $$report || { echo "flat-timing: FAIL, no path in $$report"; exit 1; }; \
	done
	@$(flat_summary)

# Clock arrival across both levels
# Each corner is timed in a session of its own. A copy's mean register arrival
# must lie within FLAT_CLOCK_BALANCE of the top's, and the other figures are
# listed without a bound. FLAT_CLOCK_DERATE takes pairs of a copy and a factor
# for its clock cells' delays, to see the check fail.
FLAT_CLOCK_DIR ?= $(BUILD)/flat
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
