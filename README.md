# Maribor-HDC

Maribor-HDC is a harmonic-distortion canceller for one 2.125 GS/s
RF-sampling receiver channel, built as a hard macro in the ASAP7 kit. Two
12-bit ADC samples enter in every dp_clk cycle (1.0625 GHz). The block
subtracts a filtered memory-polynomial basis of orders 2 to 5 from the
delayed input and sends two corrected 13-bit samples east in every cycle,
12 cycles later. A block RLS engine on adp_clk (850 MHz) adapts the
coefficients, and an AHB-Lite responder on hclk (400 MHz) controls it. The
block is one flat level with ten SRAM macros, and its sign-off covers the
modes func, shift, capture (the dp_clk at-speed pattern) and capture_adp
(the adp_clk pattern) at every corner.

The repository builds two blocks from the same RTL, bench and scripts.
`maribor_hdc` has three taps per order (TAPS = 3, 12 basis functions);
its release 1.2 was signed off from run R14. The derivative
`maribor_hdc16` has four (TAPS = 4, 16 basis functions, 32 filter
multipliers). Since release 1.2 the RTL and constraints of both blocks
carry three repairs (Maribor-HDC Release Notes, section 3.6): the RLS
engine restarts from INIT's start values after a denominator that is not
positive, a COEF write taken during a send goes with that send, and both
capture patterns are timed. Both blocks were laid out again with them, as
runs R17 and R18, and neither new layout is signed off.

<img src="runs/r17_layout.png" width="480" alt="Final layout of run R17">

Final layout of `maribor_hdc` from run R17 (flow files of commit
83be6f7, RTL of commit cc61604): standard cells coloured by unit, the four
capture and six covariance macros, and the M8 and M9 straps of each
supply. The derivative's layout from run R18 is runs/r18_layout.png.

## Targets

The specification's targets are compared below with the figures of the
new layouts. Those of `maribor_hdc` come from run R17 and those of
`maribor_hdc16` from run R18, whose stages ran the flow files of commit
83be6f7 on the RTL of commit cc61604 (runs/r17_repairs.rst,
runs/r18_derivative.rst). Timing is sign-off's, on extracted parasitics
with 5% OCV, unless the source says the flow. The macros have typical
views only, so every figure that rests on their timing or power is an
estimate. Release 1.2's figures (run R14) stand in the Release Notes.

| Target | Limit | maribor_hdc (R17) | maribor_hdc16 (R18) | Source |
|---|---|---|---|---|
| Cells, first synthesis | about 53,000 | 56,191 | 63,587 | synthesis |
| Corrected samples per dp_clk cycle | at least 2 | 2.0 | 2.0 | bench run workload |
| Latency, ADC port to output | at most 14 cycles, fixed | 12 in every run | 12 in every run | bench, all runs |
| RLS row time | at most 300 adp_clk cycles | 186 | 280 | bench (ROWCYC) |
| Setup, every mode and corner | no negative slack (goal +25 ps in func and both capture patterns at SS) | met: worst +22.0 ps (adp_clk, func and capture_adp, SS), dp_clk +35.7 ps; **goal missed** (25 ps) | met: worst +13.6 ps (adp_clk), dp_clk +35.5 ps (func and capture, SS); no goal set | sign-off slack and goals |
| Hold, every mode and corner | no negative slack (goal +8 ps) | met: worst +2.4 ps (FF); **goal missed** (8 ps) | **fails** (no ECO round): func, capture and capture_adp -2.9 ps, shift -16.3 ps (FF) | sign-off slack |
| Insertion delay from the port | at most 350 ps | dp_clk 281.5 ps, adp_clk 270.2 ps | dp_clk 282.9 ps, adp_clk 305.3 ps | flow, final reports |
| Skew per fast domain | at most 80 ps | dp_clk 54.7 ps, adp_clk 37.9 ps | dp_clk 50.0 ps, adp_clk 56.8 ps | flow, final reports |
| Clock-pin slew at SS, TT and FF | at most 60 ps | flow: flops 51.1, 41.4 and 39.0 ps, macros 33.0, 24.0 and 19.4 ps | **fails**: flops 80.9, 72.4 and 69.2 ps, macros 33.3, 24.4 and 19.8 ps | check-clock-pins |
| SLVT share of cells | at most 35% | 1.9% | 5.6% | flow, final reports |
| Outline and starting utilization | 1.5:1, 53% | 1.5:1 (168.48 x 112.32 um), 52.7% at the floorplan, 53.6% final | 1.5:1 (178.2 x 118.8 um), 52.8% at the floorplan, 53.7% final | check-floorplan, final reports |
| Signal and power layers | signals M1-M7, M8-M9 power | 0 router violations | **fails**: 2 violations on M4 at capture macro 1's east edge (R15: 73) | sign-off routing |
| Scan chains | at most 350 flops, one domain each | 23 chains, at most 330 flops, shift simulation passed | 26 chains, at most 338 flops, shift simulation passed | scan-sim-final |
| Capture pulses | exactly two per window, none in shift | passed on the final netlist | passed on the final netlist | pulse-sim |
| Idle standard-cell power | at most 15% of full load | not run on R17 (release 1.2: 4.87% of full load) | 5.30% of the sign-off window | idle-power |
| Static IR drop per rail | at most 2% | worst rail 1.16% | worst rail 1.36% | sign-off ir |
| Sign-off | SIGNOFF PASS | **not signed off**: SIGNOFF FAIL with 27 checks passed; goals (setup 22.0 ps, hold 2.4 ps) and record (the new mode's endpoints and exceptions against release 1.2's record) failed | **not signed off**: SIGNOFF FAIL with 22 checks passed; routing, slack, clocks, electrical and record open in pending rows | sign-off |

