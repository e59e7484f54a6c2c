.. ============================================================================
.. r16_rebuild.rst : run R16, maribor_hdc rebuilt from a clean checkout
.. ============================================================================

==========================================================
R16 Clean Rebuild of maribor_hdc after the Derivative Work
==========================================================

1 Purpose and Start
===================

Release 1.2's database (run R14) was built partly from commit c946ce4 and
partly from commit 04b7203 (run R14's record, section 9). The work on the
derivative maribor_hdc16 then moved the RTL into one source for both
sizes, the constraints and sign-off configuration into shared files and
the own checks onto the block being built. Run R16 shows that maribor_hdc
still builds to release 1.2 from the repository alone.

R16 is one `make signoff` of maribor_hdc, with no stage resumed, in a fresh
clone of commit 4dce545 whose build folder was empty, at eight threads. It
started at 04:03:56 UTC and ran beside the derivative's run R15 (six
threads). The two blocks' detailed routes take one lock, since two exceed
the machine's memory (commit 1b7885a), so R16's routing waited for R15's
where the two met. A first start from commit 1b7885a at 03:45 was stopped
by hand in the clock tree stage, so that the rebuild would run the commit
that added the derivative's remaining configuration; nothing of it was
kept.

R16's commit is not the job's final commit, because the derivative's
first pass (run R15) needed flow changes after R16 had started. Of the
files that maribor_hdc's make signoff reads, the later commits change
these, and none of them changes a command that maribor_hdc's flow runs:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Change after commit 4dce545
   * - flow/route.tcl, flow/eco.tcl
     - the router's pass cap, passed only when ROUTE_END_ITER is set
   * - flow/eco.sh
     - the number of rounds from ECO_ROUNDS, three when it is unset
   * - Makefile
     - ROUTE_END_ITER and ECO_ROUNDS, set for maribor_hdc16 only, and
       comments
   * - signoff/pending
     - rows keyed maribor_hdc16, which sign-off of maribor_hdc does not
       match

flow/grt_trial.tcl changed too, which make signoff does not run. Since
make's content stamps cover route.tcl, eco.tcl and eco.sh, a `make
signoff` of the final commit on R16's build folder would run routing and
the later stages again. That run was not made, so the clean rebuild of the
final commit itself is open. R16's route ended after pass 8, inside the
derivative's cap of 16.

2 Stages Against R14
====================

The figures come from the flow's own reports (slow corner for setup, fast
for hold, 5% OCV), as in run R14's record, section 4.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Stage
     - dp_clk setup / skew, R16 (R14)
     - adp_clk setup / skew, R16 (R14)
     - Notes
   * - Synthesis
     - 56,306 cells (56,306)
     -
     - 8,944.3 um^2 in Yosys, macros included
   * - Tree (placement parasitics)
     - +27.0 / 53.8 ps (+27.0 / 53.8)
     - +19.4 / 42.7 ps (+19.4 / 42.7)
     - the shift guard took out 1 of 122 cells, as in R14
   * - Global route
     - +10.4 / 54.9 ps (+10.4 / 54.9)
     - +8.0 / 61.0 ps (+8.0 / 61.0)
     - 0 overflow; the shift guard took out 1 of 77 cells
   * - Detailed route (extraction)
     - +30.9 / 66.6 ps (+30.9 / 66.6)
     - +24.2 / 58.0 ps (+24.2 / 58.0)
     - 0 violations after pass 8; hold +5.4 ps
   * - ECO round 1 (extraction)
     - misses: hold +1.0 ps (FF)
     - misses: hold +7.8 ps (FF)
     - as in R14: 4,051 cells on a higher Vt, 26 shift and 4 capture
       cells, none taken out by the guards; 592 nets rerouted, 0
       violations after one more try for a pin without access point;
       shift hold -5.4 ps (FF)
   * - ECO round 2, final database
     - +35.1 / 75.8 ps (+35.1 / 75.8)
     - +31.5 / 58.1 ps (+31.5 / 58.1)
     - hold repair only, 20 func and 10 shift cells, as in R14; 87 nets
       rerouted, 0 violations, no miss; insertion 296.8 and 294.5 ps (296.8
       and 294.5); hold +10.1, +9.5 and +12.2 ps (FF)

The final database holds 57,682 cells at 53.5% utilization, 1.8% of them
SLVT, as R14's does, and the clock pins' slew at SS, TT and FF is R14's to
0.1 ps (flops 47.9, 40.7 and 38.4 ps, macros 32.9, 24.0 and 19.3 ps).
Every stage's figures above equal R14's, so the run repeats release 1.2
at eight threads.

3 Sign-off and Own Checks
=========================

make signoff ran every own check and then `signoff run
signoff/maribor_hdc.toml` on R16's layout. It ended at 09:07 UTC, 5 hours
and 3 minutes after the start, of which R16's routes waited for R15's
about two hours in all
(57 minutes before the route, 59 before the ECO's first reroute).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - R16
     - R14
   * - Verdict
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS, 28 checks passed
   * - Sign-off slack
     - setup +31.5 ps (func and capture, SS), shift +1,422.0 ps; hold
       +9.5 ps (FF)
     - the same
   * - Goals (10) and record (22 figures against runs/signoff.csv)
     - passed
     - passed (record written)
   * - Power in the sign-off window
     - 52.70 mW, standard cells 19.65 mW
     - 52.70 and 19.65 mW
   * - Static drop
     - 1.03% (VDD), 1.16% (VSS)
     - the same
   * - Own checks
     - all 8 passed: 23 chains and 430 shift cycles, idle power 5.55%,
       7,256 cut pins proved, scan_en margins 15.31 and 19.06 ns
     - the same

lock was not applicable in R16, since the clone has no copy of the
specification's lock beside it to compare with; the committed limits are
the same files. The record check compared every recorded figure of
runs/signoff.csv and found each within 2%. The verdict lines are in
runs/r16_excerpts.txt.

4 Open Items
============

- R16 ran commit 4dce545, not the job's final commit (section 1): a
  clean `make signoff` of the final commit would run routing and the later
  stages again, and has not been run.
- make views, make load-power and make ir-one-point were not run in R16.
- Release 1.2's open items stand as listed in the README.
