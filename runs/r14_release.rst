.. ============================================================================
.. r14_release.rst : run R14, the release run of release 1.2
.. ============================================================================

==============================
R14 Release Run of Release 1.2
==============================

1 Starting Point
================

Release 1.1 (run R13) signed off with +11.1 ps of setup at SS, against
+35.0 ps in release 1.0, and its ECO's functional session had closed dp_clk
at +30.7 ps. Its final check read 91.7 ps of clock slew at TT at a
covariance macro's clock pin, against the 60 ps that the flops' clock pins
are held to. Its power figures came from the sign-off window only, where
the filter multiplies by zero coefficients. Run R14 started as a fresh checkout
of commit c946ce4 at eight threads. Its second ECO round stopped on a fault
of the tool (section 4.1), and the checkout moved to commit 04b7203, whose
`make signoff SIGNOFF_FLAGS=--record` kept the databases to routing, whose
inputs are byte-equal in both commits, and built the ECO from its first
round and every later stage afresh (section 9). `signoff run --release`,
`make views`, `make views-selftest` and `make ir-one-point` followed on the
same checkout. The RTL
and bench are release 1.1's. The macros have typical views only, so every
macro figure and the IR drop that rests on it is an estimate.

2 Cause: Hold Cells of the Test Modes in R13
============================================

R13's ECO added 145 cells in its test-mode sessions: 120 in round 1's shift
session, 2 in its capture session and 23 in round 2's shift session. The
cells of each session were found by comparing the instance lists of the
ECO's saved databases, and scripts/test_hold_cells.tcl timed each one on
R13's final database and extraction in func mode at SS. The whole table is
runs/r13_test_hold_cells.txt. A cell sits on a scan branch when every pin
it reaches is a scan input (SI), and the branch is shared when the net
ahead of it also feeds other loads. It sits on a functional path when it
reaches a D input, a logic gate or a macro pin.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Net of the cell
     - Round 1 shift
     - Round 1 capture
     - Round 2 shift
   * - Scan input only
     - 26
     - 0
     - 6
   * - Scan branch of a shared net
     - 55
     - 0
     - 11
   * - Functional path, own net
     - 7
     - 2
     - 2
   * - Functional path, shared net
     - 32
     - 0
     - 4

Of the 47 cells on functional paths, 46 leave at least 100 ps of
functional setup at SS. The one that binds is hold6397 (BUFx2, 35 ps) on
the net from u_basis.u_lane0.u_square.carry_q[0] into
u_basis.u_lane0.p2[0]/D, with +11.1 ps. Without that path the worst func
setup of R13 is +30.8 ps (dp_clk) and +28.0 ps (adp_clk).

The cause is the D input. In shift mode every SDFH flop loads SI, but the
kit's Liberty hold check on D does not depend on SE, so shift mode timed
the functional D paths on scan_clk, whose branches differ between the
domains, with a hold margin of 10 ps against func's 5 ps. The shift
session then repaired those paths while it saw only shift mode's setup,
where each has nanoseconds to spare.

3 Changes Since R13
===================

1. Shift mode D cut (commit c946ce4). The shift constraints cut the hold
   check from the registers to the D input of every SDFH flop, with the
   setup check kept as a bound and the ports' hold checks kept. The next
   state of SDFHx1 is (!D * !SE) + (!D * !SI) + (SE * !SI), which is !SI
   when SE = 1. make check-shift-d proves the cut for each of the 7,256
   pins: it reads each master's next-state function from the Liberty,
   shows by truth table that it does not depend on D with SE = 1, and
   finds SE at constant 1 on every cut flop in shift mode. Its self-test
   rejects shift constraints that leave scan_en free and a cut moved onto
   SI. Sign-off's exceptions check names the cut as a false path inside
   one clock that the project must prove.
