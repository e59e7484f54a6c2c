.. ============================================================================
.. release_notes.rst : releases of the maribor_hdc block
.. ============================================================================

=========================
Maribor-HDC Release Notes
=========================

1 Design
========

Maribor-HDC is a harmonic-distortion canceller for one 2.125 GS/s
RF-sampling receiver channel, built as a hard macro in the ASAP7 kit. Every
release so far is of the block ``maribor_hdc``. Two 12-bit ADC samples enter
in every dp_clk cycle (1.0625 GHz). The block forms a memory-polynomial
basis of orders 2 to 5 with three taps each (TAPS = 3, 12 basis functions),
subtracts the filtered basis from the delayed input, and sends two
corrected 13-bit samples east in every cycle, 12 cycles later. A block RLS
engine on adp_clk (850 MHz) adapts the 12 coefficients from captured
observation rows, and an AHB-Lite responder on hclk (400 MHz) controls it.
The design holds ten SRAM macros and its sign-off covers the modes func,
shift and capture at every corner. The derivative ``maribor_hdc16`` (TAPS =
4) has no release yet; it is signed off from run R22 of the Maribor-HDC
Implementation Runs.

The RTL of release 1.0 was frozen at commit 770e5cd. Release 1.1 changes it
once, at commit c18d734, for power (Maribor-HDC Block Specification,
section 14), and release 1.2 keeps release 1.1's RTL and bench. Every
release keeps release 1.0's outline, pins and pin order. The design is one
flat level, so sign-off's timing is flat timing of the whole block.

The releases are listed below. Each is signed off, and its run is
described in the Maribor-HDC Implementation Runs, which also lists each
run's excerpts and layout picture. The layout pictures of releases 1.2, 1.1
and 1.0 are those of runs R14, R13 and R11.

.. list-table::
   :header-rows: 1
   :widths: 10 12 16 14 48

   * - Release
     - Release run
     - Built from commit
     - RTL commit
     - Run record
   * - 1.2
     - R14
     - 04b7203
     - c18d734
     - R14 Release Run of Release 1.2
   * - 1.1
     - R13
     - 5333118
     - c18d734
     - R12 Power Recovery and Release 1.1, R13 Release Run of Release 1.1
   * - 1.0
     - R11
     - e55ca15
     - 770e5cd
     - R10 ECO Closure and Release 1.0

2 Targets and Measured Results
==============================

