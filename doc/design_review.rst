..
   ===========================================================================
   design_review.rst : failing cases found in the plan and their fixes
   ===========================================================================

=================================
Maradi-DET Design Review Record
=================================

1 Plan Review
=============

The implementation plan was reviewed before design work, from the
requirements and the plan alone, by working concrete cases through it. Each
finding below is a case that the plan failed, and each was accepted. The fix
is now part of the specification or the interface. The last column names the
testbench run (``+test=NAME``) or flow run meant to show that the fix holds.
A run marked planned does not exist yet. The others exist, and this record
does not say whether they pass.

The fourteen cases of the plan review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 29 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A symbol lasts 39,285 core cycles. Four passes of 16 RB-symbols at 600
       cycles take 38,400 and leave 885 cycles for four fills and three
       decoder turnarounds. The throughput figure covered RB 0 to RB 15 of a
       pass only and would have passed regardless.
     - high
     - The batch budget counts fill, drain and decoder turnaround. Full-load
       real-time operation uses at most 3 passes, fill and drain stay under
       300 cycles a pass, and the decoder turnaround is an interface figure.
     - ``+test=workload`` prints ``pass_cycles_per_rb`` and
       ``batch_cycles``, and the README compares ``batch_cycles`` with the
       budget.
   * - DR-02
     - QPSK priors with LLRs near full scale make E about 1e-10, so N0/E
       overflows A and 1/sigma2 - 1/E falls to zero or below. The demapper
       then emits zero or sign-inverted LLRs.
     - high
     - Prior variances are floored at E_min before A is formed and before
       the extrinsic step.
     - ``+test=saturated``, compared bit for bit with the reference model.
   * - DR-03
     - The top keeps x̄ (3,072 bits), the factors (2,048 bits) and a
       residual buffer (4,608 bits) for each RB-symbol, twice over for
       overlap. Without an SRAM this exceeds the planned cell area of the
       top logic.
     - medium
     - Residuals are requested only after the factorization and are consumed
       one subcarrier at a time. x̄ and the factors are kept for two
       RB-symbols. The top region is sized from that state and the die
       re-derived.
     - First synthesis of the top (flip-flop count and area against the
       region) and its first placed run (planned).
   * - DR-04
     - With the two register files as address halves, the 64-word H load
       comes from one port in 64 cycles and cannot overlap the matched
       filter. Pass 1 then takes 64 + 144 + 384 = 592 of its 600 cycles.
     - medium
     - Ingress words interleave over the two register files by address
       bit 0, and the Gram accumulates while H streams in. The pass-1 count
       includes the load.
     - ``+test=workload`` at the chosen LANES, pass-1 value of
       ``pass_cycles_per_rb``.
   * - DR-05
     - A front end sending at its average rate of 0.146 words per clk_fe
       cycle makes pass 1 take 2,455 core cycles per RB-symbol. The plan
       assumed a burst that the interface did not require.
     - medium
     - The interface requires the front end to hold a batch and burst it
       while ``ing_ready`` is high, and states the rate that pass 1 needs.
     - ``+test=slow_fe`` (panel bench) and the first part of
       ``+test=clock_ratio`` (top bench) check results and report the pass
       time.
   * - DR-06
     - A 256x128 SRAM turned R90 toward the lanes is 84 um wide, so three do
       not fit across a 116 um panel, and its M4 stripes would run parallel
       to the M5 straps. Upright SRAMs from y = 0 to 84 um also block chain
       pins placed at mid-height.
     - high
     - Every macro stays upright (R0 or MY). Pin edges face logic or a
       shared channel of at least 10 um. Chain and broadcast pins sit above
       the SRAM band.
     - The floorplan check in CI (orientation, pin edges, keep-outs, pin
       sides, channels), the placed panel picture, and the sign-off grid and
       macros checks.
   * - DR-07
     - The top logic's tree hung at the root while the panel clock pins sat
       about 450 um of buffered tree away (about 190 ps at SS). Flat skew
       was then about 190 ps against 100 ps, and hold on the broadcast into
       panels 3 and 4 failed by about 115 ps at FF.
     - high
     - The top logic's tree is fed from a ninth branch of equal length and
       matched to the panel's insertion target. The skew left between the
       levels is covered by negative minimum input delays at the panel.
     - Flat timing and flat skew scripts at SS and FF in func and shift
       (planned).
   * - DR-08
     - A panel width that is a multiple of 0.432 um does not put the pins of
       an MY-placed panel on the top's offset M5 and M3 tracks. A width of
       116.208 um leaves the M5 pins half a track off.
     - medium
     - North and south pins are on M5, west and east pins on M4. A mirrored
       panel's origin is chosen so that x0 + W is 0.024 um modulo 0.048 um.
     - The floorplan check in CI (panel pins on the tracks, panel
       orientation), and top routing without pin access errors (planned).
   * - DR-09
     - Scan (12.5%), hold buffers at 574 to 702 SRAM inputs (6.7%) and clock
       gates with the tree (4%) used up the 25% area allowance before any
       setup repair.
     - medium
     - The allowance is 40%, the panel core about 16,900 um2, and the
       outline is fixed from the first placed run.
     - The floorplan check in CI on the first placed panel (cell area and
       utilization).
   * - DR-10
     - At about 1.3 W/mm2 with point sources at the bumps, the top grid drop
       was about 2.2% against a 2.0% share, while the panel with its
       full-length M5 feed used about 0.2% of 1.0%.
     - medium
     - The limit is split as 0.5% in the panel and 2.5% in the top. Bumps
       are taken as one per rail every 50 um, modelled as pad-width sources
       on M9.
     - The sign-off IR check at both levels, with the bump feed points of
       the top.
   * - DR-11
     - A clk_fe reset alone in mid-pass emptied the ingress buffers under a
       started RB-symbol. Panels resumed in different cycles and the chain
       added words of different indices from then on. The Gray write
       pointer jumped, so the core side could see a torn fill above 256.
     - high
     - The core schedule keeps running. Panels send zero words for the rest
       of the RB-symbol, the LLRs of lost RB-symbols are zero and a sticky
       status bit is set. Each side masks its fill count and ``avail`` as
       soon as the other side's reset arrives.
     - ``+test=rst_fe`` (clk_fe reset in pass 1, then a full batch checked
       bit for bit) and ``+test=rst_min`` (the reset in each cycle of the
       ingress crossing).
   * - DR-12
     - With ``dec_llr_ready`` held low for 2,400 cycles, det_seq kept
       starting RB-symbols because the panels were ready. The chain cannot
       stall, so later sums overwrote the top's storage without any error.
     - high
     - det_seq starts an RB-symbol only with credit for top input storage
       and LLR output space.
     - ``+test=llr_hold`` holds ``dec_llr_ready`` low for several
       RB-symbol slots.
   * - DR-13
     - The core reset travelled only as clocked broadcast hops. Asserted
       with clk_core stopped, it reset no panel, and with the clock running
       the pulse could be 2 cycles (1.82 ns), which a clk_fe synchronizer
       can miss.
     - medium
     - Every panel receives the raw ``rst_core_n`` and synchronizes it with
       asynchronous assertion. ``bc_in_rst`` carries only the release.
       Clock gates are open in reset.
     - ``+test=rst_min`` (resets at their minimum length, and the core reset
       asserted with clk_core stopped), and the four-state reset simulation
       with no unknown control output after reset (planned).
   * - DR-14
     - With scan_en held at 0 in func and at 1 in shift it was never timed,
       so the sign-off constraint check failed and the capture edge after
       shift across a 1,000 um die went unchecked.
     - medium
     - scan_en is live in shift with its 4 ns budget and held at 0 only in
       func.
     - The sign-off constraint, unconstrained-endpoint and slack checks in
       the shift mode.

