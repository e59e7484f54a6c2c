# ============================================================================
# reset_sweep.mk : reset sweep over every clock-crossing transfer
# ============================================================================

# maribor_hdc keeps the folder of release 1.2's sweep
SWEEP_BUILD     ?= $(if $(filter maribor_hdc,$(DESIGN)),build/h2/reset_sweep,build/$(DESIGN)/reset_sweep)
SWEEP_JOBS      ?= 4
SWEEP_SEEDS     ?= 1 2 3
SWEEP_RESETS    := dp adp h all
SWEEP_TRANSFERS := lambda coef_read ctrl capstat coef_load block_full release
SWEEP_TIMEOUT   ?= 900
SWEEP_BIN       := $(SWEEP_BUILD)/obj/bench
FLOW_HOME       ?= /opt/orfs/flow
SWEEP_LIB       := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: reset-sweep reset-sweep-selftest sweep-runs

# ---- Cell models ----
# The RTL instantiates four kit cells. The logic cells are read from their
# Liberty functions. The clock gate has none, so its latch is written here.
define SWEEP_ICG_MODEL
module ICGx4_ASAP7_75t_SL (CLK, ENA, SE, GCLK);
  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;
  reg    enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
endef
export SWEEP_ICG_MODEL

$(SWEEP_BUILD)/cells.v:
	mkdir -p $(dir $@)
	yosys -q -p "read_liberty -ignore_miss_func $(SWEEP_LIB)/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz; \
	  read_liberty -ignore_miss_func $(SWEEP_LIB)/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz; \
	  read_liberty -ignore_miss_func $(SWEEP_LIB)/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz; \
	  select AO22x2_ASAP7_75t_SL INVx1_ASAP7_75t_SL OR2x6_ASAP7_75t_SL; \
	  write_verilog -selected -noattr $@.tmp"
	printf '%s\n' "$$SWEEP_ICG_MODEL" >> $@.tmp
	mv $@.tmp $@

# ---- Bench ----
# One Verilator build of the bench, with the flags of the sign-off bench
# check, serves every run. Sources and defines are those of the block's
# design configuration.
SWEEP_CONFIG   = PYTHONPATH=scripts python3 -c 'import block_config as block; \
                   config = block.design_config("$(DESIGN)"); print(" ".join($(1)))'
SWEEP_RTL     := $(shell $(call SWEEP_CONFIG,config["files"]))
SWEEP_DEFINES := $(shell $(call SWEEP_CONFIG,block.defines(config)))
SWEEP_MODELS  := tb/macros/fakeram7_64x28.sv tb/macros/fakeregfile_128x64.sv

$(SWEEP_BIN): $(SWEEP_BUILD)/cells.v $(SWEEP_RTL) $(SWEEP_MODELS) tb/maribor_hdc_tb.sv tb/reset_sweep.svh
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	  --build-jobs $(SWEEP_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --Mdir $(SWEEP_BUILD)/obj --top-module maribor_hdc_tb -o bench -Itb -Irtl $(SWEEP_DEFINES) \
	  $(SWEEP_BUILD)/cells.v $(SWEEP_MODELS) $(SWEEP_RTL) tb/maribor_hdc_tb.sv \
	  > $(SWEEP_BUILD)/build.log 2>&1 || { tail -40 $(SWEEP_BUILD)/build.log; exit 1; }

# ---- Runs ----
# Each run is one transfer under one reset set, from a random start of
# every flop. A run that crashes or times out leaves a non-zero status.
SWEEP_RUNS := $(foreach seed,$(SWEEP_SEEDS),$(foreach reset,$(SWEEP_RESETS), \
                $(foreach transfer,$(SWEEP_TRANSFERS),$(SWEEP_BUILD)/runs/$(transfer).$(reset).$(seed).log)))

sweep-runs: $(SWEEP_RUNS)

$(SWEEP_BUILD)/runs/%.log: $(SWEEP_BIN)
	@mkdir -p $(dir $@)
	@set -- $(subst ., ,$*); status=0; \
	timeout $(SWEEP_TIMEOUT) $(SWEEP_BIN) +test=reset_sweep +sweep_transfer=$$1 +sweep_reset=$$2 +phase=$$3 \
	  +verilator+rand+reset+2 +verilator+seed+$$3 +period_ns=0.941 > $@.tmp 2>&1 || status=$$?; \
	echo $$status > $@.status; mv $@.tmp $@; \
	echo "$* ended with status $$status, $$(grep -m1 '^SWEEP ' $@ || echo 'no sweep summary')"

# A run passes on status 0, BENCH PASS and no miss. The summary line lists
# runs and cases, and every failing run with its first misses.
reset-sweep: $(SWEEP_BIN)
	rm -rf $(SWEEP_BUILD)/runs
	start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(SWEEP_JOBS) sweep-runs; \
	failed=0; cases=0; runs=0; \
	for log in $(SWEEP_RUNS); do \
	  runs=$$((runs + 1)); \
	  count=$$(sed -n 's/^SWEEP .* cases=\([0-9]*\) .*/\1/p' $$log | head -1); \
	  cases=$$((cases + $${count:-0})); \
	  if [ "$$(cat $$log.status)" != 0 ] || ! grep -q '^BENCH PASS' $$log || grep -q '^MISS\|BENCH FAIL' $$log; then \
	    failed=$$((failed + 1)); \
	    echo "MISSED $$(basename $$log .log): status $$(cat $$log.status)"; \
	    grep -m5 '^MISS\|BENCH FAIL' $$log | sed 's/^/  /'; \
	  fi; \
	done; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$failed -eq 0 ]; then \
	  echo "reset-sweep PASS: $$runs runs, $$cases cases, $$seconds s"; \
	else \
	  echo "reset-sweep FAIL: $$failed of $$runs runs missed, $$cases cases, $$seconds s"; exit 1; \
	fi

# ---- Self-test ----
# The sweep must fail when its expectation is wrong: a dp reset that is
# taken to leave the coefficients at zero, and a block that hresetn is
# taken to drop. Each run must end with BENCH FAIL and its own miss.
reset-sweep-selftest: $(SWEEP_BIN)
	mkdir -p $(SWEEP_BUILD)/selftest
	@cases=("coef_load dp no_resend settled data path" \
	        "block_full h lost_block hresetn must drop"); \
	for entry in "$${cases[@]}"; do \
	  set -- $$entry; transfer=$$1; reset=$$2; fault=$$3; shift 3; \
	  log=$(SWEEP_BUILD)/selftest/$$fault.log; status=0; \
	  timeout $(SWEEP_TIMEOUT) $(SWEEP_BIN) +test=reset_sweep +sweep_transfer=$$transfer +sweep_reset=$$reset \
	    +sweep_stride=15 +sweep_fault=$$fault +verilator+rand+reset+2 +verilator+seed+5 +period_ns=0.941 \
	    > $$log 2>&1 || status=$$?; \
	  if grep -q '^BENCH PASS' $$log; then echo "reset-sweep-selftest FAIL: the sweep passed with $$fault"; exit 1; fi; \
	  grep -q "^MISS.*$$*" $$log || { echo "reset-sweep-selftest FAIL: $$fault failed without '$$*'"; tail -20 $$log; exit 1; }; \
	  echo "reset-sweep rejects $$fault: $$(grep -m1 "^MISS.*$$*" $$log)"; \
	done; \
	echo "reset-sweep-selftest PASS"
