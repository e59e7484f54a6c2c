.. ============================================================================
.. design_review.rst : review findings and the tests that cover them
.. ============================================================================

=====================================
Maribor-HDC Design Review Findings
=====================================

1 Findings
==========

The plan was reviewed against the requirements before design work, in three
passes: ordinary operation, limits and errors, and the budgets. A second
review of the plan and requirements added cases R13 to R18. Each finding was
shown with a failing case, and each has a fix and a test or run that covers it.
The table below lists them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Q and lambda^n shrink by lambda in every row, so the block exponents
       underflow after a few seconds at lambda = 0.999 and the reciprocal
       becomes garbage.
     - serious
     - lambda^n is shifted back into [0.5, 1) after each row and the same
       shift is added to the three partition exponents. k and the update are
       unchanged.
     - Bench run ``lambda_min`` (LAMBDA below 0x8000, so lambda^n
       renormalizes in every row) and ``converge``, coefficients bit-exact
       against the model after each block.
   * - R2
     - adc_valid drops, g_dp_pipe closes and the engine finishes a block. A
       one-cycle replica load meets a closed gate while the acknowledge
       returns, so the next block is captured on the old coefficients.
     - serious
     - Coefficient registers and replicas are clocked apart from g_dp_pipe,
       the replicas copy the load on the next edge, and the acknowledge
       follows them. From release 1.1 they run on g_dp_coef, which passes
       those two edges whatever g_dp_pipe does.
     - Bench run ``gaps``: a coefficient update arrives during a long gap in
       adc_valid, and every output after the gap is checked bit-exactly.
   * - R3
     - Code 0x7FF gives x^2 that rounds to 512 in Q1.9 and wraps to -1.0;
       codes 0x800 and 0x801 wrap in Q1.9 and Q1.13.
     - serious
     - Rounding saturates at 511 and 8191.
     - Bench run ``fullscale`` with 0x7FF, 0x800 and 0x801 in every pairing
       on both lanes, checked bit-exactly, and one adaptation block against
       the model's vectors in tests/cases. The pairs driven from the model's
       stream are compared with the model's corrected pairs as well: 40,350
       in maribor_hdc and 57,995 in maribor_hdc16 from commit 54bba12, where
       the derivative's run had compared none, since the bench's matcher kept
       an earlier coefficient set that its saturated outputs also fit.
   * - R4
     - Spending a spare stage moves cor_* to edge 13 while the error window
       still opens six cycles after the basis window, so every block moves w
       away from the optimum.
     - serious
     - The latency and the basis edge are constants of one package, and the
       error delay is derived from them.
     - Rows are not visible at the ports. Bench runs ``workload``,
       ``converge`` and ``gaps`` check the coefficients after each block
       bit-exactly against the model, and any misaligned row changes them.
   * - R5
     - adc_valid is low for one cycle at the last pair of window W-1. W is
       kept, but its first two pairs take taps from the invalid pair.
     - serious
     - A history bit per pair (AND of adc_valid over the pair and the two
       before it); a window with any low history bit is discarded.
     - Bench run ``gaps`` with one-cycle gaps at each position around a window
       boundary, CAPSTAT discard count and coefficients against the model.
   * - R6
     - Two back-to-back writes to the forgetting factor change the held word
       while adp_clk may be loading it, and a read of status in the next cycle
       can overtake the write.
     - serious
     - One ordered channel per destination domain, and hreadyout held low on
       an access behind a crossing until the previous acknowledge has returned.
     - Bench runs ``ahb`` at two clock phase offsets (back-to-back writes,
       writes followed at once by reads), ``converge`` (back-to-back
       LAMBDA writes with no torn value) and ``coef_order`` (chained after
       ``ahb`` at phase 0: 400 bursts of back-to-back COEF writes, every set
       at the ports a prefix of the burst in bus order).
   * - R7
     - From a random start with the g_dp_pipe enable at 0, dp_rst_n resets
       the leaf flops but the gate passes no edge, so stale valid bits survive.
     - serious
     - Every enable register resets to the open state, and each minimum reset
       length covers the synchronizer, the enable registers and two gated
       edges.
     - Bench run ``reset_all`` from a random start of every flop, the enable
       registers included, with all resets at their minimum length, and
       sign-off's gate-level runs of the final netlist from random and
       all-ones starts (gatesim, passed on runs R07, R08 and R09).
   * - R8
     - hresetn falls just after an hclk edge, hreadyout stays low into reset,
       and a write accepted meanwhile ends OKAY but is lost.
     - serious
     - hreadyout is high and hresp OKAY while hresetn is low. The
       hresetn-to-hreadyout arc has one bounded exception.
     - Bench run ``reset_h``: hresetn alone during waited reads of STATUS and
       CAPSTAT and during LAMBDA and CTRL writes.
   * - R9
     - Four capture macros in a 2 x 2 group are 67.2 um tall against a
       northern band of about 42 um.
     - serious
     - One upright row of two back-to-back pairs with an 8 um channel, 41.4 x
       33.6 um, along the north edge.
     - The floorplan script and the floorplan check in CI (macro placement
       and orientation).
   * - R10
     - Enable registers clocked at the controller output are fed from leaf
       flops, so each fast domain's registers spread over about 300 ps.
     - serious
     - Enable registers are ordinary leaves of the always-on branch beside
       their root gates, and the controller's counter sits on a branch padded
       to the leaf latency.
     - The flow's skew report per fast domain over every flop and macro clock
       pin: 67.2 and 26.9 ps on the trial tree (R05), 92.1 and 42.2 ps on the
       routed layout (R06), and 58.8 and 33.8 ps after the routed ECO of run
       R07, which trims the controllers' padding chains on extracted
       parasitics; 39.5 and 28.6 ps in run R08, and 65.3 and 25.6 ps in the
       release run R09. Sign-off's clocks check passed on R07, R08 and R09.
   * - R11
     - At the slow corner the controller takes 88 ps in RVT and the root gate
       42 ps; with a 260 to 300 ps tree the insertion is 340 to 430 ps.
     - serious
     - SLVT for controllers, root gates and tree buffers, clock wires
       estimated on M5, and a budget of 55 + 25 + 230 ps plus 40 ps margin.
     - The trial clock tree (runs R02 to R05; R05: 308.8 and 307.3 ps from
       the port), the routed layout (R06: 306.5 and 306.2 ps) and the final
       layouts after the ECO (R07: 276.2 and 295.7 ps; R08: 275.2 and
       294.8 ps; R09: 297.2 and 297.2 ps).
   * - R12
     - 10,000 scan flops take 3,700 um^2, so the die estimate leaves 0.037
       um^2 per logic cell, below an INVx1.
     - serious
     - The area is estimated by cell type, and the first synthesis fixes the
       core.
     - The first synthesis's area report (run R01) and the utilization
       check of the floorplan check in CI (R05: 52.2% at placement).
   * - R13
     - With lambda = 0.99 and a pilot that repeats every 64 samples, half of
       the 16 basis directions get no excitation. Q grows there with every
       renormalization until its useful part falls below the last bit, and a
       constant input gives phi = 0 and overflowing exponents.
     - serious
     - After each block, one extra update per basis index with phi = epsilon
       in that position only, without forgetting and with dw unchanged. This
       bounds Q in every direction. The 28-bit update can still leave Q
       indefinite, so a row whose denominator is not positive ends with the
       start values of Q and lambda^n, as INIT does.
     - tests/test_model_review.py (model runs over 2,000 rows with the
       64-sample pilot and with a constant input, and two random blocks at
       LAMBDA 0x8000 followed by tone blocks); bench runs ``converge`` and
       ``lambda_min``, in which the regularization updates end every block,
       and ``rls_restart`` (chained after ``lambda_min``), in which Q loses
       positive definiteness and every later block must move the
       coefficients and lower the fs/4 residual.
   * - R14
     - The error is measured with the saturated 10-bit coefficients while dw
       is added to the unsaturated w, so w winds up past the largest code and
       follows a later change about 50 blocks late.
     - serious
     - Each block starts with dw = w - w_applied and ends with w = w_applied +
       dw.
     - tests/test_model_review.py (a coefficient that needs 1.2 times the
       largest code); bench run ``fullscale`` adapts one block from
       coefficients at the largest codes.
   * - R15
     - After a reset of one domain the coefficient and control copies of the
       domains disagree, and nothing resends them, so the filter can stay at
       zero or adaptation never restarts.
     - serious
     - When its own or its peer's reset ends, each sender resends its held
       state, and captures wait until the coefficient load is acknowledged.
     - Bench runs ``reset_dp``, ``reset_adp`` and ``reset_h``: each reset
       alone in mid-adaptation, then the coefficients at the ports and the
       next block bit-exact against the model.
   * - R16
     - An AHB transfer in the first hclk cycle after hresetn rises is
       accepted by the fabric while the block's synchronized reset still holds
       it, so a write is lost and a read returns garbage.
     - serious
     - The address phase is registered in flops outside the synchronized
       reset, and hreadyout is held low in that transfer's data phase until
       the internal reset ends; the transfer is then performed.
     - Bench run ``reset_h``: a transfer in the first hclk cycle after each
       hresetn release.
   * - R17
     - After a long gap in adc_valid the first pairs take tap history from the
       frozen stages of g_dp_pipe, and after a short gap from the samples
       present during the gap, so the two cases follow different rules.
     - moderate
     - Invalid pairs are zero samples from the input register on, and
       g_dp_pipe stays open until the output register holds an invalid pair,
       so the tap history after any gap is zeros.
     - Bench run ``gaps`` with gaps of 2, 20 and 79 cycles, outputs bit-exact
       against the in-bench reference with exact tap history.
   * - R18
     - No mode times the fall of scan_en to the scan flops before the
       at-speed launch pulse, so a flop whose scan enable is still high
       shifts instead of capturing.
     - serious
     - The controller starts its two pulses a fixed 16 fast cycles after the
       synchronized fall of scan_en.
     - Bench run ``reset_all`` checks exactly two pulses per scan_en fall,
       and the netlist pulse simulation (make pulse-sim) checks it on the
       routed netlist. make check-scan-en times scan_en's fall to all 7,265
       SE pins and 14 macro enables at the slow corner against the wait: on
       run R09 the margins are 15.2 ns on dp_clk and 19.2 ns on adp_clk.

