# Maribor-HDC

Maribor-HDC is a harmonic-distortion canceller for one 2.125 GS/s RF-sampling
receiver channel, built as a hard macro in the ASAP7 kit. Two 12-bit ADC
samples enter in every dp_clk cycle (1.0625 GHz). The block forms a
memory-polynomial basis of orders 2 to 5 with three taps each (TAPS = 3, 12
basis functions), subtracts the filtered basis from the delayed input, and
sends two corrected 13-bit samples east in every cycle, 12 cycles later. A
block RLS engine on adp_clk (850 MHz) adapts the 12 coefficients from
captured observation rows, and an AHB-Lite responder on hclk (400 MHz)
controls it. The design holds ten SRAM macros and its sign-off covers the
modes func, shift and capture at every corner.

![Final layout of run R11: cells by unit, the ten macros and the M8 and M9 supply straps](runs/r11_layout.png)

Final layout of run R11 (flow of commit 5d1aaed): standard cells coloured by
unit, the four capture and six covariance macros, and the M8 and M9 straps
of each supply.

## Targets

The table below holds the specification's targets against the figures of
run R11, the release run (flow of commit 5d1aaed, sign-off and own checks
on commit e55ca15). Timing is sign-off's, on
extracted parasitics with 5% OCV, unless the source says the flow. The
macros have typical views only, so every figure that rests on their timing
or power is an estimate.

