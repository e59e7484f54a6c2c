.. ============================================================================
.. integration.rst : placing and connecting the block in the SoC
.. ============================================================================

=============================
Maribor-HDC Integration Notes
=============================

1 Design
========

Maribor-HDC is a hard macro of 168.48 x 112.32 um in the ASAP7 kit. The
receiver SoC places it once per ADC channel, eight times in all. Its west
edge abuts the ADC back end, which drives two 12-bit samples in every dp_clk
cycle, and its east edge feeds the down-converter with two corrected 13-bit
samples in every cycle, 12 cycles later. The AHB-Lite port and the adp_clk
and hclk inputs are on the north edge, and the scan and test pins on the
south edge. The outline has been fixed since the RTL freeze. The pins, the
power grid and the figures below assume the block placed in R0.

The block is signed off. Release 1.0's sign-off run, on the layout of run
R11 of the Maribor-HDC Implementation Runs, reads SIGNOFF PASS with 28
checks passed and the others not applicable. Release 1.1 lowers the power
with the same outline, pins, pin order and supply grid; its sign-off run,
on the layout of run R13, reads SIGNOFF PASS with 28 checks passed, and its
abstract's pins were compared with release 1.0's by script (section 8.4).
Release 1.2 keeps release 1.1's RTL, outline, pins and grid, and gains
functional setup margin (+31.5 ps at SS) and macro clock pins within 60 ps
at every corner; its sign-off run, on the layout of run R14, reads SIGNOFF
PASS with 28 checks passed. The figures in these notes come from run R11
unless another run is named; section 7 gives the power of releases 1.1 and
1.2. Sections 2 to 9 describe maribor_hdc. The second block size,
maribor_hdc16, is described in section 10.

2 Pins
======

Signal pins sit on the die edge of their interface, on M4 on the west and
east edges and on M5 on the north and south edges. Each M4 pin is a
0.240 x 0.024 um rectangle and each M5 pin a 0.024 x 0.240 um rectangle,
reaching into the die from its edge. Pins of one group lie 0.192 um apart
(four M4 or M5 tracks). The groups are listed below with their pin centres
in the database of run R11, measured from the block's origin.

.. list-table::
   :header-rows: 1
   :widths: 9 7 50 7 27

   * - Edge
     - Layer
     - Ports, in order
     - Pins
     - Centres (um)
   * - West
     - M4
     - adc_sample1[11:0], adc_valid, dp_clk, dp_rst_n, adc_sample0[11:0],
       south to north
     - 27
     - y = 19.116 to 24.108
   * - East
     - M4
     - cor_sample1[12:0], cor_valid, cor_sample0[12:0], south to north
     - 27
     - y = 19.116 to 24.108
   * - North
     - M5
     - adp_clk, adp_rst_n, west to east
     - 2
     - x = 108.588 and 108.780
   * - North
     - M5
     - hclk, hresetn, hsel, haddr[7:0], htrans[1:0], hwrite, hsize[2:0],
       hready, hreadyout, hresp, hwdata[31:0], hrdata[31:0], west to east
     - 84
     - x = 143.292 to 159.228
   * - South
     - M5
     - scan_in[i] then scan_out[i] for i = 0 to 35, west to east, with
       scan_clk, scan_en, test_mode, test_occ_dp and test_occ_adp between
       the pairs 17 and 18
     - 77
     - x = 9.084 to 159.420, about 1.98 um apart
   * - Top
     - M9
     - VDD and VSS
     - 46
     - 23 straps of each net (section 3)

The west and east groups are centred on the data path band, so that the
ADC outputs and the down-converter inputs face their pins directly. dp_clk
lies in the middle of the west group (y = 21.612 um), and the clock
controller and root gates stand beside it. The ports, their directions and
widths are given in the Maribor-HDC Interface Description, section 2.1.

3 Supply
========

3.1 Supply Pins
---------------

