.. ============================================================================
.. r20_derivative.rst : run R20, maribor_hdc16 with one ECO round
.. ============================================================================

=================================================================
R20 maribor_hdc16 with One ECO Round
=================================================================

1 Purpose and Start
===================

Run R18 laid out the derivative with the repairs and the capture row
obstruction, and ran no ECO round, so it missed hold in func (-2.9 ps),
shift (-16.3 ps) and both capture patterns, ten clock leaves' slew and
the scan_clk trunk's slew. R20 adds one ECO round to R18's routed
database.

R20 is one ``make signoff DESIGN=maribor_hdc16`` at six threads with the
flow of commit 71046dc, whose Makefile gives the derivative one ECO round.
The inputs of every stage up to routing are byte-equal to those of run
R18, so make kept R18's databases to routing and ran the ECO, the final
stage, the GDS, the final reports, every own check and `signoff run`
afresh. It ran beside maribor_hdc's run R19, and the two blocks' routes
took one lock.

2 ECO Round 1
=============

The functional session recovered power (4,396 cells on a higher Vt, 989
on a second choice), sized the scan_clk port buffer to BUFx12, rerouted
two clock leaves for their sink slew, moved 14 slow clock sinks behind
five split buffers, and repaired slew, setup to 35 ps and hold to 10 ps.
Shift added 27 hold cells, which the guard kept, and the capture modes
none. The reroute of 791 nets took two tries: the first stopped on
DRT-1231 at u_rls.u_v_a.entry[5][4]/SI after about 40 minutes, the second
stopped at the pass cap of 16 with the same 2 violations as R18 at capture
macro 1's east edge (34.6 minutes, peak 27.7 GB).

The round's check on the new extraction:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - R20, round 1
     - R18, no round
   * - Setup at SS, dp_clk / adp_clk
     - +34.6 / +22.6 ps
     - +35.5 / +13.6 ps
   * - Hold at FF, func
     - dp_clk -2.2 ps (1 endpoint), adp_clk +3.4 ps
     - -2.9 ps (4 endpoints)
   * - Hold at FF, shift
     - -2.2 ps (the same endpoint)
     - -16.3 ps (14 endpoints)
   * - Hold at FF, capture and capture_adp
     - -2.2 ps (the same endpoint)
     - -2.9 ps
   * - Flop clock pins at SS / TT
     - 49.0 / 40.2 ps
     - 80.9 / 72.4 ps
   * - Worst signal slew at SS
     - 277.5 ps
     - 473.6 ps (scan_clk trunk)

The hold miss is u_observe.g_basis[11].end_low[1] to the scan input of
u_basis.g_back.back14[36]. The round moved the capturing flop behind
the split buffer eco_r1_clock_split_1 on clknet_leaf_35_clk_dp_pipe, and
the split buffer's new net has no extracted parasitics in the session
(EST-0027), so the session repaired that input's hold against the old
clock arrival. After the reroute the flop's clock passed the split buffer
(22.9 ps of cell delay at FF) and the path read -2.2 ps. Release 1.2's record
shows the same cause, which its second round mended.

3 ECO Round 2 (not in the layout)
=================================

A second round was started by hand on round 1's database with the same
script (ECO_FIRST_ROUND=2, ECO_ROUNDS=2). Its repairs ran: setup by Vt
took adp_clk from +22.9 to +33.5 ps with 14 cells on a lower Vt, and hold
repair added 27 buffers in func and 3 in shift. Its reroute of about 100
nets was killed twice by the machine's out-of-memory killer (peak 27.1 GB
for the router, beside both blocks' sign-off runs), and a third start was
stopped to leave the memory to maribor_hdc's sign-off. The Makefile keeps
one round, so the layout is round 1's, and the second round's databases
in the build folder are not used.

4 Final Database, Sign-off and Own Checks
=========================================

The final database holds 65,709 cells at 53.7% utilization, 1.9% SLVT.
Insertion at SS is 306.9 ps (dp_clk) and 309.2 ps (adp_clk), skew 73.6
and 60.5 ps.

Every own check of make signoff passed: check-floorplan, scan-sim-final
(26 chains, 438 shift cycles), pulse-sim, reset-sim, check-scan-en,
check-clock-pins (every flop and macro clock pin at or below 60 ps; flops
40.2 ps at TT, 36.8 ps at FF, macros 33.3, 24.4 and 19.8 ps at SS, TT and
FF), idle-power (5.18% of sustained standard-cell power) and check-shift-d.

`signoff run signoff/maribor_hdc16.toml` read SIGNOFF FAIL with 24 checks
passed. Clocks and electrical failed only because their pending rows of
run R18 no longer match a miss, so those rows were removed. Routing,
slack and record are open with R20's figures in signoff/pending, and
`signoff run` with those rows read SIGNOFF OPEN with 26 checks passed and
routing, slack and record open:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - R20
     - R18
   * - Routing (sign-off)
     - 2 violations on M4 at capture macro 1's east edge (a short of
       u_capture.g_ram[1].u_ram.rdata[52] with the macro, a spacing of
       obs_row_data[106] to it)
     - the same 2
   * - Setup at SS, every mode
     - +22.6 ps (adp_clk)
     - +13.6 ps
   * - Hold at FF
     - -2.2 ps in func, shift, capture and capture_adp, 1 endpoint each
     - func -2.9 ps, shift -16.3 ps
   * - Clock-pin slew, scan_clk trunk slew
     - passed
     - failed (72.4 ps at TT, 473.6 ps)
   * - Power in the sign-off window
     - 55.85 mW
     - 55.96 mW
   * - lvs, drc, crossings, equiv, gatesim, coverage, mutants, goals
     - passed
     - passed

The verdict lines and the worst paths are in runs/r20_excerpts.txt, the
layout in runs/r20_layout.png.

5 Open Items
============

- Hold in func: -2.2 ps at one scan input, which the derivative's listed
  figures (run R15: func met at +0.7 ps) do not allow. Shift and capture
  miss by less than the listed -10.1 and -12.7 ps. A second ECO round
  with its reroute mends it, and needs about 40 minutes of the lock and
  28 GB with nothing else large running.
- The 2 router violations at capture macro 1's east edge.
- runs/signoff.csv has no row for the derivative; views, make load-power
  and make ir-one-point were not run on R20.
