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
`maribor_hdc` has three taps per order (TAPS = 3, 12 basis functions).
The derivative `maribor_hdc16` has four (TAPS = 4, 16 basis functions, 32
filter multipliers). Both carry the repairs that followed release 1.2
(Maribor-HDC Release Notes, section 3.6): the RLS engine restarts from
INIT's start values after a denominator that is not positive, a COEF
write taken during a send goes with that send, and both capture patterns
are timed. `maribor_hdc` with the repairs is signed off from run R19,
and the derivative from run R22.

<img src="runs/r19_layout.png" width="480" alt="Final layout of run R19">

Final layout of `maribor_hdc` from run R19 (commit 71046dc): standard
cells coloured by unit, the four capture and six covariance macros, and
the M8 and M9 straps of each supply. The derivative's layout is
runs/r21_layout.png: run R22 moved no cell, and its picture is
byte-equal to R21's.

## Targets

The specification's targets are compared below with the figures of run
R19 (`maribor_hdc`, flow of commit 71046dc) and run R22 (`maribor_hdc16`,
flow of commit 54e75dc) (runs/r19_signoff.rst, runs/r22_derivative.rst).
Timing
is sign-off's, on extracted parasitics with 5% OCV, unless the source says
the flow. The macros have typical views only, so every figure that rests
on their timing or power is an estimate. Release 1.2's figures (run R14)
stand in the Release Notes.