The block's VDD and VSS pins are its M9 straps, 2.0 um wide and running
north to south over the block. VSS straps start at x = 2.08 um and VDD
straps at x = 5.68 um (left edges), and each net repeats at a pitch of
7.2 um, so the two nets alternate at 3.6 um. In the database of run R11
the VDD straps run from y = 1.071 um to 111.249 um and the VSS straps to
112.080 um. The block has no supply ring and no other supply pin. Its grid
below M9 is described in the Maribor-HDC Block Specification, section 11.6.

3.2 Feed Points
---------------

The static IR drop of the block is computed with the SoC's bumps landing on
the M9 straps. Each rail has one bump every 43.2 um across and 50 um up the
block, and the VDD and VSS bump rows alternate every 25 um, which gives 8
VDD and 12 VSS bumps. Each bump has a pad that covers 16 um of one strap of
its rail. Sign-off models the pad as eight feed points 2 um apart along the
strap, at the bump centre plus and minus 1, 3, 5 and 7 um. The bump centres
are listed below, and each combination of a rail's x and y values is a
bump.

.. list-table::
   :header-rows: 1
   :widths: 12 12 40 36

   * - Rail
     - Layer
     - Bump x (um)
     - Bump y (um)
   * - VDD
     - M9
     - 35.48, 78.68, 121.88, 165.08
     - 31.16, 81.16
   * - VSS
     - M9
     - 10.28, 53.48, 96.68, 139.88
     - 6.16, 56.16, 106.16

The pads of the lowest and highest VSS rows are cut near the ends of their
straps and carry seven points each, the last at y = 2.10 um and
y = 110.20 um. Each x value is the centre of a strap of its
rail.

The SoC must therefore land a pad of at least 16 um along the strap, centred
on each of these 20 positions. Fewer bumps, another pitch or a shorter pad
needs a new IR analysis of the block, because the figure below holds only
for this feed. With one feed point a bump instead of a pad (make
ir-one-point), release 1.0's layout reads 2.12% on VDD and 2.13% on VSS,
above the specification's limit of 2%. Release 1.1 draws less: its release
run R13 reads 1.33% on VDD and 1.34% on VSS with one point a bump (run R12:
1.34% on both), so for release 1.1 the SoC may land a plain bump at each of
these positions without the 16 um pad. The Maribor-HDC Interface Description, section 7, holds the
same positions.

3.3 Static IR Drop
------------------

The drop is that of sign-off's static IR check in run R11, at the typical
corner (0.70 V) with the power of the sustained workload window (20 us to
30 us of the workload run). That power is 79.4 mW: 27.3 mW in the standard
cells, 24.2 mW in the macros' Liberty views and 28 mW for the macros' arrays
(2 mW for each of the six fakeram7_64x28 and 4 mW for each of the four
fakeregfile_128x64). The results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Rail
     - Drop
     - Limit
     - Worst point
   * - VDD
     - 1.437% (10.1 mV)
     - 2% (14 mV)
     - supply pin of u_rls.g_bank[1].g_part[0] at (160.1, 58.4) um
   * - VSS
     - 1.844% (12.9 mV)
     - 2% (14 mV)
     - supply pin of u_rls.g_bank[1].g_part[0] at (160.1, 58.0) um

The limit is the block's own share of the drop. The drop of the SoC grid up
to the bumps adds to it. The macros' share is an estimate, because both
macros have a typical view only.

4 Clocks and Port Timing
========================

4.1 Clocks
----------

The block takes four clocks, listed below. dp_clk, adp_clk and hclk are
asynchronous to each other, and the crossings between them are handled
inside the block. Insertion delay and skew are the flow's figures after the
ECO of run R11, at the slow corner, from the clock port to every flop and
macro clock pin of the domain. The specification limits insertion delay to
350 ps and the skew of each fast domain to 80 ps.