The table below holds the specification's targets against the figures of
run R13, the release 1.1 run (section 4.1 gives its commits), and of run
R14, the release 1.2 run (commit 04b7203). Release 1.0's figures (run R11)
are in the record R10 ECO Closure and Release 1.0 and in run R11's
excerpts. Timing is sign-off's, on extracted parasitics with 5% OCV, unless
the source says the flow. The macros have typical views only, so every
figure that rests on their timing or power is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 16 16 24 28 16

   * - Target
     - Limit
     - Measured in R13 (release 1.1)
     - Measured in R14 (release 1.2)
     - Source
   * - Cells, first synthesis
     - about 53,000
     - 56,306
     - 56,306
     - synthesis
   * - Corrected samples per dp_clk cycle
     - at least 2
     - 2.0
     - 2.0
     - bench run workload
   * - Latency, ADC port to corrected output
     - at most 14 cycles, fixed
     - 12 in every run
     - 12 in every run
     - bench, all runs
   * - RLS row time
     - at most 300 adp_clk cycles
     - 186
     - 186
     - bench (ROWCYC)
   * - Setup, every mode at SS, TT and FF
     - no negative slack
     - worst +11.1 ps (func and capture, SS), shift +1,421.9 ps
     - worst +31.5 ps (func and capture, SS), shift +1,422.0 ps
     - sign-off slack
   * - Setup goal of release 1.2, func and capture at SS
     - at least +25 ps
     - +11.1 ps
     - +31.5 ps (adp_clk), dp_clk +35.1 ps
     - sign-off goals
   * - Hold, every mode at SS, TT and FF
     - no negative slack, goal at least +8 ps
     - worst +9.4 ps (capture, FF), func and shift +9.9 ps (FF)
     - worst +9.5 ps (every mode, FF)
     - sign-off slack and goals
   * - Insertion delay from the port
     - at most 350 ps
     - dp_clk 287.9 ps, adp_clk 267.7 ps
     - dp_clk 296.8 ps, adp_clk 294.5 ps
     - flow, final reports
   * - Skew per fast domain
     - at most 80 ps
     - dp_clk 66.5 ps, adp_clk 39.1 ps
     - dp_clk 75.8 ps, adp_clk 58.1 ps
     - flow, final reports
   * - Clock-pin slew, flops
     - at most 60 ps
     - passed, flow reads 36.2 ps (TT)
     - passed, 47.9, 40.7 and 38.4 ps at SS, TT and FF
     - sign-off clocks, check-clock-pins
   * - Clock-pin slew, macros, every corner
     - at most 60 ps
     - 146.9, 106.2 and 102.1 ps at SS, TT and FF (not judged then)
     - 32.9, 24.0 and 19.3 ps at SS, TT and FF
     - check-clock-pins
   * - Signal slew
     - at most 320 ps
     - passed at every corner, flow reads 286.0 ps (SS), 267.4 ps (TT),
       267.4 ps (FF)
     - passed at every corner, flow reads 280.7 ps (SS), 264.4 ps (TT),
       269.5 ps (FF)
     - sign-off electrical, ECO check
   * - SLVT share of cells
     - at most 35%
     - 1.5%
     - 1.8%
     - flow, final reports
   * - Die area
     - at most 18,924 um^2
     - 18,923.7 um^2
     - 18,923.7 um^2 (168.48 x 112.32 um)
     - sign-off goals
   * - Outline and starting utilization
     - 1.5:1, 53%
     - 1.5:1, 53.6% final
     - 1.5:1, 53.5% final
     - check-floorplan, final reports
   * - Signal and power layers
     - signals M1-M7, M8-M9 power
     - signals on M2-M6, 0 router violations
     - signals on M2-M6, 0 router violations
     - sign-off routing
   * - DRC and LVS
     - clean
     - 0 violations, LVS passed
     - 0 violations, LVS passed (metal traced to the cells' pins, since the
       kit has no device deck)
     - sign-off drc, lvs
   * - Scan chains
     - at most 350 flops, one domain each
     - 23 chains, at most 330 flops, shift simulation passed on the final
       netlist
     - 23 chains, at most 330 flops, shift simulation passed on the final
       netlist
     - scan-sim-final
   * - Capture pulses
     - exactly two per window, none in shift
     - passed on the final netlist, 17 root gates
     - passed on the final netlist
     - pulse-sim
   * - Control outputs after reset
     - none unknown
     - passed, four-state
     - passed, four-state
     - reset-sim
   * - scan_en fall against the controllers' wait
     - within the wait
     - margins 15.3 ns (dp_clk), 19.0 ns (adp_clk)
     - margins 15.3 ns (dp_clk), 19.1 ns (adp_clk)
     - check-scan-en
   * - Idle standard-cell power
     - at most 15% of full load
     - 5.55% of the sign-off window, 4.87% of full load
     - 5.55% of the sign-off window (1.090 against 19.650 mW), 4.87% of full
       load (22.37 mW)
     - idle-power, load-power
   * - Static IR drop per rail
     - at most 2%
     - 1.03% (VDD), 1.16% (VSS) with the bump pads of the interface
       description, 1.33% and 1.34% with one feed point a bump
     - 1.03% (VDD), 1.16% (VSS) with the same pads, 1.33% and 1.34% with one
       feed point a bump
     - sign-off ir
   * - Line and branch coverage
     - at least 90%
     - 99.70%, 99.48%
     - passed (RTL and bench of release 1.1)
     - sign-off coverage, in CI
   * - Mutants caught
     - at least 85% (70% in control logic)
     - 96.7% (95.0% in control logic), mutant_13 and mutant_109 survive,
       listed
     - passed, mutant_13 and mutant_109 survive, listed
     - sign-off mutants, in CI
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS (make signoff, 28 checks, and --release, 29 checks)
     - SIGNOFF PASS (make signoff, 28 checks, and --release, 29 checks)
     - release runs R13 and R14
   * - Total power (func, TT, sign-off window)
     - at most 71.5 mW, release 1.2 at most 1.1's + 1 mW
     - 52.68 mW
     - 52.70 mW
     - sign-off power and goals
   * - Standard-cell power (sign-off window)
     - at most 23.2 mW, release 1.2 at most 1.1's + 1 mW
     - 19.64 mW
     - 19.65 mW
     - sign-off power and goals
   * - Power at full load, one instance
     - given to the SoC
     - 55.82 mW (22.36 mW of standard cells)
     - 55.84 mW (22.37 mW of standard cells), 446.7 mW for eight
     - load-power
   * - Pins against release 1.0's abstract
     - equal
     - equal: 217 signal pins and 2 supply pins, shapes and edge order as in
       R11's table (scripts/lef_pins)
     - equal: 217 signal pins and 2 supply pins, shapes and edge order as in
       R11's table (scripts/lef_pins)
     - make views

