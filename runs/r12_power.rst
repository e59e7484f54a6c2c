.. ============================================================================
.. r12_power.rst : run R12, power recovery and release 1.1
.. ============================================================================

===================================================
R12 Power Recovery and Release 1.1
===================================================

1 Starting Point
================

Release 1.0 (run R11) signed off at 79.45 mW and 27.27 mW of standard cells
in sign-off's power check (mode func, corner TT, 20 us to 30 us of the bench's
workload run, final netlist with extracted parasitics). The specification's
limits then gained two goals, power_mw at most 71.5 mW and standard-cell
power (clock, sequential and combinational) at most 23.2 mW. Run R12 is the
whole flow from a fresh checkout at eight threads with the RTL of commit
c18d734 and the flow of commit 72d5a37. The macros have typical views only,
so every macro power figure and the IR drop that rests on it is an estimate.

2 Where the Power Went
======================

Each macro clock pin costs 1.345 pJ an edge in the macros' Liberty, whatever
the access, so a macro whose clock runs at 850 MHz costs 2.29 mW. In release
1.0 the four capture read clocks ran on g_adp_base and the six covariance
clocks on g_adp_rls, both open through the whole window, which gave the
24.18 mW of macro Liberty power on top of the specification's fixed 28.0 mW.
A row of 186 cycles reads the capture buffer once and makes 300 covariance
accesses over 6 x 186 macro cycles.

The share of cycles in which each register bank loads a new value was taken
from the RTL workload over the same window (scripts/bank_activity, on the
RTL of release 1.0). The banks with the most clocked flop cycles without a
load are listed below, with their root gate in release 1.0. Of the 7,272
flops, on average 3,538 were clocked in a cycle without loading.

.. list-table::
   :header-rows: 1
   :widths: 38 10 16 8 14

   * - Bank
     - Clock
     - Root gate (1.0)
     - Flops
     - Load share
   * - u_filter lane products and group sums
     - dp_clk
     - g_dp_pipe
     - 1,044
     - 0% (coefficients still zero)
   * - u_observe integrators and mirrors
     - dp_clk
     - g_dp_obs
     - 640
     - 0% (gate shut)
   * - u_filter.coef and both replicas
     - dp_clk
     - g_dp_base
     - 360
     - 0%
   * - u_rls.coef (shadow)
     - adp_clk
     - g_adp_rls
     - 120
     - 0%
   * - u_rls scalars (l, x, e, r, y1, exponents)
     - adp_clk
     - g_adp_rls
     - 247
     - 0 to 0.54%
   * - u_rls.magnitude
     - adp_clk
     - g_adp_rls
     - 81
     - 6.56%
   * - u_rls.rdata_q
     - adp_clk
     - g_adp_rls
     - 84
     - 63.3%
   * - u_rls k rings
     - adp_clk
     - g_adp_rls
     - 456
     - 100% (turning)

The window lies inside the first adaptation block. That block's capture has
ended, so g_dp_obs passes no edge, and no coefficient set has been loaded, so
the filter multiplies by zero and its product registers hold zero. The k
rings turn on every edge, but their entries are live only from the k = r v
step to the end of the covariance update, 41% of the cycles.

The clock network's power by domain, tree level and cell was split from
sign-off's instance table of R11 (scripts/clock_power). The tree builder had
clustered about nine sinks a leaf buffer and evened the leaves out with 752
dummy loads. The last level of each large branch is made of those loads,
which switch no net and take internal power only.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Clock network, R11
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - dp_clk
     - 986
     - 3.502
     - 1.701
     - 5.226
   * - adp_clk
     - 798
     - 2.909
     - 1.602
     - 4.526
   * - hclk and scan_clk
     - 20
     - 0.032
     - 0.023
     - 0.055
   * - g_dp_pipe, leaf level 5
     - 320
     - 1.712
     - 0.957
     - 2.676
   * - g_dp_pipe, dummy loads (level 6)
     - 233
     - 0.638
     - 0.000
     - 0.641
   * - g_adp_rls, leaf level 6
     - 403
     - 1.774
     - 1.151
     - 2.934
   * - g_adp_rls, dummy loads (level 7)
     - 304
     - 0.733
     - 0.000
     - 0.736
   * - BUFx8_ASAP7_75t_SL
     - 1,044
     - 4.796
     - 2.317
     - 7.140
   * - BUFx12_ASAP7_75t_SL
     - 145
     - 0.863
     - 0.960
     - 1.829
   * - BUFx4_ASAP7_75t_SL (all dummy loads)
     - 235
     - 0.565
     - 0.000
     - 0.568