.. list-table::
   :header-rows: 1
   :widths: 11 25 12 14 14 12 12

   * - Clock
     - Source
     - Frequency
     - Insertion delay
     - Mean arrival
     - Earliest sink
     - Skew
   * - dp_clk
     - ADC clock divided by two
     - 1.0625 GHz
     - 296.8 ps
     - 270.4 ps
     - 232.8 ps
     - 64.0 ps
   * - adp_clk
     - system PLL
     - 850 MHz
     - 297.4 ps
     - 281.2 ps
     - 271.6 ps
     - 25.8 ps
   * - hclk
     - fabric clock
     - 400 MHz
     - 108.0 ps
     - 106.4 ps
     - 104.2 ps
     - 3.8 ps
   * - scan_clk
     - test pins
     - 100 MHz
     -
     -
     -
     -

Each clock port should be driven like a BUFx4_ASAP7_75t_R, as the
constraints assume.

4.2 Port Budgets
----------------

The input and output delays of the Maribor-HDC Interface Description,
section 2.2, count from the mean clock arrival at the port registers, not
from the clock pin. The SoC therefore sees a port's timing shifted by that
arrival. The clocks that carry the budgets in each mode are listed below,
with the register clock pin that stands for the mean arrival in the SDC of
run R11's views (each budget is written there with -reference_pin).

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 50

   * - Ports
     - Mode
     - Clock
     - Reference pin
   * - adc_*, cor_*
     - func, capture
     - dp_clk
     - u_observe.g_basis[3].end_low[4]$_DFFE_PP_/CLK
   * - AHB-Lite signals
     - func
     - hclk
     - u_regs.cmd_addr_q[0]$_SDFFE_PP1P_/CLK
   * - Other ports not held by case analysis
     - shift
     - scan_clk
     - u_basis.prev14[0][35]$_DFF_P_/CLK
   * - Other ports not held by case analysis
     - capture
     - scan_clk
     - u_regs.cmd_addr_q[0]$_SDFFE_PP1P_/CLK

The minimum input and output delay of each budget is 0 ps. The tightest
port path of run R11's sign-off is the hold of hwdata[7] into the LAMBDA
register, with 13.0 ps of slack in capture mode at the fast corner, so the
SoC must keep each AHB input stable until the hclk edge has passed at the
reference pin. The worst output setup slack is 164.9 ps (cor_sample1[2],
slow corner).

5 Resets
========

The block has one asynchronous active-low reset for each clock domain
(dp_rst_n, adp_rst_n and hresetn). Each passes a two-flop synchronizer in its
own domain, so a domain enters and leaves reset at the second or third edge
of its clock after the pin changes. The requirements on the SoC are listed
below. The Maribor-HDC Block Specification, section 9, derives them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Rule
     - Requirement
   * - Power-up
     - All three resets are asserted.
   * - Length
     - Each reset pin stays low for at least 20 ns, alone or together with
       the others (22 dp_clk, 17 adp_clk or 8 hclk cycles).
   * - Clocks
     - All clocks run while a reset is asserted, because the domains are
       reset synchronously and their root gates open on the first edge.
   * - Order
     - Free. Each reset may be asserted and released at any time, alone or
       with the others, and resets only its domain.

No order is needed between the pins because the block orders the internal
steps itself. hclk clears its request toggles only at the third edge of its
reset, after adp and dp have seen its flag, and adp and dp hold their
acknowledge for the first 9.4 ns of their reset, after hclk has seen theirs.
The longest of these chains needs the pin low for 18.1 ns, which sets the
20 ns minimum.

After adp_rst_n or dp_rst_n rises, an AHB access that needs that domain
ends with ERROR for up to 11.1 ns (adp_clk) or 10.4 ns (dp_clk), and the
registers held in hclk are then resent to that domain. Software should
retry such an access or wait that long. The data-path ports after dp_rst_n and the wait states
after each reset are given in the Maribor-HDC Interface Description,
sections 3 and 5.2.

6 Scan and At-Speed Test
========================

6.1 Chains
----------

