.. ============================================================================
.. r13_release.rst : run R13, the release run of release 1.1
.. ============================================================================

==============================
R13 Release Run of Release 1.1
==============================

1 Starting Point
================

Run R12 met both power goals but missed three held targets outside the
sign-off command: 54 west and east pins one pitch below release 1.0's, a
dp_clk skew of 86.1 ps against 80 ps, and the clock-to-output arc of
cor_sample0[4] in the timing models, 3.7 ps off against a 3 ps tolerance. Its
setup slack at sign-off was +12.6 ps against release 1.0's +35.0 ps (records
of runs R11 and R12). Run R13 is the whole flow from a fresh checkout at
eight threads with the RTL of commit c18d734, which R12 also ran, and the
fixes below. The macros have typical views only, so every macro power figure
and the IR drop that rests on it is an estimate.

2 Changes Since R12
===================

1. Pins (commit 2fb088a). The west and east pins keep release 1.0's band
   and the adp pins its engine offset, so every signal pin lies where
   release 1.0's abstract has it. make views compares the new abstract's
   pins with the pin table of run R11 by script.
2. Power recovery first (commit 4d0fb3a). In R12 the recovery ran after the
   ECO's repairs, whose new nets carry no extracted parasitics in the
   session (EST-0027). One adp_clk path through a wire buffer of
   repair_design read +30.1 ps in the session and -28.7 ps after the
   reroute, and the recovery had taken its cells to the margin on the first
   figure. The recovery now runs first in each functional session, while
   every net has the round's extraction.
3. Split of slow clock leaves by place (commit 4d0fb3a). In R12 one BUFx4
   at the centre of 13 sinks spread over 40 um left them slow, and the next
   round chained a second buffer behind it. Slow sinks are now grouped
   within 15 um, one buffer a group, and a split buffer whose sinks are slow
   again is taken out and its sinks grouped anew from the net that fed it.
4. Timing models (commit a79a02c). The tool's delay at a port is not
   monotonic in its load: at the slow corner of R12, cor_sample0[4] read
   443.7 ps from 0 to 10 fF and 438.6 ps at 11.52 fF, so the table read
   3.7 ps low at the specification's 10 fF between its points. Each
   measured table now carries 10 fF as a point of its own. On R12's layout
   the models then agree with the block within 0.01 ps on every port arc.
5. ECO rounds (commits b80dca0 and 5333118). R13's second ECO round stopped
   in its functional setup repair on a segmentation fault in
   grt::GlobalRouter (section 4). From the second round on, a mode is
   repaired again only where the round before left a miss in it, and
   ECO_FIRST_ROUND resumes the rounds from the saved database of the round
   before. Commit b80dca0 left pin swaps out of the setup repair; that did
   not avoid the fault, and commit 5333118 restored the setup repair of
   commit 4d0fb3a.

3 Stages
========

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
     - +31.8 / 58.3 ps
     - +23.5 / 52.2 ps
     - insertion 289.5 and 285.0 ps, hold met
   * - Global route
     - +10.2 / 56.6 ps
     - +8.0 / 58.5 ps
     - one overflow on M3 of 2,007,375 resources
   * - Detailed route (extraction)
     - +29.7 / 66.1 ps
     - +20.1 / 56.6 ps
     - 0 violations, hold met (+4.6 ps)
   * - ECO round 1 (extraction)
     - +10.8
     - +28.4
     - 0 router violations; one miss: shift hold at scan_clk, FF, -0.3 ps
   * - ECO round 2, final database
     - +11.1 / 66.5 ps
     - +28.0 / 39.1 ps
     - shift repair only; 0 router violations, no miss; insertion 287.9 and 267.7 ps; hold +10.0 ps (FF)

Synthesis gave 56,306 cells, as in R12. Global routing left one overflow on
M3, which the detailed router resolved (0 violations). The flow's rule is to
start detailed routing with no overflow; this one was accepted because the
demand was 23.9% of the resources and R12 routed the same netlist clean.

4 The ECO
=========

