# ============================================================================
# shift_cut.mk : proof of the shift mode D cut and its self-test
# ============================================================================

SHIFT_D_ODB    ?= $(BUILD)/final.odb
SHIFT_D_REPORT ?= $(BUILD)/reports/shift_d.txt
SHIFT_D_FAULTS ?= $(BUILD)/faults/shift_d

.PHONY: check-shift-d check-shift-d-selftest

# ---- Proof ----
# The check passes only on its own closing PASS line.
check-shift-d: $(SHIFT_D_ODB) scripts/check_shift_d.tcl $(STAGE_TCL) $(SDC)
	mkdir -p $(dir $(SHIFT_D_REPORT))
	CHECK_ODB=$(SHIFT_D_ODB) $(OPENROAD) scripts/check_shift_d.tcl 2>&1 | tee $(SHIFT_D_REPORT)
	grep -q '^PASS shift D cut' $(SHIFT_D_REPORT)

# ---- Self-test ----
# The proof must reject shift constraints that leave scan_en free, and a
# cut moved onto the scan inputs, each with its own failure line.
check-shift-d-selftest: $(SHIFT_D_ODB) scripts/check_shift_d.tcl $(STAGE_TCL) $(SDC)
	mkdir -p $(SHIFT_D_FAULTS)
	cp constraints/maribor_hdc_environment.sdc $(SHIFT_D_FAULTS)/
	sed 's/get_ports {test_mode scan_en}/get_ports test_mode/' $(SDC_SHIFT) > $(SHIFT_D_FAULTS)/free_enable.sdc
	sed 's/lib_pin_name == D"/lib_pin_name == SI"/' $(SDC_SHIFT) > $(SHIFT_D_FAULTS)/scan_input.sdc
	@cases=("free_enable in shift mode, not 1" \
	        "scan_input depends on SI with SE = 1"); \
	for entry in "$${cases[@]}"; do \
	  set -- $$entry; fault=$$1; shift; log=$(SHIFT_D_FAULTS)/$$fault.log; \
	  if CHECK_ODB=$(SHIFT_D_ODB) CHECK_SDC=$(SHIFT_D_FAULTS)/$$fault.sdc $(OPENROAD) scripts/check_shift_d.tcl > $$log 2>&1; then \
	    echo "check_shift_d passed $$fault.sdc, which it must reject"; exit 1; \
	  fi; \
	  grep -q "^FAIL.*$$*" $$log || { echo "check_shift_d failed on $$fault.sdc without '$$*'"; tail -20 $$log; exit 1; }; \
	  grep -q '^FAIL shift D cut' $$log || { echo "check_shift_d gave no verdict on $$fault.sdc"; tail -20 $$log; exit 1; }; \
	  echo "check_shift_d rejects $$fault.sdc: $$(grep -m1 "^FAIL.*$$*" $$log)"; \
	done
