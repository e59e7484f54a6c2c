.. ============================================================================
.. r10_closure.rst : runs R10 and R11, ECO closure and release 1.0
.. ============================================================================

=====================================================
R10 ECO Closure and Release 1.0 (R10, R11)
=====================================================

1 Starting Point
================

Run R09 (flow of commit 7382086, RTL of commit 770e5cd) ended SIGNOFF OPEN
with signal slew as its only open class. This record covers the two runs
that closed it, both at eight threads in one fresh checkout. R10 ran the
whole flow from synthesis with the ECO of commit 1548f28 (the outline fixed
at 168.48 x 112.32 um since commit c324ada). Its routing stage wrote the
same violation, timing and cell reports as R09's, to the byte. A sign-off run on R10's
layout found one clock pin over its slew limit, and R11 repeated the ECO,
fill and GDS on R10's routed database with the ECO of commit ce83e0a. The
make stamps hold the content of each stage's inputs, so R11's stages up to
routing are the ones a clean checkout of its commit builds. The macros have
typical views only, so every figure that rests on their timing or power is
an estimate.

2 Signal Slew in R09
====================

Sign-off's electrical check read the pins below over the 320 ps limit in
every mode. They lie on two nets. The figures come from sign-off's reports
and from the final DEF of R09, and the driver masters from the databases of
every stage.

.. list-table::
   :header-rows: 1
   :widths: 26 14 30 30

   * - Net
     - Pins over
     - Driver, last sized by
     - Route
   * - basis14[277]
     - 4 at SS (worst u_basis.prev14[0][39] D, 397.3 ps), none at TT or FF
     - INVx1_ASAP7_75t_R, from synthesis and never resized; 3 loads
     - 380 um (M2 127, M3 48, M4 177, M5 28 um), 3.9 kOhm and 22.5 fF
   * - net2428
     - 9 at SS (373.1 to 376.3 ps), TT (337.3 to 340.9 ps) and FF (323.4 to
       327.9 ps)
     - BUFx3_ASAP7_75t_L, inserted by the placement repair and never
       resized; 19 loads
     - 1,952 um (M2 1,231, M3 508, M4 47, M5 166 um), 7.4 kOhm and 35.1 fF

The driver of net2428 switches in 77 ps at FF and 205 ps at SS, while its
far pins see 328 and 376 ps, so the wire's RC makes most of their slew and
hardly moves with the corner. That is why FF read almost as high as SS.
The flow's extraction of R09's final wires (8_eco.spef) equals sign-off's
SS, TT and FF extractions for both nets (same resistance and capacitance on
every segment). The flow therefore saw what sign-off saw, but only before
the wires existed: the ECO repaired slew on the route stage's extraction,
found 5 nets over its 5% margin (4 of them buffered), and then removed every
signal wire and routed the block again. Both nets were routed anew, net2428
with 1.2 mm of M2, and nothing judged the new wires.

3 Changes to the ECO
====================

