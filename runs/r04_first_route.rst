.. ============================================================================
.. r04_first_route.rst : run R06, clock tree, global and detailed routing
.. ============================================================================

=======================================
R04 First Clock Tree and Route (R06)
=======================================

1 Run
=====

R06 took the RTL of commit 770e5cd (TAPS = 3) from synthesis through scan
stitching, the clock tree, global routing and detailed routing, at eight
threads, with the stages of flow/scan_stitch.tcl, cts.tcl, grt.tcl and
route.tcl. Setup is at the slow corner and hold at the fast corner, both
with 5% OCV derates and the specification's uncertainty. The macros have
typical views only, so every figure that rests on their timing is an
estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Stitch
     - Clock tree
     - Global route
   * - Cells (taps excluded)
     - 55,191
     - 55,220
     - 58,653
     - 58,715
   * - Utilization
     - 52.2%
     - 52.2%
     - 54.4%
     - 54.4%
   * - SLVT share
     - 6.5%
     - 6.5%
     - 8.8%
     - 8.8%
   * - dp_clk setup WNS
     - +51.5 ps
     - +39.9 ps
     - +21.7 ps
     - +20.9 ps
   * - adp_clk setup WNS
     - +62.6 ps
     - +56.2 ps
     - +34.4 ps
     - +11.9 ps
   * - hclk setup WNS
     - +423.3 ps
     - +414.3 ps
     - +383.4 ps
     - +353.6 ps
   * - Hold WNS, func (dp / adp / hclk)
     - not checked
     - not checked
     - +10.0 / +10.1 / +12.8 ps
     - +10.1 / +10.0 / +12.9 ps
   * - Shift mode, scan_clk setup / hold WNS
     - not checked
     - not checked
     - +1,404.3 / +9.8 ps
     - +1,392.7 / +10.0 ps
   * - Insertion dp_clk / adp_clk
     - 
     - 
     - 310.0 / 305.8 ps
     - 320.5 / 323.0 ps
   * - Skew dp_clk / adp_clk
     - 
     - 
     - 60.6 / 24.3 ps
     - 71.3 / 33.3 ps

Global routing, with signals on M2 to M7, ended with no overflow (M2 46.8%,
M3 31.3%, M4 17.7% of capacity), so detailed routing was started.

2 Shift-Mode Hold
=================

In shift mode every flop runs on scan_clk, whose branches reach the three
domains up to 200 ps apart, and the timer keeps the scan flops' functional D
paths. Before repair 88 endpoints missed hold at the fast corner, by up to
89 ps, most of them hclk registers into the adp_clk link registers and
scan_in ports into chain heads. A shift-mode hold repair after the
functional one cleared them (311 buffers at the clock tree, 57 at global
route).

3 Detailed Routing
==================

Detailed routing took 50.8 minutes at eight threads (about 19 GB). After
extraction of the routed layout, timed in a session of its own at both
corners, the figures are as follows: setup WNS +49.2 ps (dp_clk), +20.0 ps
(adp_clk) and +371 ps (hclk); hold WNS +5.7, +8.2 and +11.0 ps; insertion
306.5 and 306.2 ps; skew 92.1 ps on dp_clk, over the limit of 80 ps, and
42.2 ps on adp_clk. In shift mode hold misses by 26.6 ps on 20 endpoints
(TNS -177 ps), because the route stage repairs nothing. Both misses are open.

The router's violation count fell from 14,311 to 1,372 in its first two
passes and stood at 5 from the fifth pass on.

.. code-block:: text

   Completing 70% with 5 violations.
   Completing 80% with 5 violations.

The five are metal spacing on M4, each between the rdata[0] pin of one
covariance macro and the edge of the macro stacked above it (x = 152.77 um,
y = 47.95 to 71.95 um). The macros of the covariance column abut, and a pin
on the left edge at the macro's corner has no legal access beside its
neighbour. The fix is a gap of at least one routing track between the
stacked macros in flow/floorplan.tcl; it needs a new run from the
floorplan on.

4 Not Run
=========

Capture mode was not timed after placement, the routed database was not
repaired, and no GDS, DRC, LVS, power or IR analysis was run. The scan shift simulation
passed on the stitched netlist of the run before (23 chains, 430 shift
cycles); it was not repeated on R06's netlist.
