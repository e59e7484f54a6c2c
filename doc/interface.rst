.. ============================================================================
.. interface.rst : ports, registers and AHB-Lite behaviour
.. ============================================================================

=================================
Maribor-HDC Interface Description
=================================

1 Design
========

Maribor-HDC cancels harmonic distortion in one RF-sampling receiver channel.
It takes two 12-bit ADC samples in every dp_clk cycle on its west edge and
returns two corrected 13-bit samples in every cycle on its east edge, at a
fixed latency of 12 dp_clk cycles. An RLS engine on adp_clk adapts the 12
filter coefficients (16 in maribor_hdc16) in the background. A 32-bit
AHB-Lite responder on hclk, on the north edge, holds the enables and the
forgetting factor and reads back the coefficients and status. Scan and test
pins are on the south edge.

The responder itself runs on hclk. Most registers live in the adp_clk or
dp_clk domain and are reached through one ordered request channel per domain,
so a transfer to them waits with hreadyout low until that domain has
executed it.

This description covers two blocks built from the same RTL. ``maribor_hdc``
has three memory taps per order and 12 coefficients, and ``maribor_hdc16``
has four taps and 16 coefficients. Their ports, port timing and transfers
are the same. They differ in the ID value and the number of COEF registers
(section 4) and in the scan pairs that carry chains (section 3). Where a
value differs, both are given.

2 Ports
=======

2.1 Port List
-------------

The ports are listed below by edge. Samples are two's-complement. Every
input is sampled on the rising edge of the clock given, and every output is
driven from it.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 12 54

   * - Port
     - Dir
     - Bits
     - Clock
     - Description
   * - dp_clk
     - in
     - 1
     -
     - Data path clock, 1.0625 GHz (ADC clock divided by two).
   * - dp_rst_n
     - in
     - 1
     - async
     - Reset of the dp_clk domain, active low.
   * - adc_sample0
     - in
     - 12
     - dp_clk
     - Earlier sample of a pair, Q1.11.
   * - adc_sample1
     - in
     - 12
     - dp_clk
     - Later sample of a pair, Q1.11.
   * - adc_valid
     - in
     - 1
     - dp_clk
     - The pair on adc_sample0 and adc_sample1 is valid. An invalid pair
       enters the data path as two zero samples.
   * - cor_sample0
     - out
     - 13
     - dp_clk
     - Corrected earlier sample, Q2.11, saturated.
   * - cor_sample1
     - out
     - 13
     - dp_clk
     - Corrected later sample, Q2.11, saturated.
   * - cor_valid
     - out
     - 1
     - dp_clk
     - adc_valid delayed by exactly 12 cycles, except around a dp_clk reset
       (section 3). An invalid pair leaves as zero samples.
   * - hclk
     - in
     - 1
     -
     - AHB clock, 400 MHz.
   * - hresetn
     - in
     - 1
     - async
     - AHB reset and reset of the hclk domain, active low.
   * - adp_clk
     - in
     - 1
     -
     - Adaptation clock, 850 MHz, asynchronous to dp_clk and hclk.
   * - adp_rst_n
     - in
     - 1
     - async
     - Reset of the adp_clk domain, active low.
   * - hsel
     - in
     - 1
     - hclk
     - Responder selected.
   * - haddr
     - in
     - 8
     - hclk
     - Byte address. Bits 7 to 2 select the register.
   * - htrans
     - in
     - 2
     - hclk
     - Transfer type. NONSEQ and SEQ start a transfer, IDLE and BUSY do not.
   * - hwrite
     - in
     - 1
     - hclk
     - Write when high.
   * - hsize
     - in
     - 3
     - hclk
     - Transfer size. Only 2 (32 bits) is legal.
   * - hwdata
     - in
     - 32
     - hclk
     - Write data, valid in the data phase.
   * - hready
     - in
     - 1
     - hclk
     - Ready from the fabric. An address phase is taken only while it is
       high.
   * - hrdata
     - out
     - 32
     - hclk
     - Read data. It is zero except in the last cycle of an OKAY read.
       When hresetn falls, hrdata is zero from the next hclk edge.
   * - hreadyout
     - out
     - 1
     - hclk
     - Ready. Low for the wait states and the first ERROR cycle. High at
       once while hresetn is low.
   * - hresp
     - out
     - 1
     - hclk
     - ERROR when high. Low at once while hresetn is low.
   * - scan_clk
     - in
     - 1
     -
     - Scan clock, 100 MHz.
   * - scan_en
     - in
     - 1
     - scan_clk
     - Scan shift enable.
   * - test_mode
     - in
     - 1
     - static
     - Test mode. Low in functional operation.
   * - test_occ_dp
     - in
     - 1
     - static
     - dp_clk gives the two capture pulses in this pattern.
   * - test_occ_adp
     - in
     - 1
     - static
     - adp_clk gives the two capture pulses in this pattern.
   * - scan_in
     - in
     - 36
     - scan_clk
     - Scan chain inputs.
   * - scan_out
     - out
     - 36
     - scan_clk
     - Scan chain outputs, held low while test_mode is low.