Round 1 ran with commit 4d0fb3a. Its functional session recovered power
first on R13's routed extraction: 4,874 cells were tried and 4,105 logic
cells kept a higher Vt (1,041 of them on their second choice). It then
trimmed one padding buffer from each controller chain, rerouted one adp_clk
leaf that detoured, split one slow dp_clk sink behind a BUFx4 of its own,
and repaired slew and setup. The shift session inserted 120 hold buffers,
the capture session 2. The reroute of 457 nets left 0 violations after one
more try for a pin without access point (DRT-1231).

The check after round 1 read dp_clk setup at +10.8 ps at SS, against
+30.7 ps in the functional session. The cause is a hold buffer of the shift
session (hold6397, 35 ps) on the path from u_basis.u_lane0.u_square.sum_q[0]
to u_basis.u_lane0.p2[0]: the shift repair fixes hold at a D input that
shift mode times, and it sees only shift mode's setup, where that path has
nanoseconds to spare. The functional setup margin of 30 ps is therefore not
kept across modes; the final check holds every mode to +3 ps.

Round 2 first stopped in its functional setup repair on a segmentation
fault (grt::GlobalRouter::addDirtyNet under SwapPinsMove). The same session
on the same database stopped again without pin swaps (rebuffering:
grt::GlobalRouter::getPinGridPositions), with the saved global routes
cleared (pin swap), after a fresh global route (RSZ-0074, a route to 1 of
the 4 pins of net _000941_), without the power recovery (pin swap), and with
buffering, cloning and buffer removal left out (Vt swap). Its shift repair
alone ran through. The round 1 check had left no functional miss, so round 2
repaired shift mode only (commit 5333118), resumed from round 1's database.
It inserted 23 hold buffers in shift mode and rerouted 54 nets with 0
violations. Its check on the new extraction left no miss in any mode: setup
+11.1 ps (dp_clk) and +28.0 ps (adp_clk) at SS, hold +9.9 ps at FF in func
and capture and +9.9 ps in shift, worst signal slew 286.0 ps at SS against
320 ps (267.4 ps at TT and FF), and worst flop clock-pin slew 36.2 ps at TT.

A fresh run of commit 5333118 runs round 1 with the same script as R13
(commit 4d0fb3a's flow/eco.tcl) and the same thread count; R13 ran its rounds
from two commits for that reason only.

5 Power Before and After
========================

The figures come from sign-off's power check on each final layout (func,
TT, 20 us to 30 us of the workload run). Macro power rests on typical-only
views and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class (mW)
     - R11 (release 1.0)
     - R12
     - R13 (release 1.1)
     - Goal
   * - power_mw
     - 79.45
     - 52.73
     - 52.68
     - 71.5
   * - Standard cells (clock, sequential and combinational)
     - 27.27
     - 19.68
     - 19.64
     - 23.2
   * - Clock network
     - 9.81
     - 3.63
     - 3.62
     -
   * - Flops
     - 10.47
     - 9.17
     - 9.16
     -
   * - Other cells
     - 6.99
     - 6.89
     - 6.86
     -
   * - Macros, Liberty
     - 24.18
     - 5.05
     - 5.05
     -
   * - Macros, specification's allowance
     - 28.00
     - 28.00
     - 28.00
     -

By unit (scripts/clock_power on each layout's sign-off power table; flat
synthesis keeps unit names on flops and macros only):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit and class (mW)
     - R11
     - R12
     - R13
   * - u_rls flops
     - 5.32
     - 4.50
     - 4.50
   * - u_rls covariance macros, Liberty
     - 14.51
     - 4.48
     - 4.48
   * - u_capture macros, Liberty
     - 9.67
     - 0.57
     - 0.57
   * - u_filter flops
     - 2.86
     - 2.41
     - 2.40
   * - u_basis flops
     - 1.96
     - 1.93
     - 1.93
   * - u_observe flops
     - 0.01
     - 0.01
     - 0.01
   * - Other units' flops
     - 0.32
     - 0.32
     - 0.32
   * - Clock network
     - 9.81
     - 3.63
     - 3.62
   * - Other cells
     - 6.99
     - 6.89
     - 6.86