The Maribor-HDC Release Notes (section 2) hold every measured figure of
releases 1.1 and 1.2, and give each release's commits, runs and changes.

## Status

Release 1.2 of `maribor_hdc` stays signed off from run R14, with the
faults that its Release Notes list in section 3.6. The mended design is
not released and not signed off.

`maribor_hdc` run R17 meets setup and hold in all four modes at every
corner, with 0 router violations, lvs and drc clean, power 52.61 mW in the
sign-off window and a worst static drop of 1.16%. Its ECO's round 2
stopped on a segmentation fault in OpenROAD's setup repair, so the final
layout is round 1's, copied by hand (runs/r17_repairs.rst, section 3),
and it falls short of the project's goals: adp_clk setup +22.0 ps against
25 ps and hold +2.4 ps against 8 ps. `signoff run` read SIGNOFF FAIL with
27 checks passed and goals and record failed; the record check compares
against release 1.2's runs/signoff.csv, which has fewer timed endpoints
and exceptions than the four-mode constraints, and was not renewed since
the run does not pass. Of the own checks, check-floorplan, scan-sim-final
and pulse-sim passed; make signoff was stopped at reset-sim, which had
begun to rebuild the ECO after the eco.sh commit, so reset-sim,
check-scan-en, check-clock-pins, idle-power and check-shift-d were not run
on R17.

`maribor_hdc16` is not signed off. Run R18 obstructed M6 and M7 over its
capture macros (commit 69bfcaf), which took the route over the capture row
from 57 router violations (run R15) to 2, both pin-access faults at
capture macro 1's east edge, and lvs and drc now pass. Its ECO round was
stopped so that maribor_hdc's could finish, so its hold, ten clock leaves'
slew and the scan_clk trunk's slew are not repaired. make signoff read
SIGNOFF FAIL with 22 checks passed: drc and lvs failed only on their R15
pending rows, which no longer matched and were removed, and routing,
slack, clocks, electrical and record stand in signoff/pending with R18's
figures. Every own check passed but check-clock-pins.

The bench gained the runs rls_restart (chained after lambda_min) and
coef_order (chained after ahb at phase 0), since the bench holds twelve
runs at most. rls_restart failed on the RTL before the repair at both
sizes, coef_order at NB = 16, and both pass after it; the bench passes 18
of 18 at both sizes, with coverage and mutants passing. CI passed its 16
steps in 1,180 s on a clean clone of commit 24c5315, with the derivative's
detailed route running beside it; later commits change the Makefile's
derivative ECO setting (back to no round), eco.sh's handling of a
stopped round (commit 6187c32, which CI does not run), documents, records
and signoff/pending. No pending row has a reason starting with 'tool:', so no
own check stands in for a sign-off check.

## Open items

- maribor_hdc's ECO: round 2's setup repair stopped on a segmentation
  fault in OpenROAD (rsz::RepairSetup, as in runs R13 and R14), and R17's
  final stage ran on round 1's database, copied by hand. eco.sh now ends
  at the last completed round in that case (commit 6187c32), and a make of
  the final commit, which reruns the ECO, has not been run. Round 1 leaves
  adp_clk setup at +22.0 ps against the 25 ps goal and hold at +2.4 ps
  against the 8 ps goal.
