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

The block is **not signed off**. The flow runs from synthesis through scan
stitching, the clock tree, global routing and detailed routing (run R06);
GDS, the hand-off views and the whole sign-off run are not built yet, so
every sign-off check that needs them stands open in signoff/pending with its
reason. R06's routed layout still misses dp_clk skew (92.1 ps against 80 ps)
and shift-mode hold (-26.6 ps on 20 endpoints), and the router leaves 5 M4
spacing violations at the abutting covariance macros. What CI checks passes:
the lock, design.json, the twelve testbench runs, the mutant check (28 of 30
and 18 of 20 caught, four survivors listed in signoff/pending), the model's
review cases, the flow through placement with its constraint checks in every
mode, `signoff run --early` on the placed database (SIGNOFF PARTIAL with no
failing item), the floorplan and scan-target check and the self-tests of the
project's own checks. The figures below are from commit aa8e2db and the runs
it names.

## Targets

The table below holds the specification's targets against the latest
measured figures. Every timing figure is the flow's own, not sign-off's, and rests on the
macros' typical-only views, so it is an estimate; placement figures also use
placement parasitics.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cells, first synthesis | about 53,000 | 75,084 at TAPS = 4 | R01 (commit 5e9f59c) |
| TAPS decision | count nearest 53,000 | TAPS = 3: 56,714 cells (TAPS = 4: 63,746) | R03, R05; runs/r01_first_synthesis.rst |
| Corrected samples per dp_clk cycle | at least 2 | 2.0 | bench run workload |
| Latency, ADC port to corrected output | at most 14 cycles, fixed | 12 in every run | bench, all runs |
| RLS row time | at most 300 adp_clk cycles | 186 | bench (ROWCYC) |
| Setup, func, slow corner with OCV | no negative slack | dp_clk +49.2 ps, adp_clk +20.0 ps, hclk +371 ps routed and extracted (flow's timing) | R06 |
| Setup, shift | no negative slack | scan_clk +1,471 ps at placement | R05 |
| Setup, capture | no negative slack | dp_clk +44.3 ps, adp_clk +60.9 ps, scan_clk +4,983 ps at placement | R05 |
| Hold, fast corner | no negative slack | func: dp_clk +5.7 ps, adp_clk +8.2 ps, hclk +11.0 ps routed; shift: -26.6 ps on 20 endpoints (miss) | R06 |
| Insertion delay from the port | at most 350 ps | dp_clk 306.5 ps, adp_clk 306.2 ps routed | R06 |
| Skew per fast domain | at most 80 ps | dp_clk 92.1 ps (miss), adp_clk 42.2 ps routed | R06 |
| SLVT share of cells | at most 35% | 8.8% after the clock tree | R06 |
| Outline and starting utilization | 1.5:1, 53% | die 168.48 x 112.32 um, 52.2% at placement | R05 |
| Signal and power layers | signals M1-M7, M8-M9 power | signals routed on M2-M7; 5 router violations open | R06 |
| Scan chains | at most 350 flops, one domain each | 23 stitched (dp_clk 11, adp_clk 11, hclk 1), at most 330 flops; shift simulation passed on the global-routed database | R06 |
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
