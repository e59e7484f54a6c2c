.. ============================================================================
.. spec.rst : Maribor-HDC block specification
.. ============================================================================

==================================
Maribor-HDC Block Specification
==================================

1 Design
========

Maribor-HDC cancels the harmonic distortion of one RF-sampling receiver
channel. It is a hard macro placed once per ADC channel. Two 12-bit samples
enter in every dp_clk cycle (2.125 GS/s at 1.0625 GHz). The block forms a
memory-polynomial basis of orders 2 to 5 with three memory taps each,
filters it with 12 coefficients, and subtracts the result from the delayed
input. Two
corrected 13-bit samples leave in every cycle, at a fixed latency and without
stalls.

In the background the block observes the residual in the pilot-tone band,
captures blocks of 128 observation rows and adapts the coefficients with a
block recursive least-squares (RLS) engine on adp_clk. An AHB-Lite responder
on hclk sets the forgetting factor and the enables, loads and reads back the
coefficients, and reports status.

The block is one flat level, ``maribor_hdc``, in the ASAP7 kit, with ten SRAM
macros and about 53,000 standard cells. Its ports, port timing, registers and
AHB-Lite behaviour are specified in the Maribor-HDC Interface Description and
are not repeated here.

The derivative ``maribor_hdc16`` is the same design with four memory taps
per order and 16 coefficients. Section 15 gives what differs.

2 Units
=======

TAPS, the number of memory taps per order, sets the size, and both 4 and 3
are accepted. The basis count is NB = 4 x TAPS. TAPS is set to the value whose
synthesized cell count lies nearest 53,000. That is TAPS = 3 (NB = 12), with
56,657 cells against 63,746 at TAPS = 4 when the choice was made. Run R05 of
the Maribor-HDC Implementation Runs synthesizes the present RTL to 56,714
cells. The sections below give NB-dependent figures for both sizes where they
differ.

The units and their clock domains are listed below with their areas in run
R05. The areas are those of the floorplan, with every scanned flop at its
SDFH twin's area and each combinational cell counted in the unit of the first
register that it feeds, so a cell that drives several units, such as the hclk
test multiplexer, is counted in one of them. The top level's own
11.2 um\ :sup:`2` is not listed.

.. list-table::
   :header-rows: 1
   :widths: 18 20 14 34 14

   * - Unit
     - Module
     - Domain
     - Content
     - Area (um\ :sup:`2`)
   * - Basis generator
     - hdc_basis
     - dp_clk
     - Input register, x^2 to x^5 per lane, tap delay line, rounding to 14
       and 10 bits
     - 1,077.5
   * - Reconstruction filter
     - hdc_filter
     - dp_clk
     - Coefficient registers and replicas, 2 x NB products, two adder trees,
       input delay line, subtraction and saturation, coefficient receive side
     - 2,488.0
   * - Observation unit
     - hdc_observe
     - dp_clk
     - fs/4 mixer, integrators over 64 samples, row assembly
     - 600.2
   * - Capture buffer
     - hdc_capture
     - dp_clk, adp_clk
     - Four cap_ram, window counter, capture start rule, block handshake
     - 117.8, and 1,123.6 of macros
   * - RLS engine
     - hdc_rls
     - adp_clk
     - Two MAC lanes, reciprocal unit, sequencer, vector registers, six
       cov_ram, shadow register
     - 3,460.3, and 526.7 of macros
   * - Control port
     - hdc_ahb, hdc_regs, hdc_link_adp, hdc_link_dp
     - hclk, adp_clk, dp_clk
     - AHB-Lite responder, registers, one ordered link to each fast domain
     - 166.4
   * - Clocking and reset
     - hdc_clock_ctrl, hdc_hclk_mux, hdc_icg, hdc_reset_sync, hdc_sync
     - all
     - Two at-speed clock controllers, hclk test multiplexer, root clock
       gates, reset synchronizers, synchronizers
     - 18.9

3 Number Formats
================

All values are two's-complement integers. The Q notation gives only the
meaning of a value. Rounding and saturation are defined as follows. The
reference model in model/ uses exactly these operations, and the RTL matches
it bit for bit.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Operation
     - Definition
   * - rnd(v, s)
     - (v + 2^(s-1)) >> s, with an arithmetic shift (round half up).
       rnd(v, 0) = v.
   * - sat(v, w)
     - v clamped to [-2^(w-1), 2^(w-1) - 1]

4 Data Path
===========

The data path takes a pair of 12-bit ADC samples in every dp_clk cycle and
returns a pair of corrected 13-bit samples. The basis generator (hdc_basis)
forms the powers 2 to 5 of each sample and their memory taps. The
reconstruction filter (hdc_filter) multiplies the basis values by the
coefficients, sums them and subtracts the sum from the delayed sample. Lane 0
carries the earlier sample of a pair (sample 2t at cycle t) and lane 1 the
later one (sample 2t+1). The pipeline advances in every cycle and never
stalls.

4.1 Formats
-----------

The formats of the data path are listed below with the weight of the least
significant bit.

==================  =====  =======  =========================================
Quantity            Bits   Format   Value of code v
==================  =====  =======  =========================================
Sample x            12     Q1.11    v / 2^11
Power p2 to p5      16     Q1.15    v / 2^15
Basis value b14     14     Q1.13    v / 2^13 (observation unit)
Basis value b10     10     Q1.9     v / 2^9 (filter)
Coefficient c       10     Q-1.11   v / 2^11, from -0.25 to 0.2495
Corrected sample    13     Q2.11    v / 2^11
==================  =====  =======  =========================================

4.2 Basis Generator
-------------------

The powers of a sample x are formed as follows.

::

    p2 = sat(rnd(x * x,   7), 16)
    p3 = sat(rnd(p2 * x,  11), 16)
    p4 = sat(rnd(p2 * p2, 15), 16)
    p5 = sat(rnd(p4 * x,  11), 16)

Only p2 can leave its range, for x = -2048, whose square rounds to 32768 and
saturates to 32767. p2 and p4 are never negative. Each power pk is then
rounded to the two basis formats with saturation.

::

    b14 = sat(rnd(pk, 2), 14)
    b10 = sat(rnd(pk, 6), 10)

A 16-bit power can reach the positive limit but never the negative one, so
full-scale samples give 8191 and 511 instead of wrapping to the most negative
code. The full-scale codes give the values below, which verification checks
on both lanes.

==========  ==============================  ============================  ========================
Code        p2, p3, p4, p5                  b14 (orders 2 to 5)           b10 (orders 2 to 5)
==========  ==============================  ============================  ========================
0x7FF       32736, 32720, 32704, 32688      8184, 8180, 8176, 8172        511, 511, 511, 511
0x800       32767, -32767, 32766, -32766    8191, -8192, 8191, -8191      511, -512, 511, -512
0x801       32736, -32720, 32704, -32688    8184, -8180, 8176, -8172      511, -511, 511, -511
==========  ==============================  ============================  ========================

Basis index i = (k - 2) x TAPS + m holds x(n - m)^k for order k = 2 to 5 and
tap m = 0 to TAPS - 1, where n is the lane's own sample. The taps of a pair
at cycle t reach back into the previous two pairs, as listed below for
TAPS = 4. With TAPS = 3 the last column is dropped.

=======  =========================  ==========  ==========  ==========
Lane     m = 0                      m = 1       m = 2       m = 3
=======  =========================  ==========  ==========  ==========
0        x(2t), lane 0 of t         lane 1 of   lane 0 of   lane 1 of
                                    t-1         t-1         t-2
1        x(2t+1), lane 1 of t       lane 0 of   lane 1 of   lane 0 of
                                    t           t-1         t-1
=======  =========================  ==========  ==========  ==========

The basis buses hold NB values per lane, lane 0 first. Value i of lane l
occupies bits (l x NB + i) x W to (l x NB + i) x W + W - 1, with W = 14 on
basis14 and W = 10 on basis10.

Each pair carries a history bit, the AND of its valid bit and the valid bits
of the pairs its taps reach. That is valid(t) & valid(t-1) & valid(t-2) with
four taps, and valid(t) & valid(t-1) with three. Before the first pair after
a reset every earlier pair counts as invalid. basis10, basis14, basis_valid
and basis_hist of one pair leave the generator together at edge 6
(BASIS_EDGE).

4.3 Reconstruction Filter
-------------------------

For each lane the filter forms the exact sum s of c_i x b10_i over the NB
basis values of that lane, which needs 24 bits. The corrected sample is then
given by the rule below.

::

    cor = sat(x - rnd(s, 9), 13)    when CORR_EN = 1
    cor = x                         when CORR_EN = 0 (sign-extended)
    cor = 0                         for an invalid pair

cor_valid is high for exactly the valid pairs. The same coefficient set and
the same CORR_EN value apply to both lanes of a pair.

4.4 Pipeline
------------

The pipeline is counted in dp_clk edges from the edge that captures a pair
at the west ports. A pair captured at edge e leaves the output register at
edge e + 12, so the latency is 12 cycles (LATENCY) against the limit of 14,
and cor_valid is adc_valid delayed by exactly 12 cycles. The stages and
their clock branches are listed below.

=====  ==========================================================  =========
Edge   Stage                                                       Clock
=====  ==========================================================  =========
0      Input register. x = adc_valid ? adc_sample : 0              g_dp_base
1      x^2, partial products in carry-save form                    g_dp_base
2      p2 (carry-propagate add, rounding, saturation)              g_dp_pipe
3      p2 x and p2^2, partial products in carry-save form          g_dp_pipe
4      p3 and p4                                                   g_dp_pipe
5      p4 x, partial products in carry-save form                   g_dp_pipe
6      p5, rounding of p2 to p5 to b14 and b10, taps               g_dp_pipe
7      c_i x b10_i, partial products in carry-save form            g_dp_pipe
8      Sums of four products in carry-save form (22 bits)          g_dp_pipe
9      x - s in carry-save form (24 bits), rounding term added     g_dp_pipe
10     Carry-propagate add of bits 0 to 11, bits 9 to 11 kept      g_dp_pipe
11     Add of bits 12 to 23, saturation, CORR_EN, zero if invalid  g_dp_pipe
12     Output register, which drives cor_* directly                g_dp_pipe
=====  ==========================================================  =========

Every multiplier of the basis generator has two stages. The first forms the
partial products and reduces them to carry-save form, and the second adds the
two rows. The squares x^2 and p2^2 use a squarer, which forms each symmetric
pair of partial products once.

The filter keeps its sum in carry-save form up to edge 10. Its partial
products are added without the Baugh-Wooley correction constant, so the
carry-save pair of each product is a non-negative number below 2^20, which is
widened with zeros. The corrections of all products, the rounding term and
the sample, as a row of weight 2^9, enter the tree at edge 9, which gives
2^9 x - s + 255. Bits 9 to 23 of that value are x - rnd(s, 9). The
carry-propagate add is split at bit 12 between edges 10 and 11, and the carry
out of the lower part is registered with bits 9 to 11. The sample is also
delayed to edge 10 for CORR_EN = 0.

The two spare cycles allowed by the latency limit are not used, in either
block size. Blocks of both sizes can sit in one SoC, whose down-converter
aligns the channels for beamforming, so their latencies must stay equal. A
placed path that needs more time is first met by moving logic between the
12 edges, for example the last adder level of edge 9 into edge 10. A stage
that cannot be found that way is added to both blocks at once, and the
latency in the Interface Description changes with it. LATENCY and
BASIS_EDGE are constants of one package, and every alignment that depends on
them is derived from them.

Control inputs are sampled at fixed edges of a pair's passage. A pair
captured at edge e uses the coefficients held by the replica registers before
edge e + 7 and the CORR_EN value present before edge e + 11.

4.5 Coefficient Load
--------------------

The coefficient word of NB x 10 bits crosses from adp_clk as held data with a toggle
handshake. Coefficient i occupies bits 10i + 9 to 10i. The coefficient
registers and the two replica registers, one per lane beside that lane's
multipliers, are clocked on g_dp_coef, apart from g_dp_pipe, so a load is
never lost while g_dp_pipe is shut. g_dp_coef passes every edge of a dp
reset and, in each load, edge A and edge A + 1 of the table below. The
replicas copy the coefficient registers on every edge that it passes.
A load proceeds as follows.

==========  ===================================================================
Edge        Event
==========  ===================================================================
R           coef_req toggles on an adp_clk edge, after coef_data has been set
A           The coefficient registers take coef_data. A is the third or
            fourth dp_clk edge after R, behind the two-flop synchronizer.
A + 1       The replicas hold the new set, coef_ack toggles and coef_changed
            rises.
A + 2       coef_changed falls.
==========  ===================================================================

coef_data must stay unchanged from the request toggle until the acknowledge
toggle has been seen on adp_clk. Every load pulses coef_changed for one cycle,
also when the new set equals the old. The first pair to meet the new set is
the one captured at edge A - 5. The broadcast from the replicas to the
multipliers is an ordinary single-cycle path with no exception.

While dp sees adp_clk in reset, the request input is held low before the
synchronizer, the acknowledge toggle and the record of the last request are
cleared and no load is made. Both sides then start again from zero, and the
first request after the reset is a toggle to one.

4.6 Clock Gating
----------------

The data path from edge 2 on runs on g_dp_pipe, except the coefficient
registers and the replicas, which run on g_dp_coef (section 4.5). Its enable request is a register on g_dp_base
that takes the OR of adc_valid at the port and the valid bit of every stage
from edge 0 to edge 12. It drives the enable register of g_dp_pipe, so for a
pair captured at edge e the gate passes edge e + 2, and after the last valid
pair e it stays open up to edge e + 15. The output register takes the first
invalid pair at edge e + 13, so by then every gated register holds the state
of invalid pairs, which are zero samples, and the gate shuts. The taps of the
first pairs after any gap therefore see zeros, exactly as if the pipeline had
been clocked throughout with zero samples, and the corrected output does not
depend on the length of the gap.