3 Release 1.2
=============

Release 1.2 keeps release 1.1's RTL, bench, outline, pins and pin order,
and changes how the flow builds and repairs the block. Its release run is
R14, recorded in R14 Release Run of Release 1.2.

3.1 Build and Release Run
-------------------------

Release 1.2 is built from commit 04b7203. The commits after it up to
6d601dc change only the README, the run records and runs/signoff.csv, the
integration notes and the design review findings.

Run R14 is one ``make signoff SIGNOFF_FLAGS=--record`` with commit 04b7203
at eight threads, followed by ``signoff run --release``, ``make views``,
``make views-selftest`` and ``make ir-one-point`` in the same checkout, and
no ECO round was resumed. That checkout had first run commit c946ce4, whose
second ECO round stopped on a segmentation fault in OpenROAD's setup repair
(rsz::BufferMove and grt::GlobalRouter::getPinGridPositions, R14 Release
Run of Release 1.2, section 4.1). After the checkout moved to commit
04b7203, make kept the databases to routing that c946ce4 had built, because
their inputs are byte-equal in the two commits, and ran the ECO from its
first round and every later stage afresh. A fresh checkout of 04b7203 built
at eight threads to global routing gave byte-equal databases. Its detailed
routing was not rerun. The ECO took two rounds, the second repairing hold
only, and left 0 router violations and no miss.

3.2 Changes Against Release 1.1
-------------------------------

Release 1.2 changes the flow as follows.

- Shift mode cuts the hold check from the registers to the D input of every
  scan flop. With scan_en high an SDFH flop loads SI, but the kit's Liberty
  times hold on D regardless of SE. In release 1.1 the shift repair put a
  35 ps hold buffer on the functional path into u_basis.u_lane0.p2[0],
  which cost dp_clk 20 ps of setup. make check-shift-d proves the cut for
  each of its 7,256 pins from the Liberty's next-state function and the
  constant on SE, and runs in make signoff and, with its self-test, in CI.
- Every shift and capture hold repair is followed by a functional session
  that times each added cell at SS and takes out any on a functional path
  under the setup margin, or any shift cell on a D input. Its table is
  written beside the repair's reports. R13's 145 test-mode cells are
  tabled in runs/r13_test_hold_cells.txt by scripts/test_hold_cells.tcl.
- The ECO repairs setup to 35 ps and hold to 10 ps while keeping 30 ps of
  setup, and asks for another round below the goals of 25 ps of setup and
  8 ps of hold, which the project's sign-off configuration holds. From the
  second round on, a session repairs only the kinds of miss that the round
  before left in its mode.
- Every macro clock pin, the capture buffers' wclk included, gets a BUFx8
  of its own when the tree is built, and the ECO sizes up or splits any
  still over 60 ps. Release 1.1's macro pins read up to 146.9 ps at SS,
  release 1.2's 32.9 ps.
- make final-reports gives the worst paths of each clock by mode and corner
  and the clock-pin slew at SS, TT and FF, one mode and corner a session.
  make check-clock-pins holds every flop and macro clock pin to 60 ps at
  each corner as an own check of make signoff.
- make load-power measures full-load power over one whole adaptation
  period of the bench's converge run, by class and unit. The Maribor-HDC
  Integration Notes (section 7) give it beside the sign-off window's
  figures.

3.3 Power
---------

The power of runs R13 and R14 is given below, in the sign-off window and
at full load.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Power (mW)
     - R13, sign-off window
     - R13, full load
     - R14, sign-off window
     - R14, full load
   * - Total
     - 52.68
     - 55.82
     - 52.70
     - 55.84
   * - Standard cells
     - 19.64
     - 22.36
     - 19.65
     - 22.37
   * - Clock network
     - 3.62
     - 3.56
     - 3.63
     - 3.57
   * - Flops
     - 9.16
     - 9.52
     - 9.16
     - 9.52
   * - Other cells
     - 6.86
     - 9.28
     - 6.86
     - 9.28
   * - Macros, Liberty and arrays (estimate)
     - 33.04
     - 33.46
     - 33.04
     - 33.46