The review also recomputed the MAC counts and lane cycles, the SRAM packing
of a batch, the ingress occupancy, the chain FIFO depth (7 of 8 entries at
the innermost panel), the 4-cycle chain depth against the limit of 6, the
edge pin counts, the SRAM read path, the port budgets, the layer plan and the
SLVT limit, and found no failing case in them.

2 Review of the Reset, Link and Register Rules
==============================================

The reset, link and register rules that the specification added after the
first review changed the architecture, so they were reviewed again in the
same way. The five cases of that review are listed below. DR-15 was left
open there and is closed by the batch number of section 5.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 29 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-15
     - After a clk_fe reset alone, lanes that offer ``ing_first`` one cycle
       apart can meet the end of loss mode on different sides in different
       panels. One panel then takes the next batch while another drops it
       and waits for the one after, so the panels resume on different
       batches and stay misaligned.
     - high
     - A batch number is carried beside ``ing_first`` and every panel
       admits a batch only by that number (section 5, DR-23).
     - ``+test=rst_fe_lanes``, which fails on the RTL without the number
       (run 18).
   * - DR-16
     - The asynchronously asserting catch of the other domain's reset fed
       running logic directly. Its release is asynchronous to that logic and
       can leave some of its flip-flops reset and others not.
     - high
     - The catch passes through an ordinary two-stage synchronizer before
       any live logic uses it.
     - Sign-off clock-domain crossing check and ``+test=rst_min``.
   * - DR-17
     - After a clk_fe reset the top could not tell lost RB-symbols from late
       ones, so it waited for ``avail`` that never came or computed LLRs
       from zero data.
     - high
     - A lost flag runs on the chain beside ``avail``. The top keeps a loss
       mask per RB and forces zero LLRs for those RB-symbols in every pass
       of the batch. A loss that meets the matched filter after the G words
       have left is taken at the RB-symbol's first residual word, before any
       of its LLRs leave.
     - ``+test=rst_fe`` checks zero LLRs in every pass and STATUS bit 0.
   * - DR-18
     - The decoder links had no framing, so a core reset in mid-stream
       displaced both the prior and the LLR streams by an unknown number of
       words from then on.
     - high
     - Both links carry ``first`` and ``tag`` sideband bits. Prior words
       with a tag other than the awaited one are discarded and set STATUS
       bit 1.
     - ``+test=rst_core`` (framing and tags after a core reset in pass 1),
       and ``+test=wrong_tag +case=mfclip`` with priors of a wrong tag,
       batch, pass or RB-symbol ahead of three pass-2 RB-symbols.
   * - DR-19
     - A batch could start between two register writes and run with half of
       a settings change, for example a new MOD with the old N0.
     - medium
     - N0, MOD and ITER take effect together through the COMMIT register at
       the next batch start, and STATUS shows the symbol at which the last
       commit was applied.
     - ``+test=regs`` (COMMIT while pending) and ``+test=workload``, which
       commits the next batch's settings during the running batch.