The request falls at edge e + 14 unless adc_valid is high again, and the
enable register falls at edge e + 15. g_dp_pipe then passes no edge until the
request has seen a valid pair at the port, from edge e + 16 on. An extra edge
would load the same zero-derived values, so no port shows one, and the rule
is seen only in the idle power of section 12.

4.7 Reset
---------

While the dp_clk reset is asserted, the input register holds zero samples
with its valid bit clear, every valid bit and the coefficient handshake are
cleared, and the coefficient registers are set to zero, so the filter passes
x unchanged until the sender's next load. The data registers have no reset.
Because the root gates pass edges during reset, the zero samples flush them up
to the output register within 13 edges of the synchronized reset. After the
reset the first pair sees zeros in its taps and a history bit of zero. The
edges at which adc_* is ignored and cor_* follow dp_rst_n are given in the
Interface Description, section 3.

5 Observation and Capture
=========================

The observation unit (hdc_observe) mixes the basis and error streams down
from the pilot-tone band at a quarter of the sample rate and integrates them
over windows of 64 samples. Each window yields two real rows, I and Q, which
the capture buffer (hdc_capture) writes into its four two-clock macros. A
block of 128 rows is then passed to the RLS engine on adp_clk, and the engine
releases the buffer when it has read the block.

The observation unit and the write port of the macros run on g_dp_obs, which
is open only around a capture. The window counter, the start rule, the status
counters and the dp half of the block handshake run on g_dp_base. The adp
half of the handshake runs on g_adp_base, and the macros' read clocks on
g_adp_cap, which passes only the edge of each row fetch.

5.1 Windows
-----------

A window is 32 consecutive pairs (64 samples) at the basis output, and a
block is 64 windows (2,048 cycles). The index of a pair within its window is
t = 0 to 31. A counter in hdc_capture gives every dp_clk cycle its place in
the block. The counter is zero in the first cycle after the synchronized
dp_clk reset ends and then counts every cycle without stopping, so the
boundaries are fixed from the end of the dp_clk reset.

At the ports the boundaries are as follows. Let R be the first dp_clk edge at
which dp_rst_n is sampled high. The pair captured at the west ports on edge
R - 5 + 32k is then the first pair of a window for every integer k, and the
first pair of a block when k is a multiple of 64. Its corrected samples leave
the east ports after edge R + 7 + 32k.

5.2 Mixer and Integration
-------------------------

The mixer multiplies sample n by exp(-j pi n / 2). Lane 0 carries the even
samples and feeds the I row, and lane 1 carries the odd samples and feeds the
Q row. The signs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 12 20 56

   * - Row
     - Lane
     - Sign of pair t
     - Entries
   * - I
     - 0
     - (-1)^t
     - NB basis sums of b14 of lane 0, one error sum of cor_sample0
   * - Q
     - 1
     - -(-1)^t
     - NB basis sums of b14 of lane 1, one error sum of cor_sample1

For basis index i, the sums over a window are

.. math::

   B_I(i) = \sum_{t=0}^{31} (-1)^t\, b_{0,i}(t), \qquad
   B_Q(i) = -\sum_{t=0}^{31} (-1)^t\, b_{1,i}(t)

   E_I = \sum_{t=0}^{31} (-1)^t\, e_0(t), \qquad
   E_Q = -\sum_{t=0}^{31} (-1)^t\, e_1(t)

where b is the 14-bit basis value (Q1.13) and e the 13-bit corrected sample
(Q2.11) of the same pair. A row holds the basis entries sat(rnd(B, 5), 14)
and the error entry sat(rnd(E, 2), 16).

The error of a pair leaves the filter ERROR_DELAY = LATENCY - BASIS_EDGE
cycles after its basis values, six cycles with the present pipeline. The
error integration of a window therefore opens six cycles after its basis
integration, and both cover the same 32 pairs. Because ERROR_DELAY is derived
from the two package constants, a change of the pipeline moves the error
window with it.

The window is rectangular and has no taper. Relative to a component at fs/4,
a component at fs/4 + d enters a row with the gain below, which is zero
wherever d is a multiple of fs/64 (33.203125 MHz) that is not a multiple of
fs/2.

.. math::

   G(d) = \left| \frac{\sin(64 \pi d / f_s)}{32 \sin(2 \pi d / f_s)} \right|

This is a limitation for the pilot-tone placement. A tone whose distance from
fs/4 is not a multiple of fs/64 leaks into the rows, with a gain of -3.9 dB
at half that spacing and sidelobes of up to -13.2 dB further out. Tones that
the rows must not see have to lie at fs/4 plus a non-zero multiple of fs/64.

No entry can saturate. The basis values of orders 2 and 4 lie in 0 to 8,191,
those of order 3 in -8,192 to 8,180 and those of order 5 in -8,191 to 8,172.
Because 16 pairs of a window have each sign, every basis sum lies within
+/-261,952 and rounds to at most +/-8,186. Every error sum lies within
+/-131,056 and rounds to at most +/-32,764. The RTL therefore has no
saturation logic.

5.3 Discarded Windows
---------------------

A window is discarded when the history bit of any of its 32 pairs is low.
The history bit covers the pair and the pairs that its taps reach back to, so
a window can be discarded although all of its own pairs are valid. A single
invalid pair at index p clears the history bits of pairs p to p + TAPS - 2.
The table gives the windows lost to one invalid pair near the boundary
between windows W - 1 and W.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Invalid pair
     - Window W - 1
     - Window W
   * - t = 29 of W - 1
     - discarded
     - kept
   * - t = 30 of W - 1
     - discarded
     - discarded at TAPS = 4, kept at TAPS = 3
   * - t = 31 of W - 1
     - discarded
     - discarded
   * - t = 0, 1 or 2 of W
     - kept
     - discarded

A discarded window writes no row. The block goes on with the next window
until 128 rows have been written, so a block with discarded windows spans
more than 2,048 cycles. Every window discarded during a capture is counted
in CAPSTAT.DISCARDED, including those of a capture that is abandoned, and
every block written in full is counted in CAPSTAT.CAPTURED.

5.4 Row Format
--------------

For each kept window the I row and then the Q row are written, at
consecutive addresses from 0 to 127. A row occupies the same address in all
four macros, and macro j holds basis entries 4j to 4j + 3 and four bits of
the error entry, as listed below. Basis entries and the error entry are
two's-complement codes. The write mask is all ones. At NB = 12 macro 3
holds no basis entry, and the engine does not read its basis fields.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits of word j
     - Content
   * - 13:0
     - basis entry 4j
   * - 27:14
     - basis entry 4j + 1
   * - 41:28
     - basis entry 4j + 2
   * - 55:42
     - basis entry 4j + 3
   * - 59:56
     - error entry bits 4j + 3 to 4j
   * - 63:60
     - zero

On the read port, rd_data[64j + 63 : 64j] is word j of the row at rd_addr.
rd_data is registered in the macros and is valid in the adp_clk cycle after
the cycle in which rd_en is high.

5.5 Capture Start
-----------------

A capture starts only at a block boundary, that is, in the cycle in which the
first pair of a block is at the basis output. All of the following must hold:

- capture_en, the dp copy of CTRL.ADAPT_EN, is 1.
- The RLS engine has released the buffer.
- coef_changed was low in each of the 14 cycles before the boundary cycle
  (COEF_QUIET_CYCLES). A dp_clk reset counts as a change.

The decision is taken three cycles before the boundary, so that g_dp_obs
passes the edge before the first window, on which the observation unit sees
capturing low and clears its control state. A decided start or a capture in
progress is abandoned when capture_en is low or coef_changed is high in any
cycle after the decision and before the cycle of its last row, and whenever
dp sees adp_clk in reset. Every row of a block therefore rests on one
coefficient set. An abandoned capture passes no block, the buffer stays
released unless adp_clk was reset, and the next capture starts again at
address 0.

The cycles of a capture are listed below, counted from the boundary cycle
n0, for a block in which window w is the last of the 64 kept windows.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Cycle
     - Event
   * - n0 - 3
     - start decided, from the conditions above
   * - n0 - 2
     - obs_req high
   * - n0 - 1
     - g_dp_obs enable register high
   * - n0
     - first gated edge, capturing high, pair t = 0 of window 0 at the
       basis output
   * - n0 + 32k + 38
     - I row of window k written, if kept
   * - n0 + 32k + 39
     - Q row of window k written, if kept
   * - n0 + 32w + 40
     - capturing and obs_req low, block-full toggle sent
   * - n0 + 32w + 41
     - last edge passed by g_dp_obs

With no discarded window, w = 63 and the block ends in cycle n0 + 2,056. The
window that is open when the block fills is dropped.

With a stimulus that repeats every 2,048 cycles, gaps in adc_valid included,
every block starts with the same pair of the period and holds the same rows
and the same number of discarded windows, whatever the latency of the
handshake.

5.6 Block Handshake
-------------------

The dp side toggles a block-full flag when the last row is written. On the
adp side the toggle passes a two-flop synchronizer and one more register,
and then sets block_ready, which stays high until the engine pulses
release_block for one adp_clk cycle. The pulse flips a release toggle, which
passes the same three stages into dp and marks the buffer released three to
five dp_clk cycles after the pulse. The third stage on each side makes a
toggle that the peer reset has cleared arrive no earlier than the peer reset
flag, so the clear is never taken for an event.

The engine reads rows only while block_ready is high. No row is written
between the block-full toggle and the next release, so the read port never
meets a write to the block it reads. The signals of the handshake are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Signal
     - Domain
     - Meaning
   * - block_ready
     - adp
     - A full block waits in the buffer. Set three to five adp_clk cycles
       after the last row is written, cleared in the cycle after
       release_block.
   * - release_block
     - adp
     - One-cycle pulse from the engine. The buffer may be overwritten.
   * - rd_en, rd_addr
     - adp
     - Read of one row of all four macros.
   * - rd_data
     - adp
     - The row, one cycle after rd_en.

5.7 Handshake Resets
--------------------

A reset of either domain drops the handshake, as the table below shows.
After any reset the buffer counts as held by the engine, so the engine must
pulse release_block once before the first capture. A pulse that arrives
while adp sees dp in reset is ignored and must be repeated after that flag
falls.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - dp side
     - adp side
   * - dp_rst_n
     - Window counter, start rule, capture, toggles and CAPSTAT cleared.
       Buffer not released.
     - While adp sees dp in reset, block_ready is low and the release
       toggle is cleared.
   * - adp_rst_n
     - While dp sees adp in reset, the capture is abandoned, the buffer is
       not released and the block-full toggle is cleared.
     - block_ready low, release toggle cleared.

When dp_rst_n falls within a few cycles after a block has been written, the
block-full toggle can reach adp before the reset flag. block_ready is then
high for one or two adp_clk cycles and falls without a release. The engine
drops any block while it sees dp in reset.

5.8 Implementation
------------------

Each integrator runs r(t) = v(t) - r(t - 1), which is the mixed sum times
(-1)^t, so its 14-bit input needs no sign. Its start value holds the half LSB
of the final rounding, so an entry is a bit slice of the integrator. Basis
integrators have 19 bits and error integrators 18 bits, which is exact for
the entries because the sums are taken modulo the integrator width.

Tap m of lane 1 is tap m - 1 of lane 0 in the same cycle, so the Q sum of
tap m is minus the I sum of tap m - 1. Only tap 0 has its own Q integrator,
and the other Q entries are formed as -I, plus one when the I sum lay
exactly on a rounding tie. The unit thus has NB + 4 basis integrators (20 at
NB = 16, 16 at NB = 12) and 2 error integrators. The I and Q basis results are held from the end of the window
until the error sums are final six cycles later.

The carry chain of each integrator is split into a lower part of 10 bits
(basis) or 9 bits (error) and an upper part. The borrow out of the lower part
is registered and enters the upper part in the next cycle, so an integrator
holds its value as (high - borrow) x 2^k + low, where k is the width of the
lower part. At the end of a window the basis integrators are captured in this
form, and the entries are resolved from it in the following cycles. The Q
entries formed from I are registered one cycle after the window ends. The
select of the start value lies behind the adders, and the start of the error
window is decoded from the window counter one cycle ahead into a register.

6 RLS Engine
============

The RLS engine (hdc_rls) adapts the NB filter coefficients from the blocks of
128 observation rows that the capture buffer holds. It runs an exponentially
weighted recursive least-squares update per row on adp_clk, with two MAC lanes,
a reciprocal unit and a sequencer. The engine keeps Q = lambda^n P, the inverse
covariance scaled by the running product of the forgetting factor, so no row
needs a division by lambda. With v = Q phi, one row computes

::

   x = lambda^n + phi^T v      r = 1 / x      k = r v
   e = d - phi^T dw            dw <- dw + k e
   Q <- Q - k v^T

where lambda^n already includes the current row's factor. Q is held as three
H x H partitions (Q11, Q12, Q22) of 28-bit mantissas with one exponent each.
Bank A and bank B each hold the three partitions in three cov_ram macros.
Every row reads one bank, writes the updated partitions into the other, and
the banks swap after the row. After the rows of a block the engine runs NB
regularization updates, rounds w into the NB x 10-bit shadow register and
sends it to dp_clk.

The basis count follows the memory taps of the data path, NB = 4 TAPS, and
H = NB / 2 is the size of a partition. The engine is built for TAPS = 4
(NB = 16, H = 8) and TAPS = 3 (NB = 12, H = 6) from the same source. The
arithmetic is the same for both, and only the sizes and the row schedule
change.

The arithmetic below is bit-exact. The reference model (model/rls.py)
implements exactly these rules, and the RTL matches it bit for bit.