| Target | Limit | maribor_hdc (R19) | maribor_hdc16 (R22) | Source |
|---|---|---|---|---|
| Cells, first synthesis | about 53,000 | 56,191 | 63,587 | synthesis (sign-off's synth_cells reads 10 fewer in both) |
| Corrected samples per dp_clk cycle | at least 2 | 2.0 | 2.0 | bench run workload |
| Latency, ADC port to output | at most 14 cycles, fixed | 12 in every run | 12 in every run | bench, all runs |
| RLS row time | at most 300 adp_clk cycles | 186 | 280 | bench (ROWCYC) |
| Setup, every mode and corner | no negative slack (goal +25 ps in func and both capture patterns at SS) | met: worst +35.1 ps (adp_clk, func and capture_adp, SS), dp_clk +35.7 ps; goal met | met: worst +33.2 ps (adp_clk, SS), dp_clk +35.1 ps; no goal set | sign-off slack and goals |
| Hold, every mode and corner | no negative slack (goal +8 ps) | met: worst +9.1 ps (FF); goal met | met: worst +8.4 ps (FF); no goal set | sign-off slack |
| Insertion delay from the port | at most 350 ps | dp_clk 281.6 ps, adp_clk 270.2 ps | dp_clk 303.4 ps, adp_clk 309.1 ps | flow, final reports |
| Skew per fast domain | at most 80 ps | dp_clk 54.8 ps, adp_clk 37.8 ps | dp_clk 73.0 ps, adp_clk 61.0 ps | flow, final reports |
| Clock-pin slew at SS, TT and FF | at most 60 ps | flops 51.1, 41.4 and 39.0 ps, macros 33.0, 24.0 and 19.4 ps | flops 49.0, 40.2 and 36.8 ps, macros 33.3, 24.4 and 19.8 ps | check-clock-pins |
| SLVT share of cells | at most 35% | 1.9% | 1.8% | flow, final reports |
| Outline and starting utilization | 1.5:1, 53% | 1.5:1 (168.48 x 112.32 um), 52.7% at the floorplan, 53.6% final | 1.5:1 (178.2 x 118.8 um), 52.8% at the floorplan, 53.7% final | check-floorplan, final reports |
| Signal and power layers | signals M1-M7, M8-M9 power | 0 router violations | 0 router violations | sign-off routing |
| Scan chains | at most 350 flops, one domain each | 23 chains, at most 330 flops, shift simulation passed | 26 chains, at most 338 flops, shift simulation passed | scan-sim-final |
| Capture pulses | exactly two per window, none in shift | passed on the final netlist | passed on the final netlist | pulse-sim |
| Idle standard-cell power | at most 15% of full load | 5.65% of the sign-off window, 4.95% of full load (22.33 mW) | 5.18% of the sign-off window, 4.40% of full load (26.10 mW) | idle-power, load-power |
| Power, sign-off window (func, TT) | at most 71.5 mW, standard cells 23.2 mW | 52.61 mW, standard cells 19.57 mW | 55.85 mW, standard cells 22.19 mW (no goal set) | sign-off power and goals |
| Static IR drop per rail | at most 2% | worst rail 1.16% | worst rail 1.36% (1.55% with one feed point a bump) | sign-off ir |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks passed with the record compared (commit 54bba12) | **SIGNOFF PASS**, 29 checks passed with the record compared (commit 54bba12; R22's figures recorded at 4180cbf) | sign-off |

The Maribor-HDC Release Notes (section 2) hold every measured figure of
releases 1.1 and 1.2, and give each release's commits, runs and changes;
section 3.7 gives run R19's figures.

## Status

Release 1.2 of `maribor_hdc` was signed off from run R14 and has the
faults that its Release Notes list in section 3.6. The repaired
`maribor_hdc` is signed off from run R19: one `make signoff
SIGNOFF_FLAGS=--record` of commit 71046dc read SIGNOFF PASS with 28 checks
passed and all 11 goals met, every own check passed on that layout, and
runs/signoff.csv holds its figures. That make kept R17's databases to
routing, whose inputs are byte-equal, and ran the ECO, the final stage and
every later step afresh. make signoff with commit ad034fb, which commits
that record, rebuilt no stage and read SIGNOFF PASS with 29 checks
passed, the record check among them. At full load one instance draws 55.79 mW
(make load-power), and with one feed point a bump the worst static drop
is 1.34% (make ir-one-point). make views and make views-selftest
passed on it, and `signoff run --release` read SIGNOFF PASS with 29
checks passed; no release number is given to it yet. make signoff with
commit 30fb3eb, whose Makefile changes only the derivative's ECO rounds,
again rebuilt no stage of `maribor_hdc`, every own check passed, and it
read SIGNOFF PASS with 29 checks passed.

`maribor_hdc16` is signed off from run R22. Run R21 left 2 router
violations at capture macro 1's east edge, VIA45 landings from M5 tracks
over the 100 nm between the macro's M4 obstruction and its outline. The
routing repair stage (commit 54e75dc, `make fix`) reroutes the nets of
each violation that the ECO leaves, with the layer above a violation
against a macro obstructed along that macro edge. R22 kept R21's
databases to the ECO, whose inputs are byte-equal, and ran the repair
(2 nets, 0 violations after six passes, no miss in any mode) and `make
signoff DESIGN=maribor_hdc16 SIGNOFF_FLAGS=--record` at commit 4180cbf:
every own check passed, and it read SIGNOFF PASS with 28 checks passed
and its 19 figures written to runs/signoff.csv. Setup is +33.2 ps at SS
and hold +8.4 ps at FF in every mode. `signoff run --release` at commit c75f1df,
which commits that record, read SIGNOFF PASS with 29 checks passed, the
record compared among them; no release number is given to it yet. make
views and make views-selftest passed on R22's layout, at full load one
instance draws 59.95 mW (make load-power), and with one feed point a
bump the worst static drop is 1.55% (make ir-one-point).

make signoff of `maribor_hdc` at commit 4180cbf ran the repair stage,
which passed its database on unchanged, and the final stage, whose
final.odb and final.v are byte-equal to R19's. Every own check passed,
and it read SIGNOFF PASS with 29 checks passed, the record compared.

The bench compares a pair driven from the model's stimulus stream with
the model's own corrected pair wherever the model's coefficient set gives
it (commit 54bba12). The derivative's run fullscale had compared none,
since its saturated outputs also fit the coefficient set written before
the stream, and now compares 57,995; maribor_hdc's compares 40,350, as
before. make signoff at commit 54bba12 rebuilt no stage of either block,
every own check passed, and it read SIGNOFF PASS with 29 checks passed
for each block, the record compared.

The ECO repairs setup from its second round on by Vt swaps from Tcl,
since OpenROAD's setup repair stops on a segmentation fault on every
rerouted database that it was given (runs R13, R14 and R17). CI passed
its 16 steps in 1,358 s on a clean clone of commit 54bba12; later
commits change records and documents only. No pending row has a reason starting with 'tool:',
so no own check stands in for a sign-off check.

## Open items

- maribor_hdc16's pin table (runs/r22_lef_pins.txt) is written from run
  R22's abstract, the first written for it, so make views compared R22's
  pins with themselves.
- The routing repair obstructs only for a violation against a macro. A
  violation between two nets is rerouted without an obstruction; no such
  case has been run.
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
  before the first coefficient load.
- The macros have typical views only, so their timing, power and IR share
  are estimates. The abstract LEF has no antenna data, and the timing
  models carry no OCV derate.
- The ECO's first reroute try stops on DRT-1231 at a pin that the round
  did not touch: on maribor_hdc at the same pin in every run
  (u_filter.u_lane0.replica[61]/SE), on the derivative at
  u_rls.u_v_a.entry[5][4]/SI in round 1 and u_rls.u_k_a.entry[1][9]/SE in
  round 2 of run R21, each costing one reroute. The routing repair's
  reroute in run R22 ran through in its first try.
- CI's time: 1,358 s, over the aimed 20 minutes.

## Use

The make variable `DESIGN` picks the block and defaults to `maribor_hdc`,
and `make DESIGN=maribor_hdc16 signoff` runs the derivative. Each block
builds in its own folder, build/maribor_hdc or build/maribor_hdc16, which
is not part of the repository. For maribor_hdc16 the Makefile obstructs
M6 and M7 over the capture macros, stops the detailed router at pass 16,
runs up to two ECO rounds (maribor_hdc up to three), and sets its
full-load window.

| Command | What it does |
|---|---|
| `make signoff` | the flow to GDS, the final reports and the own checks, then `signoff run` on signoff/DESIGN.toml |
| `make signoff SIGNOFF_FLAGS=--record` | the same, writing runs/signoff.csv, which later runs are compared against (R19's and R22's are committed) |
| `make place`, `cts`, `grt`, `route`, `eco`, `fix`, `final`, `gds` | the flow up to that stage, rebuilding only stages whose inputs changed |
| `make grt-trial` | a trial global route of the placed database with ideal clocks: congestion, and the worst setup of each clock, the broadcast and the first tree level |
| `make eco ECO_FIRST_ROUND=N` | the ECO from round N on, from round N-1's saved database and extraction |
| `make fix` | the routing repair: the nets of each violation that the ECO's last reroute left are rerouted, with the layer above a violation against a macro obstructed along that macro edge, and every mode is checked; a database without violations passes on unchanged |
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
