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

The table below gives the cell counts that decide TAPS. The TAPS = 4 figures
are measured by the flow (R01, and R03 after the engine's area pass). The
TAPS = 3 figure is an estimate, because the RLS engine's schedule is built
for 16 basis functions and does not synthesize at 12. It adds the data path
units measured alone at TAPS = 3 (basis 6,922 and filter 16,421 cells, Yosys
and ABC), the observation unit scaled by its integrator count (13 of 17), the
engine with its rings and operand selection scaled by 12/16 and its MAC lanes
unchanged, and the ratio of 1.05 between the flow's count and the sum of the
units' counts at TAPS = 4.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Distance from 53,000
     - Source
   * - 4
     - 75,084
     - +22,084
     - R01, measured
   * - 4
     - 63,746
     - +10,746
     - R03, measured, after the engine's area pass
   * - 3
     - about 51,000
     - about -2,000
     - estimate

By the plan's rule TAPS = 3 lies nearer to 53,000. TAPS stays 4 in this
release because the engine does not yet support 12 basis functions, and the
choice is an open item in signoff/pending. A version of the engine
parametrized by the basis count is the step that settles it; when it
synthesizes, the measured TAPS = 3 count replaces the estimate and TAPS is
set by the rule.
