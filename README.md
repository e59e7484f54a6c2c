# Maribor-HDC

Maribor-HDC is a harmonic-distortion canceller for one 2.125 GS/s RF-sampling
receiver channel, built as a hard macro in the ASAP7 kit. Two 12-bit ADC
samples enter in every dp_clk cycle (1.0625 GHz). The block forms a
memory-polynomial basis of orders 2 to 5 with three taps each (TAPS = 3, 12
basis functions), subtracts the filtered basis from the delayed input, and
sends two corrected 13-bit samples east in every cycle, 12 cycles later. A block RLS engine on adp_clk (850 MHz)
adapts the 12 coefficients from captured observation rows, and an AHB-Lite
responder on hclk (400 MHz) controls it. The design holds ten SRAM macros and
its sign-off covers the modes func, shift and capture at every corner.

![Placed layout of run R05, cells coloured by unit, macros in grey](runs/r05_place.png)

Placed layout of run R05 (RTL of commit c178980, flow of commit f80db8d).

## Status

The block is **not signed off**. The flow reaches placement and a trial
clock tree; clock tree synthesis, routing, GDS and the whole sign-off run are
not built yet, so every sign-off check that needs the routed layout stands
open in signoff/pending with its reason. What CI checks passes: the lock,
design.json, the twelve testbench runs, the mutant check (28 of 30 and 18 of
20 caught, four survivors listed in signoff/pending), the flow
through placement with its constraint checks in every mode, `signoff run
--early` on the placed database (SIGNOFF PARTIAL with no failing item), the
floorplan and scan-target check and the self-tests of the project's own
checks. The figures below are from commit e674720 and the runs it names.

## Targets

The table below holds the specification's targets against the latest
measured figures. Placement and trial-tree figures are estimates: they use
placement parasitics, only the slow corner, and the macros' typical-only
views.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cells, first synthesis | about 53,000 | 75,084 at TAPS = 4 | R01 (commit 5e9f59c) |
| TAPS decision | count nearest 53,000 | TAPS = 3: 56,714 cells (TAPS = 4: 63,746) | R03, R05; runs/r01_first_synthesis.rst |
| Corrected samples per dp_clk cycle | at least 2 | 2.0 | bench run workload |
| Latency, ADC port to corrected output | at most 14 cycles, fixed | 12 in every run | bench, all runs |
| RLS row time | at most 300 adp_clk cycles | 186 | bench (ROWCYC) |
| Setup, func, slow corner with OCV | no negative slack | dp_clk +44.3 ps, adp_clk +60.9 ps, hclk +458 ps at placement; +24.5 / +31.4 ps after the trial tree | R05 |
| Setup, shift | no negative slack | scan_clk +1,471 ps at placement | R05 |
| Setup, capture | no negative slack | dp_clk +44.3 ps, adp_clk +60.9 ps, scan_clk +4,983 ps at placement | R05 |
| Hold, slow and fast corners | no negative slack | not checked yet | |
| Insertion delay from the port | at most 350 ps | dp_clk 308.8 ps, adp_clk 307.3 ps (trial tree) | R05 |
| Skew per fast domain | at most 80 ps | dp_clk 67.2 ps, adp_clk 26.9 ps (trial tree) | R05 |
| SLVT share of cells | at most 35% | 8.5% (trial tree) | R05 |
| Outline and starting utilization | 1.5:1, 53% | die 168.48 x 112.32 um, 52.2% at placement | R05 |
| Signal and power layers | signals M1-M7, M8-M9 power | flow settings only; not routed | |
| Scan chains | at most 350 flops, one domain each | 23 planned (dp_clk 11, adp_clk 11, hclk 1); not stitched in the flow | R05 |
| Idle power | at most 15% of full load | not measured | |
| Static IR drop per rail | at most 2% | not analysed | |
| Sign-off | SIGNOFF PASS | not reached | signoff/pending |

Where the sign-off command can't serve a check, the item would stand in a
pending row whose reason starts with 'tool:'; there is none so far.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; top level `maribor_hdc` |
| tb/ | Self-checking testbench, behavioural macro models, open bench items (tb/pending) |
| model/ | Bit-exact Python reference model of the data path, observation and RLS engine |
| tests/ | Test vectors in tests/cases/, written by tests/gen_cases.py from the model |
| constraints/ | SDC per mode (func, shift, capture) |
| flow/ | ORFS synthesis settings and the project's own Tcl stages |
| scripts/ | The project's own checks (constraints, floorplan and scan targets) |
| signoff/ | Sign-off configuration, the specification's locked limits, open items |
| doc/ | Specification, interface, design review findings |
| runs/ | Run table, run records, layout picture and report excerpts |

## Tools

The project needs the tools of the machine image: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout and Python 3. CI installs pytest from PyPI
when it is missing; nothing else is fetched.

## Use

| Command | What it does |
|---|---|
| `make ci-bench` | `signoff run --only lock,design,bench`: the testbench on the RTL |
| `make ci-mutants` | the mutant check of the testbench |
| `make place` | synthesis, floorplan, scan swap and placement, with the constraint checks in every mode |
| `make cts-trial` | the trial clock tree on the placed design |
| `make ci-early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan targets on the placed design |
| `make check-faults` | shows that each of the project's own checks fails on a bad input |
| `python3 -m pytest tests/test_model_review.py` | the model's review cases (R13, R14) |
| `bash scripts/check_vectors.sh` | the committed vectors equal the model's |
| `bash .ci/run` | everything above, as CI runs it |

Results go to build/, which is not part of the repository.