The block has 36 scan_in and scan_out pairs. The count is fixed with the
port list, so that the pins stay put while flop counts move between
syntheses (Maribor-HDC Block Specification, section 8.6). Chain i runs from
scan_in[i] to scan_out[i], and in run R11 the chains occupy the pairs 0 to
22, as listed below. The pairs 23 to 35 are spare. Their scan_out pins are
tied low and their scan_in pins are not connected inside the block, so the
SoC can leave them open or tie them low.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Domain
     - Chains
     - Flops per chain
     - Flops
   * - dp_clk
     - 0 to 10
     - 329 or 330
     - 3,623
   * - adp_clk
     - 11 and 13 to 22
     - 320 or 321
     - 3,527
   * - hclk
     - 12
     - 106
     - 106

Every scan flop has QN only, so each flop inverts. scan_out[i] shows
scan_in[i] delayed by the chain length and inverted when the length is odd.
The chains are ordered by location during stitching, so their lengths can
change with a new layout, and the SoC's test program must take them from the
stitching report of the released layout. All scan_out pins are low while
test_mode is low.

6.2 Shift and Capture
---------------------

test_mode, test_occ_dp and test_occ_adp are static test pins. test_mode is
low in functional operation and high for each test pattern, and a pattern
sets at most one of test_occ_dp and test_occ_adp. The pattern then runs as
follows.

1. Shift. scan_en is high and scan_clk shifts the chains. The fast clocks
   reach no flop in shift, and the macros stay idle. The fast clock of the
   pulsing domain must give at least four edges while scan_en is high before
   it falls, and run on through the capture window.
2. Capture. scan_en falls and scan_clk is stopped for three of its periods
   (30 ns). The fast clock of the selected domain must run, and its
   controller passes two pulses of it, launch and capture, one fast period
   apart. The flops of the other domains capture on a scan_clk edge while
   scan_en is low.
3. scan_en rises again for the next shift.

Sign-off times the dp_clk pattern as the mode capture and the adp_clk
pattern as the mode capture_adp, so in each the paths between the hclk flops
and the fast domain on scan_clk are checked for setup and hold.

The controller waits for the synchronized scan_en before it pulses, which
gives the times below after scan_en falls at the pin.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Quantity
     - dp_clk
     - adp_clk
   * - Launch edge
     - 16.0 to 16.9 ns
     - 20.0 to 21.2 ns
   * - Capture edge
     - 16.9 to 17.9 ns
     - 21.2 to 22.3 ns
   * - Shortest time scan_en stays low
     - 18.8 ns
     - 23.5 ns
   * - scan_en settled at its sinks before the launch edge (R11)
     - 15.2 ns
     - 19.2 ns

The last row is the margin of the check-scan-en check on the final layout of
run R11, the time by which scan_en has settled at all scan enables, root
gates and macro enables before the earliest launch edge, at the slow corner.
On the same layout the pulse simulation (make pulse-sim) passed over 11
phases of the final netlist, with exactly two fast pulses per window in the
pulsing domain and none in shift, and the shift simulation (make
scan-sim-final) passed through all 23 chains in 430 shift cycles. Both
simulations use zero-delay cell models.

7 Power
=======

The block's power is computed at the typical corner in func mode, on the
final netlist with its extracted parasitics and the activity of testbench
runs simulated on that netlist. It is given for two windows: full load,
which is the figure an SoC must budget, and the window that sign-off's power
check judges. The macros have typical-only Liberty views, and sign-off adds
the power of their arrays to those views (2 mW for each fakeram7_64x28 and
4 mW for each fakeregfile_128x64, 28 mW in all). Every figure that includes
the macros is therefore an estimate.

7.1 Full Load
-------------

Full load was measured on the final layout of run R14 (release 1.2) with
make load-power. On release 1.1's layout (run R13) the same measurement
gives 55.82 mW per instance, 22.36 mW of it in the standard cells. Its window is one whole adaptation period of the
testbench's converge run, from 102,205.8 ns to 134,967.6 ns (34,816 dp_clk
cycles). In that run the testbench writes a non-zero coefficient set,
drives a valid pair in every dp_clk cycle and keeps adaptation enabled. A
period runs from one capture request to the next, each seen as the enable
of root gate g_dp_obs rising. It holds the capture of one block, the RLS
engine's rows on that block and the coefficient send, because the next
capture waits until the send is acknowledged. The window is the fourth
period of the run, the last whole one. The first period follows reset, and
the third holds an INIT command. In the window adc_valid is high in every
cycle, and g_adp_rls is open in 93.6% of the cycles. For the rest the
engine waits while the block is captured.