2.2 Port Timing
---------------

The budgets below count from the mean clock arrival at the port registers.
Every data input is driven by a BUFx4_ASAP7_75t_R, and every output drives
10 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Ports
     - Clock
     - Modes
     - Input delay
     - Output delay
   * - adc_sample0, adc_sample1, adc_valid
     - dp_clk
     - func, capture
     - 380 ps
     -
   * - cor_sample0, cor_sample1, cor_valid
     - dp_clk
     - func, capture
     -
     - 430 ps
   * - hsel, haddr, htrans, hwrite, hsize, hwdata, hready, hrdata,
       hreadyout, hresp
     - hclk
     - func
     - 1,375 ps
     - 1,250 ps
   * - Every other port that is not a clock or held by case analysis
     - scan_clk
     - shift, capture
     - 4 ns
     - 4 ns

hresetn reaches hreadyout and hresp through logic alone, so that they take
their reset values without a clock. This arc is bounded by its own maximum
delay in the constraints.

3 Clocks, Resets and Modes
==========================

dp_clk, adp_clk and hclk are asynchronous to each other. Each of dp_rst_n,
adp_rst_n and hresetn resets only its own clock domain, and may be asserted
and released at any time, alone or with the others. Each must stay low for at
least 20 ns, and every clock must run while a reset is low. After power-up all
three must be asserted. The clocking and reset section of the specification
derives the minimum length and describes what each reset does to the other
domains.

The data-path ports follow dp_rst_n at the dp_clk edges listed below. F is
the first edge at which dp_rst_n is sampled low and R the first edge at which
it is sampled high again. Each is the first dp_clk edge after the change at
the pin, or the second when the first synchronizer flop resolves late.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Data-path ports
   * - F + 1
     - Last edge of normal operation. The pair captured at edge F - 11
       leaves, and it is the last pair before the reset to do so.
   * - F + 2
     - cor_valid is low from this edge until the first pair after the reset
       leaves. The pairs captured at edges F - 10 to R + 1 are dropped.
   * - F + 4
     - cor_sample0 and cor_sample1 are zero from this edge on. After edges
       F + 2 and F + 3 they can still carry samples of dropped pairs.
   * - R + 2
     - The first pair after the reset is taken at the west ports.
   * - R + 14
     - That pair leaves at the east ports.

The test pins select the mode as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 18 34

   * - Mode
     - test_mode
     - scan_en
     - test_occ_dp, test_occ_adp
     - Clocks
   * - func
     - 0
     - any
     - any
     - dp_clk, adp_clk and hclk run the logic
   * - shift
     - 1
     - 1
     - any
     - every flop shifts on scan_clk
   * - capture
     - 1
     - 0
     - at most one high
     - The selected domain gets two pulses of its own clock, starting 16
       cycles after scan_en is seen low, and the rest capture on scan_clk.
       The fast clock of the pulsing domain must give at least four edges
       while scan_en is high before it falls, and run on through the
       capture window.