The sign-off window is sign-off's power check (func, TT, 20 us to 30 us of
the workload run). Full load is make load-power's (102.2 us to 135.0 us of
the converge run). Eight instances draw 446.7 mW at full load.

3.4 Sign-Off
------------

Release 1.2 is signed off. ``make signoff SIGNOFF_FLAGS=--record`` on the
layout of run R14 reads SIGNOFF PASS with 28 checks passed. Frozen, antenna
(the kit has no antenna rules), rebuilt, levels, faults and record (written,
not compared) are not applicable. Its goals check holds the setup goal of
release 1.2 (+31.5 ps against +25 ps at SS in func and capture) and the hold
goal (+9.5 ps against +8 ps at FF), and every own check passes on the same
layout, check-clock-pins and check-shift-d among them. ``signoff run
--release`` on the same layout reads SIGNOFF PASS with 29 checks passed,
the record check among them, and ``make views`` and ``make views-selftest``
pass. Release 1.2 is released from run R14.

Run R14's excerpts hold the worst setup path of each clock in func and
capture at SS and the worst hold path of each clock in every mode at FF,
with cells, arrival and required times, beside the ECO's guard and check
tables, the own checks' summaries and the sign-off verdicts.

3.5 Known Limits
----------------

The following are known in release 1.2, beside the open items of section 6.

- OpenROAD's setup repair stops on segmentation faults in a second ECO
  round (runs R13 and R14). The flow repairs only the kinds of miss left,
  so a later round that needs setup repair may stop the same way.
- The own clock-pin drivers and the padding ahead of them raised skew to
  75.8 ps (dp_clk) and 58.1 ps (adp_clk), against 80 ps, and insertion to
  296.8 and 294.5 ps, against 350 ps.
- The stage guards took out one shift cell at the tree and one at global
  routing that reached a D input on a path that the cut leaves timed. The
  cut covers paths from registers only, and the ports keep their hold
  check. The next stage's shift repair put such a cell back, and the final
  shift hold is met. Which startpoint those paths had was not traced.
- check-clock-pins times clock pins in func mode and judges no pin inside
  the clock tree.
- The ECO's repairs make nets that carry no extracted parasitics in their
  session (EST-0027). A flop moved behind round 1's clock split buffer read
  hold +1.0 ps after the reroute, and round 2 repaired it.
- CI passed 10 of 10 steps in 13.6 minutes on a clean clone of commit
  16dfff3 on an otherwise idle machine, the shift D proof and its self-test
  on the placed database among them, and in 14.4 minutes on commit 07f98c4
  while R14's detailed routing ran beside it.

Two items were closed in release 1.2. The macro clock pins switch within
60 ps at every corner (release 1.0 read 72.3 ps at TT at capture macro 0,
release 1.1 up to 146.9 ps at SS), and the shift repair no longer delays
functional paths.

3.6 Faults Found after Release
------------------------------

Three faults of release 1.2 were found after its release. The repository
mends them, and the mended block has not been released.

- The RLS engine stops adapting for good once Q loses positive
  definiteness. A row whose denominator is not positive changes nothing but
  lambda^n, and so does every later row, while STATUS, ROWCYC and CAPSTAT
  read normal. Random full-scale input at LAMBDA 0x8000, and full-scale
  square waves at LAMBDA from 0xC000 to 0xF400, give such rows. A CMD.INIT
  write restores adaptation. In the mended design such a row ends with the
  start values of INIT (Maribor-HDC Block Specification, section 6.10).
- A COEF write taken in the second half of a send is left out of that send
  while a later write can go with it, so dp can load a set out of bus
  order. At NB = 12 the half is shorter than the spacing of two writes at
  the rated clocks, so release 1.2 shows no such set. The mended design
  sends every write taken during a send with it (section 6.8).
