.. ============================================================================
.. r15_derivative.rst : run R15, first full pass of maribor_hdc16
.. ============================================================================

====================================
R15 First Full Pass of maribor_hdc16
====================================

1 Starting Point
================

maribor_hdc16 is the derivative at four taps per order: 16 basis
functions, 16 coefficients and 32 filter multipliers, from the same RTL as
maribor_hdc (Maribor-HDC Specification, section 15). Its RTL is that of
commit 9100b32, its bench and cases those of commit 51a5789 and its flow
that of maribor_hdc, with its own outline and a thread count of six.

Run R15 is `make signoff DESIGN=maribor_hdc16` in the working checkout,
from an empty build folder, beside maribor_hdc's clean rebuild (run R16,
eight threads). It started at 03:45 UTC from commit 1b7885a. Changes that
reach only the derivative's routing and ECO were committed while it ran
(section 5). Each time, make was stopped by hand, in routing at 05:29 and
06:09 and at the start of the ECO at 07:13, and started again in the same
checkout, and it kept the stages before them by their content stamps.
Every stage of R15 ran with the flow files of commit 68bb35c. The later
commits add the pending rows that sign-off reads (section 7) and the
derivative's full-load window in flow/power.mk, which no stage of make
signoff uses, and change no other file that R15's stages read.

An earlier attempt at R15 reached detailed routing with the same inputs.
Its route was stopped by the kernel's out-of-memory killer in its second
pass, while maribor_hdc's route ran beside it: the two routes need 26 and
28 GB of the machine's 47 GB. Since then both blocks' detailed routes take
one lock (commit 1b7885a). That attempt's files were lost with its
machine; its figures up to global routing are the same as below.

2 Floorplan, Scan and Placement
===============================

The outline is derived from the first synthesis (63,578 cells, 9,993 um^2
in Yosys) at 53% and 1.5:1 (Maribor-HDC Specification, section 15.7).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Run R15
   * - Die and core
     - 178.2 x 118.8 um, core 176.04 x 116.64 um
   * - Starting utilization
     - 52.8% with the scan flops counted, 52.1% placed (62,129 cells,
       8,974.9 um^2, SLVT 5.0%)
   * - Bands
     - south band 47.03 um tall, capture row at x = 26.768 um, covariance
       column from y = 48.11 um
   * - Scan
     - 8,540 flops in 26 chains on the 36 scan pairs: dp_clk 4,391 in 13,
       adp_clk 4,043 in 12, hclk 106 in 1; longest 338 flops
   * - Placed timing, ideal clocks, SS
     - dp_clk +47.5 ps, adp_clk +46.9 ps, hclk +452.2 ps

The placement picture is runs/r15_place.png (cells coloured by unit). The
filter fills the centre and east, the basis generator the west, and the
engine the south-east between the filter and the east pins. The bands are
not fenced: filter cells reach into the northern band beside the capture
row, as in maribor_hdc.

3 Reading at Placement
======================

make grt-trial routes the placed database globally with the global route
stage's layers and adjustments and ideal clocks, and times func mode at SS
with the route's parasitics.

.. list-table::
   :header-rows: 1
   :widths: 46 20 34

   * - Item
     - Figure
     - Where
   * - Overflow
     - 0 on every layer
     - M2 44.4%, M3 30.0%, M4 14.4%, M5 2.3%, M6 2.1%
   * - dp_clk worst setup
     - +15.2 ps
     - u_basis.u_lane0.b14[48]
   * - adp_clk worst setup
     - +0.7 ps
     - u_rls.u_dw_a.entry[1][7]
   * - product_sum registers of edge 7, end of the coefficient broadcast
       (608 endpoints)
     - +119.3 ps
     - u_filter.u_lane0.product_sum[1][5]
   * - group_sum registers of edge 8, first tree level (176 endpoints)
     - +256.1 ps
     - u_filter.u_lane0.group_sum[1][8]

The broadcast and the two 16-input trees keep over 100 ps at SS, so no RTL
change was made: the worst paths lie in the basis generator's fifth-order
lane and in the engine, whose logic depth is that of maribor_hdc.

4 Tree and Global Route
=======================

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Stage (parasitics)
     - dp_clk setup / skew / insertion
     - adp_clk setup / skew / insertion
     - Notes
   * - Tree (placement)
     - +20.3 / 32.1 / 274.1 ps
     - +22.4 / 30.3 / 282.3 ps
     - hold +9.2 / +9.3 ps (FF); 4,403 and 4,061 sinks; the shift guard
       took out 1 of 178 cells
   * - Global route (global routing)
     - +10.6 / 50.6 / 300.9 ps
     - +9.8 / 35.0 / 293.3 ps
     - 0 overflow (M2 47.9%, M3 33.1%, M4 18.1%); hold +5.2 / +7.3 ps;
       shift hold +10.0 ps; 65,039 cells, 53.5%, SLVT 5.6%; the shift
       guard took out none of 107 cells