The functional outputs are not gated in test mode. After a scan shift,
hreadyout, hresp and hrdata carry no transfer until hresetn falls, and the
cor outputs carry no sample until dp_rst_n has acted, so all three resets
must be asserted after a scan test, as after power-up.

The block has 36 scan_in and scan_out pairs. Pairs 0 to 22 carry the 23
chains of the frozen RTL (11 on dp_clk, 11 on adp_clk and one on hclk, each
of at most 350 flops). Pairs 23 to 35 are spare, so scan_in[23] to
scan_in[35] are not read and scan_out[23] to scan_out[35] are tied low. The
count was fixed with the port list before the first synthesis, for up to
11,550 scan flops in chains of at most 350, and is kept in this release, so
that the south pin placement and the abstract stay as they were frozen with
the RTL. The spare pairs cost 26 pins and 13 tie cells in each instance.
Sizing the ports to the 23 chains is an RTL change, and it is not made in
this release.

maribor_hdc16 has the same 36 pairs. Its first synthesis needs 26 chains
(13 on dp_clk, 12 on adp_clk and one on hclk) on pairs 0 to 25, so there
pairs 26 to 35 are spare, scan_in[26] to scan_in[35] are not read and
scan_out[26] to scan_out[35] are tied low.

4 Registers
===========

4.1 Register Map
----------------

The registers are 32-bit words at the byte offsets below. Every access must
be a word (hsize = 2) at a word-aligned address. Reserved bits read as zero
and ignore writes. The Domain column gives where the register is held, which
sets the wait states of an access (section 5.2).

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 12 52

   * - Offset
     - Name
     - Access
     - Domain
     - Summary
   * - 0x00
     - ID
     - RO
     - hclk
     - 0x48444301 in maribor_hdc, 0x48444302 in maribor_hdc16
   * - 0x04
     - CTRL
     - RW
     - hclk, adp, dp
     - Adaptation and correction enables
   * - 0x08
     - LAMBDA
     - RW
     - hclk, adp
     - Forgetting factor
   * - 0x0C
     - CMD
     - WO
     - adp
     - Engine commands, reads as zero
   * - 0x10
     - STATUS
     - RO
     - adp
     - Engine status and block count
   * - 0x14
     - ROWCYC
     - RO
     - adp
     - Row cycle counts
   * - 0x18
     - CAPSTAT
     - RO
     - dp
     - Capture counters
   * - 0x40 + 4i
     - COEF[i]
     - RW
     - adp
     - Applied coefficient i, for i = 0 to 11 in maribor_hdc (0x40 to
       0x6C) and 0 to 15 in maribor_hdc16 (0x40 to 0x7C)
   * - 0x1C to 0x3C, and 0x70 to 0xFC in maribor_hdc or 0x80 to 0xFC in
       maribor_hdc16
     -
     -
     -
     - Unmapped, every access gives ERROR

Writes to ID, STATUS, ROWCYC and CAPSTAT are ignored and end OKAY without a
wait state. CTRL and LAMBDA are kept in hclk and copied to their domains, so
their reads are answered in hclk and never wait.

In maribor_hdc the offsets 0x70 to 0x7C, which would hold coefficients 12
to 15, are unmapped like the other reserved words. A read or write there
ends with ERROR and changes no coefficient. In maribor_hdc16 every offset
from 0x40 to 0x7C is a coefficient.

4.2 Register Fields
-------------------