2. Guard after each test-mode repair (commit c946ce4). After the ECO's
   shift and capture sessions, and after the shift repair of the tree and
   global-route stages, a functional session times every cell that the
   test-mode repair added, at SS on the session's parasitics. A cell on a
   functional path under the setup margin (35 ps in the ECO, 20 ps in the
   stages), or a shift cell that reaches a D input, is taken out. Each
   guard writes its table (reports/*_guard.txt).
3. Setup margin (commit c946ce4). The ECO repairs setup to 35 ps in place
   of 30 ps, and its check asks for another round below 25 ps, the new
   goal on setup_slack_func_SS_ns and setup_slack_capture_SS_ns in the
   project's sign-off configuration. A third goal holds hold_slack_ns at
   8 ps.
4. Macro clock pins (commit c946ce4). Each macro clock pin, wclk of the
   capture buffers included, gets a BUFx8 of its own beside it when the
   tree is built, and the padding that balances the macro branches goes
   ahead of that buffer. The ECO sizes up the driver of any macro clock pin
   still over the limit at SS, or gives it a buffer of its own. The ECO's
   check holds macro clock pins to 60 ps at SS, TT and FF. In R13
   all_registers had left out the capture buffers' wclk, whose only checks
   are the write port's, so the check never saw g_ram[3]/wclk (106.2 ps at
   TT).
5. Final reports (commit c946ce4). make final-reports times the final
   database one mode and corner a session, as sign-off does, and writes
   the worst setup path of each clock in func and capture at SS, the worst
   hold path of each clock in every mode at FF, and the slew of every flop
   and macro clock pin at SS, TT and FF. make check-clock-pins holds every
   flop and macro clock pin to 60 ps at each corner and is one of make
   signoff's own checks. scripts/path_excerpts cuts the run's excerpts
   from those reports.
6. Full-load power (commit dc6a800, section 7).

4 Stages and ECO
================

The figures come from the flow's own reports (slow corner for setup, fast
for hold, 5% OCV), with placement, global-route or extracted parasitics as
each stage has them.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Stage
     - dp_clk setup / skew
     - adp_clk setup / skew
     - Notes
   * - Tree (placement parasitics)
     - +27.0 / 53.8 ps
     - +19.4 / 42.7 ps
     - 14 macro clock drivers; hold met; the shift guard took out 1 of 122
       cells
   * - Global route
     - +10.4 / 54.9 ps
     - +8.0 / 61.0 ps
     - 0 overflow (R13: 1 on M3); the shift guard took out 1 of 77 cells
   * - Detailed route (extraction)
     - +30.9 / 66.6 ps
     - +24.2 / 58.0 ps
     - 0 violations, hold met (+5.4 ps)
   * - ECO round 1 (extraction)
     - +35.1
     - +31.7
     - 0 router violations; misses: hold dp_clk +1.0 ps (FF), adp_clk
       +7.8 ps (FF), shift -5.4 ps (FF)
   * - ECO round 2, final database
     - +35.1 / 75.8 ps
     - +31.5 / 58.1 ps
     - hold repair only; 0 router violations, no miss; insertion 296.8 and
       294.5 ps; hold +9.5 ps (FF)

Synthesis gave 56,306 cells, as in R13, and the final database holds
57,682 cells at 53.5% utilization, 1.8% of them SLVT.

4.1 First Attempt
-----------------

The first attempt ran commit c946ce4 from a fresh checkout. Synthesis to
routing took 61 minutes, with 0 global-route overflow and 0 router
violations. ECO round 1 recovered power (4,755 cells tried, 4,051 kept on
a higher Vt), split one slow dp_clk sink, and repaired slew, setup to 35 ps
and hold to 5 ps in func. With the D cut in place the shift session added
108 cells, every one of them on a scan branch or on a path with at least
607 ps of functional setup, and the guard took none out. The capture
session added 1 cell (906.5 ps of functional setup). The check after the
reroute left hold misses only:

.. code-block:: text

   hold dp_clk fast 1.1           (func and capture, SI of u_basis.prev14[0][37])
   hold scan_clk slow -1.6
   hold scan_clk typical -1.7
   hold scan_clk fast -5.4

The worst func hold path ran into an SI pin whose flop had moved behind the
round's clock split buffer (28.5 ps at FF), after the session had repaired
it on the old net's parasitics. Round 2 then ran the whole functional
repair again, and its setup repair, at 31.7 ps against the 35 ps margin,
stopped on a segmentation fault:

.. code-block:: text

   Signal 11 received
    2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*)
    3# rsz::Resizer::makeBufferedNetGroute(sta::Pin const*, sta::Scene const*)
    4# rsz::Resizer::makeBufferedNet(sta::Pin const*, sta::Scene const*)
    5# rsz::Rebuffer::rebufferPin(sta::Pin const*)
    6# rsz::BufferMove::doMove(sta::Path const*, float)
    7# rsz::RepairSetup::repairEndpoint(sta::Pin*, sta::Delay, float)

The same trace is reported for OpenROAD's resizer in the OpenROAD issue
"resizer w/ sg13g2: crash in repair_timing of setup violation caused by
high load". It is R13's fault again, in a round whose check had left no
setup miss. Commit 04b7203 therefore lets a later round repair only the
kinds of miss that the round before left in its mode, repairs hold to
10 ps in every mode while keeping 30 ps of functional setup, and asks for
another round below 8 ps of hold, the sign-off goal.

The release run then ran commit 04b7203 in the same checkout. Its flow
files up to routing are byte-equal to those of commit c946ce4, so make
kept the stages to routing by their content stamps and ran the ECO afresh
from its first round. No ECO round was resumed.

4.2 Release Run
---------------

Round 1's functional session recovered power as before, then repaired
slew, setup to 35 ps and hold to 10 ps, and closed at +35.1 ps (dp_clk) and
+35.2 ps (adp_clk) with hold at +10.0 ps. The shift session added 26 cells
and the capture session 4. Of the shift cells 24 reach scan inputs only
and 2 reach logic, with at least 993 ps of functional setup through any of
them. Every capture cell keeps at least 844 ps, and neither guard took a
cell out (reports eco_r1_shift_guard.txt
and eco_r1_capture_guard.txt in the excerpts). The reroute of 592 nets left
0 violations after one more try for a pin without access point (DRT-1231).
Its check left hold misses only: dp_clk +1.0 ps and adp_clk +7.8 ps at FF
in func and capture, and shift -5.4 ps at FF.

Round 2 repaired hold only, in func (20 cells), shift (10 cells, none taken
out by the guard) and capture (none). The reroute of 87 nets left 0
violations, and the check left no miss in any mode.

5 Setup and Hold Before and After
=================================

The worst slack of each clock comes from sign-off and from make
final-reports (one mode and corner a session, on the final extraction),
which agree to 0.1 ps. Setup is at SS, hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Mode, check and clock (ps)
     - R13 (release 1.1)
     - R14 (release 1.2)
     - Goal
   * - func setup, dp_clk
     - +11.1
     - +35.1
     - +25
   * - func setup, adp_clk
     - +28.0
     - +31.5
     - +25
   * - func setup, hclk
     - +309.8
     - +312.7
     - +25
   * - capture setup, dp_clk
     - +11.1
     - +35.1
     - +25
   * - capture setup, adp_clk
     - +28.0
     - +31.5
     - +25
   * - capture setup, scan_clk
     - +4,834.8
     - +4,837.7
     - +25
   * - shift setup, scan_clk
     - +1,421.9
     - +1,422.0
     - none
   * - func hold, dp_clk / adp_clk / hclk
     - +10.0 / +9.9 / +12.3
     - +10.1 / +9.5 / +12.2
     - +8
   * - shift hold, scan_clk
     - +9.9
     - +9.5
     - +8
   * - capture hold, dp_clk / adp_clk / scan_clk
     - +10.0 / +9.9 / +9.4
     - +10.1 / +9.5 / +12.2
     - +8

The worst setup path is now u_rls.u_k_a.entry[5][10] on adp_clk (+31.5
ps), and dp_clk's is u_filter.u_lane0.cor_11[0] (+35.1 ps). The path from
u_basis.u_lane0.u_square.carry_q[0] to u_basis.u_lane0.p2[0] carries no
test-mode cell. The worst hold path is the scan input of
u_rls.u_v_a.extra[35] on adp_clk (+9.5 ps in func, shift and capture).

6 Macro Clock Pins
==================

make final-reports gives every macro clock pin's slew at each corner, and
make check-clock-pins holds them and every flop clock pin to 60 ps. On R13
it fails with 27 failures, and on R14 it passes.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Clock pins, worst (ps)
     - SS
     - TT
     - FF
   * - R13, covariance macros (clk, BUFx2 driver)
     - 146.9
     - 91.7
     - 62.8
   * - R13, capture macros (rclk and wclk, shared BUFx12)
     - 114.5
     - 106.2
     - 102.1
   * - R14, all 14 macro clock pins (own BUFx8)
     - 32.9
     - 24.0
     - 19.3
   * - R13, flops
     - 45.6
     - 36.2
     - 32.6
   * - R14, flops
     - 47.9
     - 40.7
     - 38.4

The own drivers and the padding ahead of them cost skew. dp_clk's rose
from 66.5 to 75.8 ps and adp_clk's from 39.1 to 58.1 ps, against the
limit of 80 ps, and insertion rose to 296.8 and 294.5 ps, against 350 ps.

7 Power
=======

Sign-off's power check (func, TT, 20 us to 30 us of the workload run) reads
52.70 mW in all and 19.65 mW of standard cells, against R13's 52.68 and
19.64 mW. The goals (71.5 and 23.2 mW) and the bound of release 1.1's
figures plus 1 mW hold. make load-power measured the same layout at full
load, over one whole adaptation period of the converge run
(102,205.8 ns to 134,967.6 ns, 34,816 dp_clk cycles, adc_valid high in
every cycle, g_adp_rls open in 93.6% of them). Macro power is the macros'
Liberty power plus the arrays' 28 mW, as sign-off counts it, and is an
estimate.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Class (mW)
     - R13 sign-off window
     - R13 full load
     - R14 sign-off window
     - R14 full load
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
   * - Macros, Liberty and arrays
     - 33.04
     - 33.46
     - 33.04
     - 33.46
   * - Eight instances
     - 421.5
     - 446.5
     - 421.6
     - 446.7

The sign-off window figures are sign-off's, the full-load ones make
load-power's. On the same layout make load-power reads the sign-off window
within 0.02 mW of sign-off. Idle standard-cell power is 1.090 mW, 4.87% of
full load and 5.55% of the sign-off window, against 15%.

By unit at full load on R14 (scripts/clock_power on the window's instance
table, standard cells):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit (mW)
     - Sign-off window
     - Full load
     - Clock network, full load
     - Macros (Liberty), full load
   * - basis
     - 4.017
     - 4.021
     - 0.195
     -
   * - filter
     - 3.108
     - 6.351
     - 0.314
     -
   * - observe
     - 0.330
     - 0.471
     - 0.031
     -
   * - capture
     - 0.107
     - 0.120
     - 0.023
     - 1.234
   * - rls
     - 9.867
     - 9.174
     - 1.452
     - 4.229
   * - control
     - 0.245
     - 0.250
     - 0.042
     -
   * - clocking
     - 0.178
     - 0.181
     - 0.141
     -
   * - shared
     - 1.712
     - 1.715
     - 1.374
     -
   * - ports
     - 0.087
     - 0.090
     - 0.000
     -

The filter doubles at full load, since in the sign-off window it multiplies
by the zero coefficients of reset, and the observation unit and capture
macros work in the capture. The RLS engine falls by 0.69 mW, because its
root gate is shut while a block is captured. The window was chosen from the
converge run's capture requests (3,920.2, 36,682.1, 69,443.9, 102,205.8
and 134,967.6 ns, each 34,816 dp_clk cycles apart): the first period
follows reset and an INIT command falls in the third, so the fourth, the
last whole one, is measured. The filter then uses the coefficient set read
back after block 3. make load-power-selftest rejects a window after the
run, a window without valid input, a window 1 us off the period, the first
period after reset, missing parasitics and parasitics of one net, each with
its own message (run on R13's layout).

8 Sign-off and Own Checks
=========================

make signoff with --record ran every own check and then `signoff run` on
R14's layout: SIGNOFF PASS with 28 checks passed, and frozen, antenna,
rebuilt, levels, faults and record (written, not compared) not applicable.
The goals check passed 10 of 10 goals, the three new ones among them
(setup_slack_func_SS_ns and setup_slack_capture_SS_ns +31.5 ps against
25 ps, hold_slack_ns +9.5 ps against 8 ps). It wrote runs/signoff.csv.
`signoff run --release` on the same layout then read SIGNOFF PASS with 29
checks passed, goals and record among them. Its figures: power_mw 52.698,
standard_cell_power_mw 19.654, setup slack +31.5 ps, hold slack +9.5 ps,
die 18,924 um^2.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - R14
   * - Sign-off slack, every mode at SS, TT and FF
     - worst setup +31.5 ps (func and capture, SS), shift +1,422.0 ps;
       worst hold +9.5 ps (every mode, FF)
   * - Clock-pin slew (make check-clock-pins)
     - flops 47.9, 40.7 and 38.4 ps, macros 32.9, 24.0 and 19.3 ps at SS,
       TT and FF, passed
   * - Shift D cut (make check-shift-d)
     - 7,256 cut pins proved, one master (SDFHx1_ASAP7_75t_L), passed
   * - Static drop, pads of the interface description
     - 1.03% (VDD), 1.16% (VSS)
   * - Static drop, one feed point a bump (make ir-one-point)
     - 1.33% (VDD), 1.34% (VSS), both at a covariance macro on the east edge
   * - Idle standard-cell power (make idle-power)
     - 5.55% (1.090 against 19.650 mW)
   * - Scan chains and shift simulation
     - 23 chains of at most 330 flops, 430 shift cycles, passed
   * - Capture pulses, control outputs after reset
     - make pulse-sim and make reset-sim passed
   * - scan_en fall against the controllers' wait
     - margins 15.31 ns (dp_clk), 19.06 ns (adp_clk)
   * - Coverage and mutants (sign-off)
     - passed; mutant_13 and mutant_109 survive and stay listed
   * - Abstract's pins against release 1.0 (make views)
     - 217 signal and 2 supply pins, shapes and edge order equal
   * - Timing models against the block (make views)
     - within 0.01 ps on every port arc at both corners, 2,040 fast
       delays below the slow ones
   * - make views-selftest
     - every views check rejects its broken input

CI passed 10 of 10 steps in 817 s on a clean clone of commit 16dfff3.
make check-clock-pins-selftest and make check-shift-d-selftest reject
their broken inputs (the first run on R13's layout, the second in CI on the
placed database). The excerpts are in runs/r14_excerpts.txt: the worst
setup path of each clock in func and capture at SS and the worst hold path
of each clock in every mode at FF, with cells, arrival and required times,
then the guard tables, the ECO's check tables, the own checks' summaries
and the sign-off verdicts. The layout picture is runs/r14_layout.png.

9 Open Items and Weaknesses
===========================

- The release database was made by one `make signoff` in the checkout of
  the first attempt, after it had moved from commit c946ce4 to commit
  04b7203. make kept the databases to routing, which c946ce4 had built,
  because their inputs are byte-equal in the two commits, and ran the ECO
  and every later stage afresh with 04b7203. A fresh checkout of 04b7203
  built at eight threads to global routing gave byte-equal databases
  (1_synth.v to 6_grt.odb and the route guides); its detailed routing was
  not rerun.
- OpenROAD's setup repair still stops on segmentation faults in a second
  ECO round (section 4.1). The flow avoids it by repairing only the kinds
  of miss left, so a later round that needs setup repair may stop the
  same way.
- The guard of the tree and global-route stages took out one shift cell
  each that reached a D input on a path that the cut leaves timed (it
  covers paths from registers only, and the ports keep their hold check).
  The shift repair of the next stage put such a cell back, and the final
  shift hold is met. Which startpoint those paths had was not traced, and
  the guard's D rule does not tell register paths from others.
- The ECO's repairs still judge their new nets without extracted
  parasitics (EST-0027). In both attempts a flop moved behind round 1's
  clock split buffer read hold +1.0 ps after the reroute, and round 2
  repaired it.
- check-clock-pins times clock pins in func mode only, and judges no pin
  of the clock tree itself. The hclk test mux's B1 input reads 161.9 ps at
  FF in capture mode on R13.
- Skew rose to 75.8 ps (dp_clk) against the limit of 80 ps.
- The locked power window keeps its zero coefficients and idle capture
  path. Full load is measured by make load-power and given beside it.
- mutant_13 and mutant_109 survive and stay listed in signoff/pending.
