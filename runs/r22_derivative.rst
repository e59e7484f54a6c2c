.. ============================================================================
.. r22_derivative.rst : run R22, maribor_hdc16 with the routing repair
.. ============================================================================

=================================================================
R22 maribor_hdc16 with the Routing Repair
=================================================================

1 Purpose and Start
===================

Run R21 left 2 router violations on M4 at capture macro 1's east edge,
in the route and in both ECO reroutes, each of which stopped at the pass
cap of 16. R21's ECO database shows the cause. Capture macro 1 is
mirrored (MY), so its pins face east. Its M4 obstruction ends at x =
43.435 um, 100 nm inside its outline at 43.535 um, and its pins are 24 nm
squares at the outline. Both nets ran down M5 tracks over that 100 nm
(x = 43.452 and 43.500 um) and came down to M4 by VIA45 there:

- u_capture.g_ram[1].u_ram.rdata[52] at y = 90.444 um, whose M4 landing
  overlaps the obstruction by 6 nm (a short);
- obs_row_data[106] at y = 93.612 um, whose M4 landing lies 42 nm from
  the obstruction (a spacing violation).

No other net had an M5 wire or a VIA45 over any capture macro's 200 nm
along its pin edge, read from the database with OpenROAD's Python.

Commit 54e75dc adds the routing repair stage (flow/route_fix.sh,
flow/route_fix.tcl, make fix), between the ECO and the final stage, for
both blocks. It reads the violations that the ECO's last reroute left
(the router's report, whose count must equal the one in that reroute's
record). With none, 8_eco.odb passes on unchanged as 8_fix.odb. Otherwise
the nets of each violation lose their wires, and for each violation
against a macro the routing layer above it is obstructed along the
macro's nearest edge, from 100 nm inside the violation to the outline.
The nets are rerouted by the ECO's route step, the obstructions are taken
out again, and every mode is checked at SS, TT and FF on the new
extraction. Commit 4180cbf removes the derivative's routing and record
rows from signoff/pending.