3 Layout Review
===============

The first layout of the top level changed the plan in two places. Each
change was worked through with the case below.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 29 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-20
     - With the resets on the west edge, the raw core reset reached the
       synchronizer of panel 7 over about 1,450 um of wire, 716 ps later
       than its one-period bound allows (run 09).
     - high
     - The three resets stand at the south center beside the register port,
       so no panel pin is more than about 700 um away.
     - Placed top of run 11, where every reset path meets its bound.
   * - DR-21
     - The top has no clk_fe register, so its ingress budgets counted from
       the die pin's clock edge, while every panel's ingress registers sit
       behind the top's clk_fe trunk of about 800 ps at SS and 590 ps at FF.
       ``ing_ready`` missed its budget by 205 ps, and ``ing_data`` into the
       panels missed hold by 566 ps at FF.
     - high
     - After the tree, the top's clk_fe budgets count from a panel's clk_fe
       pin, which the balanced trunk reaches at the same time in all eight.
       The panel's output budget for ``ing_ready`` (1850 ps from its mean
       arrival) holds the port within 920 ps even from the die pin's edge.
     - Top clock tree stage of run 11, and the top's sign-off.
   * - DR-35
     - The drop analysis feeds each panel M5 supply pin at its middle, and
       the via stack next to that point carries most of the pin's current.
       With the top's VSS strap 1.33 um from those points, the static drop
       read 3.28% on VSS against 2.5% once the panels counted with their own
       power (run 21).
     - high
     - The top's M8 strap pairs come every 3.6 um, a pair centred on the
       panels' middle, so each feed point has a stack of its rail 0.25 um
       away and a second 3.6 um along the pin.
     - The top's sign-off ir check of run 21: 1.63% VDD, 2.00% VSS.
   * - DR-36
     - The decoder's prior inputs reach ``u_prior`` registers through a few
       gates, and their budgets leave a narrow window: flat timing, counted
       from the mean clock arrival of all registers, wanted up to 36 ps more
       hold than the top's own session showed, while the sign-off command's
       setup, counted from its own reference, lost up to 43.5 ps to one RVT
       buffer. A grid change that reroutes the top can open either side
       (run 21).
     - medium
     - The top's hold ECO stage buffers each decoder path under 40 ps of
       hold at the input pin with the most setup, RVT where that pin has
       50 ps, SLVT where it has 30, one buffer at a time.
     - Flat timing (``make flat-timing``) and the sign-off slack check of
       run 21; the top's whole runs of runs 22 and 23, whose slack check
       passed (setup +0.5 ps at SS, hold +4.5 ps at FF), the second
       ending ``SIGNOFF PASS maradi_det: 29 passed``.