The fields of each register are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 10 52

   * - Register
     - Bits
     - Field
     - Reset
     - Description
   * - ID
     - 7:0
     - SIZE
     - 0x01, 0x02
     - TAPS - 2, which is 0x01 in maribor_hdc and 0x02 in maribor_hdc16.
       Software tells the two blocks apart by this field.
   * - ID
     - 31:8
     - DESIGN
     - 0x484443
     - The ASCII characters HDC, the same in both blocks.
   * - CTRL
     - 0
     - ADAPT_EN
     - 0
     - Adaptation runs. Copied to adp (engine) and then to dp (capture).
       While it is 1, COEF writes are refused.
   * - CTRL
     - 1
     - CORR_EN
     - 1
     - The filter output is subtracted. When 0, cor_sample* equal the
       sign-extended input samples. Copied to adp and then to dp.
   * - LAMBDA
     - 15:0
     - LAMBDA
     - 0xFF7C
     - Forgetting factor, unsigned Q0.16 (0xFF7C is 0.998). Reads return
       the value written. The engine uses 0x8000 for any value below 0x8000.
       Adaptation converges for LAMBDA from 0xF800 up, from the zero set
       of reset. A smaller value is accepted, and the coefficients then
       follow the noise of the rows. From coefficients left at their
       largest codes, by a smaller value or by COEF writes, adaptation can
       stop short of the optimum at any LAMBDA until every COEF is written
       to zero and INIT is written.
   * - CMD
     - 0
     - INIT
     - 0
     - Writing 1 sets Q and lambda^n to their start values and keeps w,
       shadow and dw alike. Writing 0 has no effect.
   * - STATUS
     - 0
     - BUSY
     - 0
     - The engine is working on a block or a command.
   * - STATUS
     - 1
     - BLOCK_WAITING
     - 0
     - A captured block waits for the engine.
   * - STATUS
     - 2
     - LOAD_PENDING
     - 0
     - A COEF write or a coefficient send is not yet complete. It is high
       from the adp_clk edge after the one at which adp acknowledges a COEF
       write until dp has acknowledged the load that carries the written
       code, so every later STATUS read sees it high until then.
   * - STATUS
     - 31:16
     - BLOCKS
     - 0
     - Blocks processed since the adp_clk reset, modulo 2^16. It counts up
       at the edge at which the engine releases the buffer after the block's
       send has been acknowledged. A block that stops early because ADAPT_EN
       fell counts once, like a full one. A block released unprocessed while
       ADAPT_EN is 0 does not count.
   * - ROWCYC
     - 15:0
     - LAST
     - 0
     - adp_clk cycles of the last row.
   * - ROWCYC
     - 31:16
     - MOST
     - 0
     - Most adp_clk cycles of any row since the adp_clk reset or INIT. The
       regularization updates are not counted.
   * - CAPSTAT
     - 15:0
     - DISCARDED
     - 0
     - Windows discarded during captures since the dp_clk reset, modulo 2^16.
   * - CAPSTAT
     - 31:16
     - CAPTURED
     - 0
     - Blocks captured since the dp_clk reset, modulo 2^16.
   * - COEF[i]
     - 9:0
     - COEF
     - 0
     - Reads return coefficient i of the shadow register, the set applied or
       being loaded in dp, sign-extended to 32 bits. Its value is COEF / 2^11.
       A write sets w_i to the written code and loads the new set into dp. It
       is refused while CTRL.ADAPT_EN is 1.

The register reset values hold after hresetn for CTRL and LAMBDA, after
adp_rst_n for STATUS, ROWCYC and COEF, and after dp_rst_n for CAPSTAT.

Every field has the same width in both blocks. Apart from ID and the number
of COEF registers, only the values that ROWCYC reads differ, because each
block reports its own row time, which the RLS engine section of the
specification derives for both sizes.

5 AHB-Lite Transfers
====================

5.1 Address and Data Phases
---------------------------