6.1 Notation
------------

All values are two's-complement integers. The operations rnd(v, s) and
sat(v, w) are those of section 3. The engine also uses the operations below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Operation
     - Meaning
   * - v >> s
     - arithmetic right shift, rounding towards minus infinity
   * - A[h:l]
     - bits h to l of A, read as a signed number of h - l + 1 bits
   * - clampE(v)
     - v limited to [-512, 511], the range of a 10-bit exponent
   * - rsb(v, n)
     - redundant sign bits of an n-bit word, the bits after the sign bit that
       equal it before the first one that differs (n - 1 for 0 and for -1)
   * - term(a, b, s)
     - the product a b as it enters an accumulator, defined in section 6.3
   * - norm(A, T)
     - the float result of an accumulator A of weight 2^T, defined in
       section 6.3

6.2 Formats
-----------

Each quantity has the format given below. A float is a 28-bit mantissa m and
a 10-bit exponent E with the value m 2^E. Units are codes of the row entries,
so phi is in 14-bit basis codes and d in 16-bit error codes.

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - Quantity
     - Format
     - Meaning
   * - phi_i
     - 14 bits
     - row basis value, from the capture row
   * - d
     - 16 bits
     - row error value, from the capture row
   * - lambda
     - 16 bits unsigned
     - LAMBDA register, value lambda / 2^16, at least 0x8000
   * - L
     - 28 bits, [2^26, 2^27)
     - lambda^n, value L / 2^27, renormalized after every row
   * - L'
     - 28 bits, [2^25, 2^27)
     - lambda^n of the current row, before renormalization
   * - Q partition
     - H x H of 28 bits, E 10 bits
     - entry (i, j) at macro address 8i + j of a 64 x 28 macro, value
       m 2^E. Q11 and Q22 keep only the entries with i <= j
   * - v_i, k_i, e, x, r
     - float
     - per-entry mantissa and exponent
   * - w_i, dw_i
     - 28 bits
     - LSB 2^-17 coefficient code, range -1024 to just under +1024 codes
   * - c_i (shadow)
     - 10 bits
     - coefficient code sent to the filter

A row relates the coefficient codes to the error by d = phi^T c / 2^10 in the
units above, because the filter weights c_i / 2^11 and b10_i / 2^9, the rows
average over 32 samples and d has four times the resolution of a corrected
sample. The engine therefore forms phi^T dw with a weight of 2^-27 against d.

6.3 Lane Operation
------------------

Every step of a row is a sequence of lane operations. An operation multiplies
two 28-bit operands a and b, aligns the product with a right shift s and adds
it to the 64-bit accumulator, or to a preload c 2^24 for the first term of a
sum. The aligned product is

::

   term(a, b, s) = 0                     if a = 0 or b = 0
                 = +2^62 or -2^62        if s < 0 (sign of a b)
                 = (a b) >> min(s, 63)   otherwise

A negated term is -term(a, b, s). A negative shift means the product is too
large for the sum's scale, and the saturated term then saturates the result.

A result is taken from the accumulator A in one of two ways. A fixed-point
result at point p is sat(rnd(A, p), 28). A float result of an accumulator of
weight 2^T is

::

   norm(A, T):  n = rsb(A, 64)
                m = sat(rnd(A 2^n, 36), 28)
                E = clampE(T + 36 - n)

A non-zero mantissa then has a magnitude from 2^26 to 2^27, and one that
rounding carries beyond 2^27 - 1 saturates there.

6.4 Row Update
--------------

The steps of one row use the exponents E11, E12 and E22 that the partitions
have at the start of the row. The operand phi_i always enters a multiplier as
phi_i 2^14.

1. Forgetting. L' = sat(rnd(L lambda_r, 16), 28). The factor lambda_r is the
   LAMBDA value, or 2^16 in a regularization update and in a row that starts
   with any partition exponent at -24 or above (forgetting hold). The
   LAMBDA value is the one that adp holds in cycle 1 of the row. adp takes a
   LAMBDA write at the edge at which it acknowledges the write, so a write
   during a block applies from the row in progress if that edge is no later
   than the edge that begins the row's cycle 1, and otherwise from the next
   row. A write taken while the engine is idle applies to every row of the
   next block. The adp copy of LAMBDA changes at no other time than at the
   edge that takes a LAMBDA write or resend and in the adp reset, which sets
   it to 0xFF7C. It keeps its value while adp sees hclk in reset, whatever
   the held command word holds.

2. v = Q phi. With MA = max(E11, E12) and MB = max(E12, E22), v is formed as
   follows.

   ::

     v_i     = norm( sum_j term(Q11[i][j], phi_j 2^14,     MA - E11)
                   + sum_j term(Q12[i][j], phi_(H+j) 2^14, MA - E12), MA - 14 )
     v_(H+j) = norm( sum_i term(Q12[i][j], phi_i 2^14,     MB - E12)
                   + sum_l term(Q22[j][l], phi_(H+l) 2^14, MB - E22), MB - 14 )