- Capture-mode hold from the hclk flops into the fast domain that captures
  on scan_clk was timed in no mode, because the capture constraints set
  both test_occ pins high, which no pattern does. Sign-off now times the
  dp_clk pattern as mode capture and the adp_clk pattern as mode
  capture_adp. Before repair, the tree of run R17 read -76.0 ps (capture,
  u_regs.adp_req to u_link_adp.u_req_sync.stage1) and -49.7 ps
  (capture_adp, u_regs.dp_req to u_link_dp.u_req_sync.stage1), so release
  1.2's at-speed patterns can fail on good dies unless ATPG masks the
  capturing flops of u_link_adp and u_link_dp.

3.7 Repaired Block, Run R19
---------------------------

The repaired ``maribor_hdc`` (RTL of commit cc61604, flow of commit
71046dc) is signed off from run R19 and not released. Run R19 is one
``make signoff SIGNOFF_FLAGS=--record`` at eight threads: make kept the
databases to routing of run R17, whose inputs are byte-equal, and ran the
ECO from its first round, the final stage, the GDS, the final reports,
every own check and ``signoff run``. From its second round on the ECO
repairs setup by Vt swaps, since OpenROAD's setup repair stops on a
segmentation fault on a rerouted database (R19 maribor_hdc with the
Repairs, Signed Off, section 2). Its figures against release 1.2's:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - R19 (repaired block)
     - R14 (release 1.2)
   * - Sign-off
     - SIGNOFF PASS, 28 checks passed, 11 of 11 goals (with --record);
       29 with the record compared
     - SIGNOFF PASS, 28 checks passed (with --record)
   * - Setup at SS, func, capture and capture_adp
     - +35.1 ps (adp_clk), dp_clk +35.7 ps
     - +31.5 ps (adp_clk), dp_clk +35.1 ps (func and capture)
   * - Hold at FF, every mode
     - +9.1 ps
     - +9.5 ps
   * - Timed endpoints, exceptions, excepted endpoints
     - 60,100, 51, 8,687 (four modes)
     - 45,069, 45, 8,359 (three modes)
   * - Cells, utilization, SLVT share
     - 58,127, 53.6%, 1.9%
     - 57,682, 53.5%, 1.8%
   * - Insertion, skew
     - dp_clk 281.6 and 54.8 ps, adp_clk 270.2 and 37.8 ps
     - dp_clk 296.8 and 75.8 ps, adp_clk 294.5 and 58.1 ps
   * - Clock pins at SS, TT and FF
     - flops 51.1, 41.4 and 39.0 ps, macros 33.0, 24.0 and 19.4 ps
     - flops 47.9, 40.7 and 38.4 ps, macros 32.9, 24.0 and 19.3 ps
   * - Power in the sign-off window, standard cells
     - 52.61 mW, 19.57 mW
     - 52.70 mW, 19.65 mW
   * - Power at full load, one instance
     - 55.79 mW (22.33 mW of standard cells), 446.3 mW for eight
     - 55.84 mW (22.37 mW of standard cells), 446.7 mW for eight
   * - Idle standard-cell power
     - 5.65% of the sign-off window, 4.95% of full load
     - 5.55% of the sign-off window, 4.87% of full load
   * - Worst static drop
     - 1.16% (VSS), 0.90% (VDD); 1.34% and 1.33% with one feed point a bump
     - 1.16% (VSS), 1.03% (VDD); 1.34% and 1.33% with one feed point a bump
   * - Router violations, drc, lvs
     - 0, passed, passed
     - 0, passed, passed
   * - Scan chains
     - 23 chains, at most 330 flops, 430 shift cycles
     - 23 chains, at most 330 flops

runs/signoff.csv holds R19's figures. Full-load power is make
load-power's and the drop with one feed point a bump make ir-one-point's,
both on R19's layout. make views and make views-selftest passed on R19.
``signoff run --release`` on R19 read SIGNOFF PASS with 29 checks passed.
The repaired block has no release number yet.

4 Release 1.1
=============

Release 1.1 gates the clocks of the register banks and macros that hold
their value in most cycles, builds the clock tree for power and recovers
power in the ECO, with release 1.0's outline, pins and pin order. Its
release run is R13. The power record, R12 Power Recovery and Release 1.1,
holds the cause tables, the gating plan and run R12, and the release run is
recorded in R13 Release Run of Release 1.1.

4.1 Build and Release Run
-------------------------

Release 1.1 is built from commit 5333118, whose RTL, bench, constraints,
flow and sign-off configuration run R13 ran. The commits after it up to
47117fb change only the README, the run records and runs/signoff.csv, the
integration notes and the design review findings.

