.. ============================================================================
.. r01_first_synthesis.rst : first full synthesis and the TAPS decision
.. ============================================================================

=======================================
R01 First Synthesis and TAPS Decision
=======================================

1 Run
=====

The first synthesis read the complete RTL at TAPS = 4 (commit 5e9f59c) with
the flow's settings in flow/config.mk: ORFS Yosys with the slang front end,
no adder map, -noabc for the coarse pass, one ABC pass for speed at an 850 ps
target, LVT, RVT and SLVT cells at the slow corner, DFFHQx4 and the scan
flops excluded. The lines below are from the flow's synth_stat report.

.. code-block:: text

       75084 1.11E+04 cells
       Chip area for module '\maribor_hdc': 11084.740060
         of which used for sequential elements: 2609.236800 (23.54%)
           6  451.482   fakeram7_64x28
           4  1.1E+03   fakeregfile_128x64

2 Cells by Unit
===============

Flip-flops keep their unit's instance name in the flat netlist, while the
combinational cells do not. The table below gives the flops per unit and the
unit's area from the floorplan report.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Area (um^2)
   * - u_rls
     - 4,159
     - 4,704
   * - u_filter
     - 2,657
     - 3,383
   * - u_basis
     - 1,064
     - 1,149
   * - u_observe
     - 735
     - 595
   * - u_capture
     - 70
     - 138
   * - control and clocking
     - 263
     - 205
   * - total
     - 8,948
     - 9,435 (plus 1,650 of macros)

3 Diagnosis
===========

The count is 75,084 cells against about 53,000 planned, 42% over. The RLS
engine holds half of the standard-cell area against a plan of a quarter. Its
register files and operand multiplexers take about 17,000 cells, because
ASAP7 has no enable flop and every stored bit costs a flop and a multiplexer
gate. The data path units lie within 10% of their plan, and the observation
unit is 1.7 times its plan of 3,000 cells (22 integrators updated in every
cycle).

4 TAPS Decision
===============

The table below gives the cell counts that decided TAPS, all from the flow's
synthesis (ORFS, settings of flow/config.mk). The first row is the first
synthesis. The engine's area pass followed it, and the engine was then
parametrized by the basis count so that TAPS = 3 could be synthesized too.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Distance from 53,000
     - RTL
   * - 4
     - 75,084
     - +22,084
     - 5e9f59c, first synthesis (R01)
   * - 4
     - 63,746
     - +10,746
     - eac3e8b, engine with ring vector registers (R03)
   * - 3
     - 56,657
     - +3,657
     - c86e7bf with the engine parametrized by the basis count, TAPS = 3

TAPS = 3 lies nearest to 53,000, so TAPS is 3 from commit c178980 on. The
block then has 12 basis functions (orders 2 to 5 with three taps each) and
12 coefficients, which the requirements accept. The RLS engine does not
shrink with the basis count as much as the plan assumed: its two 28 x 28
MAC lanes (about 11,700 cells) are fixed, and only its rings and shadow
register scale, from 21,200 cells at NB = 16 to 20,300 at NB = 12. Its row
time falls from 280 to 186 adp_clk cycles.

The TAPS = 4 count of R03 predates the shorter dp_clk stages of c86e7bf,
which added about 0.6% to the data path units at synthesis.