2 Closure and Hand-off Cases
============================

The first whole run from a clean checkout (R09) and its records were read
against the requirements, which gave the cases below. Each has a fix, or a
stated reason where none was made, and the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - 13 signal pins are over the 320 ps slew limit at SS in R09 (397.3 ps
       at u_basis.prev14[0][39] D) and 9 at TT and FF. They lie on two nets:
       basis14[277], driven by an INVx1 from synthesis over 380 um of M2 to
       M5, and net2428, driven by a BUFx3 from the placement repair, with 19
       loads over 1,952 um, 1,231 um of it on M2. The ECO judged slew on the
       route stage's extraction and then routed every net again, so the
       final wires were never judged.
     - serious
     - The ECO keeps the routed wires, repairs slew and capacitance with a
       10% margin on the extraction it is given, and checks every mode at
       SS, TT and FF on its own extraction, with a second round where a pin
       is within 2% of the limit.
     - Runs R10 and R11: sign-off's electrical check passes in every mode
       and corner, and the ECO's check on R11 reads at most 286.7 ps at SS,
       264.7 ps at TT and 277.7 ps at FF.
   * - C2
     - The ECO's route step removes every signal wire, because an
       incremental route of R09 left an SE pin beside a new cell without an
       access point (DRT-1231). The ECO's own repair then meets other
       wires, and no later metal-only change is possible.
     - moderate
     - New and resized cells keep one free site on either side, only the
       touched nets and the nets on pins beside a changed cell are routed
       again, and a pin left without access names its nets for another try.
       Clock nets whose far sink is over 60 ps and 20 ps slower than its
       driver are routed again too.
     - Run R11: 253 touched nets and 351 nets routed again, no access
       failure, no router violation, and the flop clock pins at most
       29.4 ps at TT. The run record gives the counts by mode.
   * - C3
     - The ECO aims at 5 ps of hold (10 ps in shift), yet sign-off read
       +0.4 ps in capture at FF and +7.2 ps in func and shift in R09.
     - moderate
     - The flow's extraction of the final wires equals sign-off's, and its
       slack on R09's database was within 0.1 ps of sign-off's. The misses
       came from capture mode, which the ECO did not repair, and from the
       whole reroute after the repair. Capture hold is now repaired with
       5 ps, and the check reads all three modes at three corners on the
       final extraction.
     - Runs R10 and R11: the flow-against-sign-off tables in the run
       record, which agree within 0.1 ps at SS and FF and 1.7 ps at TT.
   * - C4
     - 13 of the 36 scan pairs carry no chain, so 26 pins and 13 tie cells
       of each instance have no function.
     - minor
     - Not changed in this release. The count was fixed with the port list
       and is kept with the frozen RTL and pin placement. Sizing the ports to
       the 23 chains is an RTL change and stays open.
     - Maribor-HDC Interface Description, section 3, and the structure
       entries of the sign-off configuration.
   * - C5
     - The 2% drop holds only with each bump modelled as 16 um of pad over
       its strap (2.13% with one point a bump), and the grid takes about
       three quarters of M6 and M7.
     - moderate
     - The integration notes state the feed model that the SoC must give.
       The specification, section 11.6, gives the reason for the M6 and M7
       straps (M8 and M9 at the kit's largest width) and the signal wire on
       M6 and M7.
     - Run R11: sign-off ir (1.84% at most), and the wire by layer in the
       run record (M6 1,107 um of 280,526 um, M7 none).
   * - C6
     - The worst setup paths of R09 have +19.9 ps (adp_clk,
       u_rls.stage_a to u_rls.u_dw_a) and +46.7 ps (dp_clk, into the
       u_basis b14 registers).
     - minor
     - The run record gives what limits each path. The ECO repairs setup to
       a 30 ps margin, which split the loads of the adp_clk path's driver
       and swapped one cell's threshold.
     - Runs R10 and R11: worst setup +35.0 ps at SS (adp_clk), from
       +19.9 ps in R09.
   * - C7
     - Four mutants survive the bench (mutant_13, mutant_24, mutant_108,
       mutant_109), each breaking a behaviour the block needs.
     - moderate
     - The specification states the g_dp_pipe enable after the last valid
       pair, the covariance read cycles, no macro access in shift, and when
       the adp_clk copy of LAMBDA may change. The macro models count their
       accesses, and the bench checks the reads and writes of each block and
       none in shift. mutant_24 and mutant_109 are killed. mutant_13 and
       mutant_108 stay listed, because the bench may not read inside the
       design and no port or macro access shows them. The RTL of release
       1.1 numbers the second survivor mutant_109.
     - Sign-off mutants, in CI.
   * - C8
     - Each reset was tested at one phase of one transfer.
     - moderate
     - The reset sweep asserts each reset alone and all together across
       every cycle of the register write and read to adp_clk and dp_clk,
       the coefficient load and the capture toggles, from three random start
       states, with an access in the first hclk cycle after each reset.
     - make reset-sweep (84 runs, 9,108 cases, none missed). A stride of it
       runs in the four reset runs of the bench, in CI.
   * - C9
     - Coverage missed 26 lines and 13 branches, among them the RLS
       engine's saturation clamps.
     - minor
     - Directed phases reach the hdc_regs, hdc_rls_seq and hdc_filter_lane
       branches, the x mantissa carry of hdc_rls_mac and the coefficient
       wait with dp_clk stopped. The unreachable default of hdc_rls_seq and
       the fix clamps of hdc_rls have exclusions with their range argument.
       The three exponent clamps of hdc_rls_mac and hdc_rls_recip stay
       uncovered, since no range argument holds for them.
     - Sign-off coverage, in CI: 99.70% of lines and 99.47% of branches in
       run R11.
   * - C10
     - The abstract blocked M1 to M9 over the whole die, covering the supply
       pins, and the timing models carried only late arcs, with clock to
       output tables up to 36 ps off.
     - serious
     - make views builds GDS, abstract LEF with the M9 straps as supply
       pins, late and early Liberty at the slow and fast corners, netlists,
       SPEF and SDC per mode, and checks each against the routed database.
     - make views and make views-selftest on run R11's database.

3 Clock Gating Review
=====================

Release 1.1 adds ten root gates for register banks and macros that hold
their value in most cycles (Maribor-HDC Block Specification, section 8.5).
Before the RTL changed, the gating plan was reviewed against the requirements
and the specification alone, by working reset, mode changes, scan shift,
capture pulses, crossings, the coefficient update and the budgets through it.
The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The planned bank gates (coefficient registers and replicas, shadow, k
       rings) cover about 940 of 7,270 flops. At the block's average of
       2.8 uW of clock and flop power per flop they save at most 2.1 to
       2.9 mW, against the 4.07 mW needed to bring standard-cell power
       from 27.27 to 23.2 mW.
     - serious
     - The row's scalars get a gate of their own (about 200 flops that load
       in 0.5% of cycles). The clock tree is built again with larger
       clusters, and the ECO recovers power on cells that repair upsized.
     - Sign-off power check of run R12: standard cells 19.68 mW and 52.73
       mW in all, by class and by branch in the power record; of the
       release run R13: 19.64 mW and 52.68 mW, by class and by unit in its
       record; of release run R14: 19.65 mW and 52.70 mW.
   * - G2
     - Twelve root gates on the adp_clk controller's OR2x2 load it with
       about 26 fF in place of 3 fF, which adds about 48 ps at the slow
       corner to every adp_clk sink and takes insertion to about 350 ps.
     - serious
     - The controller's output cell is an OR2x6.
     - Runs R12, R13 and R14: adp_clk insertion 268.2, 267.7 and 294.5 ps
       at SS on the final database (R14 adds a driver at each macro clock
       pin), and sign-off's clocks check passed.
   * - G3
     - An adp reset shortly after the coefficient request toggle clears the
       shadow at its third adp edge, while dp, which sees the reset flag
       only 4 to 5 ns later, can still take the load. The filter then holds
       a mix of old and zero coefficients until the resend. This was
       already so in release 1.0.
     - medium
     - The shadow is cleared at the eighth adp edge of the reset, when dp
       has seen the flag and takes no load, so a cut load takes the old set
       whole.
     - Reset sweep on the new RTL, 84 runs and 9,108 cases without a miss,
       transfer coef_load with the adp and all resets at every step of its
       window. No run was shown to land in the window that tore the set in
       release 1.0, so the fix rests on the timing argument.
   * - G4
     - The plan's enable budget took the gate's clock at the root gate
       output and the ICG's setup at 20 ps, and left out the derate, so it
       overstated the budget by 95 to 130 ps. Hold at the gate is safe only
       while nothing is padded ahead of it.
     - minor
     - The specification gives the budget as about 600 ps at dp_clk and
       820 ps at adp_clk, and the enables are timed as register inputs in
       every mode and corner, where padding ahead of a gate shows as hold.
     - Sign-off slack of runs R12, R13 and R14 in func, shift and capture at
       SS, TT and FF, with every ICG enable timed, passed (worst setup +12.6,
       +11.1 and +31.5 ps, hold +9.0, +9.4 and +9.5 ps).