Run R13 started as a fresh checkout at eight threads. It ran the RTL of
commit c18d734 and the flow of commit 46c4c2a to routing, and the first ECO
round with commit 4d0fb3a. The second round, fill, GDS, the final reports,
``make signoff SIGNOFF_FLAGS=--record`` (which wrote runs/signoff.csv),
``signoff run --release``, ``make views``, ``make views-selftest`` and
``make ir-one-point`` ran with commit 5333118. The second round was resumed
from the first round's database (ECO_FIRST_ROUND=2) after it had stopped on
a fault of the tool (R13 Release Run of Release 1.1, section 4). Commit
5333118 runs the first round with the same script as commit 4d0fb3a. The
ECO took two rounds and left 0 router violations.

``signoff run --release`` read SIGNOFF PASS with 29 checks passed, and
frozen, antenna, rebuilt, levels and faults were not applicable. The
abstract's 217 signal pins and 2 supply pins equal release 1.0's pin table,
and the timing models agree with the block within 0.01 ps on every port arc
at both corners. Skew is 66.5 ps (dp_clk) and 39.1 ps (adp_clk), insertion
287.9 and 267.7 ps. The flow's figures are R13's final reports.

Run R13's excerpts hold release 1.1's WNS tables of each mode and corner
and no paths. Release 1.1's worst paths, taken from its final database by
the final reports of release 1.2, are summarized in R14 Release Run of
Release 1.2.

4.2 Changes Against Release 1.0
-------------------------------

Release 1.1 changes the RTL and the flow as follows.

- Ten root gates for banks and macros (Maribor-HDC Block Specification,
  section 8.5), reviewed before the RTL changed (Maribor-HDC Design Review
  Findings, section 3). The capture read clocks and each covariance macro
  clock run only in the cycles of an access.
- Clusters of 25 sinks a leaf buffer, giving 495 clock cells in place of
  1,804.
- Power recovery in the ECO by Vt swaps of logic cells, first in each
  functional session while every net has its extracted parasitics, and a
  split of slow clock sinks, grouped by place with one buffer a group.
- The pins are held at release 1.0's positions, and make views compares
  the abstract's pins with run R11's pin table (runs/r11_lef_pins.txt) by
  script.
- Each measured table of the timing models carries the specification's
  10 fF load as a point of its own.
- The pulse simulation runs its 17 gates in groups of eight, the size of
  the locked netlist bench.

4.3 Power
---------

In sign-off's power check (func, TT, 20 to 30 us of the workload run) the
block reads 52.68 mW against 79.45 mW in release 1.0 and the goal of
71.5 mW, and 19.64 mW of standard cells against 27.27 mW and the goal of
23.2 mW. The macro figures rest on typical-only views and are estimates.
The classes are compared below.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Power (mW)
     - R11 (release 1.0)
     - R13 (release 1.1)
   * - Total (power_mw)
     - 79.45
     - 52.68
   * - Clock network
     - 9.81
     - 3.62
   * - Flops
     - 10.47
     - 9.16
   * - Other cells
     - 6.99
     - 6.86
   * - Macros, Liberty (estimate)
     - 24.18
     - 5.05
   * - Macros, specification's allowance
     - 28.00
     - 28.00

4.4 Known Limits
----------------

The following were known in release 1.1, beside the open items of
section 6.

- Setup is +11.1 ps at SS (dp_clk, func and capture) against +35.0 ps in
  release 1.0. The path from u_basis.u_lane0.u_square to
  u_basis.u_lane0.p2[0] carries a 35 ps hold buffer that the ECO's shift
  repair inserted. Shift mode times hold at that D input, and the shift
  session sees only shift mode's setup. The ECO holds every mode to +3 ps
  at its final check. A shift hold repair that keeps functional setup is
  not built. Release 1.2 closes this item (section 3.2).
- The ECO's functional setup repair stopped on segmentation faults in
  grt::GlobalRouter in R13's second round (R13 Release Run of Release 1.1,
  section 4). From the second round on a mode is repaired again only where
  the round before left a miss in it, and a later round that needs a
  functional repair may stop the same way.
- The ECO's repairs make nets that carry no extracted parasitics in their
  session (EST-0027), so their own figures read optimistic until the check
  after the reroute.
- Global routing of R13 left one overflow on M3, which detailed routing
  resolved with 0 violations.
