# ============================================================================
# config.mk : ORFS synthesis settings of both block sizes
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)

# ---- Design ----
# The two tops share every unit, and each is read alone, since TAPS is a
# package constant.
HDC_DESIGN            ?= maribor_hdc
export DESIGN_NAME     = $(HDC_DESIGN)
export PLATFORM        = asap7
export VERILOG_FILES  ?= $(PROJECT_ROOT)/rtl/hdc_pkg.sv \
                         $(filter-out %/hdc_pkg.sv %/maribor_hdc.sv %/maribor_hdc16.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))) \
                         $(PROJECT_ROOT)/rtl/$(DESIGN_NAME).sv
export VERILOG_INCLUDE_DIRS = $(PROJECT_ROOT)/rtl
ifeq ($(DESIGN_NAME),maribor_hdc16)
export VERILOG_DEFINES = -DHDC_TAPS=4
endif
export SDC_FILE        = $(PROJECT_ROOT)/constraints/maribor_hdc_func.sdc

# ---- Libraries and corner ----
# The platform defaults to the fast corner. Synthesis maps at the slow one.
# The first Vt named gives the flops and tie cells, and ABC picks among all
# three for speed.
export CORNER          = WC
export ASAP7_USE_VT    = LVT RVT SLVT

# The macros have a typical view only. Neither has a layout in the kit.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x28.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# ---- Synthesis ----
export SYNTH_HDL_FRONTEND = slang

# The stock full and half adder map gives slow multiplier arrays in ASAP7,
# so carry chains are left to ABC. The coarse pass runs without ABC, which
# maps once, at the end, for speed.
export ADDER_MAP_FILE  =
export SYNTH_ARGS      = -noabc
export ABC_AREA        = 0

# Register arrays are mapped to flip-flops before synthesis, so every
# flip-flop keeps its RTL name for the rtl check.
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_canonicalize.tcl

# ABC aims at 850 ps, not 941: the 5% late derate and 28 ps of setup
# uncertainty take that much from every dp_clk path.
export ABC_CLOCK_PERIOD_IN_PS = 850

# ---- Routing ----
# Signals stay on M1 to M7. M8 and M9 carry the supply straps only.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