Three points of the plan were shown to hold rather than fail, each with the
test that keeps it. The k rings are open in the regularization rows, which
run the row schedule, and the shadow loads only inside the send state. The
bench checks the coefficients bit-exactly against the model after every block,
regularization included. Each covariance gate takes its macro's own chip
enable, so a write into one bank while the other is read keeps its edge. The
bench counts the covariance and capture accesses of every block against the
specification's figures, and any dropped edge would change a coefficient.

4 Derivative Review
===================

The plan of the derivative maribor_hdc16 (Maribor-HDC Block Specification,
section 15) was reviewed against the requirements before its first run, by
working its areas, floorplan, timing, clocks, power and register map
through concrete cases. The findings are listed below. Run R15 is the
derivative's first pass. Where it has not yet reached the stage that gives
a figure, the row names the check that will give it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - At NB = 16 the difference tree of edge 9 takes 10 rows in five
       full-adder levels, about 280 to 375 ps of the roughly 760 ps left at
       SS, and edge 7 also has five levels behind its partial-product gates.
       The plan let a placed path spend a spare stage. Spent in maribor_hdc16
       alone, it gives a latency of 13 against maribor_hdc's 12, which meets
       the limit of 14 but puts the two blocks' outputs one cycle apart in an
       SoC that aligns its channels for beamforming.
     - moderate
     - Both blocks keep a latency of 12, and no spare stage is spent in
       either. A placed path that needs a stage is met by moving logic
       between the 12 edges (edge 9's last adder level into edge 10), or the
       stage is added to both blocks and the interface changes with it (the
       specification's sections 4.4 and 15.6).
     - Bench on maribor_hdc16 at commit 51a5789: latency 12 in every run.
       Run R15: dp_clk setup +47.5 ps placed with ideal clocks, +15.2 ps on
       the trial global route, make grt-trial (product_sum registers at the
       end of the broadcast +119.3 ps, group_sum of edge 8 +256.1 ps) and
       +10.6 ps at the global route stage, at SS. Run R15, sign-off slack:
       setup met in every mode and corner, worst +21.9 ps (adp_clk) and
       dp_clk +30.5 ps at SS, with latency 12.
   * - D2
     - maribor_hdc16 needs changes to rtl/ after the freeze (the define
       HDC_TAPS, the shared top hdc_top.svh, the ID value formed from TAPS),
       for which the specification's section 14 asks a reason. maribor_hdc's
       figures stood on two baselines, run R05 in its sections 2, 8.6, 11 and
       12 and release 1.2 in section 15, and nothing showed that maribor_hdc
       built from the changed RTL is still release 1.2.
     - moderate
     - The changes are one commit, 9100b32, with no change to the logic. The
       specification gives the reason in section 14 and the changes in
       section 15.9. Its sections 2, 8.6, 11 and 12 name run R05 as the
       source of their figures, and section 15 compares with release 1.2
       (run R14).
     - maribor_hdc at commit 9100b32 against run R14: synthesized netlist
       equal apart from source-line attributes, and 2_floorplan.odb,
       3_scan.odb and 4_place.odb equal byte for byte at eight threads.
       Run R16, make signoff of maribor_hdc from a clean checkout of commit
       4dce545: every stage's figures equal run R14's, and SIGNOFF PASS with
       the record check passed.
   * - D3
     - The specification's section 11.3 gave an abutted covariance column
       36 um tall, while section 15.8 takes its 0.576 um gaps from 11.3. The
       derivative's column runs from y = 48.096 to 86.976 um, 36 um plus five
       gaps.
     - moderate
     - The specification's section 11.3 gives the gaps, the reason (rd_out[0]
       lies 48 nm above each macro's lower edge, so an abutted macro leaves
       it no legal M4 spacing, as run R06 showed) and the placement blockage
       over each gap, as the floorplan script places them.
     - The floorplan script and the floorplan check in CI. Run R15's
       floorplan: column from y = 48.096 to 86.976 um. Router violations at
       the column: run R15, sign-off routing, none at the column (its 73
       violations lie over the capture row, row D12).
   * - D4
     - maribor_hdc's worst static drop was 1.84% on VSS in run R09. The
       derivative has 14.4% more standard-cell area and 17% more covariance
       accesses per cycle, which scale the drop to about 1.95 to 2.01%
       against the limit of 2%.
     - moderate
     - None ahead of layout, since the figure is a scaled estimate. The drop
       is measured on the derivative's own layout, and its feed points are
       fixed from that run. Release 1.2 reads 1.03% and 1.16% (run R14).
     - Run R15, sign-off ir: VDD 0.98%, VSS 1.36%, with maribor_hdc's bump
       array as feed points; make ir-one-point, one point a bump: VDD
       1.46%, VSS 1.55%.
   * - D5
     - The plan judged the clock tree from release 1.2's, with no trial tree,
       on a die it took as about 4% wider. The die is 5.8% wider and taller
       and the dp_clk flops grow by 21%, so skew and insertion were unchecked
       against 80 and 350 ps.
     - moderate
     - The derivative's first run builds its own tree on its own placement
       and times it at SS, with hold at FF.
     - Run R15 at SS, tree stage: dp_clk skew 32.1 ps and insertion 274.1 ps
       over 4,403 sinks, adp_clk 30.3 and 282.3 ps over 4,061. Global route
       stage: 50.6 and 35.0 ps, 300.9 and 293.3 ps, hold at FF +5.2 and
       +7.3 ps. Final, run R15 (make final-reports): dp_clk 47.9 and 274.4
       ps, adp_clk 42.3 and 285.1 ps.
   * - D6
     - The specification's sections 11.7 and 12 stated no clock-slew limit.
       The scan_clk trunk from the south pin to both controllers and the hclk
       multiplexer, about 268 um driven by the port's BUFx4, can exceed 60 ps
       at SS, and a padding BUFx2 (RVT) exceeds 60 ps above about 7.8 fF. The
       plan checked neither shift and capture modes nor FF.
     - moderate
     - The specification's section 11.7 states the limit, 60 ps at every flop
       and macro clock pin at SS, TT and FF. The scan_clk trunk and the
       padding are not changed ahead of the tree, and the final layout is
       measured.
     - Runs R21 and R22, make check-clock-pins at SS, TT and FF: every flop and
       macro clock pin at or below 60 ps (flops 49.0, 40.2 and 36.8 ps),
       and sign-off clocks and electrical pass, after the ECO sized the
       scan_clk port buffer and split slow clock leaves. check-clock-pins
       times func mode only and judges no pin inside the tree, an open item
       of release 1.2, so no own check holds the scan_clk trunk to 60 ps in
       shift and capture; sign-off electrical holds it to the 320 ps signal
       limit. Run R15, which ran no ECO round, failed both (88.8 ps at TT,
       and 484.7 ps at u_hclk_mux.u_mux/B1).
   * - D7
     - In the specification's section 15.5 the row named the last issue,
       L = 268, lies one cycle past the last issue (267). In the issue table
       of section 6.11 v = Q phi (2 to 137) and x (137 to 146) share cycle
       137, so the counts add up to 281. The row time of 280 cycles is
       unaffected.
     - minor
     - L is named the end of the issues, one cycle after the last, and
       v = Q phi is listed as cycles 2 to 136 at NB = 16, since cycle 137
       issues no product of v.
     - Bench on maribor_hdc16 at commit 51a5789: row time 280 adp_clk cycles
       read from ROWCYC. The schedule constants of hdc_rls at H = 8.
   * - D8
     - The specification's section 6.8 said that a COEF write to an index at
       or above NB is dropped, while the Interface Description makes its
       offset unmapped, with ERROR. In maribor_hdc16 no such index can be
       addressed.
     - minor
     - Both documents give the outcome of the RTL. In maribor_hdc an access
       to 0x70 to 0x7C ends with ERROR and has no effect, and maribor_hdc16
       has no such offset. The engine's rule that drops such a write stays as
       a guard that no access reaches.
     - Bench run ``ahb``: a write and a read of every unmapped word from 0x1C
       to 0xFC, the COEF offsets at and above NB included, end with ERROR.
   * - D9
     - The specification's section 15 said that the derivative keeps
       maribor_hdc's cell ceiling but gave no figure, and its 63,578 cells at
       synthesis are 20% over the requirement's about 53,000.
     - minor
     - The specification's section 15.2 gives the ceiling of the sign-off
       limits, 106,000 cells, and the fit: 63,578 cells at synthesis and
       65,039 after global routing.
     - Run R15: synthesis and global route stage reports. Final: run R15,
       65,146 placed cells, and sign-off size passed.
   * - D10
     - The plan's figures for the derivative differed from the RTL's: "8 x 8,
       every word of the 64" (only Q12 uses all 64 words, Q11 and Q22 use
       36), "about 25 scan chains" (26), "about 176 x 118 um outline" (that
       is the core, and the die is 178.2 x 118.8 um) and "about 4% wider"
       (5.8%).
     - minor
     - The specification's section 15 gives the figures of the RTL and of
       run R15 (sections 15.2, 15.4 and 15.7). They supersede the plan's.
     - Run R15's scan report (26 chains) and floorplan report (die and core).
       The bench's count of covariance reads and writes per block against the
       specification's figures.
   * - D11
     - The band split counts the covariance macros twice. The engine side's
       area includes 526.7 um^2 of cov_ram, while the column's width has
       already been taken from the shared width, and the capture macros are
       left out of the observation side. A consistent split would put the
       capture row at x = 28.75 um, not 26.77 um. The densities are 49.8% on
       the observation side and 60.6% on the engine side.
     - minor
     - None. The split is maribor_hdc's floorplan script, which must keep
       release 1.2's layout (its floorplan database equals run R14's). The
       derivative's placement showed no overflow and met timing: 52.1%
       utilization, setup +47.5 and +46.9 ps with ideal clocks, no overflow
       on the trial global route (M2 44.4%, M3 30.0%, M4 14.4%), and +15.2
       and +0.7 ps with its parasitics (make grt-trial).
     - Run R15, placement and global route stage (no overflow, setup +10.6
       and +9.8 ps at SS). Final: run R15, sign-off slack, setup +21.9 ps
       at SS; sign-off routing fails over the capture row (row D12), not in
       the bands.
   * - D12
     - At NB = 16 the 60 live write bits of g_ram[3] cross the capture row to
       its east-facing pins, and the nets that cross the row rise from about
       64 to about 120, while M6 and M7 are three-quarters taken by straps.
     - minor
     - Congestion over the row is checked at the first placement, with a
       trial global route of the placed database.
     - Run R15: no overflow on any layer on the trial global route, make
       grt-trial (M2 44.4%, M3 30.0%, M4 14.4%), and at the global route
       stage (M2 47.9%, M3 33.1%, M4 18.1%). Final: run R15, sign-off
       routing fails: 73 violations, 72 of them over the capture row
       between crossing signals and the VDD and VSS straps on M4 to M7,
       which the global routes' track counts did not show. Runs R18, R20
       and R21 obstruct M6 and M7 over the capture macros: sign-off routing
       reads 2 violations, both on M4 at capture macro 1's east edge, VIA45
       landings from M5 tracks over the macro's edge. Run R22's routing
       repair reroutes those 2 nets with M5 obstructed along that edge:
       sign-off routing passes with 0 violations, and sign-off reads
       SIGNOFF PASS.

The areas, flop and chain sums, the die and core arithmetic, the bands,
macro positions and channels, the pin counts and pitches, the adder widths
and tree depths, the row time of 280 cycles, the covariance schedule and
the register map were worked through as well and held.