The ECO (flow/eco.tcl, driven by flow/eco.sh) now runs in rounds. Each round
repairs func, shift and capture in sessions of their own on the parasitics
it is given, routes only what changed, extracts, and checks all three modes
at SS, TT and FF on that extraction. A second round starts only where the
check finds a miss of the final margins. The margins are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Repair aims at
     - Final check asks for
   * - Signal slew and capacitance
     - 10% under the limit (288 ps)
     - 2% under the limit (313.6 ps) at SS, TT and FF
   * - Clock-pin slew
     - reroute of a clock net whose sink is over 60 ps and 20 ps slower
       than its driver
     - at most 58.8 ps at TT
   * - Setup
     - 30 ps (func, which covers capture's paths)
     - 3 ps in every mode and corner
   * - Hold
     - 5 ps in func and capture, 10 ps in shift
     - 2 ps in every mode and corner

New and resized cells are legalized with one free site on either side, so
that no new cell abuts a routed pin. The route step removes the wires of
the touched nets and of every net on a cell beside a changed cell, routes
them globally and in detail around the kept wires, and retries with a pin's
nets added if the router reports a pin without access (DRT-1231). Capture
mode had no hold repair before.

4 Run R10
=========

R10's ECO touched 251 nets and 133 cells (func 18 nets, shift 229, capture
4), and routed 349 nets again. The detailed router ended with no violation
after 26.8 minutes and 25.9 GB at its peak, against 36.6 minutes for
R09's whole reroute. The check found no miss of the final margins, so one
round ran. The table below sets the flow's check beside sign-off's run on
the same layout (R10's final database). Slack is the worst over the mode's
clocks, in ps.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Flow setup
     - Sign-off setup
     - Flow hold
     - Sign-off hold
   * - func
     - SS
     - +34.9
     - +34.9
     - +9.9
     - +9.9
   * - func
     - TT
     - +267.1
     - +265.4
     - +14.4
     - +14.4
   * - func
     - FF
     - +322.6
     - +321.9
     - +9.3
     - +9.3
   * - shift
     - SS
     - +1,419.2
     - +1,419.2
     - +9.9
     - +9.9
   * - shift
     - TT
     - +1,510.4
     - +1,510.4
     - +14.4
     - +14.4
   * - shift
     - FF
     - +1,562.5
     - +1,562.5
     - +9.3
     - +9.3
   * - capture
     - SS
     - +34.9
     - +34.9
     - +9.9
     - +9.9
   * - capture
     - FF
     - +322.6
     - +321.9
     - +9.3
     - +9.3

The flow read a worst signal slew of 287.6 ps at SS, 264.7 ps at TT and
277.7 ps at FF, and sign-off's electrical check passed in every mode and
corner. Setup and hold agree within 0.1 ps at SS and FF, and setup within
1.7 ps at TT, so the flow's margins now mean what they say. In R09 the
flow's view was already equal to sign-off's on the same database (+19.9 ps
setup, +7.2 ps func hold and +0.3 ps capture hold against sign-off's +19.9,
+7.2 and +0.4 ps). Its misses of the aimed margins came from the whole
reroute after the repair and from capture mode, which had no repair.

Sign-off on R10's layout failed three checks. The pending row for slew
failed because nothing fails under it any more. The clocks check found one
clock pin at 159.8 ps against 60 ps at TT:

.. code-block:: text

   fail slew/func/TT: 159.75 ps (at most 60), u_basis.prev14[0][35]$_DFF_P_/CLK; 1 of 7272 pins over

Its leaf net, clknet_leaf_89_clk_dp_pipe, runs from its buffer at (42,
98) um up to the top of the die, 18 um east along M2 at y = 111.3 um, down
M3 to y = 66.6 um and back west to the flop at (19.6, 96.4) um. The other
four sinks of that buffer see 20 to 40 ps. R09's whole reroute had replaced
this route, which the routing stage made, and R10's ECO kept it. The same
flop is also the dp_clk insertion of 335.1 ps, and it made the flow's
dp_clk skew 102.5 ps against 80 ps. The ECO of commit ce83e0a reroutes such
clock nets, and its check holds every clock pin at TT. The third failure,
a bench run on the final netlist, is in section 6.

5 Worst Paths
=============

The two worst setup paths of R09 at SS are listed below with what limits
them.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Item
     - adp_clk, u_rls.stage_a[6][9] to u_rls.u_dw_a.entry[5][7]
     - dp_clk, u_basis.u_lane0.u_fifth.carry_q[0] to u_basis.u_lane0.b14[45]
   * - Slack
     - +19.9 ps
     - +46.7 ps
   * - Logic
     - 22 cells, 1,079 ps: the normalization's OR chain (OR3, OR4, two OR5)
       after two wide fanouts, a NAND2x2 of 29 loads and a BUFx2 (LVT) of 26
       loads at 104 ps
     - 21 cells, 831 ps: the ripple carry of a 15-stage MAJx2 chain
   * - Clock
     - the capture flop's clock arrives 47 ps before the launch flop's
       (236.8 against 283.8 ps)
     - the capture flop's clock arrives 35 ps before the launch flop's
   * - Wire
     - none over 25 fF
     - none over 8 fF

Both are limited by logic depth, and both lose 35 to 47 ps to clock skew
against them. The adp_clk path has sizing left on its two wide nets. The
ECO's setup margin of 30 ps split the loads of stage_a[6][7]'s output and
swapped one cell to SLVT, which took adp_clk from +19.8 to +34.9 ps on the
route stage's extraction and gave +34.9 ps at sign-off in R10. More margin
would need useful skew at the capture flops or a carry-lookahead adder in
the basis lanes, which is an RTL change and was not made.

6 A Bench Run on the Final Netlist
==================================

Sign-off's gate-level check failed one run on R10's final netlist, with
every start state (seed1 to seed3 and ones):

.. code-block:: text

   fail final/test=reset_all,...: BENCH FAIL: 3446 misses in run reset_all,
     after: MISS at 31772.020 ns: ERROR response without its first cycle

The run's new phase shifts the chains for 840 scan_clk periods during a
block, to check that no macro is accessed in shift. The RTL and the
synthesized netlist have no chains, so their hclk flops only reload an idle
bus in shift, and they passed. On the final netlist the hclk chain really
moves data, and the bench had kept its AHB protocol checks on: 3,445 misses
fell inside the shift (from 31,762 to 40,162 ns) and one after it, while
u_ahb.data_phase still held shifted data. From the fall of hresetn on, the
block answered correctly and no miss followed. No flop lies outside the
specified resets, so the bench was at fault. The phase now pauses the AHB
checks from the shift until hresetn falls, and the specification (section
8.6) and the interface description (section 3) state that all three resets
must follow a scan test. All 48 gate-level runs (12 runs, 4 start states)
then passed on R10's final netlist.

7 Run R11
=========

R11 repeated the ECO, fill and GDS on R10's routed database. Its functional
repair added two clock nets to the touched list, the leaf net above
(clknet_leaf_89_clk_dp_pipe) and clknet_1_1__leaf_clk_adp_base, whose
far macro read clock was 20 ps slower than its buffer. The first attempt's
check then held every clock pin at TT, macro pins included, and read
72.3 ps at the read clock of capture macro 0, whose buffer already switches
in 60 ps at SS. It started a second round that no reroute could help, and
the run was stopped there. Sign-off holds only the flops' clock pins to
60 ps and judges the macros' pins against their Liberty limits, so the
check now does the same and reports the macros' worst pin beside it. The
ECO of commit 5d1aaed then ran again from R10's routed database.

The repair touched 253 nets and 133 cells, the route step routed 351 nets
again with no router violation and no access failure, and the check found
no miss, so one round ran. The table below sets the flow's check beside
sign-off's run on R11's final database, in ps, as in section 4.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Flow setup
     - Sign-off setup
     - Flow hold
     - Sign-off hold
   * - func
     - SS
     - +35.0
     - +35.0
     - +10.0
     - +10.0
   * - func
     - TT
     - +267.1
     - +265.4
     - +14.5
     - +14.5
   * - func
     - FF
     - +322.6
     - +322.0
     - +8.6
     - +8.6
   * - shift
     - SS
     - +1,419.2
     - +1,419.2
     - +10.0
     - +10.0
   * - shift
     - TT
     - +1,510.4
     - +1,510.4
     - +14.5
     - +14.5
   * - shift
     - FF
     - +1,562.5
     - +1,562.5
     - +8.6
     - +8.6
   * - capture
     - SS
     - +35.0
     - +35.0
     - +10.0
     - +10.0
   * - capture
     - TT
     - +267.1
     - +265.4
     - +14.5
     - +14.5
   * - capture
     - FF
     - +322.6
     - +322.0
     - +8.6
     - +8.6

The flow read a worst signal slew of 286.7 ps at SS, 264.7 ps at TT and
277.7 ps at FF, a worst capacitance of 12.5 fF against 23 fF, and a worst
flop clock pin of 29.4 ps at TT, which is also sign-off's clock slew
figure. The macros' worst clock pin, the read clock of capture macro 0,
reads 72.3 ps at TT; sign-off judges it against the macro's Liberty limits
in the electrical check, which passed. Hold in func and shift at FF (+8.6
ps) is under the 10 ps that the shift repair aims at, because the
reroute after the repair moved it by 1.4 ps; it is above the final margin
of 2 ps. The final reports give the figures below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R09
     - R11
   * - Cells (taps and fillers excluded)
     - 58,683
     - 58,687
   * - Utilization
     - 54.4%
     - 54.4%
   * - SLVT share
     - 8.8%
     - 8.8%
   * - dp_clk insertion and skew
     - 297.2 ps, 65.3 ps
     - 296.8 ps, 64.0 ps
   * - adp_clk insertion and skew
     - 297.2 ps, 25.6 ps
     - 297.4 ps, 25.8 ps
   * - Signal wire (M2 / M3 / M4 / M5 / M6)
     - 280,671 um (87,517 / 118,770 / 60,611 / 12,648 / 1,123)
     - 280,526 um (87,868 / 118,439 / 60,196 / 12,916 / 1,107)
   * - Worst setup (sign-off)
     - +19.9 ps
     - +35.0 ps
   * - Worst hold (sign-off)
     - +0.4 ps
     - +8.6 ps
   * - Worst signal slew at SS (sign-off)
     - 397.3 ps
     - under 320 ps, check passed
   * - Worst clock-pin slew at TT (sign-off)
     - 43.1 ps
     - 29.4 ps

Sign-off on R11's layout read SIGNOFF PASS with 28 checks passed, and
frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults and
record not applicable. Its mutants check passed with two survivors, which
stand in signoff/pending with their reasons. The same run's own checks
failed to build three of their simulations (the netlist pulse and reset
simulations under Icarus, which cannot write the macro models' new
access counters, and the idle-power bench build, which lacked the tb
include folder). Commit e55ca15 fixed both, and the whole sign-off and the
own checks ran again on the same layout.

The second run, `make signoff SIGNOFF_FLAGS=--record` on commit e55ca15,
passed every own check and read SIGNOFF PASS with 28 checks passed, with
the same figures as the first. It renewed runs/signoff.csv. The own checks
read: shift simulation through 23 chains of at most 330 flops; exactly two
fast pulses per pulsing domain and window and none in shift; every control
output known from the release of the reset; scan_en margins of 15.2 ns
(dp_clk) and 19.2 ns (adp_clk); idle standard-cell power 9.70% of
sustained (2.645 against 27.266 mW). Sign-off's static drop is 10.06 mV
(1.44%) on VDD and 12.91 mV (1.84%) on VSS, with the bump pads of the
interface description. `signoff run --release` on the same commit and
layout read SIGNOFF PASS with 29 checks passed, its record check among
them.

`make views` built every view from R11's final database and passed its
checks: 219 of 219 abstract pins on their edges and layers, the models
within 3 ps of the block's own port timing at both corners (worst 2.25 ps
at SS and 1.46 ps at FF, cor_sample0[5] clock to output), all 1,788 fast
delays below the slow ones, the six load checks and both top checks.
`make views-selftest` showed each check failing on its broken input.

8 What Was Not Run
==================

The whole bench ran in sign-off on R11. The full reset sweep (`make
reset-sweep`) ran on the bench of commit e55ca15 and passed 84 runs with
9,108 cases and no miss; it runs on the RTL only, not on a netlist. The
netlist with supplies is written but not loaded by any check.