3 Changes
=========

Three changes followed, each from the tables above.

1. Bank and macro gates (RTL commit c18d734, Maribor-HDC Block
   Specification, section 8.5). Ten root gates: g_dp_coef for the
   coefficient registers and replicas, g_adp_cap for the capture read
   clocks, one g_adp_cov gate for each covariance macro, g_adp_shadow,
   g_adp_k for the k rings and g_adp_scalar for the row's scalars. The plan
   was reviewed before the RTL changed, and two findings changed it: the
   controller output is an OR2x6, since twelve root gates load the adp_clk
   one with about 26 fF, and an adp reset clears the shadow only at its
   eighth edge (Maribor-HDC Design Review Findings, section 3). The filter
   products at zero coefficients and the observation unit were left as they
   are: the first is a property of the window, not of the design, and the
   second is already shut.
2. The tree built for power (commits da4bf71 and 9f06dea). Clusters of 25
   sinks within 50 um. On R11's stitched database this cut the clock
   network's estimated power at TT from 11.30 to 5.07 mW, and the leaf
   buffers from 855 to 286, with skew and insertion within their targets.
   In R12 the enable flop of g_dp_coef, placed beside its gate at the west
   edge, came 35 ps ahead of every other dp_clk sink after the tree, and the
   tree step now pads such a flop on its own.
3. Power recovery in the ECO (commit 72d5a37). After the functional repair,
   cells with setup slack are tried on a higher Vt, and buffers and
   inverters on a lower drive, and a swap stays only if the ECO's margins
   hold.

4 Run R12
=========

R12 ran from a fresh checkout at eight threads. Its first tree set 86.9 ps of
dp_clk skew because of the g_dp_coef enable flop (section 3), and the tree
stage ran again from the stitched database with commit 9f06dea. The stages
reached the figures below, the tree and routing with the flow's own reports.

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 38

   * - Stage
     - dp_clk setup / skew
     - adp_clk setup / skew
     - Notes
   * - Tree (placement parasitics)
     - +25.9 / 54.6 ps
     - +26.3 / 39.7 ps
     - insertion 288.3 and 272.5 ps, hold met
   * - Global route
     - +10.3 / 68.3 ps
     - +10.2 / 55.6 ps
     - overflow 0
   * - Detailed route (extraction)
     - +26.3 / 67.9 ps
     - -1.0 / 44.4 ps
     - 0 violations
   * - ECO, final database
     - +30.1 / 86.1 ps
     - +12.6 / 41.3 ps
     - two rounds, 0 violations, no miss of the ECO's margins

The ECO of commit 72d5a37, with drive and register changes in its
recovery, touched 1,325 nets and left a signal at 325.4 ps at SS against
320 ps after two rounds, with one clock leaf at 79 ps at TT. Its first
round's layout, taken through fill as a check of the gates and the tree
alone, read 52.48 mW in sign-off's power check (19.43 mW of standard cells).
The ECO was then run again from the routed database with commit 3a205d4:
recovery by Vt alone on logic cells, and the split of slow clock leaves.
Its first round touched 19 functional and 316 shift nets. It left adp_clk
at -28.7 ps at SS, one hold at +0.8 ps and the split leaf at 63.1 ps, and
the second round cleared all three. That second round split the same leaf
again, so 13 u_observe flops sit behind two BUFx4 in series at 298.8 to
303.9 ps, against 263.5 ps for the next latest dp_clk sink. This sets the
dp_clk skew of 86.1 ps, over the 80 ps target. The earliest sink is still
the g_dp_coef enable flop at 217.8 ps.

5 Power Before and After
========================

