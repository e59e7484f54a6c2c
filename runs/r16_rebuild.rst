.. ============================================================================
.. r16_rebuild.rst : run R16, maribor_hdc rebuilt from a clean checkout
.. ============================================================================

=========================================================
R16 Clean Rebuild of maribor_hdc after the Derivative Work
=========================================================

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
@@ECO2@@

3 Sign-off and Own Checks
=========================

@@SIGNOFF@@

4 Open Items
============

@@OPEN@@