The clock network of R13 holds 495 cells. Between R12 and R13 the power
moved by at most 0.05 mW in any class: the two runs share the RTL and the
tree settings, and R13's recovery kept 4,105 Vt swaps against R12's 4,189.
The row "Other units' flops" read 0.34 mW in R12's record; the same tables
sum to 0.32 mW for R11, R12 and R13, and R12's record now gives 0.32.

6 Sign-off and Own Checks
=========================

make signoff with --record ran every own check and then `signoff run`
on R13's layout: SIGNOFF PASS with 28 checks passed, and frozen, antenna,
rebuilt, levels, faults and record (written, not compared) not applicable.
It wrote runs/signoff.csv. `signoff run --release` on the same layout then
read SIGNOFF PASS with 29 checks passed, goals and record among them. Its
figures: power_mw 52.683, standard_cell_power_mw 19.638, setup slack
+11.1 ps, hold slack +9.4 ps, die 18,924 um^2.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - R13
   * - Sign-off slack, every mode at SS, TT and FF
     - worst setup +11.1 ps (func and capture, SS), shift +1,421.9 ps;
       worst hold +9.4 ps (capture, FF), func and shift +9.9 ps (FF)
   * - Static drop, pads of the interface description
     - 1.03% (VDD), 1.16% (VSS)
   * - Static drop, one feed point a bump (make ir-one-point)
     - 1.33% (VDD), 1.34% (VSS), both at a covariance macro on the east edge
   * - Idle standard-cell power (make idle-power)
     - 5.55% (1.089 against 19.634 mW)
   * - Scan chains and shift simulation
     - 23 chains of at most 330 flops, 430 shift cycles, passed
   * - Capture pulses (make pulse-sim)
     - 17 root gates in 3 groups, two fast pulses per pulsing domain and
       window, none in shift
   * - Control outputs after reset (make reset-sim)
     - 7 outputs known, four-state, passed
   * - scan_en fall against the controllers' wait
     - margins 15.27 ns (dp_clk), 19.04 ns (adp_clk)
   * - Coverage, mutants
     - 99.70% of lines, 99.48% of branches; 96.7% (control 95.0%),
       mutant_13 and mutant_109 survive and are listed
   * - Abstract's pins against release 1.0 (make views)
     - 217 signal and 2 supply pins, shapes and edge order equal
   * - Timing models against the block (make views)
     - within 0.01 ps on every port arc at both corners, 2,040 fast delays
       below the slow ones
   * - make views-selftest
     - every views check rejects its broken input

The excerpts are in runs/r13_excerpts.txt. CI passed 10 of 10 steps in
1,048 s on a clean clone of commit 4d0fb3a, run while R13's ECO took eight
threads of the same machine, and in 853 s on a clean clone of commit
5a250f7 with the machine otherwise idle.

7 Open Items and Weaknesses
===========================

- Setup at SS is +11.1 ps (dp_clk) against release 1.0's +35.0 ps. The
  path from u_basis.u_lane0.u_square.carry_q[0] to u_basis.u_lane0.p2[0]
  carries the shift session's hold buffer of section 4. A shift hold repair
  that keeps functional setup, or a functional pass after the shift
  session, is not built.
- The second ECO round's functional setup repair stopped in
  grt::GlobalRouter on every variant tried (section 4). The cause inside
  the tool was not found. A later round that needs a functional repair may
  stop the same way; the flow then stops with the session's error.
- The ECO's repairs judge their new nets without extracted parasitics
  (EST-0027). Estimating every net from placement before reading the
  extraction stopped the recovery's swaps with EST-0104 on R12's routed
  database, and is not used.
- The register Vt swaps that saved another 0.26 mW before routing in R12
  are not part of the recovery.
- The setup repair of round 1 ran with pin swaps (3 instances); commit
  b80dca0, which left them out, was never run to the end and is superseded.
- The locked power window holds zero coefficients and an idle capture path
  (README, Open items).