The responder follows the AHB-Lite address and data phases and HREADYOUT
wait states as described in "RISC-V System-on-Chip Design", chapter 9 (Bus
Interface), section 9.2 (AMBA Buses). A transfer starts when hsel is high,
htrans is NONSEQ or SEQ and hready is high at a rising hclk edge. haddr,
hwrite and hsize are taken at that edge. The data phase follows, and hwdata
must be valid and stable in every cycle of it. The data phase ends at the
first edge with hreadyout high. While hreadyout is low the fabric holds
hready low, so the next address phase is held on the bus and taken at the
edge that ends the current data phase. Back-to-back transfers are therefore
supported, and IDLE and BUSY transfers get a zero-wait OKAY.

5.2 Wait States
---------------

The wait states are the data-phase cycles with hreadyout low. The bounds
below hold in steady state, with both domains out of reset and nothing queued
in the request sequencer.

.. list-table::
   :header-rows: 1
   :widths: 58 12 30

   * - Access
     - Response
     - Wait states (hclk cycles)
   * - Read of ID, CTRL, LAMBDA or CMD
     - OKAY
     - 0
   * - Write of ID, STATUS, ROWCYC or CAPSTAT
     - OKAY
     - 0
   * - Refused access (section 5.3)
     - ERROR
     - 1
   * - Read of STATUS, ROWCYC or COEF[i], write of LAMBDA, CMD or COEF[i]
     - OKAY
     - at most 7
   * - Read of CAPSTAT
     - OKAY
     - at most 7
   * - Write of CTRL
     - OKAY
     - at most 14

An access through a channel is one round trip, whose worst case is composed
as follows. Crossing paths are taken at their constrained limit of one
destination period.

.. list-table::
   :header-rows: 1
   :widths: 56 44

   * - Step
     - Worst case
   * - The sequencer toggles the request
     - at the end of the first data-phase cycle
   * - The request crosses and passes the receiver's two-flop synchronizer
     - 3 adp_clk cycles (3.5 ns) or 3 dp_clk cycles (2.8 ns)
   * - The receiver executes it and toggles the acknowledge
     - 1 adp_clk or dp_clk cycle
   * - The acknowledge crosses (2.5 ns) and passes the hclk synchronizer
     - seen at the 5th hclk edge after the request
   * - The response is registered
     - 1 hclk cycle
   * - The completing cycle, with hreadyout high
     - 1 hclk cycle

A CTRL write is two such round trips, first to adp and then to dp, with one
hclk cycle between them.

An access through a channel also waits for every transfer queued ahead of it,
at most 7 hclk cycles each. The sequencer sends one transfer at a time and
queues only the resends of held state that follow a reset. These are CTRL and
LAMBDA to adp after hresetn or adp_rst_n, and CTRL to dp after hresetn,
dp_rst_n or a CTRL write cut short by an adp reset. Resends to a domain go
ahead of new accesses to it and of new accesses to the other domain, but a
resend to a domain that is still in reset waits and blocks nobody.

After hresetn rises the synchronized reset holds the responder until the
second or third hclk edge, and the sequencer sends nothing for two cycles
after that. A transfer whose address phase is taken at the first hclk edge
after hresetn rises therefore has at most 2 wait states if it is answered in
hclk (3 for an ERROR), at most 32 if it goes through one channel and at most
39 if it writes CTRL.

After adp_rst_n or dp_rst_n rises, an access that needs that domain ends with
ERROR after one wait state for as long as hclk sees the domain in reset
(section 5.3). A later access waits behind the resends ahead of it, as
described above. After adp_rst_n these are the CTRL and LAMBDA resends to adp
and, when the adp reset cut a CTRL write short, the CTRL resend to dp. After
dp_rst_n it is the CTRL resend to dp. The bounds below hold for an access
whose data phase starts at or after the hclk edge at which hclk sees the
reset end.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Access
     - After adp_rst_n
     - After dp_rst_n
   * - Answered in hclk
     - 0
     - 0
   * - Read of STATUS, ROWCYC, COEF[i] or CAPSTAT, write of LAMBDA, CMD or
       COEF[i]
     - at most 28
     - at most 14
   * - Write of CTRL
     - at most 35
     - at most 21

