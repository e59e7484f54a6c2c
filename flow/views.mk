# ============================================================================
# views.mk : hand-off views of the routed block
# ============================================================================

VIEW_ODB       ?= $(BUILD)/final.odb
VIEW_GDS       ?= $(BUILD)/final.gds
VIEW_SPEF_SLOW ?= $(BUILD)/final.spef
VIEW_SPEF_FAST ?= $(BUILD)/final.spef
VIEW_DIR       ?= $(BUILD)/views

VIEW_CORNERS := slow fast
VIEW_GDS_OUT := $(VIEW_DIR)/$(DESIGN).gds
VIEW_LEF     := $(VIEW_DIR)/$(DESIGN).lef
VIEW_LIBS    := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib)
VIEW_EARLY   := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner)_early.lib)
VIEW_PORTS   := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/ports_$(corner).txt)
VIEW_NETLIST := $(VIEW_DIR)/$(DESIGN).v
VIEW_PG      := $(VIEW_DIR)/$(DESIGN)_pg.v
VIEW_SPEFS   := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).spef)
VIEW_SDCS    := $(foreach mode,$(MODES),$(VIEW_DIR)/$(DESIGN)_$(mode).sdc)
VIEW_LOADS   := $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/load_$(mode)_$(corner).txt))
VIEW_TOPS    := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/top_$(corner).txt)
VIEW_LOGS    := $(VIEW_DIR)/logs

# The model's port arcs may differ from the block's own timing by this much
# (ps) at each corner. Its clock-to-output tables are measured at their own
# loads, and between those the model's linear interpolation reads up to 2 ps
# low at the specification's 10 fF.
VIEW_TOLERANCE := 3

# The final stage writes its SPEF beside the database. The kit has one set
# of extraction rules, so the slow and fast corners share that SPEF.
$(BUILD)/final.spef: $(BUILD)/final.odb

.PHONY: views views-gds views-lef views-pins views-lib views-netlist views-spef views-sdc views-load views-selftest

views:         views-gds views-lef views-pins views-lib views-netlist views-spef views-sdc views-load
views-gds:     $(VIEW_GDS_OUT)
views-lef:     $(VIEW_LEF)
views-pins:    $(VIEW_DIR)/lef_pins.txt
views-lib:     $(VIEW_DIR)/lib_compare.txt
views-netlist: $(VIEW_NETLIST) $(VIEW_PG)
views-spef:    $(VIEW_SPEFS)
views-sdc:     $(VIEW_SDCS)
views-load:    $(VIEW_LOADS) $(VIEW_TOPS)

# ---- Layout ----
$(VIEW_GDS_OUT): $(VIEW_GDS)
	mkdir -p $(VIEW_DIR)
	cp $< $@.tmp
	mv $@.tmp $@

# ---- Abstract ----
# The script checks the abstract's size, pins, pin edges, supply straps and
# obstruction against the database before it keeps the file.
$(VIEW_LEF): $(VIEW_ODB) flow/views_lef.tcl $(STAGE_TCL)
	mkdir -p $(VIEW_LOGS)
	VIEW_ODB=$< VIEW_LEF=$@ $(OPENROAD) flow/views_lef.tcl 2>&1 | tee $(VIEW_LOGS)/lef.log

# The SoC floorplans with release 1.0's abstract, so every pin keeps its
# edge, layer, shape and order (pin table of run R11 in runs/).
# maribor_hdc16's pins are compared with the first abstract written for it,
# run R22's.
VIEW_PIN_REFERENCE := $(if $(filter maribor_hdc16,$(DESIGN)),runs/r22_lef_pins.txt,runs/r11_lef_pins.txt)

$(VIEW_DIR)/lef_pins.txt: $(VIEW_LEF) $(VIEW_PIN_REFERENCE) scripts/lef_pins
	python3 scripts/lef_pins $(VIEW_LEF) --against $(VIEW_PIN_REFERENCE) 2>&1 | tee $@.log
	python3 scripts/lef_pins $(VIEW_LEF) --source $(VIEW_LEF) > $@

