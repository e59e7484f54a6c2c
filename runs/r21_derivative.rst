.. ============================================================================
.. r21_derivative.rst : run R21, maribor_hdc16 with two ECO rounds
.. ============================================================================

=================================================================
R21 maribor_hdc16 with Two ECO Rounds
=================================================================

1 Purpose and Start
===================

Run R20 gave the derivative one ECO round on R18's routed database. That
round moved 14 slow clock sinks behind five split buffers, and the split
buffers' new nets had no extracted parasitics in its repair sessions, so
one scan input, u_basis.g_back.back14[36]/SI, was repaired against its old
clock arrival and read -2.2 ps of hold at FF in every mode after the
reroute. R21 adds the second ECO round, which repairs on round 1's
extraction.

Commit 6b7df9e raises the derivative's ECO_ROUNDS from 1 to 2 in the
Makefile and changes no flow script. R21 is the derivative's build at six
threads with that commit:

- The stages up to routing and ECO round 1 are R20's. Their inputs are
  byte-equal, and the ECO stamp was renewed for the new round count
  before make ran, so that round 1's saved database and extraction
  (8_r1.odb, 8_r1.spef) were kept.
- ``make eco DESIGN=maribor_hdc16 ECO_FIRST_ROUND=2`` then ran round 2 in
  full: repairs, guards, reroute and the check in every mode.
- ``make signoff DESIGN=maribor_hdc16`` ran the final stage, the GDS, the
  final reports, every own check and `signoff run`.

A clean build runs the same two rounds in one make. Nothing else large
ran beside the reroute.

2 ECO Rounds
============

Figures are the ECO's own: setup at SS and hold at FF, on the round's
extraction.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Step
     - dp_clk setup / hold
     - adp_clk setup / hold
     - Notes
   * - Round 1 check (R20)
     - +34.6 / -2.2 ps
     - +22.6 / +3.4 ps
     - 791 nets rerouted, 2 violations at capture macro 1's east edge;
       hold -2.2 ps at u_basis.g_back.back14[36]/SI in every mode
   * - Round 2 repairs
     - +35.2 / +10.0 ps
     - +33.5 / +10.0 ps
     - func: power recovery (152 cells on a higher Vt, 71 on a second
       choice), setup by Vt (14 cells on a lower Vt took adp_clk from
       +22.9 to +33.5 ps) and 27 hold buffers; shift: 3 hold buffers,
       which the guard kept; capture and capture_adp: none
   * - Round 2 check
     - +35.0 / +9.1 ps
     - +33.3 / +8.4 ps
     - 109 nets rerouted in two tries, the same 2 violations; no miss of
       the final margins in any mode

The reroute's first try stopped on DRT-1231 at u_rls.u_k_a.entry[1][9]/SE,
a pin that round 2 did not touch, and its nets and those of the cells
beside it were added to the list (9 nets). The second try stopped at the
pass cap of 16 with the 2 violations of R18 and R20 at capture macro 1's
east edge, after 44.5 minutes and at a peak of 28.9 GB. The round 2
check read hold +8.4 ps (scan_clk in shift, adp_clk in func), setup
+1,436.5 ps in shift, and a worst signal slew of 277.9 ps at SS against
320 ps.

3 Final Database
================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R21
     - R20
   * - Cells, utilization, SLVT share
     - 65,739, 53.7%, 1.8%
     - 65,709, 53.7%, 1.9%
   * - Setup at SS (flow), dp_clk / adp_clk
     - +35.0 / +33.3 ps
     - +34.6 / +22.6 ps
   * - Hold at FF (flow), dp_clk / adp_clk / hclk
     - +9.1 / +8.4 / +12.3 ps
     - -2.2 / +3.4 / +12.4 ps
   * - Insertion, skew (dp_clk)
     - 303.3 ps, 73.0 ps
     - 306.9 ps, 73.6 ps
   * - Insertion, skew (adp_clk)
     - 309.0 ps, 60.9 ps
     - 309.2 ps, 60.5 ps
   * - Clock pins at SS, TT and FF, flops
     - 49.0, 40.2 and 36.8 ps
     - 49.0, 40.2 and 36.8 ps
   * - Clock pins at SS, TT and FF, macros
     - 33.3, 24.4 and 19.8 ps
     - 33.3, 24.4 and 19.8 ps

4 Sign-off and Own Checks
=========================

Every own check of make signoff passed on R21's layout: check-floorplan,
scan-sim-final (26 chains, 438 shift cycles), pulse-sim, reset-sim,
check-scan-en, check-clock-pins, idle-power (5.17% of sustained
standard-cell power) and check-shift-d.

The first `signoff run signoff/maribor_hdc16.toml` read SIGNOFF FAIL with
26 checks passed: slack passed every item but its pending row of run R20,
under which nothing failed any more. That row was removed, and the
routing and record rows now name R21. A second make signoff with those
rows rebuilt no stage, every own check passed again, and `signoff run`
read SIGNOFF OPEN with 27 checks passed and routing and record open.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - R21
     - R20
   * - Verdict
     - SIGNOFF OPEN, 27 passed; routing and record open
     - SIGNOFF OPEN, 26 passed; routing, slack and record open
   * - Routing (sign-off)
     - 2 violations on M4 at capture macro 1's east edge (a short of
       u_capture.g_ram[1].u_ram.rdata[52] with the macro, a spacing of
       obs_row_data[106] to it)
     - the same 2
   * - Setup at SS, every mode
     - +33.3 ps (adp_clk)
     - +22.6 ps
   * - Hold at FF, every mode
     - +8.4 ps
     - -2.2 ps, 1 endpoint
   * - Timed endpoints, exceptions, excepted endpoints
     - 70,564, 51, 10,209
     - not recorded
   * - Power in the sign-off window, standard cells
     - 55.85 mW, 22.19 mW
     - 55.85 mW
   * - Worst static drop
     - 1.36% (VSS), 0.98% (VDD)
     - 1.36%
   * - lvs, drc, clocks, electrical, crossings, equiv, gatesim, coverage,
       mutants, goals
     - passed
     - passed

The derivative's configuration sets no slack goal, so its goals check
holds four items. make ir-one-point (`signoff run
signoff/maribor_hdc16_bumps.toml --only power,ir`, one feed point a bump)
read 1.46% on VDD and 1.55% on VSS, with power and ir passed, as on R15. The verdict lines, the own checks' summary and the
worst paths are in runs/r21_excerpts.txt, the layout in
runs/r21_layout.png.

5 Open Items
============

- The 2 router violations at capture macro 1's east edge keep sign-off
  routing open (signoff/pending, maribor_hdc16:routing). R15 left 73 over
  the capture row.
- runs/signoff.csv has no row for the derivative, since no run of it
  passes sign-off; views and make load-power were not run on R21.
- The ECO's first reroute try stops on DRT-1231 at a pin that the round
  did not touch, in both rounds (round 1 at u_rls.u_v_a.entry[5][4]/SI,
  round 2 at u_rls.u_k_a.entry[1][9]/SE), which costs one reroute of 35
  to 45 minutes each.
