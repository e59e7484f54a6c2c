# ============================================================================
# checks.mk : scan_en timing, clock-pin slew and their self-tests
# ============================================================================

SCAN_EN_ODB    ?= $(BUILD)/final.odb
SCAN_EN_SPEF   ?= $(BUILD)/final.spef
SCAN_EN_REPORT ?= $(BUILD)/reports/scan_en
SCAN_EN_FAULTS ?= $(BUILD)/faults/scan_en

# The final stage writes its SPEF beside the database.
$(BUILD)/final.spef: $(BUILD)/final.odb

.PHONY: check-scan-en check-scan-en-selftest

# ---- Launch timing ----
# Each capture pattern is checked for its own pulsing domain, dp_clk in
# capture and adp_clk in capture_adp. The check passes only on its own
# closing PASS line, so a session that stops early without an error code
# still fails.
check-scan-en: $(SCAN_EN_ODB) $(SCAN_EN_SPEF) scripts/check_scan_en.tcl $(STAGE_TCL) $(SDC)
	mkdir -p $(dir $(SCAN_EN_REPORT))
	for mode in capture capture_adp; do \
	  CHECK_ODB=$(SCAN_EN_ODB) CHECK_SPEF=$(SCAN_EN_SPEF) CHECK_SDC=constraints/maribor_hdc_$$mode.sdc \
	    $(OPENROAD) scripts/check_scan_en.tcl 2>&1 | tee $(SCAN_EN_REPORT)_$$mode.txt; \
	  grep -q '^PASS scan_en launch timing' $(SCAN_EN_REPORT)_$$mode.txt; \
	done

# ---- Self-test ----
# The check must reject a scan_en port cut from its buffer tree, and a tree
# that reaches the sinks 25 ns late while the synchronizers see the fall in
# time, each with its own failure line. A controller wait of one cycle is no
# fault here, because scan_en settles within one fast period. The two
# sessions run at once, half the threads each.
check-scan-en-selftest: $(SCAN_EN_ODB) $(SCAN_EN_SPEF) scripts/check_scan_en.tcl $(STAGE_TCL) $(SDC)
	mkdir -p $(SCAN_EN_FAULTS)
	@cases=("slow CHECK_SCAN_EN_FAULT=slow after the launch edge" \
	        "disconnected CHECK_SCAN_EN_FAULT=disconnect not reached from scan_en"); \
	threads=$$(( $(NUM_CORES) > 1 ? $(NUM_CORES) / 2 : 1 )); \
	for entry in "$${cases[@]}"; do \
	  set -- $$entry; log=$(SCAN_EN_FAULTS)/$$1.log; \
	  ( env $$2 NUM_CORES=$$threads CHECK_ODB=$(SCAN_EN_ODB) CHECK_SPEF=$(SCAN_EN_SPEF) \
	      $(OPENROAD) scripts/check_scan_en.tcl > $$log 2>&1 && echo 0 > $$log.status || echo $$? > $$log.status ) & \
	done; \
	wait; \
	for entry in "$${cases[@]}"; do \
	  set -- $$entry; fault=$$1; setting=$$2; shift 2; log=$(SCAN_EN_FAULTS)/$$fault.log; \
	  if [ "$$(cat $$log.status)" = 0 ]; then \
	    echo "check_scan_en passed with $$setting, which it must reject"; exit 1; \
	  fi; \
	  grep -q "^FAIL.*$$*" $$log || { echo "check_scan_en failed with $$setting without '$$*'"; cat $$log; exit 1; }; \
	  grep -q '^FAIL scan_en launch timing' $$log || { echo "check_scan_en gave no verdict with $$setting"; cat $$log; exit 1; }; \
	  echo "check_scan_en rejects $$setting: $$(grep -m1 "^FAIL.*$$*" $$log)"; \
	done

# ---- Clock-pin slew ----
# The final reports write the slew of every flop and macro clock pin at each
# corner, which the check holds to 60 ps. It passes only on its own closing
# PASS line.
CLOCK_PIN_CORNERS := slow typical fast
CLOCK_PIN_REPORTS ?= $(foreach corner,$(CLOCK_PIN_CORNERS),$(BUILD)/reports/final_clock_pins_$(corner).txt)
CLOCK_PIN_ODB     ?= $(BUILD)/final.odb
CLOCK_PIN_SPEF    ?= $(BUILD)/final.spef
CLOCK_PIN_LOG     ?= $(BUILD)/reports/clock_pins.txt
CLOCK_PIN_FAULTS  ?= $(BUILD)/faults/clock_pins