The figures come from sign-off's power check on each final layout, with the
same workload window. Macro power rests on typical-only views and is an
estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class (mW)
     - R11 (release 1.0)
     - R12
     - Goal
   * - power_mw
     - 79.45
     - 52.73
     - 71.5
   * - Standard cells (clock, sequential, combinational)
     - 27.27
     - 19.68
     - 23.2
   * - Clock network
     - 9.81
     - 3.63
     -
   * - Flops
     - 10.47
     - 9.17
     -
   * - Other cells
     - 6.99
     - 6.89
     -
   * - Macros, Liberty
     - 24.18
     - 5.05
     -
   * - Macros, specification's allowance
     - 28.00
     - 28.00
     -

The table below gives the flops and macros by unit, and the clock network
and the remaining cells as groups, since flat synthesis keeps unit names on
flops and macros only.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Unit and class (mW)
     - R11
     - R12
   * - u_rls flops
     - 5.32
     - 4.50
   * - u_rls covariance macros, Liberty
     - 14.51
     - 4.48
   * - u_capture macros, Liberty
     - 9.67
     - 0.57
   * - u_filter flops
     - 2.86
     - 2.41
   * - u_basis flops
     - 1.96
     - 1.93
   * - u_observe flops
     - 0.01
     - 0.01
   * - Other units' flops
     - 0.32
     - 0.32
   * - Clock network
     - 9.81
     - 3.63
   * - Other cells
     - 6.99
     - 6.89

The clock network fell from 1,804 cells to 497: 289 BUFx8 (2.82 mW) and 84
BUFx12 (0.63 mW) in place of 1,044 and 145, and no dummy loads. The
covariance macros' clocks are open 21 to 39% of the cycles and the capture
read clocks 0.54% (scripts/bank_activity on the RTL of release 1.1). The
flops behind g_dp_coef and g_adp_shadow took no edge in the window, those
behind g_adp_scalar 3.25% of the edges and the k rings 41%.

6 Other Figures and Checks
==========================

`signoff run --release` on R12's layout passed 27 checks and failed two.
goals failed only because the rows of both power goals were still in
signoff/pending while both were met, and record because runs/signoff.csv
held release 1.0's power (79.45 mW) and setup slack (+35.0 ps) against
R12's 52.73 mW and +12.6 ps. The rows are removed, and make signoff with
--record writes the new figures. The static drop with the 16 um pads is
1.007% on VDD and 1.160% on VSS, against 1.437% and 1.844% in R11. With
one feed point a bump (make ir-one-point) it is 1.335% on VDD and 1.343% on
VSS, both at a covariance macro on the east edge, against 2.115% and
2.134% on R11's layout. Coverage
is 99.70% of lines and 99.48% of branches, mutants 96.7% (control 95.0%),
and the idle ratio 5.50% (1.082 against 19.681 mW). The excerpts are in
runs/r12_excerpts.txt. The items below are outside the sign-off command or
failed.

- The abstract's west and east pins lie one pitch (0.192 um) lower than
  release 1.0's, because the pins followed the data path band, which follows
  the synthesized areas. make views rejects it (54 lines). Commit 2fb088a
  holds the pins at release 1.0's positions, and its floorplan of the same
  netlist matches all 217 signal pins, but no layout has been built from it.
- dp_clk skew is 86.1 ps against 80 ps (section 4). A second split of one
  leaf chains two buffers; the fix is to upsize the first split buffer, not
  to add another, and it has not been run.
- The Liberty views hold the block within 3 ps except clock to output at
  cor_sample0[4], off by 3.1 to 3.7 ps at both corners.
- make signoff's pulse simulation stopped on an escaped net name of the
  covariance gates. With the fix of commit b6be04e it passes on R12's final
  netlist: 17 root gates, two fast pulses per pulsing domain and window, none
  in shift.
- The scalar and k-ring gates, the recovery and the split were measured only
  in this one run.
- The register Vt swaps tried before routing saved another 0.26 mW, and they
  were taken out with the drive changes without being routed.
- The ECO judged its Vt swaps on timing in its own session, which read up to
  19 ps optimistic on nets split by the repairs before them. Sign-off read
  +12.6 ps at adp_clk against the ECO's 30 ps margin, so the margin held no
  more than half of it.
- OpenROAD's own repair_timing -recover_power was measured before routing on
  R11's database and not used: it saved 0.036 mW, takes no setup margin and
  left a slew of 365 ps.