R22 is the derivative's build at six threads. The stages up to the ECO
are R21's, since their inputs are byte-equal: `make fix
DESIGN=maribor_hdc16` at commit 54e75dc ran the repair alone, and `make
signoff DESIGN=maribor_hdc16 SIGNOFF_FLAGS=--record` at commit 4180cbf,
which changes only signoff/pending, ran the final stage, the GDS, the
final reports, every own check and `signoff run`. Nothing else ran beside
the reroute.

2 Routing Repair
================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - R22
   * - Violations read
     - 2, from ECO round 2's report
   * - Window
     - M5 over capture macro 1's east edge, x 43.329 to 43.535 um, the
       whole height of the macro (y 84.096 to 117.696 um)
   * - Nets rerouted
     - the 2 of the violations; the first try routed, with no DRT-1231
   * - Router violations after passes 0 to 5
     - 69, 56, 56, 6, 6, 0
   * - Detailed route
     - 41.0 minutes, peak 28.1 GB
   * - Check in every mode
     - no miss of the final margins; setup +35.1 ps (dp_clk) and +33.2 ps
       (adp_clk) at SS, hold +8.4 ps at FF

After the repair no net has an M5 wire or a VIA45 over any capture
macro's 200 nm along its pin edge (the same database read as above).
maribor_hdc's ECO left no violation, so its repair stage copied 8_eco.odb,
and its final stage then wrote a final.odb and final.v byte-equal to run
R19's.

The stage's parser was run once on a copy of R21's report with a line
appended that it does not know, and once with a count of 3 against the
report's 2; it stopped on both.

3 Final Database
================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R22
     - R21
   * - Cells, utilization, SLVT share
     - 65,739, 53.7%, 1.8%
     - 65,739, 53.7%, 1.8%
   * - Setup at SS (flow), dp_clk / adp_clk
     - +35.1 / +33.2 ps
     - +35.0 / +33.3 ps
   * - Hold at FF (flow), dp_clk / adp_clk / hclk
     - +9.0 / +8.4 / +12.3 ps
     - +9.1 / +8.4 / +12.3 ps
   * - Insertion, skew (dp_clk)
     - 303.4 ps, 73.0 ps
     - 303.3 ps, 73.0 ps
   * - Insertion, skew (adp_clk)
     - 309.1 ps, 61.0 ps
     - 309.0 ps, 60.9 ps
   * - Clock pins at SS, TT and FF, flops
     - 49.0, 40.2 and 36.8 ps
     - 49.0, 40.2 and 36.8 ps
   * - Clock pins at SS, TT and FF, macros
     - 33.3, 24.4 and 19.8 ps
     - 33.3, 24.4 and 19.8 ps

The repair moved no cell, so `make layout-picture` drew a picture
byte-equal to runs/r21_layout.png, which stands for R22 too.

4 Sign-off and Own Checks
=========================

Every own check of make signoff passed on R22's layout: check-floorplan,
scan-sim-final (26 chains, 438 shift cycles), pulse-sim, reset-sim,
check-scan-en, check-clock-pins, idle-power (5.18% of sustained
standard-cell power) and check-shift-d. `signoff run
signoff/maribor_hdc16.toml --record` read SIGNOFF PASS with 28 checks
passed, and record wrote the derivative's 19 figures to runs/signoff.csv
without comparing them.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - R22
     - R21
   * - Verdict
     - SIGNOFF PASS, 28 passed; record not compared (figures written)
     - SIGNOFF OPEN, 27 passed; routing and record open
   * - Routing (sign-off)
     - passed: 0 violations, 0 of 66,219 signal nets open, 0 shorts
     - 2 violations on M4 at capture macro 1's east edge
   * - Setup at SS, every mode
     - +33.2 ps (adp_clk)
     - +33.3 ps
   * - Hold at FF, every mode
     - +8.4 ps
     - +8.4 ps
   * - Timed endpoints, exceptions, excepted endpoints
     - 70,564, 51, 10,209
     - 70,564, 51, 10,209
   * - Power in the sign-off window, standard cells
     - 55.85 mW, 22.19 mW
     - 55.85 mW, 22.19 mW
   * - Worst static drop
     - 1.36% (VSS), 0.98% (VDD)
     - 1.36% (VSS), 0.98% (VDD)
   * - Wire length
     - 313,781 um
     - not recorded
   * - lvs, drc, clocks, electrical, crossings, equiv, gatesim, coverage,
       mutants, goals
     - passed
     - passed

make signoff of maribor_hdc at commit 4180cbf ran its repair stage and
final stage as above, every own check passed, and `signoff run
signoff/maribor_hdc.toml` read SIGNOFF PASS with 29 checks passed, the
record compared among them.

5 Release Run, Views and Power
==============================

Commit c75f1df commits the derivative's figures to runs/signoff.csv.
`signoff run signoff/maribor_hdc16.toml --release` at that commit read
SIGNOFF PASS with 29 checks passed, record among them (21 items), and
nothing open. No release number is given to it.

make views DESIGN=maribor_hdc16 stopped first on the pin table that the
Makefile named, runs/r15_lef_pins.txt, which had never been written,
since no earlier run of the derivative wrote its views. Commit 61b0280
writes runs/r22_lef_pins.txt from R22's abstract and names it. make views
and make views-selftest then passed: the abstract's 217 signal pins and 2
supply pins equal that table, 2,040 model delays lie within 3 ps of the
block at each corner, the views load together in every mode at both
corners, a top reading the models times every port arc within 3 ps, and
each of the eight self-test cases rejects its broken input.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R22
     - Source
   * - Full load per instance, standard cells, macros
     - 59.95 mW, 26.10 mW, 33.85 mW
     - make load-power
   * - Idle standard-cell power
     - 1.148 mW: 4.40% of full load, 5.18% of the sign-off window
     - make load-power
   * - Static drop with one feed point a bump, VDD and VSS
     - 1.46% and 1.55%
     - make ir-one-point


The verdict lines, the repair's record, the own checks' summaries and the
worst paths are in runs/r22_excerpts.txt.

6 Sign-off with the Bench of Commit 54bba12
==========================================

The derivative's bench run fullscale had compared 0 of its 89,989
corrected pairs with the model's file. Its file stream follows a write of
every coefficient at its negative limit, and its saturated outputs fit
that earlier set as well as the file's, so the bench's matcher kept the
earlier set, and a pair was compared with the file only under the set
that the matcher kept. Commit 54bba12 compares a pair driven from the
model's stream wherever the file's set with CORR_EN high gives it. The
fullscale run now compares 57,995 pairs in maribor_hdc16 and 40,350 in
maribor_hdc, as before, with 0 misses. Run on a copy of the derivative's
model file with 8,000 lines altered, the new bench fails fullscale and
the earlier one passed it.

make signoff at commit 54bba12 rebuilt no stage of either block, every
own check passed, and `signoff run` read SIGNOFF PASS with 29 checks
passed for each block, the record compared.

7 Open Items
============

- The ECO's first reroute try stops on DRT-1231 at a pin that the round
  did not touch (R21: in both derivative rounds), which costs one reroute
  of 35 to 45 minutes. The repair's own reroute ran through in its first
  try.
- The repair obstructs only for violations against a macro. A violation
  between two nets is rerouted without an obstruction, and the router may
  leave it again; no such case has been run.
- The derivative's pin table (runs/r22_lef_pins.txt) is written from R22's
  abstract, so make views compares R22's pins with themselves; later runs
  are compared with it.
