# ============================================================================
# power.mk : idle and full-load power of a routed layout
# ============================================================================

# Included by the top Makefile, or run alone:
#   make -f flow/power.mk idle-power POWER_ODB=... POWER_SPEF=... POWER_VARS=...
#   make -f flow/power.mk idle-power DESIGN=maribor_hdc16
#   make -f flow/power.mk load-power POWER_BUILD=... LOAD_WORK=...

# The failure of the script must pass through tee.
SHELL       := bash
.SHELLFLAGS := -eo pipefail -c

DESIGN        ?= maribor_hdc
POWER_BUILD   ?= $(or $(BUILD),build/$(DESIGN))
POWER_ODB     ?= $(POWER_BUILD)/final.odb
POWER_SPEF    ?= $(POWER_BUILD)/final.spef
POWER_NETLIST ?=
POWER_VARS    ?= $(POWER_BUILD)/orfs/objects/asap7/$(DESIGN)/base/vars.tcl
POWER_WORK    ?= $(POWER_BUILD)/idle_power
LOAD_WORK     ?= $(POWER_BUILD)/load_power

IDLE_POWER := python3 scripts/idle_power --odb $(POWER_ODB) --spef $(POWER_SPEF) --vars $(POWER_VARS) \
              --work $(POWER_WORK) $(if $(POWER_NETLIST),--netlist $(POWER_NETLIST))

# The full-load window is the converge run's fourth adaptation period. The
# script's default is maribor_hdc's; NB = 16 takes longer rows, so the
# derivative's periods start later, and LOAD_WINDOW gives its window as
# FROM_NS TO_NS. The script fails on a window that is not one period.
# maribor_hdc16's converge run requests captures at 3,920.206, 54,026.574,
# 104,132.942, 154,239.310 and 204,345.678 ns and ends at 215,780.710 ns
# (run R15), so its fourth period, the last whole one, is the window.
ifeq ($(DESIGN),maribor_hdc16)
LOAD_WINDOW ?= 154239.310 204345.678
endif
LOAD_WINDOW ?=

LOAD_POWER := python3 scripts/load_power --odb $(POWER_ODB) --spef $(POWER_SPEF) --vars $(POWER_VARS) \
              --work $(LOAD_WORK) $(if $(POWER_NETLIST),--netlist $(POWER_NETLIST)) \
              $(if $(strip $(LOAD_WINDOW)),--window $(LOAD_WINDOW))

.PHONY: idle-power idle-power-selftest load-power load-power-selftest

# ---- Ratio ----
# The netlist is written from the database unless POWER_NETLIST names one.
idle-power: $(POWER_ODB) $(POWER_SPEF)
	mkdir -p $(POWER_WORK)
	$(IDLE_POWER) 2>&1 | tee $(POWER_WORK)/idle_power.txt

# ---- Self-test ----
# After the measurement the script is run again on swapped activity, a
# limit of 0%, a dump with half its cell names lost and missing parasitics,
# and each must fail.
idle-power-selftest: $(POWER_ODB) $(POWER_SPEF)
	mkdir -p $(POWER_WORK)
	$(IDLE_POWER) --selftest 2>&1 | tee $(POWER_WORK)/idle_power_selftest.txt

# ---- Full load ----
# The idle power check runs first, unchanged, in LOAD_WORK/idle_power, and
# its dumps give the idle and sign-off windows beside the full-load one.
load-power: $(POWER_ODB) $(POWER_SPEF)
	mkdir -p $(LOAD_WORK)
	$(LOAD_POWER) 2>&1 | tee $(LOAD_WORK)/load_power.txt

# After the measurement the script is run again on windows after the run,
# without valid input, off the period and in the first period, and on
# missing and netless parasitics, and each must fail.
load-power-selftest: $(POWER_ODB) $(POWER_SPEF)
	mkdir -p $(LOAD_WORK)
	$(LOAD_POWER) --selftest 2>&1 | tee $(LOAD_WORK)/load_power_selftest.txt