Note that AHB recommends no more than 16 wait states. The steady-state bounds
keep to it, and only the first accesses after a reset can exceed it.

5.3 ERROR Responses
-------------------

An ERROR response takes two cycles, as the AMBA 3 AHB-Lite Protocol
Specification requires in its chapter on slave response signaling. In the
first cycle hreadyout is low and hresp high, and in the second both are high.
hrdata is zero in both. The causes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Cause
     - Effect
   * - hsize other than 2, or haddr[1:0] not zero
     - none
   * - Unmapped address
     - none
   * - COEF[i] write while CTRL.ADAPT_EN is 1
     - none
   * - Read of STATUS, ROWCYC or COEF[i], or write of LAMBDA, CMD or
       COEF[i], while hclk sees adp in reset
     - none
   * - Read of CAPSTAT while hclk sees dp in reset
     - none
   * - Write of CTRL while hclk sees adp or dp in reset
     - none
   * - Transfer in flight to a domain when hclk sees that domain enter
       reset
     - section 6

These checks are made in every data-phase cycle until the transfer is sent to
its domain, so an access that waits behind a resend gets ERROR as soon as its
domain is seen in reset. A transfer refused in its first data-phase cycle has
exactly one wait state, the first ERROR cycle, even while a resend is in
flight.

hclk sees a domain in reset from at most 11.1 ns (adp_clk) or 10.4 ns
(dp_clk) after its reset pin falls until at most the same time after the pin
rises, and never earlier than 3.4 ns after either edge. These figures cover
the reset synchronizer, a crossing path of up to one hclk period and the
two-flop synchronizer in hclk.

5.4 Reset of the Bus
--------------------

While hresetn is low, hreadyout is high and hresp is OKAY at once, without a
clock edge, as the AMBA 3 AHB-Lite Protocol Specification requires in its
chapter on clock and reset. The manager must drive htrans IDLE during the
reset. The flops that take the address phase have no reset, so they hold an
idle bus one edge after hresetn falls and can take a transfer as soon as
hresetn rises. Such a transfer is held in its data phase with hreadyout low
until the synchronized hclk reset has ended, and is then performed with the
reset values in place. A transfer in its data phase when hresetn falls is
abandoned.

6 Requests That Meet
====================