3. Denominator. With TS = max(max(E11, E12, E22) + 3, -53), x is formed as
   follows.

   ::

     x = norm( term(L', 2^26, TS + 53)
             + sum_i term(v_m,i, phi_i 2^14, TS + 14 - v_E,i), TS )

   The first term is lambda^n of the row. TS keeps every term's shift at zero
   or above.

4. Reciprocal, r = 1/x, in the reciprocal unit (section 6.5).

5. Gain, prior error and coefficient correction, as follows.

   ::

     k_i  = norm( term(r_m, v_m,i, 0), r_E + v_E,i )
     e    = norm( d 2^24 - sum_i term(dw_i, phi_i 2^14, 17), -24 )
     dw_i = sat(rnd( dw_i 2^24 + term(k_m,i, e_m, -51 - k_E,i - e_E), 24 ), 28)

   e uses dw from before this row. The dw update is left out in regularization
   updates and for a coefficient that a COEF write has set during the block.

6. Covariance update, Q <- Q - k v^T, into the other bank. Each partition p is
   written at its write exponent W_p (section 6.6). Each of the
   NB (NB + 1) / 2 distinct entries of Q (136 at NB = 16, 78 at NB = 12) is
   formed as follows.

   ::

     A      = m_old 2^24 - term(k_m,a, v_m,b, E_p - 24 - k_E,a - v_E,b)
     m_new  = sat(rnd(A, 36 - f_p), 28)      f_p = min(max(12 - (W_p - E_p), 0), 63)

   The pair (a, b) of each entry follows from the order in which the lanes
   meet the entries (section 6.11) and is given below. An entry of Q11 or
   Q22 is computed once, at (i, j) with i <= j, so both partitions stay
   exactly symmetric.

   .. list-table::
      :header-rows: 1
      :widths: 34 22 22 22

      * - Entries
        - a
        - b
        - Lane
      * - Q11 (i, j), i <= j, j - i <= H/2
        - j
        - i
        - A
      * - Q11 (i, j), j - i > H/2
        - i
        - j
        - A
      * - Q12 (i, j), (i - j) mod H from 1 to H/2
        - i
        - H + j
        - A
      * - Q12 (i, j), other
        - H + j
        - i
        - B
      * - Q22 (i, j), i <= j, j - i <= H/2
        - H + j
        - H + i
        - B
      * - Q22 (i, j), j - i > H/2
        - H + i
        - H + j
        - B

7. Renormalization of lambda^n. If L' < 2^26 then L = 2 L' and every partition
   exponent becomes clampE(W_p + 1). Otherwise L = L' and the exponents become
   W_p. Scaling Q and lambda^n together leaves k and the update unchanged.

6.5 Reciprocal Unit
-------------------

The denominator arrives normalized from step 3, so for x > 0 its mantissa
x_m lies in [2^26, 2^27) and f = x_m / 2^26 lies in [1, 2). The six bits after
the leading one, x_m[25:20], index a 64-entry seed table with 10-bit entries,
given by the rule below.

::

   seed(i) = round(2^17 / (129 + 2i))        (1016 for i = 0, 514 for i = 63)

This is 2^10 over the midpoint of the interval of f, so the seed's relative
error is below 2^-6.9. Two Newton iterations follow on lane A. The second uses
1 - f y1 = eps^2, so its operand is eps squared.

::

   Y0 = seed(x_m[25:20]) 2^16                          y0 2^26
   E  = (2^44 - term(x_m, Y0, 8))[39:12]               eps = 1 - f y0, as eps 2^32
   Y1 = (Y0 2^24 + term(Y0, E, 8))[51:24]              y1 = y0 (1 + eps)
   E2 = (term(E, E, 8))[51:24]                         eps^2 2^32
   Y2 = (Y1 2^24 + term(Y1, E2, 8))[51:24]             y2 = y1 (1 + eps^2)

   r_m = Y2 if x_m > 0, else 0       r_E = clampE(-x_E - 52)

The relative error of r is below 2^-24 over every x_m.

6.6 Block-Floating-Point Renormalization
----------------------------------------

Each partition keeps a normalizing shift n_p. While a partition is written,
the OR of its mantissas' magnitude bits (m[26:0] XOR the sign) is collected,
and after the row n_p = rsb of that OR minus 1, the smallest redundant sign
count of any written mantissa less one. n_p lies in [-1, 26] and is 26 for a
partition of zeros. The next row writes the partitions at the exponents
below.

::

   W11 = clampE(E11 - n11)
   W22 = clampE(E22 - n22)
   W12 = max( clampE(E12 - n12), floor((W11 + W22 + 1) / 2) )

The largest mantissa of each partition thus lands in [2^25, 2^26). The
normalization takes effect at the partition's next write, as the macros are
never rewritten for it. The second term of W12 keeps room for Q12 to grow,
because in a positive semidefinite Q no entry Q12(i, j) exceeds
sqrt(Q11(i, i) Q22(j, j)) in magnitude. With it, W_p - E_p never exceeds 1,
so the 28-bit mantissa keeps one guard bit.

6.7 Regularization and Forgetting Hold
--------------------------------------

After the rows of a block the engine runs NB regularization updates. Update i
is a row with phi = epsilon e_i, lambda_r = 2^16 and no dw update, so it adds
epsilon^2 to the information in direction i without data and without
forgetting. epsilon is 128. This bounds P in a direction that the rows do not
excite at about (lambda^-128 - 1) / epsilon^2, which is 1.6e-4 at lambda = 0.99.
With rows of about 2^10 codes, P in an excited direction is near 2^-31, so the
spread inside a partition stays near 2^19 and well inside the 28-bit mantissa.
Because dw is left alone, the updates only slow the adaptation in weakly
excited directions and move no coefficient. For rows of 64 codes the slowing
is about 3%.

Below lambda of about 0.93 the growth of lambda^-128 per block is too large
for NB updates to pull back with 28-bit mantissas. A row therefore runs
without forgetting whenever it starts with a partition exponent at -24 or
above. In normal operation (lambda from 0.95 up) the exponents stay at -30 or
below and the hold never acts. At lambda = 0.5 with a constant input it keeps
the exponents within [-46, -24].

6.8 Coefficient Correction
--------------------------

The engine holds w as the shadow plus dw, w_i = c_i 2^17 + dw_i. Between blocks
dw therefore equals w - w_applied, the start value of the next block's
correction, and the block's last row leaves w = w_applied + dw. A send rounds w
into the shadow, one entry per cycle, as follows.

::

   w_i  = sat(c_i 2^17 + dw_i, 28)
   c_i  = sat(rnd(w_i, 17), 10)
   dw_i = w_i - c_i 2^17

A saturated coefficient keeps its excess in dw, so the rows see the applied
value and w settles at the least-squares optimum instead of winding up. A COEF
write sets w_i to the written code with a zero fraction, dw_i = (code - c_i)
2^17, and asks for a send. The write reaches dw when the entry passes the
head of its ring, within H cycles. A write during a block freezes dw_i
until the next block starts, so the rows still in progress leave that
coefficient alone. The written code reaches the shadow, and so the COEF
reads, in the next send. That send starts as soon as the engine is idle and
no load is outstanding, or at the end of the block in progress. A write taken
during a send sets its shadow entry to the code at once, with dw_i = 0, and
goes with that send, so every set that dp loads holds a prefix of the writes
in bus order.

In maribor_hdc the COEF offsets of indices 12 to 15 (0x70 to 0x7C) are
unmapped, so an access there ends with ERROR and has no effect (Interface
Description, section 4.1). In maribor_hdc16 the four index bits reach only
coefficients 0 to 15, so no access has an index at or above NB. The engine
also drops a write to such an index, a guard that no access reaches.

6.9 Start Values, INIT and Reset
--------------------------------

The start values are given below. They make P0 = Q0 / lambda^n = 2^-14 I,
which is 1 / epsilon^2, the same prior as the regularization.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Start value
   * - Q11, Q22
     - diagonal 2^25, zero elsewhere
   * - Q12
     - zero
   * - E11, E12, E22
     - -40
   * - n11, n12, n22
     - 0
   * - L
     - 2^26 (lambda^n = 0.5)

The start matrix is never written to the macros. Until the first row after
INIT or reset has been written, reads of the covariance return it instead of
the macro data. INIT restores the start values, clears ROWCYC[31:16] and
leaves w as it is. It is taken between blocks, after any block in
progress and any pending send. Reset does the same, and also sets the shadow
and dw to zero and selects bank A. The shadow is cleared at the eighth adp_clk
edge of the reset, once dp has seen the reset flag and takes no more loads,
so a load that the reset cuts short takes the old set whole. The dw rings are cleared one entry per
cycle while the reset is held, which the minimum reset length covers.

6.10 Special Rows
-----------------

A row with phi = 0 gives v = 0, x = lambda^n and k = 0, so Q and dw stay as
they are and only the forgetting acts. A constant input repeats the same rows,
so P grows in the directions they do not excite until the regularization or
the forgetting hold bounds it. A denominator that is not positive, which only
a Q that has lost positive definiteness can give, sets r = 0, so the row
changes neither dw nor Q. At the end of such a row the engine restores the
start values of Q, the exponents, the normalizing shifts and L, as INIT does
(section 6.9), and keeps w and ROWCYC. The next row reads the start matrix,
so adaptation goes on within the same block.

6.11 Row Schedule
-----------------

A row takes 280 adp_clk cycles at NB = 16, where 264 were first budgeted,
and 186 at NB = 12, against the limit of 300. Both lanes issue one operation
per cycle, and a lane's result can be used 7 cycles after its issue. Each
lane's accumulate loop must close in one adp_clk cycle, so it holds one 64-bit
adder and its register with at most a 2:1 multiplexer inside. The vectors phi, v, k and dw are held
in rings of H entries (indices 0 to H - 1 and H to NB - 1) that turn on
every cycle in which their clock runs. Only the k rings have a gate of their
own (section 8.5), and it runs them on every cycle in which they hold live
entries. Entry i or H + i is at the head of its ring whenever the ring
phase, a count of engine cycles modulo H, equals i, and every row starts at
phase 0, so a row lasts a whole number of ring turns. The schedule takes
each entry as it passes the head, so the vector registers need no read
multiplexers. The row's issue cycles are listed below for both sizes.

.. list-table::
   :header-rows: 1
   :widths: 13 13 38 8 10 9 9

   * - NB = 16
     - NB = 12
     - Operation
     - Lanes
     - Products (16, 12)
     - Count (16)
     - Count (12)
   * - 0 to 1
     - 0 to 1
     - first covariance reads, L' on lane A
     - A
     - 1, 1
     - 2
     - 2
   * - 2 to 136
     - 2 to 79
     - v = Q phi in H groups of 2H + 1 cycles. Lane A takes a row of Q11
       then of Q12, lane B the same column of Q12 then row of Q22, both with
       the phi entry at the head
     - A, B
     - 256, 144
     - 135
     - 78
   * - 137 to 146
     - 80 to 87
     - x, H + 1 terms on lane A, H on lane B, then lane B's sum added into
       lane A
     - A, B
     - 17, 13
     - 10
     - 8
   * - 145 to 160
     - 86 to 97
     - e = d - phi^T dw on lane B
     - B
     - 16, 12
     - \(16)
     - \(12)
   * - 147 to 169
     - 88 to 110
     - normalization of x, seed, two Newton iterations on lane A
     - A
     - 4, 4
     - 23
     - 23
   * - 170 to 177
     - 111 to 116
     - k = r v
     - A, B
     - 16, 12
     - 8
     - 6
   * - 178 to 183
     - 117 to 125
     - the k rings fill
     -
     - 0, 0
     - 6
     - 9
   * - 184 to 223
     - 126 to 149
     - Q11 on lane A, half of Q12 and dw H to NB - 1 on lane B
     - A, B
     - 76, 45
     - 40
     - 24
   * - 224 to 267
     - 150 to 176
     - dw 0 to H - 1 and the other half of Q12 on lane A, Q22 on lane B
     - A, B
     - 76, 45
     - 44
     - 27
   * - 268 to 279
     - 177 to 185
     - last covariance writes
     -
     - 0, 0
     - 12
     - 9
   * - Total
     -
     -
     -
     - 462, 276
     - 280
     - 186

The last cycle of each group of v = Q phi issues no product. At NB = 16 the
last such cycle, 137, is the first cycle of x, so v = Q phi is listed up to
cycle 136 and the counts add up to the row time.

The cycles follow from H and the lane latency. A group of v = Q phi takes
2H + 1 cycles, so each v entry is written one ring position after the
previous one and the ring stays in index order. Group g takes partition row
(g + 8) mod H (rows in index order at NB = 16, from row 2 on at NB = 12), so
that the entry leaves the lane just as its index reaches the ring head. The
x sums start once the last v entry is at the head in both lanes' windows,
and each following step starts when its operands are ready. A k entry
reaches the ring head on its own phase at least 7 cycles after its issue,
which sets the start of the covariance update. That update takes
H (H + 2) / 2 cycles in its first half and H (H + 1) / 2 + H in its second,
and the row ends on a ring turn once the last write has reached the
partition magnitudes. The next row's phi and d are read from the capture
buffer in cycle 166 (100 at NB = 12) and loaded in the last cycle of that
ring turn, after e has used the current row's values. The first row of a
block is fetched at phase H - 2, so that it starts at phase 0.

In the covariance update the k rings stay in index order, while the v ring
in use (indices 0 to H - 1 in the first half, H to NB - 1 in the second)
loops through one extra stage and falls back by one entry every H + 1
cycles. In window w (w = 0 to H/2) of either half, a lane therefore meets
k_a and v_(a - w) at phase a, H pairs a window, with one cycle skipped
between windows. The windows sweep the wrapped diagonals of each H x H
block, so every distinct entry is met exactly once, and lane A and lane B
never use the same macro in one cycle. The pairs (a, b) of step 6 follow
from this order. Lane B updates dw H to NB - 1 in the cycles that its Q12
sweep leaves free, and lane A updates dw 0 to H - 1 in window 0 of the
second half.

The covariance macros are enabled only in the two steps that use Q. In
v = Q phi each read is made two cycles ahead of its issue, so group g reads
in row cycles (2H + 1) g + n for n = 0 to 2H - 1. The Q12 macro of the read
bank is read in all of these cycles, the Q11 macro for n < H and the Q22
macro for n >= H, and no macro is read in the last cycle of a group. In the
covariance update each distinct entry is read from the read bank one cycle
after its issue and written into the other bank at t + 7. No other cycle of
a row, and no cycle in which the engine is idle, enables a covariance macro.
The accesses of one row are listed below. The NB regularization updates of a
block follow the same schedule, so a block of 128 rows makes 128 + NB times
these accesses, and it reads each capture row once, all four capture macros
in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - Accesses per row
     - Formula
     - Q11
     - Q12
     - Q22
   * - Reads, NB = 16
     - H (3H + 1) / 2, 3 H\ :sup:`2`
     - 100
     - 192
     - 100
   * - Writes, NB = 16
     - H (H + 1) / 2, H\ :sup:`2`
     - 36
     - 64
     - 36
   * - Reads, NB = 12
     - H (3H + 1) / 2, 3 H\ :sup:`2`
     - 57
     - 108
     - 57
   * - Writes, NB = 12
     - H (H + 1) / 2, H\ :sup:`2`
     - 21
     - 36
     - 21

At NB = 12 a block thus makes 31,080 covariance reads, 10,920 covariance
writes and 512 capture reads.

6.12 Block Sequence
-------------------

A block starts when the capture buffer signals a full block while ADAPT_EN is
1. The engine reads row 0 (2 cycles), runs up to 128 rows and the NB
regularization updates, waits until no coefficient load is outstanding, sends
the shadow (NB cycles), waits for the acknowledge and only then releases the
buffer. The rows are taken in address order and the regularization updates
in index order. A block takes about 40,400 cycles (48 us) at NB = 16 and
about 26,100 cycles (31 us) at NB = 12. The next row is chosen when it is
fetched (section 6.11). If adp holds ADAPT_EN = 0 in that cycle, the row in
progress is the block's last row of data, and the regularization, send and
release follow, so a block that has started processes at least row 0. A full
block found while ADAPT_EN is 0 is released unprocessed.

6.13 Clocking and Handshakes
----------------------------

The engine and its registers run behind g_adp_rls, except four groups that
hold their value in most cycles. Each cov_ram has a gate of its own that
passes only the edges at which the macro is enabled (section 6.11). The
coefficient shadow runs on g_adp_shadow, open only in reset and in a send,
the k rings on g_adp_k, open from the first k = r v issue of a row to
its end, and the row's scalars on g_adp_scalar, open only at the edges that
load one of them. The g_adp_rls enable
request rls_req is a register on g_adp_base that opens the gate while the
engine is busy or has work waiting (a full block, INIT, a COEF write, a
resend) and while adp is in reset. The logic that must run while the gate is
closed is on g_adp_base: the coefficient request toggle coef_req, the
synchronizer of coef_ack, and the registers that hold INIT and COEF writes
until the engine takes them. The shadow register only changes in a send,
which waits until no request is outstanding, and at the eighth edge of an adp
reset, after dp has seen the reset flag, so the filter never loads a changing
shadow. While dp is in reset (peer_rst) coef_req is held at zero, as
dp clears its acknowledge. After adp's own reset and after dp's reset ends,
the engine sends the shadow again and then releases the capture buffer, so
dp's first capture uses a known coefficient set.

The engine supplies the STATUS and ROWCYC fields of the register map. BUSY
is also high while a send is requested, and LOAD_PENDING covers a COEF write
or send not yet done as well as a request not yet acknowledged. ROWCYC counts
only the rows of captured data, so with the present schedule both of its
fields read 280 at NB = 16 and 186 at NB = 12 once a block has run.

7 Memories
==========

Every macro sits behind a wrapper, and the kit ships no usable model for
either macro, so behavioural models with the LEF's exact ports serve the
testbench. The two macro groups are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 10 20 8 18 28

   * - Group
     - Wrapper
     - Macro, size
     - Count
     - Clocks
     - Content
   * - Capture buffer
     - cap_ram
     - fakeregfile_128x64, 8.36 x 33.6 um
     - 4
     - write g_dp_obs, read g_adp_cap
     - 128 rows of 256 bits, one 64-bit word of each row per macro
   * - Inverse covariance
     - cov_ram
     - fakeram7_64x28, 14.63 x 6.0 um
     - 6
     - one of g_adp_cov_a0 to b2 each
     - three H x H partitions of 28-bit mantissas in each of two banks

Both macros have a typical view only. Sign-off derates their timing by 10%,
and every figure that rests on their timing or power is an estimate. That
covers the timing of the paths to and from the macros, the macro power and
the static IR drop that it causes. The pins of both macros lie on their left
edge on M4, and their inputs need about 50 ps of hold at every corner, which
hold buffers on the macro inputs provide. Each read port is registered in the
macro, and its output is registered again before use.

The wrappers hold the macro enables low while shift_en (test_mode AND
scan_en) is high, so the macros stay idle while the chains shift. cap_ram
gates both its write and read enables, and cov_ram gates its chip enable.
No macro is read or written at any edge at which shift_en is high. In the
RTL the engine and the capture logic go on running on scan_clk in shift, so
a row fetch can fall in a shift. Its read is then suppressed, and the
capture macros keep their previous output words.

8 Clocks, Modes and Test
========================

8.1 Clocks
----------

The block runs on four clocks. dp_clk, adp_clk and hclk are asynchronous to
each other, and scan_clk comes from the test pins. The table below lists them
with their setup uncertainty, 3% of the period, and the cells through which
each one reaches its flops. The hold uncertainty of every clock is 8 ps.

.. list-table::
   :header-rows: 1
   :widths: 11 11 9 10 39 20

   * - Clock
     - Frequency
     - Period
     - Setup uncertainty
     - Path to the flops
     - Modes
   * - dp_clk
     - 1.0625 GHz
     - 0.941 ns
     - 28.3 ps
     - controller u_dp_ctrl, then one of g_dp_base, g_dp_pipe, g_dp_obs,
       g_dp_coef
     - func, capture, capture_adp
   * - adp_clk
     - 850 MHz
     - 1.176 ns
     - 35.3 ps
     - controller u_adp_ctrl, then one of g_adp_base, g_adp_rls, g_adp_cap,
       g_adp_scalar, g_adp_shadow, g_adp_k and the six g_adp_cov gates
     - func, capture, capture_adp
   * - hclk
     - 400 MHz
     - 2.5 ns
     - 75 ps
     - test multiplexer u_hclk_mux
     - func
   * - scan_clk
     - 100 MHz
     - 10 ns
     - 300 ps
     - both controllers and u_hclk_mux
     - shift, capture, capture_adp

Four modes are signed off. In func, test_mode is 0 and the three functional
clocks run the logic. In shift, test_mode and scan_en are 1 and every flop
shifts on scan_clk. In capture and capture_adp, test_mode is 1 and scan_en is
0. The domain selected by its test_occ pin then gets two pulses of its own
clock, and the other flops capture on scan_clk (section 8.2). A pattern
pulses only one domain, so paths between the two fast domains get no
at-speed check. Like every path between the pulsing domain and the scan_clk
flops, they are bounded to the period of the clock that captures them.

8.2 Clock Controllers
---------------------

Each fast domain has its own controller (hdc_clock_ctrl). It holds two
integrated clock gates (ICGx4_ASAP7_75t_SL), an OR2x6_ASAP7_75t_SL that joins
their outputs, a two-flop synchronizer for scan_en, a five-bit pulse counter
and a pulse register. The fast gate passes the fast clock and the scan gate
passes scan_clk. The synchronizer, the counter and the pulse register run on
the ungated fast clock, have no reset and are not scanned. They sit on a
branch that is padded to the leaf latency of the domain, so that they do not
widen its skew. The gate pins are driven as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Gate
     - Enable pin (ENA)
     - Test enable pin (SE)
   * - Fast gate
     - pulse register
     - NOT test_mode
   * - Scan gate
     - test_mode AND (scan_en OR NOT test_occ)
     - tied low

The test pins then select one live gate in each mode, as listed below.
test_occ stands for test_occ_dp in u_dp_ctrl and for test_occ_adp in
u_adp_ctrl.

.. list-table::
   :header-rows: 1
   :widths: 26 11 10 10 21 22

   * - Mode
     - test_mode
     - scan_en
     - test_occ
     - Fast gate passes
     - Scan gate passes
   * - func
     - 0
     - any
     - any
     - every edge
     - nothing
   * - shift
     - 1
     - 1
     - any
     - nothing
     - every edge
   * - capture, pulsing domain
     - 1
     - 0
     - 1
     - two edges
     - nothing
   * - capture, other domain
     - 1
     - 0
     - 0
     - nothing
     - every edge

A pattern sets at most one of test_occ_dp and test_occ_adp, so only one
domain pulses. The other fast domain captures on scan_clk, as the hclk flops
do. Sign-off times both kinds of pattern, the dp_clk pattern as the mode
capture and the adp_clk pattern as the mode capture_adp. In each, the links
between the hclk flops and the fast domain on scan_clk launch and capture on
the same scan_clk edge, and their setup and hold are checked.

8.3 Capture Pulses
------------------

Let S be the fast-clock edge at which the synchronized scan_en is first seen
low. The counter is held at zero while the synchronized scan_en is high,
counts one per fast edge from S on, and stops at 16. The pulse register is
loaded on every fast edge with test_mode AND test_occ AND NOT scan_en_sync AND
(count = 14 or 15), so it is high after the edges S+15 and S+16. The gate
samples its enable while the clock is low, so it passes exactly the edges S+16
(launch) and S+17 (capture), one fast period apart. No edge of the fast clock
reaches the domain in shift mode, because the counter is cleared and the
pulse register is low while scan_en is high.

S is the second fast edge after scan_en falls at the pin, or the third when
the first synchronizer flop resolves late. The launch edge therefore comes 17
to 18 fast periods after the fall at the pin, which gives the times below.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Quantity
     - dp_clk
     - adp_clk
   * - Launch edge after scan_en falls at the pin
     - 16.0 to 16.9 ns
     - 20.0 to 21.2 ns
   * - Capture edge after scan_en falls at the pin
     - 16.9 to 17.9 ns
     - 21.2 to 22.3 ns
   * - Settling time for scan_en at every scan flop (before the launch edge)
     - 16.0 ns
     - 20.0 ns
   * - Shortest time scan_en must stay low (20 fast periods)
     - 18.8 ns
     - 23.5 ns

A capture window of three scan_clk periods (30 ns) with scan_clk stopped
covers either domain.

8.4 hclk Test Multiplexer
-------------------------

hdc_hclk_mux is an AO22x2_ASAP7_75t_SL with an INVx1_ASAP7_75t_SL on its
select. It passes hclk while test_mode is 0 and scan_clk while test_mode is 1.
test_mode is static in every mode, so the multiplexer needs no glitch
protection, and case analysis leaves one of its two arcs live.

8.5 Root Gates
--------------

Behind its controller every sink of a fast domain sits behind exactly one root
gate (hdc_icg, an ICGx4_ASAP7_75t_SL), so all branches have the same cell
structure and balance alike. The root gates are listed below. The first five
serve whole units. The other ten, added in release 1.1, serve the register
banks and macros that hold their value in most cycles of a row or a block.

.. list-table::
   :header-rows: 1
   :widths: 16 12 38 34

   * - Gate
     - Domain
     - Sinks
     - Enable
   * - g_dp_base
     - dp_clk
     - input stages, handshakes, enable registers
     - always
   * - g_dp_pipe
     - dp_clk
     - basis and filter stages from edge 2 on
     - a pair in flight, one cycle ahead
   * - g_dp_obs
     - dp_clk
     - observation unit, capture write port
     - a capture in progress
   * - g_dp_coef
     - dp_clk
     - coefficient registers and both replicas
     - reset, the load edge and the replica edge after it
   * - g_adp_base
     - adp_clk
     - capture read control, handshakes, registers, enable registers
     - always
   * - g_adp_rls
     - adp_clk
     - RLS engine, except the banks below
     - adaptation running
   * - g_adp_cap
     - adp_clk
     - read clocks of the four cap_ram
     - the engine's row fetch
   * - g_adp_cov_a0 to a2, g_adp_cov_b0 to b2
     - adp_clk
     - one cov_ram each (bank A or B, Q11, Q12, Q22)
     - that macro's chip enable
   * - g_adp_shadow
     - adp_clk
     - coefficient shadow
     - reset, or a send in progress
   * - g_adp_k
     - adp_clk
     - both k rings
     - reset, or a row from its first k = r v issue to its end
   * - g_adp_scalar
     - adp_clk
     - the row's scalars: L and L', the partition exponents and shifts, x,
       e, the reciprocal iterate and r
     - reset, INIT, the row end, or a scalar result leaving its lane

The enables of the first five gates are each driven by one register on the
always-on branch of its domain, with no logic between them. The register is
a leaf of that branch and is placed by the timing-driven placer (section
11.5). Every such enable register resets to the open state, so the
synchronous reset reaches every gated flop.

The enables of the ten bank gates come straight from the control logic of
their unit and select the edge that closes their own cycle, as a register's
load enable would. The macro chip enables, the row fetch and the send state
are decoded from the engine state in that same cycle, so a registered
look-ahead would need a copy of the next-state logic. Such an enable is
launched at the leaf insertion delay (about 280 ps at the slow corner) and
must reach the gate's clock pin a setup time before the next edge there. An
unpadded gate sees the clock about 50 ps after the port, so the launch costs
about 230 ps of the period. With the ICG's setup at the slow corner (36 to
48 ps) and the 5% derate on both clock paths, the path from the launching
flop through the decode and the wire to the gate has about 600 ps at dp_clk
and about 820 ps at adp_clk. Where the tree pads ahead of a gate, the gate's
clock arrives later, which adds to this budget and takes from the hold
margin at the gate. Both checks are timed like any other register input, in
every mode and corner. Each gate with resettable sinks opens in reset. The
macro gates need no edge in reset, because the engine's state and pipeline
reset to idle and no macro holds state that a reset clears.

