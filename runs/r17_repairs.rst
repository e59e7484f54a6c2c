.. ============================================================================
.. r17_repairs.rst : run R17, maribor_hdc with the RLS, COEF and capture repairs
.. ============================================================================

=================================================================
R17 maribor_hdc with the RLS, COEF and Capture-Mode Repairs
=================================================================

1 Purpose and Start
===================

Three faults were found in release 1.2 after its release (Maribor-HDC
Release Notes, section 3.6), and their repairs change the RTL and the
constraints of both blocks:

- The RLS engine stopped adapting for good once Q lost positive
  definiteness. A row whose denominator is not positive now ends with the
  start values of INIT (Maribor-HDC Block Specification, section 6.10),
  in the specification, the reference model and the RTL (commit cc61604).
- A COEF write taken during a send now sets its shadow entry at once with
  a zero dw, so every set that dp loads holds a prefix of the writes in bus
  order (section 6.8, commit cc61604).
- Capture is now the dp_clk pattern (test_occ_dp 1, test_occ_adp 0), and
  the new mode capture_adp the adp_clk pattern, so the links from the hclk
  flops into the domain that captures on scan_clk are timed for setup and
  hold (commit 1474c6a). Hold is repaired in each test mode in a session
  of its own after the tree and after global routing, and capture a second
  time after capture_adp, and the ECO repairs and checks the new mode
  (commit 83be6f7).

The bench gained the runs rls_restart and coef_order, chained after
lambda_min and ahb at phase 0, since the bench holds twelve runs at most.
rls_restart failed on the RTL before the mend at both sizes and
coef_order at NB = 16; both pass after it, at both sizes.

R17 is one make of maribor_hdc at eight threads from synthesis to the
ECO, which stopped in round 2, then the final stage and the GDS on round
1's database (section 3), make signoff, which was stopped after three own
checks, and `signoff run` (section 4). Its stages ran the flow files of
commit 83be6f7 on the RTL of commit cc61604. The later commits 6187c32 (eco.sh) and the
derivative's Makefile settings change the flow; the others change
documents, the bench, records and the own checks' scripts. It ran beside
the derivative's run R18 (six threads), and the two blocks' routes took
one lock.

2 Stages
========