- The surviving mutants (mutant_13 and mutant_109 of maribor_hdc, 14 and
  108 of maribor_hdc16) stand in signoff/pending: only the design's
  inside or its idle power shows them, and the bench may not read inside
  the design.
- rls_restart makes Q indefinite only through its fixed random draw (2 in
  100 draws do it at NB = 12). The square-wave case at LAMBDA 0xF400 and
  the sparse spikes at 0xC000 and 0xE000 are not in the bench. A bad
  COEF set is seen only through the outputs, and coef_order found 4 of
  400 bursts bad before the repair.
- Three exponent clamps of the RLS engine (hdc_rls_mac and hdc_rls_recip)
  are not covered and have no exclusion, since no range argument holds for
  them.
- 13 of the 36 scan pairs of maribor_hdc carry no chain (Maribor-HDC
  Interface Description, section 3).
- The specification's power window lies in the first adaptation block,
  before the first coefficient load. make load-power gives full load; it
  was not run on R17 or R18.
- The macros have typical views only, so their timing, power and IR share
  are estimates. The abstract LEF has no antenna data, and the timing
  models carry no OCV derate.
- The bench's run fullscale checks every corrected pair against the
  bench's own filter model, but 0 of them against the model's full-scale
  expected file, at both sizes. The cause has not been traced.
- maribor_hdc16: the ECO round, the 2 pin-access violations at capture
  macro 1, its own setup and hold goals, views and a row in
  runs/signoff.csv are open (runs/r18_derivative.rst, section 5).
- Views, make load-power and make ir-one-point were not run on R17 or R18.
- CI's time: 1,180 s of the aimed 20 minutes.

## Use

The make variable `DESIGN` picks the block and defaults to `maribor_hdc`,
and `make DESIGN=maribor_hdc16 signoff` runs the derivative. Each block
builds in its own folder, build/maribor_hdc or build/maribor_hdc16, which
is not part of the repository. For maribor_hdc16 the Makefile obstructs
M6 and M7 over the capture macros, stops the detailed router at pass 16,
runs no ECO round (runs R15 and R18), and sets its full-load window.

| Command | What it does |
|---|---|
| `make signoff` | the flow to GDS, the final reports and the own checks, then `signoff run` on signoff/DESIGN.toml |
| `make signoff SIGNOFF_FLAGS=--record` | the same, writing runs/signoff.csv, which later runs are compared against (R14's is committed) |
| `make place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | the flow up to that stage, rebuilding only stages whose inputs changed |
| `make grt-trial` | a trial global route of the placed database with ideal clocks: congestion, and the worst setup of each clock, the broadcast and the first tree level |
| `make eco ECO_FIRST_ROUND=N` | the ECO from round N on, from round N-1's saved database and extraction |
| `make views`, `views-selftest` | GDS, LEF, Liberty, netlists, SPEF and SDC for hand-off, checked against the routed block |
| `make final-reports` | figures, worst paths and clock-pin slew of the final database |
| `make check-floorplan`, `scan-sim-final`, `pulse-sim`, `reset-sim`, `check-scan-en`, `check-clock-pins`, `idle-power`, `check-shift-d` | the own checks of make signoff, most with a `-selftest` target |
| `make load-power`, `ir-one-point` | power at full load by class and unit, and the static drop with one feed point a bump |
| `make reset-sweep` | every reset, alone and together, in every cycle of each transfer between clocks (84 runs, 9,108 cases), of which CI runs a stride in the bench's four reset runs |
| `bash .ci/run` | CI in four lanes, a bench lane and a flow lane for each block: `make ci-bench`, `ci-coverage`, `ci-mutants`, then the flow through placement, `ci-early` and `check-floorplan`; the own checks' self-tests (`ci-selftest`) run on maribor_hdc's placed database only, since both blocks run the same scripts |
| `make layout-picture` | the picture above |

The project needs the machine image's tools: the `signoff` command,
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout with its Python module
($PYTHON_EXE) and Python 3. CI installs pytest from PyPI when it is
missing, and nothing else is fetched. The `signoff` command is the
project's sign-off, and a block is signed off only when it reads SIGNOFF
PASS.