5 Detailed Route
================

The first route of this run, with the router's default of passes, fell
from 16,707 violations after pass 0 to 101 after pass 9, then slowly to 57
after pass 16, and rose to 166 in pass 17:

.. code-block:: text

   pass        0     1     2    3    4    5    6    7    8    9   10  11  12  13  14  15  16   17
   violations  16707 1842  1146 206  153  127  115  110  107  101 89  79  78  78  59  57  57   166

It had run 60 minutes at a peak of 27.6 GB while maribor_hdc's route (run
R16) waited for the lock, and was stopped by hand in pass 18. Its last
report put every violation over the capture row. Commit 62b31f4 stops the
derivative's router at pass 16 (-droute_end_iter), and only the
derivative's: maribor_hdc's route in R16 ended with 0 violations after
pass 8, inside that cap. The route was then run again to the cap, as
below, and gave the same counts pass for pass.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Route of run R15 (extraction)
   * - Router violations after pass 16
     - 57: 39 metal spacing and 18 shorts, 39 of them on M6, 10 on M5, 4
       on M4 and 4 on M7; 55 of the 57 are between a signal and VDD or
       VSS. All lie in x = 26.7 to 63.2 um, y = 88.1 to 116.4 um, over the
       capture row and its channel.
   * - Unrouted nets
     - 0
   * - Time and memory
     - 62 minutes, peak 27.7 GB
   * - func setup at SS
     - dp_clk +30.5 ps, adp_clk +21.9 ps, hclk +401.1 ps
   * - func hold at FF
     - dp_clk +3.6 ps, adp_clk +0.7 ps, hclk +10.5 ps
   * - Tree at SS
     - dp_clk skew 47.9 ps, insertion 274.4 ps; adp_clk 42.3 and 285.1 ps

