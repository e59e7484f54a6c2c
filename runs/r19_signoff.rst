.. ============================================================================
.. r19_signoff.rst : run R19, maribor_hdc with the repairs, signed off
.. ============================================================================

=================================================================
R19 maribor_hdc with the Repairs, Signed Off
=================================================================

1 Purpose and Start
===================

Run R17 laid out maribor_hdc with the repairs of the RLS restart, the COEF
writes during a send and the two capture patterns, and stopped short of
the project's goals: its ECO round 2 stopped on a segmentation fault in
OpenROAD's setup repair, and round 1's database, copied by hand, left
adp_clk setup at +22.0 ps (goal 25 ps) and hold at +2.4 ps (goal 8 ps).

R19 is one ``make signoff SIGNOFF_FLAGS=--record`` of maribor_hdc at
eight threads with the flow of commit 71046dc. The inputs of every stage
up to routing are byte-equal to those of run R17, so make kept R17's
databases to routing, and ran the ECO from its first round, the final
stage, the GDS, the final reports, every own check and `signoff run`
afresh. It ran beside the derivative's run R20 (six threads), and the two
blocks' routes took one lock.

2 ECO Rounds
============

OpenROAD's setup repair (repair_timing -setup) stops on a segmentation
fault in every later round that was tried: runs R13, R14 and R17, in
grt::GlobalRouter under rebuffering, pin swaps, sizing and Vt swaps. On
R17's round 1 database the same session stopped again with
-skip_buffering (grt::GlobalRouter::addDirtyNet under a sizing move), with
repair_design ahead of it (getPinGridPositions under rebuffering), and
with global_route -start_incremental ahead of it (RSZ-0074, a route to 2
of 4 pins). These trials ran in scratch copies of the build and are not
committed. Vt swaps by replace_cell from Tcl, which the power recovery
makes in every round, ran through.

Commit 71046dc therefore repairs setup from the second round on by Vt
alone (speed_up_setup in flow/eco.tcl): the logic cells of each path under
the 35 ps setup margin are tried on the next lower Vt, and a swap stays if
the endpoint gains, the cell keeps 15 ps of hold (or what it had, if
less) and its driven pins keep the slew margin. Registers, the clock
network, clock gates, macros and the test pin cones keep their masters. A
Vt swap keeps outline, pins and wires, so the extraction stays true; a
round with Vt swaps only is not rerouted. Hold repair stays with
repair_timing, which ran through in every later round.

The table gives the ECO's own figures (setup at SS, hold at FF, on the
round's extraction).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Step
     - dp_clk setup / hold
     - adp_clk setup / hold
     - Notes
   * - Routed database (R17)
     - +33.8 ps
     - +22.1 ps
     - hold +0.4 ps
   * - Round 1 repairs
     - +35.6 / +10.0 ps
     - +35.2 / +10.0 ps
     - power recovery (4,207 cells on a higher Vt, 1,271 on a second
       choice), slew, setup and hold repair; shift added 55 hold cells,
       capture and capture_adp none; 201 cells changed, 392 nets touched
   * - Round 1 check
     - +35.7 / +2.4 ps
     - +22.0 / +4.8 ps
     - 652 nets rerouted in two tries (the first stopped on DRT-1231 at
       u_filter.u_lane0.replica[61]/SE), 0 violations; the same figures
       as R17's round 1
   * - Round 2 repairs
     - +35.7 / +10.1 ps
     - +35.1 / +10.0 ps
     - setup by Vt: 17 cells on a lower Vt took adp_clk from +22.0 to
       +35.1 ps; hold: 19 buffers in func, 4 in shift, none in the
       capture modes
   * - Round 2 check
     - +35.7 / +9.1 ps
     - +35.1 / +9.9 ps
     - 58 nets rerouted, 0 violations; no miss in any mode, so no third
       round ran

The round 2 check read hold +9.1 ps (scan_clk in shift) and setup
+1,415.7 ps in shift, and in capture and capture_adp the functional
figures above, with the scan_clk and hclk links at +18.0 ps or more of
hold. The worst signal slew was 284.4 ps at SS against 320 ps.