Every edge at which a gated register loads or a macro is accessed is passed,
and only edges at which nothing changes are dropped. The k rings hold live
entries only from the first k = r v write of a row to the end of the
covariance update. Every k entry is written again in each row and the rings
turn on every edge from the first write to the end of the row, so each entry
reaches the ring head on its own phase, as if the rings had turned
throughout. A macro keeps its read data while it is not clocked, exactly as
it does at an edge without its enable.

The test enable pin of every root gate is shift_en, so all root gates pass
scan_clk in shift mode. In capture mode each gate follows its functional
enable, which the chains have set. In idle, with the clocks running,
adc_valid low and adaptation stopped, every gate except g_dp_base and
g_adp_base is shut, which sets the idle power given in section 12.

8.6 Scan
--------

Scan uses the kit's SDFH flops, which have QN only and no reset, so every
functional flop has a synchronous reset or none. Flops are swapped and
stitched by the project's own script, since scan_replace fails on this kit.
The flops of the two controllers (scan_en synchronizer, pulse counter and
pulse register) stay functional flops.

Each chain holds at most 350 flops of one clock domain and has its own
scan_in and scan_out pin. The block has 36 such pin pairs (SCAN_CHAINS). The
count is fixed with the port list rather than taken from one synthesis, so
that the pins and the floorplan stay put while the flop counts move. Each of
the three domains leaves at most one chain partly filled, so 36 pairs hold
every split of up to 33 x 350 = 11,550 scan flops. Run R05, the synthesis of
the present RTL at TAPS = 3, gives the counts below, which need 23 chains.

======== ======= =======================
Domain   Flops   Chains of at most 350
======== ======= =======================
dp_clk   3,623   11
adp_clk  3,536   11
hclk     106     1
Total    7,265   23
======== ======= =======================

The pairs without a chain are spare, and their scan_out pins are tied low.
Every other scan_out is gated by test_mode, so it is quiet in func mode.

The functional outputs are not gated. From the first shift edge on, the
hclk flops hold scan data, so hreadyout, hresp and hrdata carry no transfer
until hresetn falls, and cor_* carry no sample until dp_rst_n has acted.
After a scan test all three resets must be asserted before functional
operation, as after power-up.

9 Resets
========

Each clock domain has an asynchronous active-low reset pin: dp_rst_n,
adp_rst_n and hresetn. Each pin passes a reset synchronizer (hdc_reset_sync)
of two plain flops on its own clock, whose second flop is the domain's
active-high reset. The synchronized reset rises at the second edge after the
pin falls and falls at the second edge after the pin rises, or one edge later
when the first flop resolves late. The domain is then reset synchronously.
Valid bits, state machines, handshake toggles and enable registers are reset,
and data registers are not. No flop has an asynchronous reset. The clocks must
run while a reset is asserted.