$(foreach corner,$(CLOCK_PIN_CORNERS),$(BUILD)/reports/final_clock_pins_$(corner).txt): $(BUILD)/reports/final_tree.txt

.PHONY: check-clock-pins check-clock-pins-selftest

check-clock-pins: $(CLOCK_PIN_REPORTS) scripts/check_clock_pins
	mkdir -p $(dir $(CLOCK_PIN_LOG))
	python3 scripts/check_clock_pins $(CLOCK_PIN_REPORTS) 2>&1 | tee $(CLOCK_PIN_LOG)
	tail -n 1 $(CLOCK_PIN_LOG) | grep -q '^PASS clock-pin slew'

# ---- Clock-pin self-test ----
# The check must reject a limit planted at 20 ps, a fast report without its
# section, a line that does not parse, and a database whose first macro
# clock pin is driven by a weak buffer, each with its own failure line. The
# weak driver is timed again at every corner, one session each.
check-clock-pins-selftest: $(CLOCK_PIN_REPORTS) $(CLOCK_PIN_ODB) $(CLOCK_PIN_SPEF) scripts/check_clock_pins \
                           scripts/clock_pin_fault.tcl scripts/final_corner.tcl scripts/final_corners
	rm -rf $(CLOCK_PIN_FAULTS)
	mkdir -p $(CLOCK_PIN_FAULTS)
	: > $(CLOCK_PIN_FAULTS)/empty_fast.txt
	sed 's/^\(flop  *[0-9][0-9]*  *\)[0-9.]*/\1n\/a/' $(word 2,$(CLOCK_PIN_REPORTS)) > $(CLOCK_PIN_FAULTS)/unparsed_typical.txt
	FAULT_INPUT_ODB=$(CLOCK_PIN_ODB) FAULT_ODB=$(CLOCK_PIN_FAULTS)/weak_driver.odb \
	  $(OPENROAD) scripts/clock_pin_fault.tcl > $(CLOCK_PIN_FAULTS)/weak_driver_fault.log 2>&1
	FINAL_ODB=$(CLOCK_PIN_FAULTS)/weak_driver.odb FINAL_SPEF=$(CLOCK_PIN_SPEF) \
	  bash scripts/final_corners $(CLOCK_PIN_FAULTS)/weak_driver $(CLOCK_PIN_FAULTS)/weak_driver clock_pins
	@expect() { \
	  name=$$1; text=$$2; shift 2; log=$(CLOCK_PIN_FAULTS)/$$name.log; \
	  if env "$$@" > $$log 2>&1; then echo "check_clock_pins passed the $$name case, which it must reject"; exit 1; fi; \
	  grep '^FAIL' $$log | grep -qF -- "$$text" || { echo "check_clock_pins failed the $$name case without '$$text'"; cat $$log; exit 1; }; \
	  tail -n 1 $$log | grep -q '^FAIL clock-pin slew' || { echo "check_clock_pins gave no verdict in the $$name case"; cat $$log; exit 1; }; \
	  echo "check_clock_pins rejects the $$name case: $$(grep '^FAIL' $$log | grep -m1 -F -- "$$text")"; \
	}; \
	reports=($(CLOCK_PIN_REPORTS)); \
	fault=$$(grep -m1 '^fault:' $(CLOCK_PIN_FAULTS)/weak_driver_fault.log); \
	pin=$$(echo "$$fault" | cut -d' ' -f2); \
	weak=$${fault##* }; \
	expect limit "flop clock pin" CHECK_CLOCK_PIN_LIMIT_PS=20 python3 scripts/check_clock_pins "$${reports[@]}"; \
	expect missing "no section of the fast corner" \
	  python3 scripts/check_clock_pins "$${reports[0]}" "$${reports[1]}" $(CLOCK_PIN_FAULTS)/empty_fast.txt; \
	expect unparsed "unparsed line" \
	  python3 scripts/check_clock_pins "$${reports[0]}" $(CLOCK_PIN_FAULTS)/unparsed_typical.txt "$${reports[2]}"; \
	expect weak_driver "macro clock pin $$pin at" python3 scripts/check_clock_pins \
	  $(foreach corner,$(CLOCK_PIN_CORNERS),$(CLOCK_PIN_FAULTS)/weak_driver/final_clock_pins_$(corner).txt); \
	grep -F "macro clock pin $$pin at" $(CLOCK_PIN_FAULTS)/weak_driver.log | grep -qF "driven by $$weak " \
	  || { echo "check_clock_pins did not name $$weak at $$pin"; exit 1; }
