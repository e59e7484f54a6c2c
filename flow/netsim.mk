# ============================================================================
# netsim.mk : netlist pulse and reset simulations
# ============================================================================

# The netlist is written from the database by OpenROAD, and the Liberty list
# comes from the flow's variables. Each run ends with a NETSIM PASS or FAIL
# line and its report is kept beside the simulation folder.
NETSIM_ODB  ?= $(BUILD)/final.odb
NETSIM_VARS ?= $(or $(FLOW_VARS),$(BUILD)/orfs/objects/asap7/$(DESIGN)/base/vars.tcl)
NETSIM_WORK ?= $(BUILD)/netsim

NETSIM := python3 scripts/netlist_sim --odb $(NETSIM_ODB) --vars $(NETSIM_VARS)

.PHONY: pulse-sim reset-sim pulse-sim-selftest reset-sim-selftest

# ---- Simulations ----
# The status is kept by hand so that the recipe works with and without
# pipefail.
pulse-sim: $(NETSIM_ODB)
	mkdir -p $(NETSIM_WORK)
	status=0; $(NETSIM) pulse --work $(NETSIM_WORK)/pulse > $(NETSIM_WORK)/pulse.txt 2>&1 || status=$$?; \
	cat $(NETSIM_WORK)/pulse.txt; exit $$status

reset-sim: $(NETSIM_ODB)
	mkdir -p $(NETSIM_WORK)
	status=0; $(NETSIM) reset --work $(NETSIM_WORK)/reset > $(NETSIM_WORK)/reset.txt 2>&1 || status=$$?; \
	cat $(NETSIM_WORK)/reset.txt; exit $$status

# ---- Self-tests ----
# Each check must fail on a broken input, and for the expected reason:
# test_occ_dp held low in every window, and hresetn never asserted.
pulse-sim-selftest: $(NETSIM_ODB)
	mkdir -p $(NETSIM_WORK)
	status=0; $(NETSIM) pulse --fault occ --work $(NETSIM_WORK)/pulse_selftest \
	  > $(NETSIM_WORK)/pulse_selftest.txt 2>&1 || status=$$?; \
	cat $(NETSIM_WORK)/pulse_selftest.txt; \
	if [ $$status -eq 0 ]; then echo "pulse-sim-selftest FAIL: the check passed with test_occ_dp held low"; exit 1; fi; \
	grep -q '^NETSIM PULSE FAIL: .*window1 g_dp_base' $(NETSIM_WORK)/pulse_selftest.txt \
	  || { echo "pulse-sim-selftest FAIL: the check failed for another reason"; exit 1; }; \
	echo "pulse-sim-selftest PASS: the pulse check rejects test_occ_dp held low"

reset-sim-selftest: $(NETSIM_ODB)
	mkdir -p $(NETSIM_WORK)
	status=0; $(NETSIM) reset --fault hreset --work $(NETSIM_WORK)/reset_selftest \
	  > $(NETSIM_WORK)/reset_selftest.txt 2>&1 || status=$$?; \
	cat $(NETSIM_WORK)/reset_selftest.txt; \
	if [ $$status -eq 0 ]; then echo "reset-sim-selftest FAIL: the check passed without hresetn"; exit 1; fi; \
	grep -q '^NETSIM RESET FAIL: .*hreadyout' $(NETSIM_WORK)/reset_selftest.txt \
	  || { echo "reset-sim-selftest FAIL: the check failed for another reason"; exit 1; }; \
	echo "reset-sim-selftest PASS: the reset check rejects a netlist left without hresetn"