The power of one instance and of eight instances at full load is listed
below.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Group
     - Per instance
     - Eight instances
   * - Total
     - 55.84 mW
     - 446.7 mW
   * - Standard cells
     - 22.37 mW
     - 179.0 mW
   * - Clock network
     - 3.57 mW
     - 28.6 mW
   * - Flops
     - 9.52 mW
     - 76.2 mW
   * - Other standard cells
     - 9.28 mW
     - 74.2 mW
   * - Macros, Liberty views and arrays
     - 33.46 mW
     - 267.7 mW

The standard-cell power of run R14 is split by unit below, for full load
and for the sign-off window of section 7.2. Flat synthesis keeps the unit's name on
flops, macros, tie cells and the clocking cells. Every other cell is counted
with the unit whose flops and macros its output reaches, or as shared logic
when it reaches more than one unit. Shared logic holds most of the upper
clock tree, the reset and scan_en trees and the logic between units.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Standard cells, sign-off window
     - Standard cells, full load
     - Macros (Liberty), full load
   * - Basis generator
     - 4.02 mW
     - 4.02 mW
     -
   * - Reconstruction filter
     - 3.11 mW
     - 6.35 mW
     -
   * - Observation unit
     - 0.33 mW
     - 0.47 mW
     -
   * - Capture buffer
     - 0.11 mW
     - 0.12 mW
     - 1.23 mW
   * - RLS engine
     - 9.87 mW
     - 9.17 mW
     - 4.23 mW
   * - Control port
     - 0.25 mW
     - 0.25 mW
     -
   * - Clocking and reset
     - 0.18 mW
     - 0.18 mW
     -
   * - Shared logic
     - 1.71 mW
     - 1.72 mW
     -
   * - Output port buffers
     - 0.09 mW
     - 0.09 mW
     -

The filter's power doubles, because in the sign-off window it multiplies by
the zero coefficients of reset. The RLS engine's falls by 7%, since its root
gate is shut while a block is captured. The idle standard-cell power on the
same layout (section 7.2), 1.089 mW, is 4.87% of full load, against the
specification's limit of 15%.

7.2 Sign-off Window
-------------------

Sign-off's power check and make idle-power take the sustained window of
20 us to 30 us of the workload run, with the data path and the RLS engine
running. In that window the block's first capture has ended, so the capture
path is idle, and the filter still multiplies by the zero coefficients of
reset. The window therefore understates full load. In release 1.1 make
load-power gives 3.15 mW (6%) more at full load than in this window. The
idle window is 967.3 ns to 12,967.3 ns of the idle run, with the clocks
running, adc_valid low and adaptation stopped, so the root gates g_dp_pipe,
g_dp_obs and g_adp_rls are shut. The results of make idle-power on the
final netlist and parasitics of run R11 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - Idle
     - Sign-off window
     - Idle share
   * - Standard cells
     - 2.645 mW
     - 27.266 mW
     - 9.70%
   * - Macros, Liberty views (estimate)
     - 10.439 mW
     - 24.171 mW
     - 43.19%
   * - Block without macro arrays (estimate)
     - 13.084 mW
     - 51.437 mW
     - 25.44%

The specification limits the idle share of the standard cells to 15%. The
power of the macro arrays is left out of make idle-power and counted in the
IR analysis, where the block draws 79.4 mW (section 3.3).