4 Review at RTL Freeze
======================

The routed and signed-off layouts of both levels and their run records were
read against the requirements at RTL freeze, without running the flow. The
four cases below reopened the RTL and the outline.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 29 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-22
     - The die was 1,529 x 197 um (7.8:1) where the chip reserves a 7:1
       slot, and the routed panel was at 48.3% utilization against 54%, so
       the block did not fit its place between the front end and the
       decoder.
     - high
     - The panel is sized for 54% routed (53 to 55%) and the die for 7:1
       within 1%, with die-area goals of 27,000 and 280,000 um2.
     - The floorplan check on both routed levels (utilization window and
       aspect), which rejects the former outline as a bad input, and the
       sign-off goals of both levels (runs 17 and 20).
   * - DR-23
     - After a clk_fe reset alone, lanes that offer ``ing_first`` one cycle
       apart let the panels resume on different batches, and every later sum
       mixes two symbols with no error flagged (DR-15, left unbuilt).
     - high
     - Each lane carries its batch number in ``ing_batch``. The top
       broadcasts the expected number, each panel admits, drops or holds a
       batch by it, and the top skips a batch that a lane has passed.
     - ``+test=rst_fe_lanes``: lane skews of 0 to 3 clk_fe cycles with the
       reset in each cycle of the window, then the skip outcome checked bit
       for bit.
   * - DR-24
     - The ingress read side freed a slot one clk_core cycle before the
       register file read it, so the write side could overwrite it once a
       core cycle outlasted the pointer synchronizer. Words were lost from a
       core period of 8.2 ns on, and the design held only by the clock
       ratio.
     - medium
     - A slot is freed only in the cycle that captures its read data.
     - ``+test=clock_ratio`` with pass 1 at core periods of 8.2 ns and
       20.34 ns, checked word for word. It fails at 8.2 ns on the former RTL.
   * - DR-25
     - The top logic synthesizes to 121,500 cells against a planned 17,000
       (ceiling 51,000), and the panel to 45,000 against 24,000, at the
       fewest lanes that meet 600 cycles. The size check could not pass, and
       nothing in the function can be removed.
     - medium
     - The planned sizes are the synthesized ones, with ceilings of twice
       those (90,000 and 243,000 cells).
     - The sign-off size check at both levels.