The capture macros block M1 to M4, and M6 and M7 over them are about
three-quarters taken by supply straps (the specification's section 15,
review row D12). The nets that cross the row (the observation rows into
g_ram[3] and the macros' addresses) then have M5 and the gaps between the
M6 straps, where the router cannot clear its spacing to the straps. The
trial global route and the global route stage saw no overflow there,
because their capacity counts tracks, not the spacing to the straps.

The derivative ran no ECO round (commit 68bb35c). Its routes and those of
maribor_hdc take one lock, and with R16's ECO rounds waiting for R15's
route and the reverse, a round did not fit in the time of the pass. The
routed database went on to the final stage as it was, so the ECO's slew,
setup, hold and test-mode repairs are missing from it (section 7).

6 Final Layout
==============

The routed database went through the final stage, the GDS and make
final-reports unchanged. Timing below is sign-off's where the row says so,
and the flow's final reports otherwise (one mode and corner a session, on
the final extraction).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Run R15
   * - Cells and utilization
     - 65,146 placed cells, 9,256.3 um^2 (53.5%), SLVT 3,645 cells (5.6%);
       sign-off size: 63,568 cells in the synthesized netlist
   * - Setup at SS (sign-off)
     - func and capture: adp_clk +21.9 ps (u_rls.stage_a[6][8] to
       u_rls.u_v_a.entry[0][18]), dp_clk +30.5 ps (u_basis.u_lane0.p3[15]);
       shift +1,504.4 ps
   * - Hold at FF (sign-off)
     - func: adp_clk +0.7 ps (a covariance macro's addr_in[1]), dp_clk +4.0
       ps, hclk +11.1 ps; shift -10.1 ps (adp_rst_n to
       u_adp_rst_sync.stage1, 7 endpoints); capture -12.7 ps (hsel to
       u_ahb.data_phase, 26 endpoints)
   * - Clock tree at SS (final reports)
     - dp_clk skew 47.9 ps, insertion 274.4 ps over 4,403 sinks; adp_clk
       42.3 and 285.1 ps over 4,061; hclk 4.5 and 96.0 ps
   * - Clock-pin slew at SS, TT and FF (check-clock-pins)
     - flops 95.0, 88.8 and 87.4 ps (u_observe.g_basis[10].high[3]), over
       the 60 ps limit; macros 33.3, 24.3 and 19.7 ps
   * - Power in the sign-off window (sign-off power, TT)
     - 55.89 mW: macros 33.67 mW, standard cells 22.22 mW, of which clock
       4.24 mW and leakage 1.37 mW
   * - Static drop (sign-off ir, the bump array of maribor_hdc)
     - VDD 0.98%, VSS 1.36% (9.49 mV at a covariance macro), against 2%
   * - Full load (make load-power's script, converge run, fourth
       adaptation period 154,239.3 to 204,345.7 ns)
     - 59.97 mW: standard cells 26.13 mW (clock 4.17, flops 11.01, other
       10.95), macros 33.85 mW; idle standard-cell power 4.47% of full load
       and 5.25% of the sign-off window. The script ran once on maribor_hdc's
       window, which it rejected as no adaptation period after printing
       the derivative's capture requests, then with the fourth period and
       --reuse; flow/power.mk now sets that window for the derivative
   * - Static drop, one feed point a bump (make ir-one-point)
     - VDD 1.46%, VSS 1.55% (10.8 mV at a covariance macro on the east
       edge)
   * - Router violations (sign-off routing)
     - 73, all but one over the capture row (section 5)

The worst setup paths are those of maribor_hdc's logic, in the engine's
stage_a products and the basis generator's third-order lane, and the
broadcast and the adder trees keep more. The worst hold paths in shift and
capture come from input ports through no ECO repair. The layout picture is
runs/r15_layout.png, and runs/r15_excerpts.txt holds the worst path of
each clock, the trial global route's figures, the router's counts, the own
checks and the sign-off verdicts.

7 Sign-off and Own Checks
=========================

`make signoff DESIGN=maribor_hdc16` ran every own check and then
`signoff run signoff/maribor_hdc16.toml` on the layout.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Own check
     - Run R15
   * - check-floorplan
     - passed
   * - scan-sim-final
     - passed: 26 chains, 438 shift cycles, spare scan_out 26 to 35 low
   * - pulse-sim, reset-sim
     - passed: two fast pulses per pulsing domain and window, none in shift;
       outputs known from the release of each reset
   * - check-scan-en
     - passed: margins 15.31 ns (dp_clk) and 19.05 ns (adp_clk)
   * - check-clock-pins
     - failed: flop clock pins up to 95.0 ps at SS, against 60 ps
   * - idle-power
     - passed: 5.25% (1.167 against 22.216 mW of standard cells)
   * - check-shift-d
     - passed: 8,540 cut pins proved, one master

The sign-off run read SIGNOFF FAIL with 22 checks passed, routing, drc,
lvs, slack, clocks, electrical and record failed, and frozen, antenna,
rebuilt, levels and faults not applicable. Bench (18 of 18 items: latency
12, 2.0 samples per cycle, row time 280 adp_clk cycles), coverage (99.55%
of lines, 99.30% of branches), mutants (29 of 30 and 19 of 20, survivors 14
and 108), gatesim, equiv, rtl, crossings, power, ir, the timing checks
sdc, constrained and exceptions, and goals (4 of 4) passed. Each failed
check then got a row in signoff/pending with its figures, and a second
whole `signoff run signoff/maribor_hdc16.toml` on the same layout read
SIGNOFF OPEN with the same 22 checks passed and the seven failures open. The derivative's configuration
sets no setup or hold goal of its own, where maribor_hdc's sets +25 ps and
+8 ps.

8 RTL Freeze
============

The derivative's RTL is frozen at commit 9100b32, the commit that made one
RTL source for both blocks: 63,578 cells at synthesis, core 176.04 x
116.64 um, die 178.2 x 118.8 um. Later RTL changes follow the
specification's section 14.

9 Open Items and Weaknesses
===========================

- Routing over the capture row (73 violations, and the shorts that lvs
  and drc read). The next pass needs room for the nets that cross the row:
  the crossing nets taken round it, or the straps over it cut back (review
  row D12). The trial global route did not show it.
- No ECO round ran, so test-mode hold from ports (-10.1 and -12.7 ps), the
  clock-pin slew of one leaf (95.0 ps) and the scan_clk trunk's slew
  (484.7 ps at the hclk multiplexer, review row D6) are not repaired.
- Functional hold is met with +0.7 ps at FF, and setup with +21.9 ps at SS,
  below maribor_hdc's goals of 8 and 25 ps.
- The derivative's first pass lowered the router's pass count and ran no
  ECO round to fit the time of the pass, beside maribor_hdc's rebuild on
  one machine (section 5).
- make views was not run on the derivative.
- The bands are not fenced (section 2).
- Survivors 14 and 108 of the derivative's mutants stand in
  signoff/pending, as maribor_hdc's mutant_13 and mutant_109 do.
