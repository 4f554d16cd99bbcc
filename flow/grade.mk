# Speed grades
# Both grades build from one RTL, bench, floorplan and flow. A grade sets the
# core clock's period, the constraints of both levels (port budgets among
# them), the sign-off configurations, the cell flavours that the layout may
# use and the build folder. The 850 MHz grade keeps the folders and names of
# releases 1.0 to 1.3.
GRADE ?= 850mhz
GRADES := 850mhz 1ghz
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE is $(GRADE), and must be one of $(GRADES))
endif

GRADE_SUFFIX_850mhz :=
GRADE_SUFFIX_1ghz := _1ghz
GRADE_SUFFIX := $(GRADE_SUFFIX_$(GRADE))

# Build folders
# Sign-off writes to build/signoff/NAME whatever the grade.
BUILD_ROOT ?= build
BUILD := $(BUILD_ROOT)$(if $(GRADE_SUFFIX),/$(GRADE))
SIGNOFF_DIR := $(BUILD_ROOT)/signoff

# Core clock period (ps)
CLOCK_PERIOD_850mhz := 1176
CLOCK_PERIOD_1ghz := 1000
CLOCK_PERIOD := $(CLOCK_PERIOD_$(GRADE))
CLOCK_PERIOD_NS_850mhz := 1.176
CLOCK_PERIOD_NS_1ghz := 1.000
CLOCK_PERIOD_NS := $(CLOCK_PERIOD_NS_$(GRADE))

# Cell flavours
# Synthesis maps to RVT and LVT in both grades. The 1 GHz layout may also
# swap logic cells on failing paths to SLVT. Registers, latches, clock gates
# and clock buffers keep RVT or LVT there, since faster registers take hold
# slack away at FF from the scan hops.
SYNTH_FLAVORS := R L
FLAVORS_850mhz := R L
FLAVORS_1ghz := R L SL
FLAVORS := $(FLAVORS_$(GRADE))
GRADE_DONT_USE_850mhz :=
GRADE_DONT_USE_1ghz := SDF*_SL ICG*_SL CKINV*_SL
GRADE_DONT_USE := $(GRADE_DONT_USE_$(GRADE))

# Clock tree buffers
# The tree builder takes its buffers from these lists alone, so that the rule
# above holds by construction and not by the builder's own pick. Without a
# list, the 1 GHz slice's tree came out mostly SLVT. The slice's 1 GHz tree is
# LVT, nearest to that tree's timing; every other tree stays RVT, as built.
CTS_BUFFER_SIZES := 2 3 4 4f 5 6f 8 10 12 12f 16f 24
cts_buffers = $(foreach size,$(CTS_BUFFER_SIZES),BUFx$(size)_ASAP7_75t_$(1))
SLICE_CTS_FLAVOR_850mhz := R
SLICE_CTS_FLAVOR_1ghz := L
TOP_CTS_FLAVOR_850mhz := R
TOP_CTS_FLAVOR_1ghz := R
SLICE_CTS_BUFFERS := $(call cts_buffers,$(SLICE_CTS_FLAVOR_$(GRADE)))
TOP_CTS_BUFFERS := $(call cts_buffers,$(TOP_CTS_FLAVOR_$(GRADE)))

# Largest lead of the input port registers' clock
# The specification bounds a port register's clock at 5% of the period from
# the mean at SS (58.8 ps and 50 ps). The port registers' lead grew by 6.3 ps
# from the tree stage to sign-off in the 1 GHz release package, so 15 ps are
# kept back.
PORT_CLOCK_MAX_LEAD_850mhz := 43.8
PORT_CLOCK_MAX_LEAD_1ghz := 35
PORT_CLOCK_MAX_LEAD := $(PORT_CLOCK_MAX_LEAD_$(GRADE))

# Constraints and configurations of the grade
SLICE_SDC := constraints/wab_slice$(GRADE_SUFFIX).func.sdc
SLICE_SHIFT_SDC := constraints/wab_slice$(GRADE_SUFFIX).shift.sdc
TOP_SDC := constraints/wab_top$(GRADE_SUFFIX).func.sdc
TOP_SHIFT_SDC := constraints/wab_top$(GRADE_SUFFIX).shift.sdc
signoff_config = signoff/$(1)$(GRADE_SUFFIX).toml
