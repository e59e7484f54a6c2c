# Maribor-HDC

Maribor-HDC is a harmonic-distortion canceller for one 2.125 GS/s
RF-sampling receiver channel, built as a hard macro in the ASAP7 kit. Two
12-bit ADC samples enter in every dp_clk cycle (1.0625 GHz). The block
subtracts a filtered memory-polynomial basis of orders 2 to 5 from the
delayed input and sends two corrected 13-bit samples east in every cycle,
12 cycles later. A block RLS engine on adp_clk (850 MHz) adapts the
coefficients, and an AHB-Lite responder on hclk (400 MHz) controls it. The
block is one flat level with ten SRAM macros, and its sign-off covers the
modes func, shift and capture at every corner.

The repository builds two blocks from the same RTL, bench and scripts.
`maribor_hdc` has three taps per order (TAPS = 3, 12 basis functions) and
is released as release 1.2. The derivative `maribor_hdc16` has four (TAPS =
4, 16 basis functions, 32 filter multipliers) and has had its first full
pass, which does not pass sign-off.

<img src="runs/r14_layout.png" width="480" alt="Final layout of run R14">

Final layout of `maribor_hdc` from run R14, the release run of release 1.2
(commit 04b7203): standard cells coloured by unit, the four capture and six
covariance macros, and the M8 and M9 straps of each supply. The
derivative's layout from run R15 is runs/r15_layout.png.

## Targets

The specification's targets are compared below with each block's measured
figures. Those of `maribor_hdc` come from run R14, built from commit
04b7203, and those of `maribor_hdc16` from run R15, its first pass, whose
stages ran the flow files of commit 68bb35c on the RTL of commit 9100b32.
Timing is sign-off's, on extracted parasitics with 5% OCV, unless the
source says the flow. The macros have typical views only, so every figure
that rests on their timing or power is an estimate.

| Target | Limit | maribor_hdc (R14, commit 04b7203) | maribor_hdc16 (R15, commit 68bb35c) | Source |
|---|---|---|---|---|
| Cells, first synthesis | about 53,000 | 56,306 | 63,578 | synthesis |
| Corrected samples per dp_clk cycle | at least 2 | 2.0 | 2.0 | bench run workload |
| Latency, ADC port to output | at most 14 cycles, fixed | 12 in every run | 12 in every run | bench, all runs |
| RLS row time | at most 300 adp_clk cycles | 186 | 280 | bench (ROWCYC) |
| Setup, every mode and corner | no negative slack (goal +25 ps in func and capture at SS) | worst +31.5 ps (adp_clk), dp_clk +35.1 ps (func and capture, SS), shift +1,422.0 ps | met: worst +21.9 ps (adp_clk), dp_clk +30.5 ps (func and capture, SS), shift +1,504.4 ps; no goal set | sign-off slack and goals |
| Hold, every mode and corner | no negative slack (goal +8 ps) | worst +9.5 ps (every mode, FF) | **fails**: shift -10.1 ps, capture -12.7 ps (FF, from ports, no ECO); func +0.7 ps | sign-off slack |
| Insertion delay from the port | at most 350 ps | dp_clk 296.8 ps, adp_clk 294.5 ps | dp_clk 274.4 ps, adp_clk 285.1 ps | flow, final reports |
| Skew per fast domain | at most 80 ps | dp_clk 75.8 ps, adp_clk 58.1 ps | dp_clk 47.9 ps, adp_clk 42.3 ps | flow, final reports |
| Clock-pin slew at SS, TT and FF | at most 60 ps | flops 47.9, 40.7 and 38.4 ps, macros 32.9, 24.0 and 19.3 ps | **fails**: flops 95.0, 88.8 and 87.4 ps, macros 33.3, 24.3 and 19.7 ps | check-clock-pins |
| SLVT share of cells | at most 35% | 1.8% | 5.6% | flow, final reports |
| Outline and starting utilization | 1.5:1, 53% | 1.5:1 (168.48 x 112.32 um), 53.5% final | 1.5:1 (178.2 x 118.8 um), 52.8% at the floorplan, 53.5% final | check-floorplan, final reports |
| Signal and power layers | signals M1-M7, M8-M9 power | signals on M2-M6, 0 router violations | **fails**: 73 violations over the capture row | sign-off routing |
| Scan chains | at most 350 flops, one domain each | 23 chains, at most 330 flops, shift simulation passed | 26 chains, at most 338 flops, shift simulation passed | scan-sim-final |
| Capture pulses | exactly two per window, none in shift | passed on the final netlist | passed on the final netlist | pulse-sim |
| Idle standard-cell power | at most 15% of full load | 4.87% of full load (22.37 mW) | 4.47% of full load (26.13 mW), 5.25% of the sign-off window | idle-power, load-power |
| Static IR drop per rail | at most 2% | 1.03% (VDD), 1.16% (VSS) | 0.98% (VDD), 1.36% (VSS) | sign-off ir |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (28 checks, --release 29 checks) | **not signed off**: SIGNOFF FAIL with 22 checks passed and routing, drc, lvs, slack, clocks, electrical and record failed; SIGNOFF OPEN with those seven as pending rows | sign-off |