The table below gives the outcome wherever two requests can meet on one
register, one domain or one handshake. Where the table gives no order, the
order is free.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - Two AHB transfers to any registers, back to back
     - They are performed in bus order. A transfer to adp or dp ends only
       after that domain has executed it, so every later transfer sees its
       effect. A write followed at once by a read of the same register
       returns the written value, apart from the COEF case below.
   * - A write of CTRL or LAMBDA and the resend of that register after a
       reset
     - The resend goes first. Each domain ends with the value that the
       register reads back.
   * - An access and a reset of its destination domain
     - While hclk sees the domain in reset (section 5.3) the access ends
       with ERROR and has no effect. An access in flight when hclk first
       sees the reset ends with ERROR, or with OKAY if its acknowledge
       returned first. With OKAY the access was executed before the reset,
       so a read returns data from before the reset, and a write was then
       cleared by the reset and restored by the resend where it was to CTRL
       or LAMBDA.
   * - A CTRL write and a reset of adp or dp during it
     - ERROR if hclk sees the reset before that domain's leg has been
       acknowledged, OKAY otherwise. Either way CTRL keeps the new value and
       every domain ends with it, the one in reset through a resend after its
       reset ends.
   * - An access and the first hclk cycles after a domain's reset pin rises
     - ERROR until hclk sees the reset end, then the access waits for the
       resends to that domain and is performed.
   * - An access and hresetn
     - See section 5.4. A write in flight when hresetn falls may already
       have reached its domain, so a COEF write or INIT in flight may take
       effect. CTRL and LAMBDA are then reset and resent.
   * - A COEF[i] write and the engine's coefficient update at a block
       boundary
     - The write is refused while CTRL.ADAPT_EN is 1, so the two can meet
       only while the engine finishes a block that was running when
       ADAPT_EN was cleared. The outcome is given in the RLS engine section
       of the specification.
   * - A COEF[i] write followed by a COEF[i] read
     - The read returns coefficient i of the shadow register as it is in the
       adp cycle in which the read is executed. The written code reaches the
       shadow in the engine's next send, which can come before or after that
       cycle, so a read that follows the write at once returns either the
       written code or the previous one. Once a STATUS read made after the
       write has returned LOAD_PENDING = 0, COEF[i] reads return the written
       code and the filter applies it, until the coefficient is written again
       or a block updates it.
   * - A read of STATUS, ROWCYC, COEF[i] or CAPSTAT and the domain's own
       updates
     - The read returns the value in the domain cycle in which the receiver
       executes it, which lies inside the transfer's data phase.
   * - A CTRL write and the data path or capture
     - adp takes ADAPT_EN first, and dp takes ADAPT_EN and CORR_EN at most
       20 ns later. In dp the new CORR_EN applies from the cycle in
       which the receiver executes the write, as the data path section of
       the specification details. A capture starts only at a block boundary,
       and a block in progress when ADAPT_EN is cleared is finished by the
       engine as its section describes.
   * - A LAMBDA or CMD write and a block in progress
     - The write is executed in adp in the cycle in which the receiver takes
       it. The RLS engine section of the specification gives the row at
       which it applies.

7 Supply Feed Points
====================

The block's VDD and VSS pins are its M9 straps. They are 2.0 um wide, run
north to south over the full height of the block and alternate VDD and VSS
every 3.6 um, so each rail has a strap every 7.2 um. The SoC lands one bump
of each rail every 43.2 um across and 50 um up the block, with a pad that
covers 16 um of one strap of its rail. The VDD and VSS bump rows alternate
every 25 um.

The feed points below and the drop in section 7.1 are those of maribor_hdc.
maribor_hdc16 has the same straps over its own die of 178.2 x 118.8 um, and
its feed points and static drop have not been fixed yet.

The bump centres are listed below in um from the block's origin. Every
combination of a rail's x and y values is a bump. The pads of the lowest and
highest VSS rows are cut at the straps' ends (y = 2.1 um and y = 110.2 um).

.. list-table::
   :header-rows: 1
   :widths: 10 10 45 35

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

Sign-off models each pad as eight feed points 2 um apart along its strap.
The static drop with these feed points is given in section 7.1. The bumps
and pads are part of the SoC, and a different bump pitch or pad size needs
a new IR analysis of the block.

7.1 Static IR Drop
------------------

The drop is computed by the static IR check of the sign-off run, with the
power of the sustained workload window (20 us to 30 us of the workload run)
at the typical corner. That power is 79.4 mW in run R09: 27.3 mW in the
standard cells, 24.2 mW in the macros' Liberty views and 28 mW for the
macros' own arrays (2 mW for each fakeram7_64x28 and 4 mW for each
fakeregfile_128x64). The macros' share is an estimate, because both macros
have a typical view only. The limit is 2% of 0.70 V (14 mV).

The figures are given below, each from a whole sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - Grid and feed
     - Run
     - VDD
     - VSS
   * - First grid, one feed point a bump
     - R08
     - 15.26%
     - 15.51%
   * - Present grid, 16 um pad a bump
     - R09
     - 1.44%
     - 1.84%

In both the worst point is a supply pin of the fakeram7_64x28 at x = 160.1
um, y = 58.4 um in the covariance column on the east edge. With one feed
point a bump instead of a pad, the present grid read 2.13% on both rails
when built on an earlier layout, over the limit.
