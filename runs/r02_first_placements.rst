.. ============================================================================
.. r02_first_placements.rst : runs R01 to R03, first placements
.. ============================================================================

===============================
R02 First Placements (R01-R03)
===============================

1 Runs
======

The three runs took the whole block through synthesis, the floorplan at 53%
utilization and 1.5:1, the scan flop swap and timing-driven placement. R02
and R03 also built a trial clock tree for R11. The table below gives the
figures at placement (slow corner, placement parasitics, ideal clocks).

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - SLVT share
     - Die (um)
     - dp_clk WNS (ps)
     - adp_clk WNS (ps)
   * - R01
     - 75,084
     - 11.9%
     - 187.1 x 124.7
     - -91
     - -2,550
   * - R02
     - 75,015
     - 11.5%
     - 186.7 x 124.5
     - -147
     - -14
   * - R03
     - 63,746
     - 10.6%
     - 178.6 x 119.1
     - -58.5
     - 0

2 R01: an unbuffered test net
=============================

The worst adp_clk paths ended on the read enables of the capture macros.

.. code-block:: text

   launch   capture    slack_ps  endpoint
   u_rls    u_capture   -2549.8  u_capture.g_ram[0].u_ram.u_macro/ren_in

shift_en (test_mode AND scan_en) gates every macro enable and every root
gate's test pin. It is constant under case analysis in func mode, so
repair_design left it unbuffered with several thousand loads. The placement
stage now frees test_mode during repair, and from R02 on the path is gone.

3 R02: long data path stages
============================

With the shift_en net repaired, dp_clk missed by 147 ps. The worst paths
were logic, not wire: about 30 cells from the filter's product registers
through the carry-save reduction and a full carry chain into group_q, and
12-stage ripple chains in the observation unit's integrators.

.. code-block:: text

   u_filter   u_filter   -147.1  u_filter.u_lane1.group_q[3][18]$_DFF_P_/D
   u_observe  u_observe  -142.8  u_observe.err_acc_q[17]$_DFF_P_/D
   u_observe  u_observe  -141.5  u_observe.hold_i[1][111]$_DFFE_PP_/D

The first trial clock tree also showed the output ports failing by 236 ps,
because the port budgets count from the mean clock arrival. The constraints
are now read again after the tree is built, as sign-off reads them.

4 R03: the engine's area pass
=============================

R03 took the RLS engine with ring vector registers (21,200 cells at
synthesis instead of 29,300). The block fell from 75,015 to 63,746 cells
and adp_clk met timing at placement. dp_clk still missed by 58.5 ps on the
filter's adder trees. The RTL fix that followed keeps the filter's sum in
carry-save form to edge 10 and splits the integrators' carry chains across a
register (commit c86e7bf). The worst synthesized stage fell from 945 ps to
594 ps. Its placement is the next run.

5 Trial Clock Tree (R11)
========================

The trial tree of R03 gives the insertion delay and skew below, from the
clock port to every flop and macro clock pin, at the slow corner with
placement parasitics. Both fast domains miss the insertion limit of 350 ps.

.. code-block:: text

   dp_clk   controller output 184.7 ps   insertion 424.3 ps   skew 45.2 ps
   adp_clk  controller output 175.1 ps   insertion 474.6 ps   skew 58.3 ps

Both controllers were pulled by the scan_clk and test-pin nets to the middle
of the south edge, about 100 um from their clock ports. The tree builder then
added root buffers before and after each controller, and delayed the
g_adp_base branch by about 100 ps to balance it. The tree below the root
gates (about 170 ps) lies within its budget of 230 ps. The fix, placing each
controller and its root gates as one cluster beside its clock port, is the
next run's.

6 Not Run
=========

Hold was not repaired or checked, only the slow corner was loaded, and no
global routing or IR analysis was run.