- The static drop with one feed point a bump (make ir-one-point) is 1.33%
  on VDD and 1.34% on VSS, under the 2% limit, so the SoC may feed release
  1.1 through one point a bump (Maribor-HDC Integration Notes, section 3).
- CI passed 10 of 10 steps in 14.2 minutes on a clean clone of commit
  5a250f7 on an otherwise idle machine, and in 17.5 minutes on commit
  4d0fb3a while R13's ECO ran beside it.

5 Release 1.0
=============

Release 1.0 is released from run R11. Its figures and worst paths are in
R10 ECO Closure and Release 1.0 and in run R11's excerpts.

5.1 Build and Release Run
-------------------------

Release 1.0 is built from commit e55ca15, whose flow, bench and constraints
run R11 ran. The commits after it up to release 1.1's work change only the
README, the run records, the integration notes, the design review findings
and the final report's cell count, which now leaves the filler cells out.
Release 1.0's final cell figures come from that script on R11's database.

Run R11 started as a fresh checkout and ran synthesis to routing (run R10 of
the same checkout), then the ECO, fill and GDS of commit 5d1aaed. ``make
views`` ran on commit 9cccff2, whose view scripts equal e55ca15's. On
commit e55ca15 it ran ``make signoff SIGNOFF_FLAGS=--record`` (every own
check and ``signoff run``, whose figures went to runs/signoff.csv), ``make
views-selftest``, and ``signoff run --release``, which read SIGNOFF PASS
with 29 checks passed.

5.2 Closed in Release 1.0
-------------------------

The following items were closed in release 1.0.

- Signal slew. The ECO keeps the routed wires, repairs on the extraction it
  is given and checks every mode at SS, TT and FF on its own extraction.
  Sign-off's electrical check passes.
- The ECO routes only what it touched, reroutes clock nets that detour, and
  repairs hold in capture mode. The flow's slack matches sign-off's within
  0.1 ps at SS and FF.
- Worst setup went from +19.9 to +35.0 ps and worst hold from +0.4 to
  +8.6 ps.
- mutant_24 and mutant_109 are killed by the macro access counts. Coverage
  is 99.70% of lines and 99.47% of branches.
- The reset sweep covers every reset, alone and together, across every
  cycle of each transfer between clocks (``make reset-sweep``).
- The hand-off views are built and checked against the routed block,
  including early timing models for hold at the top, and the integration
  notes give the SoC team what it must provide.
- CI runs in two lanes within 20 minutes. 10 of 10 steps passed in 14.2
  minutes on a clean clone of commit 44cdb56.

6 Open Items
============

The following are open in release 1.2. The first four have been open since
release 1.0.

- mutant_13 and mutant_109 (mutant_108 in release 1.0) survive. They are
  the adp_clk copy of LAMBDA taking a held value early, and g_dp_pipe kept
  open after the last valid pair. Only the design's inside or its idle
  power shows them, and the bench may not read inside the design.
- Three exponent clamps of the RLS engine (hdc_rls_mac and hdc_rls_recip)
  are not covered and have no exclusion, since no range argument holds for
  them.
- 13 of the 36 scan pairs carry no chain (Maribor-HDC Interface
  Description, section 3). Sizing the ports to the 23 chains is an RTL
  change.
- Release 1.0's 2% drop rests on each bump feeding 16 um of its M9 strap
  (Maribor-HDC Integration Notes, section 3). With one feed point a bump
  (make ir-one-point) its layout read 2.12% on VDD and 2.13% on VSS.
  Releases 1.1 and 1.2 read under 2% that way (runs R13 and R14), and the
  SoC may feed them through one point a bump.
- Release 1.0's setup is limited by logic depth and by 35 to 47 ps of clock
  skew against the two worst paths (R10 ECO Closure and Release 1.0,
  section 5). Release 1.2's worst path (+31.5 ps, adp_clk) is set by logic
  depth, and more margin needs useful skew or an RTL change.
- The power window of the specification lies inside the first adaptation
  block, after its capture and before the first coefficient load, so the
  capture write path is idle and the filter multiplies by zero coefficients
  there. The sign-off power figures hold for that window only, and make
  load-power gives full load beside them (section 3.3).
- The macros have typical views only, so their timing, power and IR share
  are estimates. The abstract LEF has no antenna data, since the kit has no
  antenna rules, and the timing models carry no OCV derate.