| Target | Limit | Measured in R11 | Source |
|---|---|---|---|
| Cells, first synthesis | about 53,000 | 56,407 at TAPS = 3 | synthesis |
| Corrected samples per dp_clk cycle | at least 2 | 2.0 | bench run workload |
| Latency, ADC port to corrected output | at most 14 cycles, fixed | 12 in every run | bench, all runs |
| RLS row time | at most 300 adp_clk cycles | 186 | bench (ROWCYC) |
| Setup, every mode at SS, TT and FF | no negative slack | worst +35.0 ps (func and capture, SS); shift +1,419.2 ps | sign-off slack |
| Hold, every mode at SS, TT and FF | no negative slack | worst +8.6 ps (every mode, FF) | sign-off slack |
| Insertion delay from the port | at most 350 ps | dp_clk 296.8 ps, adp_clk 297.4 ps | flow, final reports |
| Skew per fast domain | at most 80 ps | dp_clk 64.0 ps, adp_clk 25.8 ps | flow, final reports |
| Clock-pin slew | at most 60 ps | 29.4 ps | sign-off clocks |
| Signal slew | at most 320 ps | passed at every corner; flow reads 286.7 ps (SS), 264.7 ps (TT), 277.7 ps (FF) | sign-off electrical, ECO check |
| SLVT share of cells | at most 35% | 8.8% | flow, final reports |
| Die area | at most 18,924 um^2 | 18,923.7 um^2 (168.48 x 112.32 um) | sign-off goals |
| Outline and starting utilization | 1.5:1, 53% | 1.5:1, 52.0% at placement, 54.4% final | check-floorplan, final reports |
| Signal and power layers | signals M1-M7, M8-M9 power | signals on M2-M6, 0 router violations | sign-off routing |
| DRC and LVS | clean | 0 violations; LVS passed (metal traced to the cells' pins, the kit has no device deck) | sign-off drc, lvs |
| Scan chains | at most 350 flops, one domain each | 23 chains, at most 330 flops; shift simulation passed on the final netlist | scan-sim-final |
| Capture pulses | exactly two per window, none in shift | passed on the final netlist | pulse-sim |
| Control outputs after reset | none unknown | passed, four-state | reset-sim |
| scan_en fall against the controllers' wait | within the wait | margins 15.2 ns (dp_clk), 19.2 ns (adp_clk) | check-scan-en |
| Idle standard-cell power | at most 15% of full load | 9.70% (2.645 against 27.266 mW) | idle-power |
| Static IR drop per rail | at most 2% | 1.44% (VDD), 1.84% (VSS) with the bump pads of the interface description | sign-off ir |
| Line and branch coverage | at least 90% | 99.70%, 99.47% | sign-off coverage, in CI |
| Mutants caught | at least 85% (70% in control logic) | 96.7% (95.0% in control logic); mutant_13 and mutant_108 survive, listed | sign-off mutants, in CI |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | release run R11 |

The worst paths of each mode and corner, the ECO's check tables, the own
checks' summaries and the sign-off verdict are in runs/r11_excerpts.txt,
and the run record is runs/r10_closure.rst, with the tables that set the
flow's timing beside sign-off's on the same layout.

## Status

The block is **signed off**: `signoff run` reads SIGNOFF PASS on the layout
of release run R11, with 28 checks passed and frozen, antenna (the kit has
no antenna rules), rebuilt, levels, faults and record not applicable, and
every own check passes on the same layout. Two mutants survive the bench
(mutant_13 and mutant_108); the mutant score is above its bar, and both
stand in signoff/pending with the reason no port or macro access shows
them. No item needs a pending row whose reason starts with 'tool:', so no
own check stands in for a sign-off check.

The RTL is frozen at commit 770e5cd (declared in the specification, section
14), and the outline at 168.48 x 112.32 um. A later RTL change needs a
reason from a report, a review finding or a failing test. The design is one
flat level, so sign-off's timing is flat timing of the whole block, and no
timing is split between levels.

## Release 1.0

Release 1.0 is built from commit e55ca15, whose flow, bench and
constraints run R11 ran. The commits after it change only this README, the
run records, the integration notes, the design review findings and the
final report's cell count, which now leaves the filler cells out (its
figures above come from that script on R11's database).

Run R11 started as a fresh checkout, ran synthesis to routing (run R10 of
the same checkout), then the ECO, fill and GDS of commit 5d1aaed. `make
views` ran on commit 9cccff2, whose view scripts equal e55ca15's. On commit
e55ca15 it ran `make signoff SIGNOFF_FLAGS=--record` (every own check and
`signoff run`, whose figures are in runs/signoff.csv), `make
views-selftest`, and `signoff run --release`, which read SIGNOFF PASS with
29 checks passed.

Closed in this release:

- Signal slew: the ECO keeps the routed wires, repairs on the extraction it
  is given and checks every mode at SS, TT and FF on its own extraction;
  sign-off's electrical check passes.
- The ECO routes only what it touched, reroutes clock nets that detour,
  and repairs hold in capture mode; the flow's slack matches sign-off's
  within 0.1 ps at SS and FF.
- Worst setup went from +19.9 to +35.0 ps and worst hold from +0.4 to
  +8.6 ps.
- mutant_24 and mutant_109 are killed by the macro access counts; coverage
  is 99.70% of lines and 99.47% of branches.
- The reset sweep covers every reset, alone and together, across every
  cycle of each transfer between clocks (`make reset-sweep`).
- The hand-off views are built and checked against the routed block,
  including early timing models for hold at the top, and the integration
  notes give the SoC team what it must provide.
- CI runs in two lanes within 20 minutes: 10 of 10 steps passed in 14.2
  minutes on a clean clone of commit 44cdb56.

## Open items

The following are known and not changed in this release.

- mutant_13 and mutant_108 survive: the adp_clk copy of LAMBDA taking a
  held value early, and g_dp_pipe kept open after the last valid pair.
  Only the design's inside or its idle power shows them, and the bench may
  not read inside the design.
- Three exponent clamps of the RLS engine (hdc_rls_mac and hdc_rls_recip)
  are not covered and have no exclusion, since no range argument holds for
  them.
- 13 of the 36 scan pairs carry no chain (Maribor-HDC Interface
  Description, section 3). Sizing the ports to the 23 chains is an RTL
  change.
- The 2% drop rests on each bump feeding 16 um of its M9 strap (Maribor-HDC
  Integration Notes, section 3); with one point a bump it read 2.13%.
- The read clock of capture macro 0 switches in 72.3 ps at TT. Sign-off
  judges macro pins against their Liberty limits, which it meets, and holds
  only the flops' clock pins to 60 ps.
- Setup is limited by logic depth and by 35 to 47 ps of clock skew against
  the two worst paths (run record, section 5). More margin needs useful
  skew or an RTL change.
- The macros have typical views only, so their timing, power and IR share
  are estimates. The abstract LEF has no antenna data, since the kit has no
  antenna rules, and the timing models carry no OCV derate.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; top level `maribor_hdc` |
| tb/ | Self-checking testbench, its reset sweep, behavioural macro models with access counts, netlist simulations (tb/netlist) |
| model/ | Bit-exact Python reference model of the data path, observation and RLS engine |
| tests/ | Test vectors in tests/cases/, written by tests/gen_cases.py from the model |
| constraints/ | SDC per mode (func, shift, capture) |
| flow/ | ORFS synthesis settings, the project's own Tcl stages, the ECO rounds and Makefile fragments |
| scripts/ | The project's own checks and pictures |
| signoff/ | Sign-off configuration, the specification's locked limits, open items |
| doc/ | Specification, interface description, integration notes, design review findings |
| runs/ | Run table, run records, layout pictures, report excerpts, sign-off record |

## Tools

The project needs the tools of the machine image: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout with its Python module ($PYTHON_EXE) and
Python 3. CI installs pytest from PyPI when it is missing; nothing else is
fetched.

## Use

| Command | What it does |
|---|---|
| `make signoff` | the whole flow from synthesis to GDS, the final reports, the project's own checks on the final layout, then `signoff run signoff/maribor_hdc.toml` |
| `make place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | the flow up to that stage; a stage is rebuilt only when its inputs' content changed |
| `make views` | GDS, abstract LEF, late and early Liberty at the slow and fast corners, netlists with and without supplies, SPEF and SDC per mode in build/maribor_hdc/views, each checked against the routed block |
| `make views-selftest` | each views check rejects a broken input |
| `make reset-sweep` | every reset, alone and together, across every cycle of each transfer between clocks (84 runs, 9,108 cases); `reset-sweep-selftest` shows it failing on a wrong expectation |
| `make scan-sim-final` | shift simulation through every scan chain of the final netlist |
| `make pulse-sim`, `reset-sim` | netlist simulations: two capture pulses per window and none in shift; no unknown control output after reset |
| `make check-scan-en` | scan_en's fall to every scan enable against the controllers' wait |
| `make idle-power` | idle against sustained standard-cell power on the final netlist |
| `make final-reports` | clock tree, cell and functional timing figures of the final database |
| `make layout-picture` | the picture above, from the final database |
| `make ci-bench`, `ci-coverage`, `ci-mutants`, `ci-early` | sign-off's bench, coverage and mutant checks, and `--early` on the placed database |
| `make check-floorplan`, `check-faults` | floorplan and scan targets, and the own checks' self-tests |
| `make pulse-sim-selftest`, `reset-sim-selftest`, `check-scan-en-selftest`, `idle-power-selftest` | each own check on the final layout rejects a bad input |
| `bash .ci/run` | the CI steps in two lanes side by side: vectors, model cases, bench, coverage and mutants; the flow through placement, early sign-off, floorplan checks and self-tests |

CI runs a stride of the reset sweep inside the bench's four reset runs; the
whole sweep runs only from `make reset-sweep`. Results go to build/, which
is not part of the repository. `make signoff SIGNOFF_FLAGS=--record` also
writes runs/signoff.csv, the figures that sign-off's record check compares
later runs against; the committed file holds run R11's.