# ---- Timing models ----
# Each corner is written in a session of its own, and the block's own port
# timing is measured in another. Every session waits for the one before it,
# so that make -j never runs two sessions of NUM_CORES threads.
$(VIEW_DIR)/$(DESIGN)_slow.lib $(VIEW_DIR)/$(DESIGN)_slow.spef $(VIEW_DIR)/ports_slow.txt: corner_spef = $(VIEW_SPEF_SLOW)
$(VIEW_DIR)/$(DESIGN)_fast.lib $(VIEW_DIR)/$(DESIGN)_fast.spef $(VIEW_DIR)/ports_fast.txt: corner_spef = $(VIEW_SPEF_FAST)
$(VIEW_DIR)/$(DESIGN)_slow.lib $(VIEW_DIR)/$(DESIGN)_slow.spef $(VIEW_DIR)/ports_slow.txt: $(VIEW_SPEF_SLOW)
$(VIEW_DIR)/$(DESIGN)_fast.lib $(VIEW_DIR)/$(DESIGN)_fast.spef $(VIEW_DIR)/ports_fast.txt: $(VIEW_SPEF_FAST)
$(VIEW_DIR)/ports_slow.txt: | $(VIEW_DIR)/$(DESIGN)_slow.lib
$(VIEW_DIR)/$(DESIGN)_fast.lib: | $(VIEW_DIR)/ports_slow.txt
$(VIEW_DIR)/ports_fast.txt: | $(VIEW_DIR)/$(DESIGN)_fast.lib

$(VIEW_DIR)/$(DESIGN)_%.lib: $(VIEW_ODB) flow/views_lib.tcl $(STAGE_TCL) $(SDC)
	mkdir -p $(VIEW_LOGS)
	VIEW_CORNER=$* VIEW_ODB=$(VIEW_ODB) VIEW_SPEF=$(corner_spef) VIEW_DIR=$(VIEW_DIR) VIEW_LIB=$@ \
	VIEW_LIB_EARLY=$(VIEW_DIR)/$(DESIGN)_$*_early.lib \
	  $(OPENROAD) flow/views_lib.tcl 2>&1 | tee $(VIEW_LOGS)/lib_$*.log

# The early model is written after the late one in the same session.
$(VIEW_DIR)/$(DESIGN)_%_early.lib: $(VIEW_DIR)/$(DESIGN)_%.lib
	test -f $@

$(VIEW_DIR)/ports_%.txt: $(VIEW_DIR)/$(DESIGN)_%.lib $(VIEW_ODB) flow/views_ports.tcl $(STAGE_TCL)
	VIEW_CORNER=$* VIEW_ODB=$(VIEW_ODB) VIEW_SPEF=$(corner_spef) VIEW_DIR=$(VIEW_DIR) VIEW_PORTS=$@ \
	  $(OPENROAD) flow/views_ports.tcl 2>&1 | tee $(VIEW_LOGS)/ports_$*.log

# Fast below slow throughout, early at or below late, and each model's port
# arcs against the block's own timing at its corner
VIEW_COMPARE_ENV = VIEW_LIB_SLOW=$(word 1,$(VIEW_LIBS)) VIEW_LIB_FAST=$(word 2,$(VIEW_LIBS)) \
  VIEW_LIB_SLOW_EARLY=$(word 1,$(VIEW_EARLY)) VIEW_LIB_FAST_EARLY=$(word 2,$(VIEW_EARLY)) \
  VIEW_PORTS_SLOW=$(word 1,$(VIEW_PORTS)) VIEW_PORTS_FAST=$(word 2,$(VIEW_PORTS)) \
  VIEW_TOLERANCE=$(VIEW_TOLERANCE) VIEW_SAMPLE_ARC=cor_valid/dp_clk

$(VIEW_DIR)/lib_compare.txt: $(VIEW_LIBS) $(VIEW_EARLY) $(VIEW_PORTS) flow/views_compare.tcl
	$(VIEW_COMPARE_ENV) $(OPENROAD) flow/views_compare.tcl 2>&1 | tee $@.tmp
	mv $@.tmp $@

# ---- Netlists ----
$(VIEW_NETLIST) $(VIEW_PG) &: $(VIEW_ODB) flow/views_netlist.tcl $(STAGE_TCL)
	mkdir -p $(VIEW_LOGS)
	VIEW_ODB=$< VIEW_NETLIST=$(VIEW_NETLIST) VIEW_POWER_NETLIST=$(VIEW_PG) \
	  $(OPENROAD) flow/views_netlist.tcl 2>&1 | tee $(VIEW_LOGS)/netlist.log

