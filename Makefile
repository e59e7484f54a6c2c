# ============================================================================
# Makefile : flow of both block sizes from RTL to GDS and sign-off
# ============================================================================

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# ---- Block ----
# maribor_hdc is release 1.2's block at three taps per order, and
# maribor_hdc16 the derivative at four. Each builds in its own folder at its
# own thread count, which is pinned, since a run repeats exactly only at the
# same count.
DESIGN    ?= maribor_hdc
BUILD     := build/$(DESIGN)
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

ifeq ($(DESIGN),maribor_hdc)
NUM_CORES ?= 8
else ifeq ($(DESIGN),maribor_hdc16)
NUM_CORES ?= 6
else
$(error DESIGN is maribor_hdc or maribor_hdc16, not $(DESIGN))
endif

# Both blocks share one RTL source and one set of constraints.
RTL   := rtl/hdc_pkg.sv $(filter-out rtl/hdc_pkg.sv,$(sort $(wildcard rtl/*.sv))) rtl/hdc_top.svh
MODES := func shift capture capture_adp
SDC   := $(foreach mode,$(MODES),constraints/maribor_hdc_$(mode).sdc) constraints/maribor_hdc_environment.sdc

# maribor_hdc16's crossing nets over the capture row are kept off M6 and M7
# there (flow/floorplan.tcl, run R15). maribor_hdc routes that row clean
# without it.
ifeq ($(DESIGN),maribor_hdc16)
export CAPTURE_ROW_OBSTRUCT := M6 M7
endif

# ---- ORFS synthesis ----
# The platform overwrites DONT_USE_CELLS, so the list goes on make's command
# line. DFFHQx4 has no scan twin, and the SDFH flops come in by odb later.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*
ORFS_WORK    := $(abspath $(BUILD)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/base
ORFS         := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(abspath flow/config.mk) FLOW_HOME=$(FLOW_HOME) HDC_DESIGN=$(DESIGN) \
                WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

# ---- Own stages ----
export FLOW_HOME NUM_CORES
export FLOW_VARS := $(ORFS_WORK)/objects/asap7/$(DESIGN)/base/vars.tcl
export BUILD_DIR := $(BUILD)
export SDC_FUNC  := constraints/maribor_hdc_func.sdc

OPENROAD    := openroad -no_init -exit
FINGERPRINT := flow/fingerprint.sh
STAGE_TCL   := flow/common.tcl

.PHONY: synth floorplan scan place cts-trial grt-trial stitch cts grt route eco fix final gds final-reports signoff scan-sim place-picture layout-picture check-floorplan check-faults ci-flow clean-flow FORCE
.PHONY: ci-bench ci-coverage ci-mutants ci-early ci-floorplan ci-selftest ir-one-point

synth:      $(BUILD)/1_synth.v
floorplan:  $(BUILD)/2_floorplan.odb
scan:       $(BUILD)/3_scan.odb
place:      $(BUILD)/4_place.odb
cts-trial:  $(BUILD)/5_cts_trial.odb
stitch:     $(BUILD)/4_stitch.odb
cts:        $(BUILD)/5_cts.odb
grt:        $(BUILD)/6_grt.odb
route:      $(BUILD)/7_route.odb
eco:        $(BUILD)/8_eco.odb
fix:        $(BUILD)/8_fix.odb
final:      $(BUILD)/final.odb
gds:        $(BUILD)/final.gds

# ---- Content stamps ----
# Each stamp holds the hashes of a stage's inputs and the stamp of the stage
# before it. It changes date only when a hash changes, so a fresh checkout
# rebuilds nothing that it already built.
$(BUILD)/stamps/synth: FORCE
	@STAMP_SETTINGS='$(DONT_USE) $(DESIGN)' $(FINGERPRINT) $@ flow/config.mk flow/synth_canonicalize.tcl $(RTL)

$(BUILD)/stamps/floorplan: $(BUILD)/stamps/synth FORCE
	@STAMP_SETTINGS='$(CAPTURE_ROW_OBSTRUCT)' $(FINGERPRINT) $@ $< $(STAGE_TCL) flow/floorplan.tcl flow/outline.tcl

$(BUILD)/stamps/scan: $(BUILD)/stamps/floorplan FORCE
	@$(FINGERPRINT) $@ $< $(STAGE_TCL) flow/scan.tcl

$(BUILD)/stamps/place: $(BUILD)/stamps/scan FORCE
	@$(FINGERPRINT) $@ $< $(STAGE_TCL) flow/place.tcl $(SDC) scripts/check_unconstrained.tcl

$(BUILD)/stamps/cts-trial: $(BUILD)/stamps/place FORCE
	@$(FINGERPRINT) $@ $< $(STAGE_TCL) flow/cts_trial.tcl

$(BUILD)/stamps/stitch: $(BUILD)/stamps/place FORCE
	@$(FINGERPRINT) $@ $< $(STAGE_TCL) flow/scan_stitch.tcl

$(BUILD)/stamps/cts: $(BUILD)/stamps/stitch FORCE
	@$(FINGERPRINT) $@ $< $(STAGE_TCL) flow/corners.tcl flow/cts.tcl flow/test_repair.tcl flow/mode_check.tcl

$(BUILD)/stamps/grt: $(BUILD)/stamps/cts FORCE
	@$(FINGERPRINT) $@ $< $(STAGE_TCL) flow/corners.tcl flow/grt.tcl flow/test_repair.tcl flow/mode_check.tcl

$(BUILD)/stamps/route: $(BUILD)/stamps/grt FORCE
	@STAMP_SETTINGS='$(ROUTE_END_ITER)' $(FINGERPRINT) $@ $< $(STAGE_TCL) flow/corners.tcl flow/route.tcl

$(BUILD)/stamps/eco: $(BUILD)/stamps/route FORCE
	@STAMP_SETTINGS='$(ECO_ROUNDS)' $(FINGERPRINT) $@ $< $(STAGE_TCL) flow/corners.tcl flow/eco.tcl flow/eco.sh

$(BUILD)/stamps/fix: $(BUILD)/stamps/eco FORCE
	@STAMP_SETTINGS='$(ECO_ROUNDS) $(ROUTE_END_ITER)' $(FINGERPRINT) $@ $< $(STAGE_TCL) flow/corners.tcl flow/eco.tcl flow/route_fix.sh flow/route_fix.tcl

$(BUILD)/stamps/final: $(BUILD)/stamps/fix FORCE
	@$(FINGERPRINT) $@ $< $(STAGE_TCL) flow/final.tcl

# ---- Stages ----
$(BUILD)/1_synth.v: $(BUILD)/stamps/synth
	rm -rf $(ORFS_WORK)
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(ORFS) $(ORFS_RESULTS)/1_2_yosys.v
	$(ORFS) vars
	cp $(ORFS_WORK)/reports/asap7/$(DESIGN)/base/synth_stat.txt $(BUILD)/reports/synth_stat.txt
	cp $(ORFS_WORK)/logs/asap7/$(DESIGN)/base/1_2_yosys.log $(BUILD)/logs/1_synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan $(BUILD)/1_synth.v
	NETLIST=$(BUILD)/1_synth.v $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_floorplan.log

$(BUILD)/3_scan.odb: $(BUILD)/stamps/scan $(BUILD)/2_floorplan.odb
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(BUILD)/logs/3_scan.log

# The flow through placement fails on an unconstrained endpoint, a query that
# matches nothing, an illegal macro or an open supply, in every mode. The
# modes are checked at once, sharing the threads.
CHECK_THREADS := $(shell echo $$(( $(NUM_CORES) / $(words $(MODES)) > 1 ? $(NUM_CORES) / $(words $(MODES)) : 1 )))

$(BUILD)/4_place.odb: $(BUILD)/stamps/place $(BUILD)/3_scan.odb
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/logs/4_place.log
	for mode in $(MODES); do \
	  CHECK_ODB=$@ CHECK_SDC=constraints/maribor_hdc_$$mode.sdc NUM_CORES=$(CHECK_THREADS) \
	    $(OPENROAD) scripts/check_unconstrained.tcl > $(BUILD)/logs/4_check_$$mode.log 2>&1 & \
	done; \
	failed=0; \
	for job in $$(jobs -p); do wait $$job || failed=1; done; \
	cat $(foreach mode,$(MODES),$(BUILD)/logs/4_check_$(mode).log); \
	exit $$failed

$(BUILD)/5_cts_trial.odb: $(BUILD)/stamps/cts-trial $(BUILD)/4_place.odb
	$(OPENROAD) flow/cts_trial.tcl 2>&1 | tee $(BUILD)/logs/5_cts_trial.log

# Trial global route of the placed database with ideal clocks: congestion
# and long data paths read before the tree. Nothing is saved but reports.
grt-trial: $(BUILD)/reports/grt_trial_timing.txt

$(BUILD)/reports/grt_trial_timing.txt: $(BUILD)/4_place.odb flow/grt_trial.tcl
	$(OPENROAD) flow/grt_trial.tcl 2>&1 | tee $(BUILD)/logs/grt_trial.log

# ---- Stages after placement ----
# The chains are stitched on the placed database, and the clock tree, the
# routing and the timing repair that goes with them follow on the stitched
# one. The trial tree above stays on the placed database.
export SDC_SHIFT := constraints/maribor_hdc_shift.sdc

$(BUILD)/4_stitch.odb: $(BUILD)/stamps/stitch $(BUILD)/4_place.odb
	$(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(BUILD)/logs/4_stitch.log

# Each stage after the tree repairs the functional mode first, then hold in
# each test mode in a session of its own. capture is repaired a second time
# after capture_adp, because the links of both patterns share drivers in
# hdc_regs. In a trial tree of maribor_hdc, capture_adp's buffers took load
# off u_regs.cmd_data_q[1] and left its capture path at 7.3 ps, under the
# 10 ps margin. A functional session then takes out the test-mode cells
# that cost functional setup and records functional timing, and each test
# mode is timed once more at the end, three sessions at once.
export TEST_MODES := $(filter-out func,$(MODES))
TEST_THREADS := $(shell echo $$(( $(NUM_CORES) / $(words $(TEST_MODES)) > 1 ? $(NUM_CORES) / $(words $(TEST_MODES)) : 1 )))

$(BUILD)/5_cts.odb: $(BUILD)/stamps/cts $(BUILD)/4_stitch.odb
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/5_cts.log
	STAGE=cts TEST_MODE=shift       STAGE_IN=5_1_cts.odb STAGE_OUT=5_2_cts.odb $(OPENROAD) flow/test_repair.tcl 2>&1 | tee $(BUILD)/logs/5_cts_shift.log
	STAGE=cts TEST_MODE=capture     STAGE_IN=5_2_cts.odb STAGE_OUT=5_3_cts.odb $(OPENROAD) flow/test_repair.tcl 2>&1 | tee $(BUILD)/logs/5_cts_capture.log
	STAGE=cts TEST_MODE=capture_adp STAGE_IN=5_3_cts.odb STAGE_OUT=5_4_cts.odb $(OPENROAD) flow/test_repair.tcl 2>&1 | tee $(BUILD)/logs/5_cts_capture_adp.log
	STAGE=cts TEST_MODE=capture TEST_PASS=2 STAGE_IN=5_4_cts.odb STAGE_OUT=5_cts.odb $(OPENROAD) flow/test_repair.tcl 2>&1 | tee $(BUILD)/logs/5_cts_capture_pass2.log
	STAGE=cts STAGE_OUT=5_cts.odb $(OPENROAD) flow/mode_check.tcl 2>&1 | tee $(BUILD)/logs/5_cts_check.log
	for mode in $(TEST_MODES); do \
	  STAGE=cts STAGE_OUT=5_cts.odb CHECK_MODE=$$mode NUM_CORES=$(TEST_THREADS) \
	    $(OPENROAD) flow/mode_check.tcl > $(BUILD)/logs/5_cts_check_$$mode.log 2>&1 & \
	done; \
	failed=0; \
	for job in $$(jobs -p); do wait $$job || failed=1; done; \
	exit $$failed

$(BUILD)/6_grt.odb: $(BUILD)/stamps/grt $(BUILD)/5_cts.odb
	$(OPENROAD) flow/grt.tcl 2>&1 | tee $(BUILD)/logs/6_grt.log
	STAGE=grt TEST_MODE=shift       STAGE_IN=6_1_grt.odb STAGE_OUT=6_2_grt.odb $(OPENROAD) flow/test_repair.tcl 2>&1 | tee $(BUILD)/logs/6_grt_shift.log
	STAGE=grt TEST_MODE=capture     STAGE_IN=6_2_grt.odb STAGE_OUT=6_3_grt.odb $(OPENROAD) flow/test_repair.tcl 2>&1 | tee $(BUILD)/logs/6_grt_capture.log
	STAGE=grt TEST_MODE=capture_adp STAGE_IN=6_3_grt.odb STAGE_OUT=6_4_grt.odb $(OPENROAD) flow/test_repair.tcl 2>&1 | tee $(BUILD)/logs/6_grt_capture_adp.log
	STAGE=grt TEST_MODE=capture TEST_PASS=2 STAGE_IN=6_4_grt.odb STAGE_OUT=6_grt.odb $(OPENROAD) flow/test_repair.tcl 2>&1 | tee $(BUILD)/logs/6_grt_capture_pass2.log
	STAGE=grt STAGE_OUT=6_grt.odb $(OPENROAD) flow/mode_check.tcl 2>&1 | tee $(BUILD)/logs/6_grt_check.log
	for mode in $(TEST_MODES); do \
	  STAGE=grt STAGE_OUT=6_grt.odb CHECK_MODE=$$mode NUM_CORES=$(TEST_THREADS) \
	    $(OPENROAD) flow/mode_check.tcl > $(BUILD)/logs/6_grt_check_$$mode.log 2>&1 & \
	done; \
	failed=0; \
	for job in $$(jobs -p); do wait $$job || failed=1; done; \
	exit $$failed

# Detailed routing of either block takes over half of the machine's memory
# (26 GB for maribor_hdc, 28 GB for maribor_hdc16), so a route of one block
# waits for a route of the other: both take one lock file in build/.
export ROUTE_LOCK := $(abspath build)/.route.lock

# maribor_hdc16's detailed route fell only from 101 to 57 violations over
# passes 9 to 16, nearly all over the capture row, and rose to 166 in pass
# 17, while it held the machine's memory and the lock (run R15). Its router
# stops at pass 16 (-droute_end_iter), and the violations left stand in
# sign-off's routing check. maribor_hdc's passes are not capped.
ifeq ($(DESIGN),maribor_hdc16)
export ROUTE_END_ITER := 16
endif

# The derivative runs up to two ECO rounds, maribor_hdc up to three. The
# two blocks' routes take one lock, and the derivative's reroute alone
# takes about as long as two of maribor_hdc's, so a third round is left
# out. A round moves flops behind clock split buffers whose nets are first
# extracted after its reroute, so hold on those flops is repaired in the
# next round.
ifeq ($(DESIGN),maribor_hdc16)
export ECO_ROUNDS := 2
endif

$(BUILD)/7_route.odb: $(BUILD)/stamps/route $(BUILD)/6_grt.odb
	flock $(ROUTE_LOCK) $(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD)/logs/7_route.log

# ---- ECO, fill and GDS ----
# Each ECO round repairs the routed database in func and each test mode,
# reroutes the touched nets and checks every mode at three corners on the
# new extraction. A second round runs only where the first left a miss.
$(BUILD)/8_eco.odb: $(BUILD)/stamps/eco $(BUILD)/7_route.odb
	bash flow/eco.sh

# Violations that the ECO's last reroute left are rerouted once more, with
# the layer above each violation against a macro obstructed over the macro
# beside it (flow/route_fix.sh). A database without violations passes on
# unchanged. In runs R15 to R21 maribor_hdc16's router left 2 violations at
# capture macro 1's east edge, both VIA45 landings from M5 tracks over the
# 100 nm between the macro's M4 obstruction and its outline, in the route
# and in each ECO reroute.
$(BUILD)/8_fix.odb: $(BUILD)/stamps/fix $(BUILD)/8_eco.odb
	bash flow/route_fix.sh

$(BUILD)/final.odb: $(BUILD)/stamps/final $(BUILD)/8_fix.odb
	FINAL_DEF=$(ORFS_RESULTS)/6_final.def $(OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD)/logs/9_final.log

# The flow's own stream-out merges the cell layouts into the final DEF. The
# macros have no layout in the kit, so their cells stay empty.
$(BUILD)/final.gds: $(BUILD)/final.odb
	$(ORFS) do-gds 2>&1 | tee $(BUILD)/logs/9_gds.log
	cp $(ORFS_RESULTS)/6_final.gds $@

# Shift simulation of every chain, on the stitched netlist unless another
# stage's database is named (SCAN_SIM_ODB=$(BUILD)/6_grt.odb)
SCAN_SIM_ODB ?= $(BUILD)/4_stitch.odb

scan-sim: $(SCAN_SIM_ODB)
	python3 scripts/scan_shift_sim --build $(BUILD) --odb $< --work $(BUILD)/scan_sim_$(basename $(notdir $<)) 2>&1 \
	  | tee $(BUILD)/reports/scan_sim_$(basename $(notdir $<)).txt

# ---- Picture ----
# Placed cells coloured by unit, drawn by KLayout in batch mode from the
# cell boxes that OpenROAD writes.
place-picture: $(BUILD)/reports/place.png

$(BUILD)/reports/place.png: $(BUILD)/4_place.odb scripts/place_picture.tcl scripts/place_picture.py
	PICTURE_ODB=$< PICTURE_BOXES=$(BUILD)/place_boxes.txt PICTURE_PNG=$@ \
	  $(OPENROAD) scripts/place_picture.tcl 2>&1 | tee $(BUILD)/logs/place_picture.log

# Final cells by unit, macros and supply straps, drawn by KLayout from the
# database
layout-picture: $(BUILD)/reports/layout.png

$(BUILD)/reports/layout.png: $(BUILD)/final.odb scripts/layout_picture.py scripts/layout_picture.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $< $@ 2>&1 | tee $(BUILD)/logs/layout_picture.log

# ---- Checks ----
check-floorplan: $(BUILD)/4_place.odb
	python3 scripts/check_floorplan.py $(BUILD)/4_place.odb

# Each check is shown to fail once on a broken input: a placement with
# overlapping macros, a cell off its supply, a misplaced macro and pin, and
# constraints with an unconstrained output and a query that matches nothing.
# The four broken inputs are checked at once, two threads each.
FAULTS := $(BUILD)/faults
PLACED := $(BUILD)/4_place.odb

check-faults: $(PLACED)
	mkdir -p $(FAULTS)
	python3 scripts/check_floorplan.py --selftest $(PLACED)
	cp constraints/maribor_hdc_environment.sdc $(FAULTS)/
	sed '/set_output_delay.*cor_outputs/d' $(SDC_FUNC) > $(FAULTS)/unconstrained.sdc
	sed 's/ adc_valid}/ adc_valld}/' $(SDC_FUNC) > $(FAULTS)/unmatched.sdc
	for fault in overlap supply; do \
	  FAULT=$$fault FAULT_ODB=$(FAULTS)/$$fault.odb PLACED_ODB=$(PLACED) \
	    $(OPENROAD) scripts/break_placement.tcl > $(FAULTS)/break_$$fault.log 2>&1; \
	done
	@cases=("$(FAULTS)/unconstrained.sdc $(PLACED) unconstrained endpoints" \
	        "$(FAULTS)/unmatched.sdc $(PLACED) STA-366" \
	        "$(SDC_FUNC) $(FAULTS)/overlap.odb overlaps" \
	        "$(SDC_FUNC) $(FAULTS)/supply.odb supply pins"); \
	for index in $${!cases[@]}; do \
	  set -- $${cases[$$index]}; \
	  ( CHECK_ODB=$$2 CHECK_SDC=$$1 NUM_CORES=2 $(OPENROAD) scripts/check_unconstrained.tcl > $(FAULTS)/check_$$index.log 2>&1 \
	      && echo passed > $(FAULTS)/check_$$index.status || echo failed > $(FAULTS)/check_$$index.status ) & \
	done; \
	wait; \
	for index in $${!cases[@]}; do \
	  set -- $${cases[$$index]}; sdc=$$1; odb=$$2; shift 2; log=$(FAULTS)/check_$$index.log; \
	  if [ "$$(cat $(FAULTS)/check_$$index.status)" != failed ]; then \
	    echo "check_unconstrained passed $$sdc on $$odb, which it must reject"; exit 1; \
	  fi; \
	  grep -q "^FAIL.*$$*" $$log || { echo "check_unconstrained failed without '$$*'"; cat $$log; exit 1; }; \
	  echo "check_unconstrained rejects $$(basename $$odb) with $$(basename $$sdc): $$(grep -m1 "^FAIL.*$$*" $$log)"; \
	done

ci-flow: place check-floorplan check-faults

# ---- Continuous integration ----
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
CI_JOBS        ?= 8

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(CI_JOBS) --out build/signoff/$(DESIGN)_bench

ci-coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(CI_JOBS) --out build/signoff/$(DESIGN)_coverage

ci-mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(CI_JOBS) --out build/signoff/$(DESIGN)_mutants

ci-early: $(PLACED)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED) -j $(CI_JOBS) --out build/signoff/$(DESIGN)_early

ci-floorplan: check-floorplan

# The shift mode D cut is proved on the placed database too, and its proof
# is shown to reject bad constraints. The database is passed on the command
# line, since a prerequisite list takes no target-specific value.
ci-selftest: check-faults $(PLACED)
	$(MAKE) --no-print-directory check-shift-d check-shift-d-selftest SHIFT_D_ODB=$(PLACED)

# ---- Sign-off ----
# Every own check on the final layout runs and leaves its status, then the
# sign-off tool judges the whole design in every mode and corner.
SIGNOFF_OUT   := build/signoff/$(DESIGN)
SIGNOFF_FLAGS ?=
OWN_CHECKS   := check-floorplan scan-sim-final pulse-sim reset-sim check-scan-en check-clock-pins idle-power check-shift-d

scan-sim-final: $(BUILD)/final.odb
	$(MAKE) --no-print-directory scan-sim SCAN_SIM_ODB=$<

# Clock tree, cells and functional timing of the final database, then the
# worst paths of each mode and the clock-pin slew, one corner a session
final-reports: $(BUILD)/reports/final_tree.txt

$(BUILD)/reports/final_tree.txt: $(BUILD)/final.odb $(SDC) flow/final_report.tcl scripts/final_corner.tcl scripts/final_corners
	$(OPENROAD) flow/final_report.tcl 2>&1 | tee $(BUILD)/logs/final_report.log
	bash scripts/final_corners $(BUILD)/reports $(BUILD)/logs 2>&1 | tee $(BUILD)/logs/final_corners.log

signoff: $(BUILD)/final.gds $(BUILD)/final.odb $(BUILD)/reports/final_tree.txt
	mkdir -p $(BUILD)/checks
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(BUILD)/checks/$$check.log 2>&1; then status=pass; else status=FAIL; fi; \
	  echo "$$status" > $(BUILD)/checks/$$check.status; \
	  printf '%-16s %s\n' $$check $$status; \
	done | tee $(BUILD)/checks/summary.txt
	status=0; signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) 2>&1 \
	  | tee $(BUILD)/logs/signoff.log || status=$$?; \
	if grep -q FAIL $(BUILD)/checks/summary.txt; then echo "own checks failed: $$(grep FAIL $(BUILD)/checks/summary.txt | cut -d' ' -f1 | xargs)"; exit 1; fi; \
	exit $$status

# Static drop of the same layout with one feed point a bump in place of a
# pad, for the integration notes. Its verdict judges that plainer feed only.
ir-one-point: $(BUILD)/final.odb $(BUILD)/final.gds
	signoff run signoff/$(DESIGN)_bumps.toml --only power,ir -j $(NUM_CORES) --out build/signoff/$(DESIGN)_one_point 2>&1 \
	  | tee $(BUILD)/logs/ir_one_point.log

-include flow/views.mk flow/checks.mk flow/netsim.mk flow/power.mk flow/shift_cut.mk

clean-flow:
	rm -rf $(BUILD)

include flow/reset_sweep.mk