The figures come from the flow's own reports (slow corner for setup, fast
for hold, 5% OCV), with R16's, which equal release 1.2's, beside them.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Stage
     - dp_clk setup / skew, R17 (R16)
     - adp_clk setup / skew, R17 (R16)
     - Notes
   * - Synthesis
     - 56,191 cells (56,306)
     -
     - the restart and the send's COEF write change hdc_rls
   * - Tree (placement parasitics)
     - +20.9 / 50.7 ps (+27.0 / 53.8)
     - +19.9 / 43.3 ps (+19.4 / 42.7)
     - hold repaired in shift, capture, capture_adp and capture again;
       before repair capture read -76.0 ps (u_regs.adp_req to
       u_link_adp.u_req_sync.stage1) and capture_adp -49.7 ps
       (u_regs.dp_req to u_link_dp.u_req_sync.stage1), then +10.0 ps in
       every test mode
   * - Global route
     - +10.3 / 68.8 ps (+10.4 / 54.9)
     - +10.0 / 46.2 ps (+8.0 / 61.0)
     - 0 overflow
   * - Detailed route (extraction)
     - +33.8 / 77.9 ps (+30.9 / 66.6)
     - +22.1 / 49.3 ps (+24.2 / 58.0)
     - 0 violations, 31 minutes at a peak of 25.7 GB; hold +0.4 ps
   * - ECO round 1 (extraction)
     - misses of the goals: hold +2.4 ps (FF)
     - misses of the goals: setup +22.0 ps (SS), hold +4.8 ps (FF)
     - 201 changed cells, among them capture and capture_adp hold cells;
       652 nets rerouted in two tries, the first stopped by a pin without
       access point (u_filter.u_lane0.replica[61]/SE), the second ended
       with 0 violations
   * - ECO round 2
     - stopped
     - stopped
     - the functional session's setup repair stopped on a segmentation
       fault in rsz::RepairSetup::repairSetup_Legacy, as second rounds
       did in runs R13 and R14 (section 3)
   * - Final database (round 1's)
     - +35.7 / 54.7 ps
     - +22.0 / 37.9 ps
     - 58,104 cells, 53.6%, SLVT 1.9%; insertion 281.5 and 270.2 ps;
       hold +2.4 ps (FF); clock pins at SS, TT and FF: flops 51.1, 41.4
       and 39.0 ps, macros 33.0, 24.0 and 19.4 ps

3 ECO Round 2 and the Final Database
====================================

Round 1 met setup and hold in every mode and corner but left the
project's goals short: adp_clk setup +22.0 ps against 25 ps, and hold
+2.4 ps (dp_clk and scan_clk) and +4.8 ps (adp_clk) against 8 ps. Round 2
therefore ran setup repair in its functional session, which stopped on a
segmentation fault in OpenROAD's setup repair:

.. code-block:: text

    8# rsz::RepairSetup::repairSetup_Legacy(float, int, int, int, bool, int&, float, float&, char)
    9# rsz::RepairSetup::repairSetup(float, double, int, int, int, bool, ...)
   flow/eco.sh: line 13:  4567 Segmentation fault      env "$@" $openroad flow/eco.tcl 2>&1
   make: *** [Makefile:235: build/maribor_hdc/8_eco.odb] Error 139

With no time left in the pass for another round, round 1's database and
extraction (8_r1.odb, 8_r1.spef) were copied by hand to 8_eco.odb and
8_eco.spef, and make ran the final stage, the GDS and make signoff on them.
Commit 6187c32 then made eco.sh do the same: when a repair session of a
later round fails, the round before stands, the script says so and writes
reports/eco_stopped.txt. A make of that commit reruns the ECO, since its
stamp covers eco.sh, and that run has not been made. A second round that
reaches the goals without the failing setup repair is open.

4 Sign-off and Own Checks
=========================

make signoff ran the final reports and the own checks check-floorplan,
scan-sim-final (23 chains, 430 shift cycles) and pulse-sim (exactly two
fast pulses per pulsing domain and window, none in shift), which passed.
Commit 6187c32 changed eco.sh while make signoff ran, and the next check,
reset-sim, began to rebuild the ECO through its prerequisites, since the
ECO's stamp covers eco.sh. make signoff was stopped by hand there, so
reset-sim reads FAIL in build/maribor_hdc/checks without having run, and
check-scan-en, check-clock-pins, idle-power and check-shift-d were not run
on R17's layout. `signoff run signoff/maribor_hdc.toml` was then run on
its own, on the same layout.

The verdict is SIGNOFF FAIL with 27 checks passed and goals and record
failed. Every timing, physical and functional check passed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - R17
     - R16 (release 1.2)
   * - Verdict
     - SIGNOFF FAIL, 27 passed, goals and record failed
     - SIGNOFF PASS, 28 checks passed
   * - Sign-off slack
     - setup +22.0 ps (func and capture_adp, SS), hold +2.4 ps (FF); 72
       of 72 items in four modes
     - setup +31.5 ps, hold +9.5 ps; three modes
   * - Goals
     - failed: setup_slack_func_SS_ns and setup_slack_capture_adp_SS_ns
       0.022 ns (at least 0.025), hold_slack_ns 0.0024 ns (at least
       0.008)
     - passed
   * - Record against runs/signoff.csv
     - failed: timed_endpoints 60,100 (recorded 45,069), exceptions 51
       (45), excepted_endpoints 8,687 (8,359), which the new mode moves
     - passed
   * - Power in the sign-off window, standard cells
     - 52.61 mW, 19.56 mW
     - 52.70 and 19.65 mW
   * - Worst static drop
     - 1.16%
     - 1.16%
   * - routing, drc, lvs, clocks, electrical, crossings, equiv, gatesim,
       coverage, mutants
     - passed
     - passed

The record was not renewed with --record, since the run does not pass.
The verdict lines and the worst paths are in runs/r17_excerpts.txt, the
layout in runs/r17_layout.png.

5 Open Items
============

- The goals: adp_clk setup +22.0 ps and hold +2.4 ps. A second ECO round
  that repairs them without OpenROAD's failing setup repair is open.
- A make of the final commit reruns the ECO with the new eco.sh and has
  not been run, so the hand step of section 3 has not been repeated by the
  flow.
- The own checks reset-sim, check-scan-en, check-clock-pins, idle-power
  and check-shift-d, make views, make load-power and make ir-one-point
  were not run on R17.