The Maribor-HDC Release Notes (section 2) hold every measured figure of
releases 1.1 and 1.2, and give each release's commits, runs and changes.

## Status

Release 1.2 of `maribor_hdc` is signed off and released from run R14.
Run R16 rebuilt it with one `make signoff` from a clean checkout of commit
4dce545 at eight threads: every stage's figures equal R14's, every own
check passes, and sign-off reads SIGNOFF PASS with its record check passed
against runs/signoff.csv. Later commits changed route.tcl, eco.tcl and
eco.sh for the derivative only, so a clean rebuild of the final commit
itself has not been run. The two surviving mutants of each block stand in
signoff/pending. No pending row has a reason starting with 'tool:', so no
own check stands in for a sign-off check.

`maribor_hdc16` is not signed off. Its RTL is frozen at commit 9100b32
(63,578 cells at synthesis, core 176.04 x 116.64 um, die 178.2 x 118.8 um),
and its bench, coverage (99.55% of lines, 99.30% of branches) and mutants
(29 of 30, 19 of 20) pass at NB = 16. Its first full pass, run R15, ran
`make signoff DESIGN=maribor_hdc16` to GDS with its detailed router stopped
at pass 16 and no ECO round, to fit the time of the pass. It read SIGNOFF
FAIL; the checks that failed then got rows in signoff/pending with their
figures, and a second `signoff run` of the same layout read SIGNOFF OPEN.
Every own check passed but check-clock-pins.

CI runs both blocks in four lanes and passed its 16 steps in 1,149 s on a
clean clone of commit 1b207e4, whose later commits change documents only.
The derivative's flow lane binds (placement 1,003 s, then its early
sign-off and floorplan check), which leaves 51 s of the 20 minutes: CI's
time is open.

## Open items

The following are open in release 1.2.

- mutant_13 (the adp_clk copy of LAMBDA taking a held value early) and
  mutant_109 (g_dp_pipe kept open after the last valid pair) survive. Only
  the design's inside or its idle power shows them, and the bench may not
  read inside the design.
- Three exponent clamps of the RLS engine (hdc_rls_mac and hdc_rls_recip)
  are not covered and have no exclusion, since no range argument holds for
  them.
- 13 of the 36 scan pairs carry no chain (Maribor-HDC Interface
  Description, section 3). Sizing the ports to the 23 chains is an RTL
  change.
- Release 1.0 keeps within the 2% drop only with each bump feeding 16 um
  of its M9 strap (Maribor-HDC Integration Notes, section 3). Releases 1.1
  and 1.2 may be fed through one point a bump.
- The worst setup path (+31.5 ps, adp_clk) is set by logic depth. More
  margin needs useful skew or an RTL change.
- The specification's power window lies in the first adaptation block,
  after its capture and before the first coefficient load, where the
  capture write path is idle and the filter multiplies by zero
  coefficients. Sign-off's power figures hold for that window only, and
  make load-power gives full load beside them.
- The macros have typical views only, so their timing, power and IR share
  are estimates. The abstract LEF has no antenna data, since the kit has no
  antenna rules, and the timing models carry no OCV derate.
- The bench's run fullscale checks every corrected pair against the
  bench's own filter model (89,989 pairs at NB = 16), but 0 of them against
  the model's full-scale expected file, at both sizes, as the run's log
  reports. The cause has not been traced, and the fix is open.

The following are open in `maribor_hdc16` (Maribor-HDC Implementation Runs,
run R15).

- Routing over the capture row: the crossing nets and the VDD and VSS
  straps leave 73 violations there, and lvs and drc read its shorts and
  bends. The trial global route and the global route stage showed no
  overflow. The floorplan must give those nets room before the next pass.
- No ECO round ran: hold from ports in shift and capture, one clock leaf's
  slew and the scan_clk trunk's slew (484.7 ps at the hclk multiplexer) are
  not repaired, and its setup (+21.9 ps) and functional hold (+0.7 ps) lie
  below maribor_hdc's goals, which its configuration does not set.
- No views have been made, and runs/signoff.csv has no row for it. With one feed point a bump (make ir-one-point) its drop is
  1.46% (VDD) and 1.55% (VSS).
- Survivors 14 and 108 of its mutants are release 1.2's mutant_13 and
  mutant_109.

## Use

The make variable `DESIGN` picks the block and defaults to `maribor_hdc`,
and `make DESIGN=maribor_hdc16 signoff` runs the derivative. Each block
builds in its own folder, build/maribor_hdc or build/maribor_hdc16, which
is not part of the repository. For maribor_hdc16 the Makefile stops the
detailed router at pass 16 and runs no ECO round (run R15), and sets its
full-load window.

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
