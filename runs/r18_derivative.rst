.. ============================================================================
.. r18_derivative.rst : run R18, maribor_hdc16 with the repairs and the row obstruction
.. ============================================================================

=======================================================================
R18 maribor_hdc16 with the Repairs and the Capture Row Obstruction
=======================================================================

1 Purpose and Start
===================

R18 is the derivative's second full pass. It carries the RTL and
constraint repairs of run R17 (the restart after a denominator that is not
positive, COEF writes during a send, and the capture_adp mode), and one
change of its own floorplan for the routing over the capture row that
failed in run R15 (review row D12).

R18 is one make of maribor_hdc16 from synthesis to GDS at six threads,
followed by make signoff. Its stages ran the flow files of commit 83be6f7,
and its ECO the Makefile of commit 3af665c, on the RTL of commit cc61604.
It ran beside maribor_hdc's run R17, and the two blocks' routes took one
lock.

2 Capture Row Obstruction
=========================

In run R15 the route left 57 violations over the capture row, 55 of them
between signals that cross the row and the VDD or VSS straps, 43 of them
on M6 and M7. Over the capture macros the straps take about three-quarters
of M6 and M7, and the global route counts the tracks between them but not
the wide-metal spacing to them, so it sent crossing nets there (R15's
record, section 5).

Two ways of keeping those nets off the row were tried with a trial global
route of the derivative's placement (scratch scripts, not committed):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Trial
     - Overflow
     - Guides over the row, M6
     - Guides over the row, M7
   * - Flow as in R15
     - 0
     - 35
     - 2
   * - Region capacity adjustment, 0 or 0.6 of M5 to M7 over the row
     - 76 and 73
     - 132 and 127
     - 36 and 41
   * - Obstruction of M6 and M7 over the four capture macros
     - 0
     - 10
     - 1

With any region adjustment set, the global router reported about four
times the routing resource of the plain flow and more use of M6 and M7
over the row, so the adjustment was dropped. The obstruction, made after
pdngen in the floorplan stage (commit 69bfcaf), went into R18; a first try
made before pdngen stopped pdngen with PDN-0179, since the macro grid's
straps could not pass it. maribor_hdc routes the row clean without it and
keeps its floorplan.

3 Stages
========

The figures come from the flow's own reports (slow corner for setup, fast
for hold, 5% OCV), with R15's beside them where the stage ran in both.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Stage
     - dp_clk setup / skew, R18 (R15)
     - adp_clk setup / skew, R18 (R15)
     - Notes
   * - Synthesis
     - 63,587 cells (63,578)
     -
     - the restart and the send's COEF write add logic to hdc_rls
   * - Tree (placement parasitics)
     - +21.8 / 34.0 ps
     - +20.3 / 45.3 ps
     - hold repaired in shift, capture, capture_adp and capture again;
       before repair capture read -100.6 ps (u_regs.adp_req to
       u_link_adp.u_req_sync.stage1) and capture_adp -64.6 ps (u_regs.dp_req
       to u_link_dp.u_req_sync.stage1), then +10.0 ps in every test mode
   * - Global route
     - +10.7 / 63.3 ps
     - +10.1 / 49.1 ps
     - 27 overflows after repair (M2 5, M3 13, M4 1, M5 7, M6 1), all at
       the capture row's south edge and its channel (x = 41 to 53 um,
       y = 83.8 to 86.6 um), where the crossing nets now turn; R15 had 0
   * - Detailed route (extraction)
     - +35.5 / 50.0 ps (+30.5 / 47.9)
     - +13.6 / 56.8 ps (+21.9 / 42.3)
     - 2 violations at the pass cap of 16 (R15: 57), both on M4 at
       capture macro 1's east edge: a short of
       u_capture.g_ram[1].u_ram.rdata[52] with the macro and a spacing of
       obs_row_data[106] to it; func hold -2.9 ps (adp_clk, 4 endpoints)
   * - ECO
     - not run
     - not run
     - round 1's repairs ran and its reroute was stopped (section 1)

The route's violation count fell much faster than R15's. The router ran
the passes below and stopped at the cap of 16:

.. code-block:: text

   pass        0      1     2     3   4  5  6  7  8  10 11 15 16
   violations  15912  1670  1067  19  7  7  2  2  2  2  2  2  2

The route ran 53 minutes at a peak of 27.8 GB. Its wire on M6 is 606 um
and on M7 none.

4 Sign-off and Own Checks
=========================

make signoff ran the final reports, every own check and `signoff run
signoff/maribor_hdc16.toml` on R18's layout. The verdict is SIGNOFF FAIL
with 22 checks passed, drc and lvs failed only because their pending rows
of run R15 no longer match a miss, and routing, slack, clocks, electrical
and record open. Those two rows were removed from signoff/pending, and the
other five rows now hold R18's figures.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - R18
     - R15
   * - Routing (sign-off)
     - 2 violations, both on M4 at capture macro 1's east edge
     - 73, all but one over the capture row
   * - drc and lvs
     - no miss (the pending rows failed as unmatched)
     - 2 M5 bends, 1 short between nets
   * - Setup at SS, func and both capture patterns
     - +13.6 ps (adp_clk), dp_clk +35.5 ps
     - +21.9 ps (adp_clk), dp_clk +30.5 ps
   * - Hold at FF
     - func, capture and capture_adp -2.9 ps (4 endpoints, a covariance
       macro address); shift -16.3 ps (scan_in[14], 14 endpoints)
     - func +0.7 ps; shift -10.1 ps, capture -12.7 ps
   * - Clock-pin slew at TT (sign-off)
     - 10 flop pins over 60 ps, worst 72.4 ps
     - 8 flop pins over 60 ps, worst 88.8 ps
   * - scan_clk trunk slew at SS
     - 473.6 ps at u_hclk_mux.u_mux/B1
     - 484.7 ps
   * - Power in the sign-off window, worst static drop
     - 55.96 mW, 1.36%
     - 55.89 mW, 1.36%
   * - Crossings, equivalence, gatesim, coverage, mutants
     - passed
     - passed

Own checks: every one passed but check-clock-pins (80.9 ps at SS). The
shift simulation ran 26 chains in 438 cycles, the pulse simulation gave
exactly two pulses per pulsing domain and window, idle standard-cell power
is 5.30% of sustained, the shift D cut is proved, and check-scan-en
passed both patterns (adp_clk margin 19,019.7 ps). The final database
holds 65,493 cells at 53.7% utilization, 5.6% of them SLVT. Insertion at
SS is 282.9 ps (dp_clk) and 305.3 ps (adp_clk), skew 50.0 and 56.8 ps. The
worst paths and the verdict are in runs/r18_excerpts.txt, the layout in
runs/r18_layout.png.

5 Open Items
============

- No ECO round ran, so hold (func -2.9 ps, shift -16.3 ps), ten clock
  leaves' slew and the scan_clk trunk's slew are not repaired. Its first
  round's repairs ran and were discarded with it.
- The route's 2 violations at capture macro 1's east edge are pin-access
  faults of the macro's M4 pins, not strap spacing. An ECO reroute of the
  two nets is the next step.
- The obstruction moved 27 global-route overflows to the capture row's
  south edge and channel, which the detailed router cleared there.
- runs/signoff.csv has no row for the derivative, views were not made,
  make load-power and make ir-one-point were not run.
