.. ============================================================================
.. index.rst : table of the implementation runs
.. ============================================================================

===============================
Maribor-HDC Implementation Runs
===============================

1 Runs
======

Each run below went through the flow from synthesis to the stage named. The
timing figures are at the slow corner (SS, 0.63 V, 100 C) with placement
parasitics, 5% OCV derates and the specification's uncertainty, before any
clock tree unless the stage says otherwise. Cells and area are from synthesis, the area without the 1,650 um^2 of
macros. Overflow is from global routing and DRC
the detailed router's violation count.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - Cells
     - Area (um^2)
     - dp_clk WNS / TNS (ps)
     - adp_clk WNS / TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Record
   * - R01
     - 5e9f59c
     - placement
     - 75,084
     - 9,435
     - -91 / -2,748
     - -2,550 / -25,913
     - not run
     - not run
     - not run
     - r01_first_synthesis.rst, r02_first_placements.rst
   * - R02
     - 5e9f59c
     - trial clock tree
     - 75,015
     - 9,430
     - -147 / -11,163
     - -14 / -99
     - not run
     - not run
     - not run
     - r02_first_placements.rst
   * - R03
     - eac3e8b
     - trial clock tree
     - 63,746
     - 8,379
     - -58.5 / -812
     - 0 / 0
     - not run
     - not run
     - not run
     - r02_first_placements.rst
   * - R04
     - eac3e8b
     - trial clock tree
     - 63,746
     - 8,379
     - +47.1 / 0
     - +48.4 / 0
     - not run
     - not run
     - not run
     - r03_clock_cluster.rst
   * - R05
     - c178980
     - trial clock tree
     - 56,714
     - 7,313
     - +44.3 / 0
     - +60.9 / 0
     - not run
     - not run
     - not run
     - r03_clock_cluster.rst, r05_excerpts.txt, r05_place.png
   * - R06
     - 770e5cd
     - detailed route
     - 56,700
     - 7,317
     - +49.2 / 0 (routed)
     - +20.0 / 0 (routed)
     - func met; shift -26.6 ps
     - 0
     - 5
     - r04_first_route.rst, r06_summary.txt
   * - R07
     - 770e5cd
     - routed ECO, GDS, whole sign-off
     - 56,700
     - 7,317
     - +32.5 / 0 (after ECO)
     - +31.9 / 0 (after ECO)
     - met in func, shift and capture after ECO
     - 0
     - 0
     - r05_eco_and_signoff.rst
   * - R08
     - 770e5cd
     - whole sign-off from a fresh checkout
     - 56,407
     - 7,296
     - +46.3 / 0 (after ECO)
     - +36.3 / 0 (after ECO)
     - met in every mode and corner (sign-off)
     - 0
     - 0
     - r05_eco_and_signoff.rst, r08_excerpts.txt, r08_layout.png
   * - R09
     - 770e5cd
     - whole sign-off from a fresh checkout, widened grid
     - 56,407
     - 7,296
     - +46.7 / 0 (after ECO)
     - +19.9 / 0 (after ECO)
     - met in every mode and corner (sign-off)
     - 0
     - 0
     - r05_eco_and_signoff.rst, r09_excerpts.txt, r09_layout.png
   * - R10
     - 770e5cd
     - whole flow from a fresh checkout, ECO keeping the routed wires, sign-off
     - 56,407
     - 7,296
     - +45.7 / 0 (after ECO)
     - +34.9 / 0 (after ECO)
     - met in every mode and corner (sign-off); one clock pin at 159.8 ps
     - 0
     - 0
     - r10_closure.rst
   * - R11
     - 770e5cd
     - ECO, GDS and release sign-off on R10's routed database
     - 56,407
     - 7,296
     - +45.7 / 0 (after ECO)
     - +35.0 / 0 (after ECO)
     - met in every mode and corner (sign-off), worst +8.6 ps
     - 0
     - 0
     - r10_closure.rst, r11_excerpts.txt, r11_layout.png
   * - R12
     - c18d734
     - whole flow from a fresh checkout with bank and macro gates, the tree
       built for power and the ECO's power recovery, sign-off
     - 56,306
     - 7,294
     - +30.1 / 0 (after ECO)
     - +12.6 / 0 (after ECO)
     - met in every mode and corner (sign-off), worst +9.0 ps
     - 0
     - 0
     - r12_power.rst, r12_excerpts.txt, r12_layout.png
   * - R13
     - c18d734
     - whole flow from a fresh checkout: release 1.0's pin positions, power
       recovery first in the ECO and the split of slow clock leaves by place;
       ECO, GDS, sign-off and release run of release 1.1
     - 56,306
     - 7,294
     - +11.1 / 0 (after ECO)
     - +28.0 / 0 (after ECO)
     - met in every mode and corner (sign-off), worst +9.4 ps
     - 1 (M3), resolved by the detailed router
     - 0
     - r13_release.rst, r13_excerpts.txt, r13_layout.png
   * - R14
     - c18d734
     - whole flow: shift mode D cut and guards after each test-mode
       repair, a driver at each macro clock pin, setup goal of 25 ps; ECO,
       GDS, sign-off and release run of release 1.2 (first attempt stopped
       in ECO round 2 on a tool fault)
     - 56,306
     - 7,294
     - +35.1 / 0 (after ECO)
     - +31.5 / 0 (after ECO)
     - met in every mode and corner (sign-off), worst +9.5 ps
     - 0
     - 0
     - r14_release.rst, r14_excerpts.txt, r14_layout.png, r13_test_hold_cells.txt
   * - R15
     - 9100b32
     - maribor_hdc16 (TAPS = 4), first full pass to GDS and sign-off: the
       router stopped at pass 16, no ECO round; sign-off fails routing,
       drc, lvs, slack (test-mode hold), clocks, electrical and record
     - 63,578
     - 8,343
     - +30.5 / 0 (routed, sign-off)
     - +21.9 / 0 (routed, sign-off)
     - func met (+0.7 ps); shift -10.1 ps, capture -12.7 ps (FF)
     - 0
     - 57 (router), 73 (sign-off)
     - r15_derivative.rst, r15_excerpts.txt, r15_layout.png, r15_place.png
   * - R16
     - c18d734
     - maribor_hdc rebuilt with one make signoff from a clean checkout of
       commit 4dce545, beside R15; ECO, GDS and sign-off (SIGNOFF PASS,
       record check passed); every stage's figures equal R14's
     - 56,306
     - 7,294
     - +35.1 / 0 (after ECO)
     - +31.5 / 0 (after ECO)
     - met in every mode and corner (sign-off), worst +9.5 ps
     - 0
     - 0
     - r16_rebuild.rst, r16_excerpts.txt
   * - R17
     - cc61604
     - maribor_hdc with the RLS, COEF and capture-mode repairs, to GDS and
       sign-off: ECO round 2 stopped on a segmentation fault in OpenROAD's
       setup repair, and the final stage ran on round 1's database
     - 56,191
     - 7,269
     - +35.7 / 0 (after ECO)
     - +22.0 / 0 (after ECO)
     - met in every mode and corner (flow), worst +2.4 ps
     - 0
     - 0
     - r17_repairs.rst, r17_excerpts.txt, r17_layout.png
   * - R18
     - cc61604
     - maribor_hdc16 with the repairs and M6 and M7 obstructed over the
       capture macros, to GDS and sign-off; router stopped at pass 16, no
       ECO round; sign-off fails routing, slack, clocks, electrical and
       record
     - 63,587
     - 8,346
     - +35.5 / 0 (routed, sign-off)
     - +13.6 / 0 (routed, sign-off)
     - func, capture and capture_adp -2.9 ps, shift -16.3 ps (FF)
     - 27
     - 2 (router and sign-off)
     - r18_derivative.rst, r18_excerpts.txt, r18_layout.png
   * - R19
     - cc61604
     - maribor_hdc with the repairs, one make signoff of commit 71046dc on
       R17's databases to routing: ECO rounds 1 and 2 (setup by Vt), GDS
       and sign-off (SIGNOFF PASS, record renewed)
     - 56,191
     - 7,269
     - +35.7 / 0 (after ECO)
     - +35.1 / 0 (after ECO)
     - met in every mode and corner (sign-off), worst +9.1 ps
     - 0
     - 0
     - r19_signoff.rst, r19_excerpts.txt, r19_layout.png
   * - R20
     - cc61604
     - maribor_hdc16 with one ECO round on R18's databases to routing, GDS
       and sign-off; sign-off open on routing, slack and record
     - 63,587
     - 8,346
     - +34.6 / 0 (after ECO, sign-off)
     - +22.6 / 0 (after ECO, sign-off)
     - -2.2 ps at one scan input in every mode (FF)
     - 27
     - 2 (router and sign-off)
     - r20_derivative.rst, r20_excerpts.txt, r20_layout.png
   * - R21
     - cc61604
     - maribor_hdc16 with ECO round 2 on R20's round 1 database (the
       Makefile's two rounds), GDS and sign-off; sign-off open on routing
       and record
     - 63,587
     - 8,346
     - +35.0 / 0 (after ECO, sign-off)
     - +33.3 / 0 (after ECO, sign-off)
     - met in every mode and corner (sign-off), worst +8.4 ps
     - 27
     - 2 (router and sign-off)
     - r21_derivative.rst, r21_excerpts.txt, r21_layout.png
   * - R22
     - cc61604
     - maribor_hdc16 with the routing repair on R21's ECO database
       (commit 54e75dc), GDS and sign-off; SIGNOFF PASS with the figures
       recorded
     - 63,587
     - 8,346
     - +35.1 / 0 (after the repair, sign-off)
     - +33.2 / 0 (after the repair, sign-off)
     - met in every mode and corner (sign-off), worst +8.4 ps
     - 27
     - 0 (router and sign-off)
     - r22_derivative.rst, r22_excerpts.txt, r21_layout.png (R22's picture
       is byte-equal), r22_lef_pins.txt