Each synchronized reset also passes a two-flop synchronizer into each of the
other two domains, where it is that domain's peer flag. While a peer flag is
high, the domain drops every handshake with that peer (its own toggle and the
state that depends on the peer's toggle are cleared) and returns to idle. When
a peer flag falls, or when the domain's own reset ends, every sender resends
its held state. hclk resends CTRL and LAMBDA to adp and CTRL to dp, and adp
resends its coefficient shadow to dp.

9.1 What Each Reset Does
------------------------

The effect of each reset asserted alone is listed below. Resets asserted
together act as each one alone. After all three, every register and copy
holds its reset value and the resends carry those values.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Reset
     - Its own domain
     - The other domains
     - Seen at the AHB port
   * - hresetn
     - hreadyout is high and hresp OKAY at once. The responder, the request
       sequencer and the registers return to their reset values (CTRL =
       0x2, LAMBDA = 0xFF7C).
     - adp and dp drop the register handshake while they see the hclk
       flag. A request already in flight may still be executed before that.
       When the hclk reset ends, CTRL and LAMBDA are resent, so adaptation
       stops, correction is enabled and the forgetting factor is 0xFF7C.
       The engine state, the coefficients and the data path are untouched.
     - Registers read their reset values. A transfer accepted while the
       synchronized reset is still high waits until it ends and is then
       performed.
   * - adp_rst_n
     - The engine, its sequencer and the capture read side are reset. Q and
       lambda^n return to their start values, w and dw to zero, STATUS and
       ROWCYC to zero, and the domain's control copies to ADAPT_EN = 0 and
       lambda = 0xFF7C.
     - dp drops the capture and coefficient handshakes with adp. hclk
       refuses accesses to adp and ends an access in flight to adp with
       ERROR. When the reset ends, hclk resends CTRL and LAMBDA, and the
       engine resends its shadow, which is then zero. Captures resume once
       dp has acknowledged that load.
     - STATUS, ROWCYC and COEF reads and CTRL, LAMBDA, CMD and COEF writes
       give ERROR while hclk sees the flag.
   * - dp_rst_n
     - The data path, observation and capture write side are reset. adc_* is
       ignored, cor_valid is low, the coefficient registers are zero, the
       CAPSTAT counters are zero and the domain's control copies are
       CORR_EN = 1 and capture disabled.
     - adp drops the capture and coefficient handshakes with dp. hclk refuses
       accesses to dp. When the reset ends, hclk resends CTRL to dp and the
       engine resends its shadow, so the filter resumes with the applied
       coefficients. A capture starts only after that load is acknowledged.
     - CAPSTAT reads and CTRL writes give ERROR while hclk sees the flag.

9.2 Minimum Reset Length
------------------------

Every reset pin must stay low for at least 20 ns, alone or together with the
others. That is 22 cycles of dp_clk, 17 of adp_clk and 8 of hclk. The chains
below must finish while the reset is still asserted, and each is counted from
the rise of the synchronized reset of domain X. Crossing paths are taken at
their constrained limit of one destination period, and a two-flop
synchronizer passes a change at the second destination edge after it arrives.
The synchronized reset stays high for at least the pin's low time less one
period of its own clock. The longest chain needs the pin low for 18.1 ns, so
the minimum of 20 ns leaves 1.9 ns of margin.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Chain that must finish inside the reset
     - Time needed
     - Shortest reset pin
   * - Own domain: the first edge opens the root gates. dp then flushes its
       data path with zero samples up to the output register (13 edges), adp
       clears its dw rings on one gated edge per ring entry (at most 9
       edges), and hclk clears its request toggles at the third edge
       (3 edges)
     - dp 12.2 ns, adp 10.6 ns, hclk 7.5 ns
     - 13.2 ns (dp), 11.8 ns (adp), 10.0 ns (hclk)
   * - X = adp or dp: hclk sees the flag (3 hclk cycles), clears its request
       toggle (1 cycle), and X sees the cleared toggle (3 cycles of X) before
       its reset ends
     - adp 13.5 ns, dp 12.8 ns
     - 14.7 ns (adp), 13.8 ns (dp)
   * - X = adp or dp: the acknowledge toggle, cleared at the 8th adp or 10th
       dp edge of the reset (9.4 ns), reaches hclk (3 hclk cycles) before
       hclk's flag falls
     - 16.9 ns
     - 18.1 ns (adp), 17.9 ns (dp)
   * - X = hclk: the request toggles, cleared at the third hclk edge of the
       reset (7.5 ns), reach adp and dp (3 of their cycles) before their
       flags fall
     - 11.0 ns
     - 13.5 ns
   * - X = hclk: adp and dp see the flag and clear their acknowledge
       (4 of their cycles), and hclk sees the cleared toggle (3 hclk cycles)
     - 12.2 ns
     - 14.7 ns
   * - X = adp or dp, peer dp or adp: the peer sees the flag, clears its
       capture or coefficient toggle, and X sees it
     - 7.5 ns
     - 8.5 ns

Two of these chains also fix an order. The receivers of the register channels
must see hclk's flag before hclk clears its request toggle, or they would take
the clear for a new request. hclk clears its toggles only at the third edge of
its reset (7.5 ns), while the flag reaches adp and dp within 3.5 ns. In the
same way hclk must see the flag of adp or dp before their acknowledge moves,
or it would take the clear for an acknowledge. adp and dp hold their
acknowledge for the first 9.4 ns of their reset, while the flag reaches hclk
within 7.5 ns and the cleared acknowledge cannot be seen before 11.9 ns. A
request in flight when its domain is reset therefore ends with ERROR, unless
its acknowledge had already returned.

9.3 Transfers Cut by a Reset
----------------------------

hclk takes the value of a CTRL or LAMBDA write into its register when it
sends the write to adp. A LAMBDA write that ends with ERROR because hclk sees
the adp reset while the write is in flight therefore keeps the written value,
as a CTRL write does, and adp receives it with the resend. A write refused in
its first data-phase cycle has no effect.

A block whose full toggle reaches adp before adp sees the dp reset flag is
taken by an idle engine in the cycle in which block_ready is high, and an
engine that is not idle then drops it. A block that is taken is processed
once and counted in STATUS.BLOCKS, although the dp reset has cleared
CAPSTAT. The shadow is resent to dp at the end of that block, so
the filter applies the zero set until then.

10 Clock-Domain Crossings
=========================

Every signal that crosses between clock domains, or enters from a pin without
a clock, is listed below. Every crossing is bounded by set_max_delay
-ignore_clock_latency at the destination clock's period, with set_false_path
-hold. Held data is stable from before its toggle until the acknowledge
returns, and the receiver reads it only after the synchronized toggle has
changed.

.. list-table::
   :header-rows: 1
   :widths: 30 8 16 16 30

   * - Signal
     - Bits
     - From
     - To
     - Scheme
   * - dp_rst, adp_rst, h_rst (peer flags)
     - 1
     - own domain
     - the two others
     - two-flop synchronizer (hdc_sync), level held for the reset
   * - adp_link_req, dp_link_req
     - 1
     - hclk
     - adp_clk, dp_clk
     - toggle through hdc_sync in the link receiver
   * - adp_link_cmd, dp_link_cmd
     - 40
     - hclk
     - adp_clk, dp_clk
     - held data, read when the synchronized request differs from the
       acknowledge
   * - adp_link_ack, dp_link_ack
     - 1
     - adp_clk, dp_clk
     - hclk
     - toggle through hdc_sync in hdc_regs
   * - adp_link_rsp, dp_link_rsp
     - 32
     - adp_clk, dp_clk
     - hclk
     - held data, sampled when the synchronized acknowledge matches the
       request
   * - rls_coef_req
     - 1
     - adp_clk
     - dp_clk
     - toggle through hdc_sync in hdc_filter
   * - rls_shadow
     - NB x 10
     - adp_clk
     - dp_clk
     - held data while the coefficient request is outstanding
   * - dp_coef_ack
     - 1
     - dp_clk
     - adp_clk
     - toggle through hdc_sync in hdc_rls
   * - Block full
     - 1
     - dp_clk
     - adp_clk
     - toggle through hdc_sync in hdc_capture
   * - Buffer released
     - 1
     - adp_clk
     - dp_clk
     - toggle through hdc_sync in hdc_capture
   * - Capture rows
     - 256
     - dp_clk
     - adp_clk
     - cap_ram, read only after the block-full toggle
   * - scan_en
     - 1
     - pin
     - dp_clk, adp_clk
     - hdc_sync in each controller
   * - test_mode, test_occ_dp, test_occ_adp
     - 1
     - pins
     - controllers
     - static in every mode
   * - dp_rst_n, adp_rst_n, hresetn
     - 1
     - pins
     - own domain
     - reset synchronizer (hdc_reset_sync)
   * - hresetn to hreadyout and hresp
     - 1
     - pin
     - pins
     - combinational, bounded by set_max_delay

Requests from hclk to one domain pass through one ordered channel, so a later
read never overtakes a write and held data never changes while it is being
loaded. The wait states that follow are given in the Interface Description,
section 5.2.

11 Floorplan and Budgets
========================

The block is a rectangle 1.5 times as wide as it is tall. The data path fills
a band along the south edge, from the ADC pins on the west edge to the output
pins on the east edge. The observation unit, the capture row, the RLS engine
and the control port share the northern band, west to east. Signals route on
M1 to M7, and M8 and M9 carry the supply only. Every figure in this section
comes from run R05 of the Maribor-HDC Implementation Runs, the flow on the
present RTL at TAPS = 3, unless another run is named. Positions are given
from the south-west corner of the die. Section 15.8 gives the band, macro
and pin figures of release 1.2 (run R14) beside the derivative's.

11.1 Die and Core
-----------------

The core is sized from synthesis at 53% utilization, counting cells, tap cells
and macros over the core. Every flop outside the two clock controllers is
counted at the area of its SDFH scan twin, since the scan flops replace the
functional ones after the floorplan is made. The figures from the synthesis
and floorplan of run R05 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Item
     - Value
     - Basis
   * - Standard cells after scan
     - 7,940.5 um\ :sup:`2`
     - 56,714 cells, 7,265 of them scan flops
   * - Macros
     - 1,650.3 um\ :sup:`2`
     - 4 fakeregfile_128x64, 6 fakeram7_64x28
   * - Tap cells
     - 107.1 um\ :sup:`2`
     - 3,672 cells of 0.029 um\ :sup:`2` estimated, 9 in each of 408 rows
   * - Objects in the core
     - 9,697.9 um\ :sup:`2`
     -
   * - Core
     - 166.320 x 110.160 um
     - 18,321.8 um\ :sup:`2`, 52.9% utilization
   * - Die
     - 168.480 x 112.320 um
     - core plus 1.08 um on each side, 1.500 to 1

The core height is a whole number of 0.27 um rows and its width a whole
number of 0.054 um sites. After placement and design repair the utilization
is 52.2%, and 53.8% once the trial clock tree is in. The floorplan check
allows 53 +- 3% and passes on the placed design.

11.2 Bands
----------

The southern band holds the data path (hdc_basis and hdc_filter). Its height
is the data path's share of the cell and macro area, 3,565.5 of
9,590.8 um\ :sup:`2`, which gives 40.95 um of the 110.16 um core. The
northern band is 69.21 um tall and holds the units listed below, west to
east.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Region
     - Cell area
     - Contents
   * - Observation
     - 718.0 um\ :sup:`2`
     - hdc_observe and the write side of hdc_capture, fed by the 336-bit basis
       bus from the south
   * - Capture row
     - 1,123.6 um\ :sup:`2` of macros
     - four cap_ram
   * - RLS engine
     - 3,460.3 um\ :sup:`2` and 526.7 um\ :sup:`2` of macros
     - MAC lanes, reciprocal unit, sequencer and the six cov_ram
   * - Control port
     - 166.4 um\ :sup:`2`
     - hdc_ahb, hdc_regs and both links, under the AHB pins in the north-east
       corner

The macros and the RLS engine make the northern band the taller one, so the
data path takes 37% of the core height. The bands set the macro and pin
positions. The placer is given no region constraints, so in R05 the filter
reaches north of the band boundary in the middle of the core and the RLS
engine fills the east of the southern band.

11.3 Macros
-----------

Every macro is placed by the floorplan script, which finds it by its master
and index. Each macro lies flush with a core edge or with a channel of at
least 8 um, where hold buffers for its pins can be placed. Macros that abut
form one group.

The four fakeregfile_128x64 (8.36 x 33.6 um) stand upright in one row against
the north edge. They form two back-to-back pairs with an 8 um channel between
the pairs, so the row is 41.44 um wide. The outer macros face the observation
unit (west) and the RLS engine (east), and the two inner macros share the
middle channel. The orientations are listed below, west to east.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Instance
     - Orientation
     - Pins face
   * - u_capture g_ram[0]
     - R0
     - west, observation unit
   * - u_capture g_ram[1]
     - MY
     - middle channel
   * - u_capture g_ram[2]
     - R0
     - middle channel
   * - u_capture g_ram[3]
     - MY
     - east, RLS engine

The width left over by the row, the covariance column and two 8 um channels,
94.25 um, is shared between the observation unit and the engine side in
proportion to their areas (718.0 against 4,153.4 um\ :sup:`2`, the control
port and the cov_ram included). The row therefore starts 8 um plus 13.89 um
from the core's west edge, at x = 22.97 um. Its origin lies on the 48 nm M4
track grid, 0.024 um below the north core edge (y = 77.616 um), so every
macro pin is on a track.

The six fakeram7_64x28 (14.63 x 6.0 um) stand in one column against the
east edge, bank A over bank B, all in R0 so that the pins face west to the
MAC lanes. Neighbouring macros are 0.576 um (12 M4 tracks) apart, so the
column is 6 x 6.0 + 5 x 0.576 = 38.88 um tall. The gaps are needed because
each macro's rd_out[0] pin lies 48 nm above its lower edge on M4, and a
macro abutted above it leaves no legal M4 spacing to that pin. Run R06
routed the abutted column with five M4 spacing violations, one at each such
pin. Each gap is covered by a placement blockage from the column's west edge
to the core's east edge, so no cell is placed in it. These gaps are the one
place where macros stand closer than 8 um without abutting, and the
floorplan check accepts them because the blockages fill them.

The column starts on the band boundary rounded down to the track grid. Run
R05 still placed the macros abutted, as a column 36 um tall from
y = 42.00 um, which left 33.2 um above it for the control port. The gaps,
used from run R07 on, take 2.88 um more of that space.

11.4 Pins
---------

Pins sit on the die edge of their interface. West and east pins are on M4 and
north and south pins on M5, at a pitch of 0.192 um (four tracks) within a
group. The groups are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 45 15 30

   * - Edge
     - Ports
     - Pins
     - Position
   * - West
     - adc_sample1, adc_valid, dp_clk, dp_rst_n, adc_sample0
     - 27
     - centred on the data path band, y = 21.56 um
   * - East
     - cor_sample1, cor_valid, cor_sample0
     - 27
     - centred on the data path band, y = 21.56 um
   * - North
     - adp_clk, adp_rst_n
     - 2
     - midway between the capture row and the covariance column,
       x = 108.59 um
   * - North
     - hclk, hresetn and the AHB-Lite signals
     - 84
     - x = 143.27 to 159.21 um, ending 8 um from the north-east core corner
   * - South
     - scan_in, scan_out, scan_clk, scan_en, test_mode, test_occ_dp,
       test_occ_adp
     - 77
     - 36 scan_in and scan_out pairs spread evenly, test pins in the
       middle

The west and east groups each span 4.99 um of the 40.95 um band. The south
edge holds 77 pins over the core width less an 8 um channel at each end,
150.32 um, so they lie 1.98 um apart, each rounded to the track grid.

11.5 Clock Roots
----------------

Each controller, its root gates and the hclk test multiplexer are fixed
beside their clock port before global placement. Left free, they are pulled
to the middle of the south edge by the scan_clk and test pin nets, about
100 um from the fast clock ports, and the tree builder must then buffer the
wire from the port and the trunk on to the root gates. The cells are placed
as listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Cells and rows
   * - dp_clk (west)
     - The controller's fast-clock gate and OR2, then the four root gates,
       west to east from the core edge in the row of the port. The rest of
       the controller (its scan-clock gate, flops and logic) fills the rows
       above and below.
   * - adp_clk (north)
     - The controller's fast-clock gate and OR2 in the top row, centred
       under the port. The twelve root gates in the row below, and the
       rest of the controller in the two rows below that.
   * - hclk (north)
     - The hclk test multiplexer in the top row, centred under the port.

The wires from each port through its controller to the root gates are then
a few microns long and stay unbuffered. The tree is built from the root gate
outputs and the multiplexer output. The enable registers of the root gates
are not fixed and are left to the timing-driven placer.

11.6 Power Grid and IR Drop
---------------------------

The grid is built in the floorplan and fed from the SoC through the block's
M9 straps, which are its supply pins. The layers are listed below. Each strap
is a VDD and VSS pair.

.. list-table::
   :header-rows: 1
   :widths: 12 15 15 15 43

   * - Layer
     - Width
     - Pitch
     - Direction
     - Use
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - horizontal
     - rails on every row boundary
   * - M5
     - 0.120 um
     - 5.40 um
     - vertical
     - straps, joined to the rails
   * - M5 over macros
     - 0.408 um
     - 1.08 um
     - vertical
     - straps, joined to the macros' M4 supply bars
   * - M6 over macros
     - 0.544 um
     - 1.536 um
     - horizontal
     - straps, joined to the macro M5 straps and to M7
   * - M6
     - 0.416 um
     - 1.08 um
     - horizontal
     - straps
   * - M7
     - 0.416 um
     - 1.08 um
     - vertical
     - straps
   * - M8
     - 2.000 um
     - 6.00 um
     - horizontal
     - straps
   * - M9
     - 2.000 um
     - 7.20 um
     - vertical
     - straps and supply pins

The rails join the M5 straps directly. The macros' M4 supply bars are under
0.1 um wide, so a macro's current is taken from them by the macro M5 straps
every 1.08 um over the whole macro. The vias between M6 and M7 use a cut
pitch of 0.078 um and those between M8 and M9 a cut pitch of 0.114 um,
because the generator's default arrays break the kit's V6 and V8 spacing
rules. M8 and M9 are at the kit's largest width of 2 um. Signals keep M2 to
M5 and the gaps of M6 and M7, which carried 3% and 0.5% of the signal
wiring before the grid was widened.

Wider M8 and M9 straps are not possible, since both layers are already at
the kit's largest width. The further metal that the 2% limit needed after the
first grid therefore went into M6 and M7, whose straps now take about three
quarters of each layer. The signal routing hardly needs those tracks. In run
R09 M6 carried 1,122 um of the 280,760 um of signal wire (0.4%) and M7 none,
and the ECO's slew and hold repair adds buffers whose nets are routed on M2
to M5 (the wire by layer of the release run is given in its record).

The block is fed through bumps on its M9 straps, one bump for each rail
every 43.2 um across and 50 um up the block, each with a pad that covers
16 um of one strap. The feed points are listed in the Maribor-HDC Interface
Description, section 7. The static drop is at most 2% of the supply on each
rail, 14 mV at the typical corner (0.70 V). The macros draw 2 mW for each
fakeram7_64x28 and 4 mW for each fakeregfile_128x64, 28 mW in all, and
their share of the drop is an estimate, since both macros have a typical
view only. Note that the limit is the block's own share, because the drops
of the SoC grid and the block add.

The first grid (M6 0.288 um at 5.4 um, M7 0.544 um at 10.8 um, M8 and M9
1.6 um at 21.6 um, no macro straps) dropped 15.3% on VDD and 15.5% on VSS
with one feed point a bump (run R07). The figures of the present grid are
in the run records.

11.7 Clock Insertion Delay and Skew
-----------------------------------

Each fast clock enters at its port, passes its controller (an ICG and an
OR2), one root gate and the tree to every flop and macro clock pin. Insertion
delay is measured at the slow corner from the port and must be at most
350 ps. Skew within each fast domain, over every flop and macro clock pin, is
at most 80 ps. The budget is split as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Stage
     - Budget
     - Cells
   * - Controller
     - 55 ps
     - ICGx4 and OR2x6, SLVT
   * - Root gate
     - 25 ps
     - ICGx4, SLVT
   * - Tree
     - 230 ps
     - SLVT buffers, wires on M5
   * - Margin
     - 40 ps
     -
   * - Insertion
     - 350 ps
     -

Run R05 built a trial tree on its placement with SLVT buffers (BUFx4 to
BUFx12) and clock wires estimated on M5. Buffers (BUFx2, RVT) were then
chained ahead of the early root gates, macro groups and the controllers' own
ungated flops, so that each branch reaches the latest branch's mean arrival
(19 buffers on dp_clk, 23 on adp_clk). Every figure below is an estimate,
because it rests on placement parasitics and the macro clock pins rest on
typical-only views. Each clock port is driven by BUFx4_ASAP7_75t_R, as every
input is in the constraints.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arrival (late, rising)
     - dp_clk
     - adp_clk
     - Budget
   * - Controller output
     - 50.2 ps
     - 48.5 ps
     - 55 ps
   * - Root gate output, unpadded branch
     - 86.5 ps
     - 83.1 ps
     - 80 ps
   * - Root gate output, padded branch
     - 119.4 ps
     - 193.9 ps
     -
   * - Earliest sink
     - 241.7 ps
     - 280.5 ps
     -
   * - Mean sink
     - 284.3 ps
     - 290.5 ps
     -
   * - Latest sink (insertion)
     - 308.8 ps
     - 307.3 ps
     - 350 ps
   * - Skew
     - 67.2 ps
     - 26.9 ps
     - 80 ps

Insertion meets its limit by 41.2 ps (dp_clk) and 42.7 ps (adp_clk). The
controller and root gate together take 6.5 ps and 3.1 ps more than their
80 ps, which the tree's own share covers. The latest sink behind an unpadded
root gate lies 204.3 ps (dp_clk) and 222.0 ps (adp_clk) after it, within 230 ps.
The latest dp_clk sink is a controller flop, whose padding overshoots the
leaf latency by about 17 ps, and the g_dp_obs flops spread over 47 ps. These
two set most of the dp_clk skew. Hold was not checked, and only the slow
corner was loaded.

The slew at every flop and macro clock pin must be at most 60 ps at the
slow, typical and fast corners. make check-clock-pins measures it on the
final layout in func mode, and sign-off's clocks check holds the register
clock pins to the same 60 ps at the typical corner. Neither judges the pins
inside the tree, and the scan_clk branches in shift and capture are measured
by neither at the slow and fast corners.

12 Derived Sizes and Margins
============================

The main sizes and margins are collected below. The physical figures come
from run R05, and figures that rest on the typical-only SRAM views or on
placement parasitics are marked as estimates. Latency and row time are the
testbench's figures on the present RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 26 20 24

   * - Quantity
     - Derived or measured
     - Limit
     - Margin
   * - Die (R05)
     - 168.480 x 112.320 um, 1.500 to 1
     - 1.5:1
     -
   * - Core (R05)
     - 166.320 x 110.160 um
     -
     -
   * - Utilization (R05)
     - 52.9% at the floorplan, 52.2% placed, 53.8% with the trial tree
     - 53% +- 3%
     - at least 2.2 points
   * - Bands, south and north (R05)
     - 40.95 um and 69.21 um
     -
     - 35.6 um below the capture row in the northern band
   * - Pin pitch (R05)
     - 0.192 um on the west, east and north edges, 1.98 um on the south edge
     -
     -
   * - SLVT share (R05, trial tree)
     - 8.5%
     - 35%
     - 26.5 points
   * - Latency
     - 12 dp_clk cycles
     - 14 cycles
     - 2 cycles
   * - Row time
     - 186 adp_clk cycles
     - 300 cycles
     - 114 cycles
   * - Insertion delay (budget)
     - 55 + 25 + 230 ps plus 40 ps margin
     - 350 ps
     - 40 ps
   * - Insertion delay (R05 trial tree, estimate)
     - 308.8 ps dp_clk, 307.3 ps adp_clk
     - 350 ps
     - 41.2 ps and 42.7 ps
   * - Skew (R05 trial tree, estimate)
     - 67.2 ps dp_clk, 26.9 ps adp_clk
     - 80 ps
     - 12.8 ps and 53.1 ps
   * - Setup WNS, func (R05 trial tree, estimate)
     - +24.5 ps dp_clk, +31.4 ps adp_clk
     - 0 ps
     - 24.5 ps and 31.4 ps
   * - Idle standard-cell power (plan)
     - 10% of full load
     - 15%
     - 5 points
   * - Static IR drop (estimate)
     - not analysed
     - 2% per rail, 14 mV
     -

13 Testbench Figures
====================

The testbench prints the figures below, one ``FIGURE name value`` line each.
The sign-off limits hold the first three.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Figure
     - Meaning
     - Limit
   * - samples_per_cycle
     - Corrected samples per dp_clk cycle in the sustained workload, from
       the first output to the last with adc_valid held high
     - at least 2
   * - latency_cycles
     - dp_clk cycles from the capturing edge at the west ports to the
       launching edge at the east ports, the same in every run
     - at most 14
   * - row_cycles
     - The most adp_clk cycles of any row in the run, read from
       ROWCYC[31:16] over AHB
     - at most 300
   * - idle_start_ns, idle_end_ns
     - Start and end of the idle window of the idle run, in which the
       clocks run, adc_valid is low and adaptation is stopped
     -

14 RTL Freeze
=============

The RTL was frozen at commit 770e5cd, and every layout from run R06 to run
R11 was synthesized from it. A later change to
rtl/ needs a reason from a report, a review finding or a failing test, and
the run record that carries the change names that reason. The testbench,
constraints and flow scripts are not frozen.

Release 1.1 changes the RTL once, at commit c18d734, for power. Sign-off's
power check of release 1.0 gave 79.45 mW against the goal of 71.5 mW and
27.27 mW of standard cells against 23.2 mW, with the capture read clocks
and the covariance macro clocks running on every edge. The change adds the
bank and macro gates of section 8.5 and the two fixes of the gating review,
and the power record of run R12 carries it. The testbench is locked at
release 1.0's and was not changed.

The derivative changes the RTL once more, at commit 9100b32, so that both
block sizes are built from one source. The frozen RTL fixed TAPS at 3 in the
package and named its top maribor_hdc, so no block at TAPS = 4 with a name
of its own could be built from it. The change leaves maribor_hdc's logic as
it was. Section 15.9 lists it and the comparison with release 1.2 that
shows this.

15 Derivative maribor_hdc16
===========================

``maribor_hdc16`` is the block at TAPS = 4, the size first planned: orders
2 to 5 with four memory taps each, 16 basis functions, 16 coefficients and
32 filter multipliers. It is built from the same RTL as ``maribor_hdc`` with
the define HDC_TAPS set to 4. Both top modules take their body from one
shared include file, so the two tops differ only in name. Because TAPS is a
package constant, the two sizes cannot be elaborated in one RTL compile.
Each hard macro's netlist is flat and holds only its own top module, so both
blocks can be placed in one SoC.

The clocks, modes, ports, pin edges and pin order, the latency, the number
formats, the register map's layout and the ten macros are those of
maribor_hdc, and sections 4 to 10 give the NB-dependent rules for both
sizes. The ID register tells the two blocks apart (Interface Description,
section 4). The sign-off limits hold the same clocks, port budgets, cell
ceiling, IR-drop limit, layers and testbench goals as maribor_hdc's, and the
outline joins them when the derivative's floorplan is fixed. The figures of
this section come from the first synthesis and floorplan of the present RTL
at TAPS = 4, or from the later stages of run R15, the derivative's first
pass, where that run is named. maribor_hdc's figures come from the
synthesis and floorplan of release 1.2.

15.1 Sizes
----------

The sizes that follow from NB are listed below. H = NB / 2 is the partition
size of the RLS engine.

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 28

   * - Quantity
     - maribor_hdc
     - maribor_hdc16
     - Rule
   * - TAPS
     - 3
     - 4
     -
   * - Basis functions, coefficients
     - 12
     - 16
     - NB = 4 TAPS
   * - Filter multipliers
     - 24
     - 32
     - 2 NB
   * - Products per lane at edge 8
     - 12 in 3 groups
     - 16 in 4 groups
     - NB / 4 groups of four
   * - Rows of the difference tree per lane at edge 9
     - 8
     - 10
     - NB / 2 + 2
   * - Basis buses b10 and b14
     - 240 and 336 bits
     - 320 and 448 bits
     - 20 NB and 28 NB
   * - Basis and error integrators
     - 16 and 2
     - 20 and 2
     - NB + 4 and 2
   * - Capture row bits in use
     - 184 of 256
     - 240 of 256
     - 14 NB + 16
   * - Partition size H
     - 6
     - 8
     - NB / 2
   * - Distinct entries of Q
     - 78
     - 136
     - NB (NB + 1) / 2
   * - Coefficient shadow and its crossing
     - 120 bits
     - 160 bits
     - 10 NB
   * - Regularization updates per block
     - 12
     - 16
     - NB
   * - Row time
     - 186 cycles
     - 280 cycles
     - section 15.5
   * - ID register
     - 0x48444301
     - 0x48444302
     - 0x48444300 + TAPS - 2

15.2 Area by Unit
-----------------

The areas below are those of the floorplan stage, counted as in section 2
with every scanned flop at its SDFH twin's area. The flops are counted in the
synthesized netlist by the hierarchy in their names. They include the 16
flops of the two clock controllers, which are not scanned. The reports give
the cell count of the whole block only.

.. list-table::
   :header-rows: 1
   :widths: 28 15 15 10 16 16

   * - Unit
     - Area, NB = 12 (um\ :sup:`2`)
     - Area, NB = 16 (um\ :sup:`2`)
     - Change
     - Flops, NB = 12
     - Flops, NB = 16
   * - Basis generator
     - 1,071.9
     - 1,110.5
     - +3.6%
     - 901
     - 997
   * - Reconstruction filter
     - 2,466.2
     - 3,209.3
     - +30.1%
     - 1,858
     - 2,330
   * - Observation unit
     - 598.2
     - 753.4
     - +25.9%
     - 746
     - 946
   * - Capture buffer
     - 116.3
     - 136.4
     - +17.3%
     - 70
     - 70
   * - RLS engine
     - 3,463.2
     - 3,639.4
     - +5.1%
     - 3,445
     - 3,961
   * - Control port
     - 165.1
     - 174.3
     - +5.6%
     - 215
     - 215
   * - Clocking and reset
     - 23.5
     - 23.9
     -
     - 37
     - 37
   * - Top level
     - 16.6
     - 16.3
     -
     -
     -
   * - Standard cells after scan
     - 7,921.0
     - 9,063.5
     - +14.4%
     - 7,272
     - 8,556
   * - Macros
     - 1,650.3
     - 1,650.3
     -
     -
     -

Synthesis gives 63,578 cells for maribor_hdc16 against 56,306 for
maribor_hdc (+12.9%), ten macros included, and a chip area of
9,993 um\ :sup:`2` against 8,944 um\ :sup:`2` in Yosys, macros included and
flops at their functional size. The filter and the observation unit grow
nearly with NB. The basis generator grows only by the tap register of
section 15.6, and the RLS engine mainly by its vector rings and shadow
register, since the MAC lanes and the reciprocal unit keep their widths.

The cell ceiling of the sign-off limits is 106,000 cells, twice the planned
53,000, for both blocks. maribor_hdc16 lies 20% above the planned count and
within the ceiling, with 63,578 cells at synthesis (60.0% of it) and 65,039
after global routing in run R15 (61.4%).

The scan flops need 26 chains of at most 350 flops, on pairs 0 to 25 of the
36 scan pin pairs, as listed below. Pairs 26 to 35 are spare.

======== ============= ============= ============ ============
Domain   Flops, NB=12  Flops, NB=16  Chains, 12   Chains, 16
======== ============= ============= ============ ============
dp_clk   3,623         4,391         11           13
adp_clk  3,527         4,043         11           12
hclk     106           106           1            1
Total    7,256         8,540         23           26
======== ============= ============= ============ ============

15.3 Capture Row
----------------

The row keeps the layout of section 5.4. At NB = 16 every macro holds four
basis entries and four bits of the error entry, so a row uses 240 of its 256
bits and only bits 63:60 of each word are zero. Because the basis index is
i = 4 (k - 2) + m, macro j holds the four taps of order j + 2. The layout of
a row is listed below, with row bit 64j + b holding bit b of word j.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 16 12

   * - Macro, row bits
     - 13:0
     - 27:14
     - 41:28
     - 55:42
     - 59:56
     - 63:60
   * - g_ram[0], 63:0
     - basis 0
     - basis 1
     - basis 2
     - basis 3
     - error 3:0
     - zero
   * - g_ram[1], 127:64
     - basis 4
     - basis 5
     - basis 6
     - basis 7
     - error 7:4
     - zero
   * - g_ram[2], 191:128
     - basis 8
     - basis 9
     - basis 10
     - basis 11
     - error 11:8
     - zero
   * - g_ram[3], 255:192
     - basis 12
     - basis 13
     - basis 14
     - basis 15
     - error 15:12
     - zero

At NB = 12 the same table holds with basis entries 12 to 15 replaced by
zero, which leaves 184 bits in use. The engine reads the basis fields of
macro 3 only at NB = 16.

15.4 Covariance Partitions
--------------------------

At NB = 16 each partition is 8 x 8. Entry (i, j) stays at address 8i + j of
its fakeram7_64x28, as in section 6.2, so the address rule is the same at
both sizes and at H = 8 it spans all 64 words. Q12 is stored whole and uses
every word. Q11 and Q22 hold only their upper triangles (i <= j), and the
reads of v = Q phi take entry (i, j) from address 8 min(i, j) + max(i, j).
Q11 relates the basis values of orders 2 and 3, Q22 those of orders 4 and 5,
and Q12 the two groups, at both sizes. The macros and the words that each
one uses are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 24 12 12

   * - Instance in u_rls
     - Bank
     - Partition
     - Basis indices (rows, columns)
     - Words, NB = 12
     - Words, NB = 16
   * - g_bank[0].g_part[0]
     - A
     - Q11
     - 0 to H - 1, 0 to H - 1
     - 21 of 64
     - 36 of 64
   * - g_bank[0].g_part[1]
     - A
     - Q12
     - 0 to H - 1, H to NB - 1
     - 36 of 64
     - 64 of 64
   * - g_bank[0].g_part[2]
     - A
     - Q22
     - H to NB - 1, H to NB - 1
     - 21 of 64
     - 36 of 64
   * - g_bank[1].g_part[0] to [2]
     - B
     - Q11, Q12, Q22
     - as bank A
     - as bank A
     - as bank A

Every row reads 100, 192 and 100 words of Q11, Q12 and Q22 and writes 36,
64 and 36 (section 6.11). A block of 128 rows and 16 regularization updates
thus makes 56,448 covariance reads, 19,584 covariance writes and 512
capture reads.

15.5 Row Schedule
-----------------

The row schedule of section 6.11 is fixed in the RTL by the partition size H
and the lane latency of 7 cycles, and the same rules give both sizes. The
boundaries of its steps are listed below in issue cycles of the row. ceil_H(n)
is the smallest multiple of H that is not below n, because the covariance
update and the row end fall on ring turns.

.. list-table::
   :header-rows: 1
   :widths: 40 36 12 12

   * - Boundary
     - Rule
     - NB = 12
     - NB = 16
   * - Length of v = Q phi, H groups of 2H + 1 cycles
     - V = H (2H + 1)
     - 78
     - 136
   * - Start of x on lane B, once the last v entry is at the ring head
     - S = V + max(8 - H, 1)
     - 80
     - 137
   * - Lane B's x sum added into lane A
     - C = S + H + 1
     - 87
     - 146
   * - First k = r v issue, after the seed and two Newton iterations
     - K = C + 7 + 5 + 6 + 6
     - 111
     - 170
   * - Start of the covariance update, when the first k entry is at the
       ring head
     - F = ceil_H(K) + ceil_H(7)
     - 126
     - 184
   * - Start of its second half
     - F + (H / 2)(H + 2)
     - 150
     - 224
   * - End of the issues, one cycle after the last issue
     - L = F + H\ :sup:`2` + 5H / 2
     - 177
     - 268
   * - Row length, once the last write has reached the partition magnitudes
     - T = ceil_H(L + 8)
     - 186
     - 280

Written out, T = ceil_H(ceil_H(2H\ :sup:`2` + 2H + 25 + max(8 - H, 1)) +
ceil_H(7) + H\ :sup:`2` + 5H / 2 + 8). At H = 8 this is ceil_8(176 + 8 + 64
+ 20 + 8) = 280 cycles, which is 35 turns of the eight-entry rings and 20
cycles (6.7%) inside the limit of 300. The values above are the engine's
schedule constants evaluated at H = 6 and H = 8, and they agree with the
issue table of section 6.11 and with the ROWCYC value of section 6.13.
v = Q phi starts in cycle 2, so its last group ends in cycle V + 1. That
cycle issues no product of v, and at NB = 16 (S = V + 1) it is the first
cycle of x.
The last issues are in cycle 176 at NB = 12 and cycle 267 at NB = 16.

Only the two steps that sweep Q grow with H\ :sup:`2`. Their square terms,
2H\ :sup:`2` in v = Q phi and H\ :sup:`2` in the covariance update, make 192
of the 280 cycles at NB = 16, and the two steps take 220 cycles in all. The
reciprocal, the lane latency and the ring alignment grow with H or not at
all. Scaling maribor_hdc's 186 cycles by (16 / 12)\ :sup:`2` would give 331
cycles, over the limit, so the row time must be taken from the schedule and
not scaled. A block takes 144 rows of 280 cycles, 40,320 cycles, plus its
fetch and send (section 6.12).

15.6 Pipeline
-------------

The latency stays 12 cycles. Every stage of section 4.4 keeps its edge, its
clock branch and its function at NB = 16, and LATENCY, BASIS_EDGE and
ERROR_DELAY are unchanged. The stages whose size changes are listed below.
Edges 0 to 5 and 10 to 12 are the same at both sizes.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Change at NB = 16
   * - 6
     - The b14 and b10 values of lane 1 are held for one more pair (96
       flops), because tap 3 of lane 0 reaches lane 1 two pairs back. The
       history bit then covers the two earlier pairs.
   * - 7
     - 16 products per lane instead of 12. Each multiplier and its 10-row
       carry-save tree are unchanged. Each lane's 160-bit coefficient replica
       drives 16 multipliers instead of 12.
   * - 8
     - Four trees of four products per lane instead of three. Each tree is
       unchanged, 8 rows to a 22-bit carry-save pair in four full-adder
       levels.
   * - 9
     - The difference tree takes 10 rows instead of 8 (two from each group,
       the sample and the constant) and needs five full-adder levels
       instead of four, at the same 24 bits.

The wider adder trees therefore sit at edges 8 and 9, and edge 9 is the one
stage whose logic depth grows. The exact sum still fits in 24 bits, since 16
products of at most 2\ :sup:`18` and a sample term of at most 2\ :sup:`20`
stay below 2\ :sup:`23`.

maribor_hdc16 keeps the latency of 12, and no spare stage is spent in
either block (section 4.4). At NB = 16 the difference tree of edge 9 takes
five full-adder levels, estimated at 280 to 375 ps at the slow corner, and
edge 7 also has five levels behind its partial-product gates. The placed design of
run R15 needs no further stage, as the figures below show. They are at the
slow corner with OCV and the specification's uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Stage of run R15
     - Worst dp_clk setup slack
     - Path
   * - Placement, ideal clocks
     - +47.5 ps
     -
   * - Trial global route on the placed database, with its parasitics
     - +15.2 ps
     - u_basis.u_lane0.b14[48]
   * - Same, paths into the product_sum registers of edge 7, at the end
       of the coefficient broadcast (608 endpoints)
     - +119.3 ps
     - u_filter.u_lane0.product_sum[1][5]
   * - Same, paths into the group_sum registers of edge 8 (176 endpoints)
     - +256.1 ps
     - u_filter.u_lane0.group_sum[1][8]
   * - Global route stage, built tree
     - +10.6 ps
     - u_filter.u_lane0.cor_11[8] (edge 11)

Sign-off on the routed layout of run R15, which ran no ECO round, reads
+30.5 ps for dp_clk and +21.9 ps for adp_clk at SS in func and capture,
from the basis generator's third-order lane and the engine, so the
broadcast and the trees are not the derivative's worst paths.

15.7 Die and Core
-----------------

The outline is sized as in section 11.1, from the first synthesis at 53%
utilization and a die 1.5 times as wide as it is tall. The die must be a
whole number of 0.054 um sites wide and of 0.27 um rows tall and exactly
1.5:1, which leaves dies of 0.81k x 0.54k um for a whole number k. The core
is the die less 1.08 um on each side. maribor_hdc has k = 208. The figures
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 26 34

   * - Item
     - Value
     - Basis
   * - Standard cells after scan
     - 9,063.5 um\ :sup:`2`
     - 63,568 cells, 8,540 of them scan flops
   * - Macros
     - 1,650.3 um\ :sup:`2`
     - 4 fakeregfile_128x64, 6 fakeram7_64x28
   * - Tap cells
     - 126.0 um\ :sup:`2`
     - 4,320 cells of 0.029 um\ :sup:`2` estimated, 10 in each of 432 rows
   * - Objects in the core
     - 10,839.8 um\ :sup:`2`
     - 20,452 um\ :sup:`2` of core at exactly 53%
   * - k = 219
     - core 175.230 x 116.100 um
     - 20,344.2 um\ :sup:`2`, 53.3%
   * - k = 220
     - core 176.040 x 116.640 um
     - 20,533.3 um\ :sup:`2`, 52.8%
   * - Die, k = 220
     - 178.200 x 118.800 um
     - 21,170.2 um\ :sup:`2`, 1.500 to 1

k = 220 lies nearest to 53% (0.2 points below, against 0.3 points above at
k = 219) and is taken. The die is 5.8% wider and taller than maribor_hdc's
and 11.9% larger in area.

15.8 Bands, Macros and Pins
---------------------------

The bands, the macro positions and the pins follow from the derivative's own
areas by the rules of sections 11.2 to 11.4. Unlike maribor_hdc, whose west,
east and adp_clk pins stay where the abstract of release 1.0 put them, the
derivative centres its west and east pins on its own data path band and
places adp_clk midway between the capture row and the covariance column. The
pitch within a group stays 0.192 um, every fourth track. The figures are
listed below, positions from the south-west corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 34 20 20 26

   * - Item
     - maribor_hdc (release 1.2)
     - maribor_hdc16
     - Rule
   * - Southern band (data path)
     - 40.72 um
     - 47.03 um
     - core height x 4,319.8 of 10,713.8 um\ :sup:`2` at NB = 16
   * - Northern band
     - 69.44 um
     - 69.61 um
     - the rest of the core
   * - Observation and engine side areas
     - 714.5 and 4,155.0 um\ :sup:`2`
     - 889.8 and 4,340.4 um\ :sup:`2`
     - engine side with the control port and the cov_ram
   * - Width shared between them
     - 94.25 um
     - 103.97 um
     - core width less the row, the column and two 8 um channels
   * - Capture row
     - x = 22.91 um
     - x = 26.77 to 68.21 um, y = 84.096 to 117.696 um
     - 8 um plus the observation share of the width
   * - Covariance column
     - y from 41.76 um
     - x = 162.49 um, y = 48.096 to 86.976 um
     - on the band boundary, rounded down to the track grid
   * - Space above the column
     -
     - 30.74 um
     - for the control port
   * - West and east pins
     - centred at y = 21.59 um
     - y = 22.09 to 27.08 um, centred at 24.59 um
     - centred on the data path band
   * - adp_clk, adp_rst_n
     - x = 108.58 um
     - x = 115.36 and 115.55 um
     - midway between row and column
   * - AHB-Lite pins
     - x = 143.27 to 159.21 um
     - x = 152.99 to 168.92 um
     - ending 8 um from the north-east core corner
   * - South pins
     - 1.98 um apart
     - 2.11 um apart
     - 77 pins over the core width less two 8 um channels

The macro orientations, the 0.576 um gaps in the covariance column and the
channels are those of section 11.3. The clock roots are fixed beside their
ports as in section 11.5, so the adp_clk controller and root gates sit under
x = 115.36 um. The power grid of section 11.6 is used unchanged over the
larger die.

15.9 One Source for Both Sizes
------------------------------

Both blocks are built from the same RTL. Commit 9100b32 made the changes
below to rtl/, and none of them changes the logic of maribor_hdc.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Change
   * - hdc_pkg.sv
     - TAPS is taken from the define HDC_TAPS, which is 3 unless the build
       sets it. maribor_hdc16 is built with HDC_TAPS = 4.
   * - hdc_top.svh
     - The ports and units of the top level, moved unchanged out of
       maribor_hdc.sv.
   * - maribor_hdc.sv, maribor_hdc16.sv
     - Each holds only its module header and includes hdc_top.svh, so the
       two tops differ only in name.
   * - hdc_regs.sv
     - The ID value is formed as 0x48444300 + TAPS - 2, which is
       0x48444301 at TAPS = 3, the value of release 1.2.

The reason is given in section 14. The testbench takes the top from the
define HDC_TOP and expects the ID of its size (commit 51a5789).

maribor_hdc built from commit 9100b32 was compared with run R14, the
release run of release 1.2, as listed below. The comparison covers the flow
up to placement. Run R16 rebuilt maribor_hdc from a clean checkout through
make signoff, from commit 4dce545: every stage's figures equal run R14's,
and sign-off reads SIGNOFF PASS with its record check passed against
release 1.2's figures (Maribor-HDC Implementation Runs, run R16).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Against run R14
   * - Synthesized netlist
     - Equal, apart from the source-line attributes (the lines with
       ``(* src``)
   * - Floorplan, scan and placed databases (2_floorplan.odb, 3_scan.odb,
       4_place.odb)
     - Equal byte for byte, at eight threads
   * - Testbench at TAPS = 3 (commit 51a5789)
     - Every run gives release 1.2's log