The power of one instance in the sign-off window, as sign-off's power check
gives it, is listed below for release 1.0 (run R11), release 1.1 (run
R13) and release 1.2 (run R14), with eight instances of release 1.2. Every figure includes the macro
arrays' 28 mW. In release 1.1 the idle share of the standard cells in this
window is 5.55% (1.089 mW idle against 19.634 mW, make idle-power on run
R13). On the same layout make load-power gives 52.67 mW in this window,
with 19.63 mW of standard cells and 33.03 mW of macros, within 0.02 mW of
sign-off's figures.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Per instance, sign-off window
     - R11 (release 1.0)
     - R13 (release 1.1)
     - R14 (release 1.2)
     - Eight instances, R14
   * - Total
     - 79.45 mW
     - 52.68 mW
     - 52.70 mW
     - 421.6 mW
   * - Standard cells
     - 27.27 mW
     - 19.64 mW
     - 19.65 mW
     - 157.2 mW
   * - Macros, Liberty views and arrays
     - 52.18 mW
     - 33.04 mW
     - 33.04 mW
     - 264.4 mW

8 Views
=======

8.1 Contents
------------

The hand-off views are built from the final database of a run by make views
in build/maribor_hdc/views and are not committed. The figures in this section come from the views of
run R11. The views are listed below with their corners and the checks that
make views applies to them (section 8.4).

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - File
     - Content
     - Check
   * - maribor_hdc.gds
     - Layout, copied from the final stage
     - Sign-off's DRC and LVS on the same layout, outside make views
   * - maribor_hdc.lef
     - Abstract with outline, pins and obstruction (section 8.3)
     - Compared with the database by the script that writes it
   * - maribor_hdc_slow.lib, maribor_hdc_slow_early.lib
     - Late and early timing models at SS, 0.63 V, 100 C
     - Compared with the block's own timing, read at a top
   * - maribor_hdc_fast.lib, maribor_hdc_fast_early.lib
     - Late and early timing models at FF, 0.77 V, 0 C
     - As the slow models
   * - maribor_hdc.v
     - Netlist without supplies, taps and fill left out
     - Read with the other views
   * - maribor_hdc_pg.v
     - Netlist with supplies and every instance
     - None
   * - maribor_hdc_slow.spef, maribor_hdc_fast.spef
     - Parasitics of the final stage
     - None
   * - maribor_hdc_func.sdc, maribor_hdc_shift.sdc, maribor_hdc_capture.sdc,
       maribor_hdc_capture_adp.sdc
     - Constraints of each mode, read on the layout and written back
     - Read with the other views

The kit has one set of extraction rules, so the slow and fast SPEF files are
the same extraction.

8.2 Timing Models
-----------------

Each corner has a late and an early model of the cell maribor_hdc. Both
carry the same pins, arcs, setup and hold values. They differ only in the
clock-to-output arcs and in the combinational arcs from hresetn to hreadyout
and hresp, where the late model gives the latest arrival at the port and the
early model the earliest. A top reads the late model for setup and the early
model for hold, as in the OpenSTA commands below.

.. code-block:: tcl

   read_liberty -corner slow -max maribor_hdc_slow.lib
   read_liberty -corner slow -min maribor_hdc_slow_early.lib
   read_liberty -corner fast -max maribor_hdc_fast.lib
   read_liberty -corner fast -min maribor_hdc_fast_early.lib

The arcs count from the clock pins and include the block's clock insertion
delay. At the least load of the tables (1.44 fF), dp_clk to cor_valid rises
after 465.7 ps in the late and 446.9 ps in the early slow model, and after
264.5 ps and 254.9 ps in the fast models. With ideal clocks, OpenSTA takes
the block's clock tree delay off every arc of the model, so the top must
time the block with propagated clocks.

The gap between the two models is largest where the latest and earliest
paths to a port start at different registers. It is listed below for run
R11.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Outputs
     - Slow, late less early
     - Fast, late less early
   * - cor_sample0, cor_sample1, cor_valid
     - 30.7 ps (cor_sample0[0])
     - 15.0 ps (cor_sample0[0])
   * - hrdata, hreadyout, hresp
     - 518.2 ps (hrdata[6])
     - 254.1 ps (hrdata[21])

The late path to hrdata runs from the hclk reset synchronizer, and the
early path from the read data register.