3 Final Database
================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R19
     - R17
   * - Cells, utilization, SLVT share
     - 58,127, 53.6%, 1.9%
     - 58,104, 53.6%, 1.9%
   * - Setup at SS (flow), dp_clk / adp_clk
     - +35.7 / +35.1 ps
     - +35.7 / +22.0 ps
   * - Hold at FF (flow), dp_clk / adp_clk / hclk
     - +9.1 / +9.9 / +10.3 ps
     - +2.4 / +4.8 / +10.4 ps
   * - Insertion, skew (dp_clk)
     - 281.6 ps, 54.8 ps
     - 281.5 ps, 54.7 ps
   * - Insertion, skew (adp_clk)
     - 270.2 ps, 37.8 ps
     - 270.2 ps, 37.9 ps
   * - Clock pins at SS, TT and FF, flops
     - 51.1, 41.4 and 39.0 ps
     - 51.1, 41.4 and 39.0 ps
   * - Clock pins at SS, TT and FF, macros
     - 33.0, 24.0 and 19.4 ps
     - 33.0, 24.0 and 19.4 ps

4 Sign-off and Own Checks
=========================

Every own check of make signoff passed on R19's layout: check-floorplan,
scan-sim-final (23 chains, 430 shift cycles), pulse-sim, reset-sim,
check-scan-en, check-clock-pins (every flop and macro clock pin at or
below 60 ps at SS, TT and FF), idle-power (5.65% of sustained
standard-cell power) and check-shift-d.

`signoff run signoff/maribor_hdc.toml --record` then read SIGNOFF PASS
with 28 checks passed; frozen, antenna (the kit has no antenna rules),
rebuilt, levels, faults and record (written, not compared) are not
applicable. Its goals check passed all 11 goals.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - R19
     - R17
   * - Verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF FAIL, 27 passed, goals and record failed
   * - Setup at SS, func and capture_adp / capture
     - +35.1 ps (adp_clk) / +35.7 ps (dp_clk)
     - +22.0 ps / +35.7 ps
   * - Hold, every mode at FF
     - +9.1 ps
     - +2.4 ps
   * - Power in the sign-off window, standard cells
     - 52.61 mW, 19.57 mW
     - 52.61 mW, 19.56 mW
   * - Worst static drop
     - 1.16% (VSS), 0.90% (VDD)
     - 1.16%
   * - routing, drc, lvs, clocks, electrical, crossings, equiv, gatesim,
       coverage, mutants
     - passed
     - passed

runs/signoff.csv now holds R19's figures. A second make signoff, with
commit ad034fb, which commits that record, rebuilt no stage, since every
stage's inputs were unchanged; every own check passed again and `signoff
run` read SIGNOFF PASS with 29 checks passed, the record compared (22 of
22 items) among them. Against release 1.2's row the
four-mode constraints time 60,100 endpoints (45,069), with 51 exceptions
(45) and 8,687 excepted endpoints (8,359). The verdict lines, the own
checks' summary and the worst paths are in runs/r19_excerpts.txt, the
layout in runs/r19_layout.png.

make ir-one-point (`signoff run signoff/maribor_hdc_bumps.toml --only
power,ir`, one feed point a bump) read 1.33% on VDD and 1.34% on VSS, as
release 1.2 did. make load-power gave 55.79 mW per instance at full load
(standard cells 22.33 mW, macros 33.46 mW; 446.3 mW for eight), and idle
standard-cell power 4.95% of full load. make views and make
views-selftest passed: the abstract's 217 signal pins and 2 supply pins
equal release 1.0's, and a top reading the slow or fast models times
every port arc within 3 ps of the block.

5 Open Items
============

- make signoff with commit 30fb3eb, whose Makefile changes only the
  derivative's ECO rounds, rebuilt no stage of R19, every own check passed,
  and `signoff run` read SIGNOFF PASS with 29 checks passed.
- `signoff run --release` on R19 read SIGNOFF PASS with 29 checks passed,
  run after the record was committed; no release number is given to it.
- The ECO's first reroute try stops on DRT-1231 at the same pin in every
  run of this database (u_filter.u_lane0.replica[61]/SE), which costs one
  reroute of about 23 minutes.
- The derivative's runs R20 and R21 are recorded in runs/r20_derivative.rst
  and runs/r21_derivative.rst.
