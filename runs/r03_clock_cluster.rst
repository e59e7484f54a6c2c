.. ============================================================================
.. r03_clock_cluster.rst : runs R04 and R05, clock cluster and TAPS = 3
.. ============================================================================

===========================================
R03 Clock Cluster and TAPS = 3 (R04, R05)
===========================================

1 Runs
======

R04 placed the netlist of R03 again with two changes to the flow. R05 took
the whole block at TAPS = 3 (RTL of commit c178980, flow of commit f80db8d,
four threads) from synthesis through the trial clock tree. Timing below is
in func mode at the slow corner with placement parasitics, 5% OCV derates
and the specification's uncertainty. The clock figures are estimates: they
rest on placement parasitics and on the macros' typical-only views.

.. list-table::
   :header-rows: 1

   * - Figure
     - R03
     - R04
     - R05
   * - Cells at synthesis
     - 63,746
     - 63,746
     - 56,714
   * - Cells at placement
     - 62,763
     - 62,730
     - 55,284
   * - Utilization at placement
     - 52.2%
     - 52.3%
     - 52.2%
   * - SLVT share after the trial tree
     - not measured
     - 8.7%
     - 8.5%
   * - dp_clk WNS at placement
     - -58.5 ps
     - +47.1 ps
     - +44.3 ps
   * - adp_clk WNS at placement
     - met
     - +48.4 ps
     - +60.9 ps
   * - dp_clk WNS after the trial tree
     - -76.8 ps
     - -0.7 ps
     - +24.5 ps
   * - adp_clk WNS after the trial tree
     - met
     - +22.4 ps
     - +31.4 ps
   * - Insertion dp_clk / adp_clk
     - 424 / 475 ps
     - 309 / 316 ps
     - 309 / 307 ps
   * - Skew dp_clk / adp_clk
     - 45 / 58 ps
     - 66 / 29 ps
     - 67 / 27 ps

2 Cause and Fix
===============

In R03 both controllers were pulled by the scan_clk and test-pin nets to the
middle of the south edge, about 100 um from their clock ports, and the
controller output arrived at 185 ps against its budget of 55 ps. From R04 on
the placement stage fixes each controller, its root gates and the hclk mux
in the rows beside their port before global placement (dp_clk west, adp_clk
and hclk north). The trial tree is built from the root gate outputs, with
clock wires on M5, and buffers are chained ahead of the early branches, the
macro clock pins and the controllers' own ungated flops, so that every sink
lands near the leaf latency. The controller output now arrives at 50.2 ps
(dp_clk) and 48.5 ps (adp_clk). The macro clock pins count as sinks from
R04 on; R03's figures left them out.

Placement also gained repair_timing with a 50 ps setup margin after
repair_design. A 20 ps margin left dp_clk at -13.3 ps after the trial tree,
and the 50 ps margin cost 2 um^2 of area.

.. code-block:: text

   dp_clk   controller output  50.2 ps   insertion 308.8 ps   skew 67.2 ps
   adp_clk  controller output  48.5 ps   insertion 307.3 ps   skew 26.9 ps

3 Timing per Mode
=================

The placed database of R05 was timed in each mode with its own constraints,
at the slow corner with placement parasitics and ideal clocks. Every mode
meets setup.

.. list-table::
   :header-rows: 1

   * - Mode
     - dp_clk WNS
     - adp_clk WNS
     - hclk WNS
     - scan_clk WNS
   * - func
     - +44.3 ps
     - +60.9 ps
     - +458.0 ps
     - not defined
   * - shift
     - not defined
     - not defined
     - not defined
     - +1,471.0 ps
   * - capture
     - +44.3 ps
     - +60.9 ps
     - no paths
     - +4,983.0 ps

4 Not Run or Not Met
====================

Hold was not checked at placement or after the trial tree, and only the slow
corner was loaded. The trial tree is not yet a stage of the flow. The placer
follows no region constraints, so the filter spreads north and the RLS engine
south-east instead of keeping the bands of the plan (see r05_place.png). The
dp_clk skew of 67 ps uses most of the 80 ps limit: the controller flops'
padding overshoots by about 17 ps and the g_dp_obs flops spread over 47 ps.
Scan chains are planned (23: dp_clk 11, adp_clk 11, hclk 1) and the
stitching script has been tried on the R03 placement, but the flow does not
stitch yet.