The clock-to-output and reset tables are measured on the routed block at
each load of the table, from 1.44 fF to 92.16 fF, because write_timing_model
leaves out the wire from the output driver to the port. That wire is part of
the measured tables, so the output pins of the models carry no capacitance.
The models carry no derate, and the SoC applies its own OCV derate to the
block as to its other cells (the block's sign-off uses 5%).

8.3 Abstract
------------

The abstract has 219 pins: the 217 signal pins of section 2 and the supply
pins VDD and VSS. Every signal pin lies on the edge and layer of its group
in section 2. The supply pins are the 23 M9 straps of each net (section
3.1), marked USE POWER and USE GROUND. The obstruction is listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Layer
     - Obstruction
   * - M1 to M8
     - The whole die
   * - M9
     - Outside the straps and 1.0 um around each, which leaves only the
       margins outside the strap field
   * - V9 and Pad
     - None

M1 to M8 are blocked over the whole die, because a top route through the
gaps between the block's wires would couple to them, and neither the block's
parasitics nor its timing models allow for that. M9 is open over each strap,
so that the SoC's bump vias can land anywhere on a strap (section 3.2). The
1.0 um around each strap is the M9 spacing of a 2 um wire, and it also
covers the 1.6 um gaps between the straps. The obstruction also covers the
threshold-voltage implant layers that the block uses.

8.4 Checks
----------

make views checks the abstract against the database before it keeps the
file. Every block terminal must be a pin with its direction and its layers,
every signal pin must lie on its own edge and layer in the database and in
the LEF, every M9 strap must be a pin shape of its net, and the obstruction
must cover M1 to M8 over the die and stay clear of the straps on M9 and
above.

The timing models are compared with each other and with the block's own
timing. Every delay of a fast model must lie below the slow model's (1,788
delays in run R11), and every output delay of an early model at or below
its late model's. Each model's port arcs must agree within 3 ps with the
block's own timing at 10 fF, measured in a session of its own at the same
corner. The tolerance allows for the linear interpolation between the loads
of a table. Since release 1.1 each measured table also carries 10 fF as a
point of its own, because the tool's delay at a port is not monotonic in
its load (3.7 ps at cor_sample0[4] in run R12), and the models of run R13
agree with the block within 0.01 ps on every port arc, with 2,040 fast
delays below the slow ones. The worst differences of run R11 are listed
below, as model less block.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Arc
     - Arcs
     - Slow
     - Fast
     - Worst port
   * - Setup
     - 112
     - 0.01 ps
     - -0.01 ps
     - hwdata[12], hsize[0]
   * - Hold
     - 112
     - 0.00 ps
     - 0.00 ps
     - adc_sample1[7], haddr[4]
   * - Clock to output, late model
     - 122
     - 2.25 ps
     - 1.46 ps
     - cor_sample0[5]
   * - Clock to output, early model
     - 122
     - 2.25 ps
     - 1.45 ps
     - cor_sample0[5]
   * - hresetn to hreadyout and hresp, late and early
     - 4
     - 0.00 ps
     - 0.00 ps
     -

The arcs are counted by port and edge at each corner. A top netlist that
holds one instance of the block and reads both models of a corner, as in
section 8.2, must also time every one of these port arcs within 3 ps of the
block. In run R11 its worst differences agreed with those of the table to
0.01 ps.

For each mode and corner, the abstract, both models of the corner, the
netlist without supplies and the mode's constraints are read into one
session. The session fails on any warning and on a name in the constraints
that matches nothing, and the abstract, the models and the netlist must
name the same 217 signal ports with the same directions. All six sessions
passed in run R11.

make views-selftest shows that each check fails on a broken input: a pin
moved off its edge, an M9 strap that is no pin, a setup value 20 ps off, an
early clock-to-output table 20 ps early, a top that reads the late arcs as
its early model, constraints that name a missing port, and a netlist with
an output declared as an input.

9 Known Limits
==============

The following limits apply to the block as delivered from run R11.