# ---- Parasitics ----
$(VIEW_DIR)/$(DESIGN)_%.spef:
	mkdir -p $(VIEW_DIR)
	cp $(corner_spef) $@.tmp
	mv $@.tmp $@

# ---- Constraints by mode ----
$(VIEW_DIR)/$(DESIGN)_%.sdc: constraints/maribor_hdc_%.sdc $(VIEW_ODB) $(VIEW_SPEF_SLOW) flow/views_sdc.tcl $(STAGE_TCL) $(SDC)
	mkdir -p $(VIEW_LOGS)
	VIEW_ODB=$(VIEW_ODB) VIEW_SPEF=$(VIEW_SPEF_SLOW) VIEW_MODE_SDC=$< VIEW_SDC=$@ \
	  $(OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(VIEW_LOGS)/sdc_$*.log

# ---- Views read together ----
# The abstract, one corner's two models, the netlist and one mode's
# constraints are read into one session, which fails on a name that matches nothing. A
# warning of any kind while they are read fails it too.
# The stem is MODE_CORNER, and a mode's name can hold an underscore.
load_corner = $(lastword $(subst _, ,$*))
load_mode   = $(patsubst %_$(load_corner),%,$*)

$(VIEW_DIR)/load_%.txt: $(VIEW_SDCS) $(VIEW_LEF) $(VIEW_LIBS) $(VIEW_EARLY) $(VIEW_NETLIST) flow/views_load.tcl $(STAGE_TCL)
	VIEW_CORNER=$(load_corner) VIEW_LIB=$(VIEW_DIR)/$(DESIGN)_$(load_corner).lib \
	VIEW_LIB_EARLY=$(VIEW_DIR)/$(DESIGN)_$(load_corner)_early.lib \
	VIEW_MODE_SDC=$(VIEW_DIR)/$(DESIGN)_$(load_mode).sdc VIEW_LEF=$(VIEW_LEF) VIEW_NETLIST=$(VIEW_NETLIST) \
	  $(OPENROAD) flow/views_load.tcl 2>&1 | tee $@.tmp
	if grep -n WARNING $@.tmp; then echo "warnings while the views were read"; exit 1; fi
	mv $@.tmp $@

# A top that holds the block and reads the late model with -max and the
# early one with -min must see the block's own port timing.
$(VIEW_DIR)/top_%.txt: $(VIEW_DIR)/$(DESIGN)_%.lib $(VIEW_DIR)/$(DESIGN)_%_early.lib $(VIEW_DIR)/ports_%.txt \
                       $(VIEW_LEF) $(VIEW_NETLIST) flow/views_top.tcl $(STAGE_TCL)
	VIEW_CORNER=$* VIEW_LIB=$(VIEW_DIR)/$(DESIGN)_$*.lib VIEW_LIB_EARLY=$(VIEW_DIR)/$(DESIGN)_$*_early.lib \
	VIEW_PORTS=$(VIEW_DIR)/ports_$*.txt VIEW_LEF=$(VIEW_LEF) VIEW_NETLIST=$(VIEW_NETLIST) VIEW_TOP=$(VIEW_DIR)/top_$*.v \
	VIEW_TOLERANCE=$(VIEW_TOLERANCE) $(OPENROAD) flow/views_top.tcl 2>&1 | tee $@.tmp
	if grep -n WARNING $@.tmp; then echo "warnings while the top was read"; exit 1; fi
	mv $@.tmp $@

# ---- Self-test ----
# Each check of the views must reject a broken input: a database with a pin
# moved off its edge, one with a VDD strap that is no pin, a slow model with
# one setup value 20 ps off, a fast early model with one clock-to-output
# table 20 ps early, a top that reads the late arcs as its early model,
# functional constraints that name a port the block does not have, and a
# netlist with an output declared as an input.
VIEW_FAULTS := $(VIEW_DIR)/faults

views-selftest: $(VIEW_LIBS) $(VIEW_EARLY) $(VIEW_PORTS) $(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_DIR)/$(DESIGN)_func.sdc
	mkdir -p $(VIEW_FAULTS)
	VIEW_ODB=$(VIEW_ODB) VIEW_LIB_SLOW=$(word 1,$(VIEW_LIBS)) VIEW_LIB_FAST_EARLY=$(word 2,$(VIEW_EARLY)) \
	VIEW_NETLIST=$(VIEW_NETLIST) VIEW_MODE_SDC=$(VIEW_DIR)/$(DESIGN)_func.sdc \
	VIEW_FAULTS=$(VIEW_FAULTS) $(OPENROAD) flow/views_faults.tcl 2>&1 | tee $(VIEW_FAULTS)/faults.log
	@load="VIEW_CORNER=slow VIEW_LEF=$(VIEW_LEF) VIEW_LIB=$(word 1,$(VIEW_LIBS)) VIEW_LIB_EARLY=$(word 1,$(VIEW_EARLY))"; \
	compare="$(VIEW_COMPARE_ENV)"; \
	cases=("lef|pin cor_valid in the database is on M5|VIEW_ODB=$(VIEW_FAULTS)/moved_pin.odb VIEW_LEF=$(VIEW_FAULTS)/moved_pin.lef flow/views_lef.tcl" \
	       "lef_supply|VDD strap 0.500 10.000 1.500 100.000 on M9 is not a pin shape|VIEW_ODB=$(VIEW_FAULTS)/stray_strap.odb VIEW_LEF=$(VIEW_FAULTS)/stray_strap.lef flow/views_lef.tcl" \
	       "lib|slow: setup rise at adc_valid on dp_clk|$$compare VIEW_LIB_SLOW=$(VIEW_FAULTS)/$(DESIGN)_slow.lib flow/views_compare.tcl" \
	       "lib_early|fast: clock_to_output_min fall at cor_valid on dp_clk|$$compare VIEW_LIB_FAST_EARLY=$(VIEW_FAULTS)/$(DESIGN)_fast_early.lib flow/views_compare.tcl" \
	       "top|FAIL clock_to_output_min|VIEW_CORNER=slow VIEW_LIB=$(word 1,$(VIEW_LIBS)) VIEW_LIB_EARLY=$(VIEW_FAULTS)/$(DESIGN)_slow_early.lib VIEW_PORTS=$(word 1,$(VIEW_PORTS)) VIEW_LEF=$(VIEW_LEF) VIEW_NETLIST=$(VIEW_NETLIST) VIEW_TOP=$(VIEW_FAULTS)/top_slow.v VIEW_TOLERANCE=$(VIEW_TOLERANCE) flow/views_top.tcl" \
	       "load|STA-|$$load VIEW_NETLIST=$(VIEW_NETLIST) VIEW_MODE_SDC=$(VIEW_FAULTS)/$(DESIGN)_func.sdc flow/views_load.tcl" \
	       "load_direction|cor_valid is output in the abstract, input in the netlist|$$load VIEW_NETLIST=$(VIEW_FAULTS)/$(DESIGN).v VIEW_MODE_SDC=$(VIEW_DIR)/$(DESIGN)_func.sdc flow/views_load.tcl"); \
	for entry in "$${cases[@]}"; do \
	  IFS='|' read -r check expected command <<< "$$entry"; \
	  log=$(VIEW_FAULTS)/$$check.log; \
	  if env $${command% *} $(OPENROAD) $${command##* } > $$log 2>&1; then \
	    echo "views-selftest: the $$check check passed a broken input"; exit 1; \
	  fi; \
	  grep -q -F "$$expected" $$log || { echo "views-selftest: the $$check check failed without '$$expected'"; tail -5 $$log; exit 1; }; \
	  echo "views-selftest: the $$check check rejects its broken input: $$(grep -m1 -F "$$expected" $$log)"; \
	done
	sed '0,/RECT  0 /s/RECT  0 \([0-9.]*\) /RECT  0 1\1 /' $(VIEW_LEF) > $(VIEW_FAULTS)/shifted_pin.lef
	if python3 scripts/lef_pins $(VIEW_FAULTS)/shifted_pin.lef --against $(VIEW_PIN_REFERENCE) > $(VIEW_FAULTS)/pins.log 2>&1; then \
	  echo "views-selftest: the pins check passed a broken input"; exit 1; \
	fi
	grep -q "only in shifted_pin.lef" $(VIEW_FAULTS)/pins.log
	echo "views-selftest: the pins check rejects its broken input: $$(grep -m1 'only in shifted_pin.lef' $(VIEW_FAULTS)/pins.log)"