5 Review of the Batch Number
============================

The batch number changed an interface, so the changed specification was
reviewed in the same way, from the requirements and the specification
alone, by working resets, lane skews, skips and crossings through it cycle
by cycle. The nine cases below were found. The specification and the RTL
were changed for each where the last column does not say otherwise.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 29 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-26
     - A clk_fe reset within about 14 core cycles of the batch start. The
       top starts batch B on ``avail`` that is out of date, panels that see
       the reset before BATCH arrives are not in pass 1 and do not enter loss
       mode, and a lane that restarts on B+1 has its words read by batch B.
       A lane that restarts on B+2 deadlocks the block.
     - high
     - A panel whose own ingress is not ready for the batch when BATCH
       arrives enters loss mode and empties its buffer, as for a reset in
       pass 1.
     - ``+test=rst_fe``: the reset swept from 12 cycles before to 12 after
       the batch start. It fails on the RTL before the fix with a stalled
       block.
   * - DR-27
     - A reset that meets the matched filter after an RB-symbol's G words
       have left seemed to leave it unmarked, since the specification named
       only the G words as the source of the mark.
     - medium
     - None in the RTL: the first-pass residual words carry the lost flag
       and mark the RB-symbol. The specification now states both sources
       and the conservative marking of a neighbouring RB-symbol.
     - ``+test=rst_fe``, whose loss-mode trials reset after pass-1
       RB-symbols 3 and 9.
   * - DR-28
     - The specification did not say that the read side neither claims,
       reads nor frees in loss mode, nor that the read, free and claim
       positions clear together. A free position left ahead of the cleared
       write pointer would hold ``ing_ready`` low for ever.
     - medium
     - None in the RTL, which clears the three positions together while the
       write side is seen in reset and lets no capture land after that. The
       specification now states it.
     - ``+test=rst_fe``: lanes that restart in loss mode on the batch behind
       and on the expected one. The test also passes on the RTL before the
       change of text, as expected.
   * - DR-29
     - The interface said that a held first word is decided again only when
       the expected number reaches its own, which deadlocks a lane two
       batches ahead.
     - medium
     - Text: the word is decided again in every clk_fe cycle against the
       write side's synchronized number, as the RTL does.
     - ``+test=rst_fe_lanes`` (a lane two batches ahead, checked at
       ``ing_ready`` only).
   * - DR-30
     - The flush request led the new expected number by one core cycle
       through separate synchronizers, so a held word of the new number
       could be admitted and then flushed, and the lanes resume a batch
       later than stated.
     - low
     - The flush ends only on an acknowledge from the write side, and the
       number toward clk_fe is held while the flush is raised.
     - Clock-domain crossing check of sign-off. No test reaches the race.
   * - DR-31
     - A stale ahead bit could pair with a returned number cleared by a
       clk_fe reset and show one cycle of false ahead, skipping batch 0.
     - low
     - The core side masks the ahead bit while the write side is seen in
       reset.
     - None: the race lies inside one clk_fe cycle.
   * - DR-32
     - A core reset less than about 30 cycles after a skip or a loss can
       clear the event before it reaches STATUS.
     - low
     - Text: the interface states the outcome.
     - None.
   * - DR-33
     - After a core reset, a front end whose next number lies 32 to 63 ahead
       of the expected 0 has its batches dropped as older until the numbers
       wrap, and nothing flags it.
     - low
     - Text: the front end must number from 0 after the block's core reset,
       and the interface states the outcome otherwise.
     - The model's test of the admission rule.
   * - DR-34
     - The interface said that ``ing_ready`` is low while 256 words are not
       yet read, where after the slot release they are not yet freed.
     - low
     - Text, with the lag.
     - None.

6 Defects of Release 1.0 and Review of Their Repair
===================================================