- Both macros have typical views only. Their timing, the macro power of
  section 7 and their share of the IR drop of section 3.3 are estimates,
  and sign-off derates the macros' timing by 10%.
- The kit has no antenna rules, so sign-off's antenna check does not
  apply, and the abstract LEF has no antenna data for the block's pins.
- The IR drop meets 2% only with a 16 um pad over the strap at each bump
  of section 3.2.
- Hold at the fast corner has 8.6 ps of slack, and 13.0 ps at the AHB
  inputs in capture mode (hwdata[7]). Setup in func and capture at the slow
  corner has 35.0 ps of slack (adp_clk).
- The slow and fast SPEF of the views are one extraction, not one per
  corner.
- A top that reads only the late models checks hold at the outputs against
  the latest arrival, up to 518.2 ps late at hrdata at the slow corner. The
  early models must be read for hold (section 8.2).
- The models' measured tables and the block timing that they are compared
  with come from the same timer and parasitics. The comparison therefore
  checks the tables, their interpolation and the edits to the models, not
  the timer.
- The setup arcs of dp_rst_n and adp_rst_n and the clock tree arcs of the
  models are the tool's own and are not compared with the block. OpenSTA
  applies the clock tree arcs only with ideal clocks.
- No check of make views reads the netlist with supplies.
- Two mutants survive the testbench, because no port shows them, and
  coverage misses 4 lines and 3 branches that the bench's stimuli do not
  reach.

10 Second Block Size
====================

The same RTL also gives ``maribor_hdc16``, with four memory taps per order
and 16 coefficients in place of three and 12 (Maribor-HDC Block
Specification, section 15). Its ports, pin edges and pin order, clocks,
port budgets, latency of 12 cycles and register layout are those of
maribor_hdc. Its die is 178.2 x 118.8 um, and its west, east and adp_clk
pins sit at positions of its own (Maribor-HDC Block Specification, section
15.8). The two hard macros are named as listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - maribor_hdc
     - maribor_hdc16
   * - Netlist top module
     - maribor_hdc
     - maribor_hdc16
   * - LEF macro
     - maribor_hdc
     - maribor_hdc16
   * - GDS cell
     - maribor_hdc
     - maribor_hdc16
   * - Liberty cell
     - maribor_hdc
     - maribor_hdc16
   * - ID register (0x00)
     - 0x48444301
     - 0x48444302
   * - Scan pairs that carry chains
     - 0 to 22
     - 0 to 25

Both blocks can be placed in one SoC. Each netlist is flat and holds only
its own top module, and the two share no module name. The two sizes cannot
be elaborated in one RTL compile, though, because TAPS is a package
constant set by the define HDC_TAPS and both tops use the same unit module
names. An SoC simulation that holds both blocks therefore takes the
netlist of at least one of them.

Software tells the blocks apart by the ID register, whose low byte is 0x01
in maribor_hdc and 0x02 in maribor_hdc16 (Maribor-HDC Interface
Description, section 4). maribor_hdc16 has COEF registers 0 to 15 at 0x40
to 0x7C.

The derivative is signed off from run R22 (Maribor-HDC Implementation
Runs, run R22): sign-off reads SIGNOFF PASS, and its release run passes
with nothing open. Its setup and hold are met in every mode and corner
(+33.2 ps at SS, +8.4 ps at FF). Its die is 178.2 x 118.8 um, it has 26
scan chains of at most 338 flops, and sign-off reads 55.85 mW in the
sign-off window and a static drop of 0.98% (VDD) and 1.36% (VSS) with
maribor_hdc's bump array as feed points (1.46% and 1.55% with one feed
point a bump, make ir-one-point). At full load one instance draws 59.95
mW, 26.10 mW of it in standard cells (make load-power). Its views (GDS,
abstract LEF, slow and fast Liberty with early models, netlists, SPEF and
an SDC for each mode) are written by make views from R22's layout, and
make views and make views-selftest pass on them. Its abstract's pins are
the first written for it, so they were compared with no earlier table.
The figures of sections 2 to 9 hold for maribor_hdc only.