Two defects of release 1.0 were found on legal input at the ports, after
its sign-off. Their repair changed the prior link's write queue, the LLR
output FIFO and the register crossing, so the repaired RTL and the
changed specification were reviewed in the same way as the plan, by
working the decoder's freedoms, the resets and the crossings through them
cycle by cycle, with short simulations. The cases below were found. The
last column names the testbench run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 29 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-37
     - A decoder that holds ``dec_llr_ready`` low from the first to the
       last accepted word of a prior RB-symbol deadlocked both links at
       16-, 64- and 256-QAM with two or more passes. The x̄ write queue of
       16 entries filled, its entries waited for the extrinsic step's reads
       of RB r - 2, and those waited for LLR credit.
     - high
     - The write queue holds 112 entries, so a requested RB-symbol's words
       are all taken without waiting for the LLR link. The request rule is
       kept, so the passes stay within 600 cycles per RB-symbol.
     - ``+test=llr_hold``, which fails on the release 1.0 RTL after 44 of
       72 prior words of RB 2.
   * - DR-38
     - A register reset whose first clk_reg edge falls in the last
       clk_core cycles before a batch start cleared the commit copy while
       clk_core still saw the request, and the batch ran with the reset
       values, which no COMMIT carried.
     - high
     - The register reset leaves the commit copy, and the core reset the
       applied symbol, which the other domain may still take.
     - ``+test=rst_reg``, whose first trial runs as QPSK on the release
       1.0 RTL.
   * - DR-39
     - With the repair of DR-37 and a credit of 34 words, the decoder of
       DR-37 stops reading LLRs for about 190 cycles an RB-symbol, and the
       later passes took 676 cycles per RB-symbol at 64-QAM and 722 at
       256-QAM.
     - medium
     - The LLR FIFO holds 64 words, a credit of 66.
     - ``+test=llr_hold``, which checks 600 cycles per RB-symbol in both
       passes at 64-QAM. 256-QAM was run by the review only.
   * - DR-40
     - A decoder that holds ``dec_llr_ready`` low from one prior
       RB-symbol until it has sent the next deadlocks, since the next
       request waits for RB r - 3 to be demapped.
     - medium
     - Text: the decoder must not wait for ``dec_prior_ready`` before it
       reads further LLR words. Supporting it would need a third x̄ slot.
     - None: the decoder breaks the interface.
   * - DR-41
     - The write queue never holds more than 96 entries, since the entries
       of RB r - 1 have drained before RB r is requested, so the bound of
       112 stated for it was not its use.
     - low
     - Text: the specification states both. The 16 entries are kept as
       margin.
     - Assertion ``a_wq_room`` in every run.
   * - DR-42
     - The enable of the commit copy looked at the register reset, whose
       assertion is not timed against clk_reg, so a reset at the edge of a
       COMMIT write could set the request and split the copy.
     - low
     - The copy's enable and the applied symbol's no longer look at the
       reset.
     - None: the race lies inside one clk_reg edge.
   * - DR-43
     - A COMMIT applied in the few clk_core cycles in which a register
       reset crosses is acknowledged too briefly for clk_reg to see, so
       neither COMMIT nor STATUS shows whether it took effect.
     - low
     - Text: a host that needs its settings commits them again after a
       register reset.
     - None.
   * - DR-44
     - After a core reset the interface said that batches start with the
       reset values, while a pending COMMIT applies at the first start.
     - low
     - Text.
     - None.
   * - DR-45
     - The decoder's prior inputs reached det_prior's byte buffer through
       the tag compare and the start of an RB-symbol, which gated the
       buffer's enables; with the kit update the top missed setup there
       by 8.2 ps at SS (run 24).
     - medium
     - Every accepted word is written above the filled bytes, which only
       a counted word ever makes readable, so a dropped word is never
       read; only the fill count looks at the tag.
     - Every testbench run, which checks each LLR bit-exact, and the
       drop cases of ``+test=wrong_tag``.
