..
   ===========================================================================
   interface.rst : ports, registers and link rules of Maradi-DET
   ===========================================================================

=================================
Maradi-DET Interface
=================================

1 Top-Level Ports
=================

The ports of ``maradi_det`` are listed below by interface.

===================  =====  ======  ========  ==========================================
Port                 Dir    Width   Clock     Function
===================  =====  ======  ========  ==========================================
clk_core             in     1       none      core clock, 1.1 GHz
clk_fe               in     1       none      front-end clock, 491.52 MHz
clk_reg              in     1       none      register clock, 100 MHz
rst_core_n           in     1       async     core reset, low active
rst_fe_n             in     1       async     front-end side reset, low active
rst_reg_n            in     1       async     register port reset, low active
scan_en              in     1       none      scan shift enable
scan_in              in     35      none      scan chain inputs
scan_out             out    35      none      scan chain outputs
ing_data             in     512     clk_fe    panel p owns bits [64p+63:64p]
ing_valid            in     8       clk_fe    word valid, bit p for panel p
ing_first            in     8       clk_fe    first word of a batch
ing_batch            in     48      clk_fe    batch number of lane p in [6p+5:6p]
ing_ready            out    8       clk_fe    panel p accepts a word
dec_prior_data       in     64      clk_core  eight prior LLRs
dec_prior_valid      in     1       clk_core  prior word valid
dec_prior_first      in     1       clk_core  first word of an RB-symbol
dec_prior_tag        in     12      clk_core  {symbol[5:0], pass[1:0], RB[3:0]}
dec_prior_ready      out    1       clk_core  prior word accepted
dec_llr_data         out    64      clk_core  eight LLRs
dec_llr_valid        out    1       clk_core  LLR word valid
dec_llr_first        out    1       clk_core  first word of an RB-symbol
dec_llr_tag          out    12      clk_core  {symbol[5:0], pass[1:0], RB[3:0]}
dec_llr_ready        in     1       clk_core  LLR word accepted
reg_req              in     1       clk_reg   request, held until reg_ack
reg_we               in     1       clk_reg   write when high
reg_addr             in     16      clk_reg   byte address
reg_wdata            in     32      clk_reg   write data
reg_ack              out    1       clk_reg   acknowledge
reg_rdata            out    32      clk_reg   read data, valid with reg_ack
===================  =====  ======  ========  ==========================================

A transfer on a valid/ready link takes place in a cycle in which both are
high. ``dec_*_first`` and ``dec_*_tag`` are sideband bits of the data word
and follow its rules. The tag is valid with ``first``. ``ing_first``,
``ing_batch`` and the ``first`` and ``tag`` bits of the decoder links are
read only in a transfer.

2 Panel Ports
=============

The ports of ``det_panel`` are listed below. West faces the top logic.

===================  =====  ======  ====================================
Port                 Dir    Width   Function
===================  =====  ======  ====================================
clk_core             in     1       core clock
clk_fe               in     1       front-end clock
rst_core_n           in     1       raw core reset
rst_fe_n             in     1       raw front-end reset
ing_data             in     64      ingress word
ing_valid            in     1       ingress word valid
ing_first            in     1       first word of a batch
ing_batch            in     6       batch number, read with ing_first
ing_ready            out    1       ingress word accepted
bc_in_valid          in     1       command valid
bc_in_rst            in     1       core reset release, high in reset
bc_in_cmd            in     4       command code
bc_in_data           in     32      command data
bc_out_valid         out    1       bc_in_valid, registered
bc_out_rst           out    1       bc_in_rst, registered
bc_out_cmd           out    4       bc_in_cmd, registered
bc_out_data          out    32      bc_in_data, registered
chn_in_valid         in     1       chain word valid from outside
chn_in_avail         in     1       outer panels hold the next RB-symbol
chn_in_lost          in     1       an outer panel lost ingress data
chn_in_ahead         in     1       an outer panel holds a newer batch
chn_in_data          in     48      chain word from outside
chn_in_kind          in     1       kind of chn_in_data, 1 for residual
chn_out_valid        out    1       chain word valid toward the top
chn_out_avail        out    1       chn_in_avail AND own avail
chn_out_lost         out    1       chn_in_lost OR own loss flag
chn_out_ahead        out    1       chn_in_ahead OR own ahead flag
chn_out_data         out    48      sum toward the top
chn_out_kind         out    1       kind of chn_out_data, 1 for residual
scan_en              in     1       scan shift enable
scan_in              in     4       chains 0 to 2 on clk_core, 3 on clk_fe
scan_out             out    4       chain outputs
===================  =====  ======  ====================================

3 Registers
===========

The register port uses a four-phase handshake on clk_reg. The host raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, the
block answers with ``reg_ack`` (and ``reg_rdata`` for a read), the host drops
``reg_req`` and the block then drops ``reg_ack``. Addresses are byte
addresses of 32-bit registers. An unmapped address reads as zero, ignores a
write and is acknowledged. Only the offsets in the table are mapped, so an
address that is not a multiple of 4 is unmapped.

=======  ==========  ====  ===========  ==============================================
Offset   Name        Acc   Reset        Function
=======  ==========  ====  ===========  ==============================================
0x0000   ID          RO    0x4D445431   block identifier
0x0004   N0          RW    0x00000400   [23:0] noise variance in chain units,
                                        unsigned
0x0008   MOD         RW    0x00000000   [1:0] modulation: QPSK, 16, 64, 256-QAM
0x000C   ITER        RW    0x00000001   [2:0] passes per batch, 1 to 4
0x0010   COMMIT      RW    0x00000000   [0] write 1 to apply N0, MOD and ITER at the
                                        next batch start, reads 1 while pending.
                                        A write of 0 has no effect.
0x0014   STATUS      RW1C  0x00000000   [0] ingress loss, [1] prior discarded,
                                        [2] illegal write, [3] batch skipped,
                                        [15:8] symbol of the last applied commit.
                                        A 1 written to a bit of [3:0] clears it,
                                        and [15:8] is read-only.
0x0018   CONTROL     RW    0x00000000   [0] enable batches
=======  ==========  ====  ===========  ==============================================

N0, MOD and ITER are staged on clk_reg and take effect together at the first
batch start after a COMMIT. Bits outside a register's fields are ignored on
write and read as 0, and ITER is judged on bits [2:0]. A write of 0 or of 5
to 7 to ITER is ignored and sets STATUS bit 2. A COMMIT written while one is
pending is ignored and sets STATUS bit 2. A skipped batch (section 6.2) sets
STATUS bits 0 and 3.

4 Ingress Link
==============

4.1 Transfers
-------------

Each panel has its own ingress lane on clk_fe. A word transfers on a rising
edge of clk_fe at which ``ing_valid`` and ``ing_ready`` of that lane are both
high. The words of a batch and their fields are those of the specification
(Maradi-DET Iterative MMSE Detector, section 3, Ingress Framing). A batch is
2,560 words on each lane, and ``ing_first`` is high with its first word only.
Every lane carries the same batches in the same order, one batch for each
OFDM symbol.

The front end numbers its batches modulo 64 on ``ing_batch``, which is a
sideband of the ingress word and is read only in the transfer that has
``ing_first`` high. Consecutive batches carry consecutive numbers, and the
first batch that the front end sends after a core reset of the block is
number 0, just as the decoder tags count symbols from 0 then. The symbol
field of the decoder tags of a batch is its number. The front end must
therefore restart its numbering at every core reset. One whose next number
is then 32 to 63 ahead of E = 0 has its batches dropped as older until its
numbers wrap round to 0, and no STATUS bit shows this (section 6.2).

The lanes are independent. A lane can run ahead of the others by as much as
its buffer holds, because the top starts an RB-symbol only when every panel
has its words. ``ing_ready`` is low while the panel's buffer holds 256 words
that the core side has not yet freed, while either side of that buffer is in
reset or is recovering from one (section 6), in the cycle after every word
with ``ing_first`` high, and while a first word of a newer batch waits on the
port (section 4.3). A pair of words is freed two clk_core cycles after it is
read, and the freed space reaches the write side through a two-stage
synchronizer on clk_fe, so ``ing_ready`` rises a few clk_fe cycles after the
read.

4.2 Burst rate
--------------

The front end must hold a whole batch and send it in a burst, keeping
``ing_valid`` high on every lane whenever ``ing_ready`` is high, from the
first word of the batch to the last. Pass 1 takes 160 words on each lane for
every RB-symbol, and at 600 core cycles an RB-symbol these arrive within
268 clk_fe cycles, or 0.60 words per clk_fe cycle. A lane that offers fewer
than 0.60 words per cycle while ``ing_ready`` is high slows pass 1 by the
difference. At the carrier's average rate (2,560 words in 35.714 us, or
0.146 words per clk_fe cycle) pass 1 would take about 2,455 core cycles for
each RB-symbol.

4.3 Batch start
---------------

The block keeps the expected number E, the number of the next batch to
start. E is 0 after a core reset and increments by one, modulo 64, at every
batch start and at every skip (section 6.2). A batch starts while CONTROL
bit 0 is set, once the previous batch has finished and every panel holds
the first RB-symbol of the batch. The top passes E to every panel, and each
panel decides on every word with ``ing_first`` high by comparing its number
N with E, as listed below.

===============  ==================================================================
(N - E) mod 64   Decision
===============  ==================================================================
0                accepted: the words of the batch are written into the buffer
32 to 63         older, (E - N) mod 64 being 1 to 32: the word and the rest of its
                 batch are dropped
1 to 31          newer: the word waits on the port with ``ing_ready`` low, and the
                 panel reports ``ahead`` on the chain while it waits
===============  ==================================================================

A waiting first word is decided again in every clk_fe cycle against the E
that the panel has received, so it is accepted in the cycle after E reaches
N. E moves by one at a time, so a waiting word never turns older. The other
words of a batch follow the decision taken on its first word.
After every reset that empties a buffer, the panel drops words until it has
accepted a first word. Dropped words are accepted on the port, so
``ing_ready`` stays high while they arrive. The rule holds also while the
panel is in loss mode (section 6.2).

In normal operation ``ahead`` never rises. A lane cannot offer the first
word of batch E + 1 before batch E has started, because its buffer holds
256 words and a batch has 2,560.

5 Decoder Links
===============

5.1 Framing
-----------

Both decoder links carry 64-bit words of eight LLRs on clk_core, in the
order of the specification (Maradi-DET Iterative MMSE Detector, section 4.6,
LLR Order). An RB-symbol has 12 x Qm words, where Qm is 2, 4, 6 or 8 for the
modulation of the batch. Its first word has ``first`` high and carries the
tag of the RB-symbol, and ``first`` is low on the other words. The tag is
read only with ``first``. Its fields are listed below.

========  ======  ===========================================================
Bits      Field   Meaning
========  ======  ===========================================================
[11:6]    symbol  batch number modulo 64, counted from 0 after a core reset
[5:4]     pass    pass index, 0 for the first pass
[3:0]     RB      RB-symbol index within the batch, 0 to 15
========  ======  ===========================================================

A valid word stays on the link with its sideband bits unchanged until it is
accepted, on both links.

5.2 LLR link
------------

The block sends the LLRs of every pass, RB 0 to RB 15 in order, and passes in
order. The LLRs of pass k carry pass index k. The LLRs of an RB-symbol whose
ingress data was lost are zero in every pass of the batch, and their words
are sent as usual. ``dec_llr_ready`` may be low in any cycle and for any
time. The block then holds its word and starts no further RESID once the LLR
words of the RESIDs already issued would fill its output FIFO, so no LLR is
lost and the pass takes longer.

5.3 Prior link
--------------

For each pass after the first, the decoder returns one prior RB-symbol for
every RB-symbol of the previous pass. The priors formed from the LLRs tagged
(s, k, r) carry the tag (s, k + 1, r), and are in the same word order and
count. The block awaits them in order RB 0 to RB 15, one RB-symbol at a time.
It asks for the priors of RB-symbol r, and ``dec_prior_ready`` rises for it,
once the priors of the RB-symbol before it have been converted and
RB-symbol r - 3, counted across passes, has been demapped. It holds
``dec_prior_ready`` low while it awaits no RB-symbol. The pass waits for each
RB-symbol of priors, so the decoder should have each one ready to send by
the time ``dec_prior_ready`` rises for it.

Once ``dec_prior_ready`` has risen for an RB-symbol, the block takes all of
its words without waiting for the LLR link, so the decoder may hold
``dec_llr_ready`` low while it sends them, and the pass still takes at most
600 cycles per RB-symbol. Within the RB-symbol ``dec_prior_ready`` can fall
for one cycle or more at a time while the conversion of the words catches up
with the link. The decoder must not wait for ``dec_prior_ready`` to rise
before it reads further LLR words, because the request for RB-symbol r
waits for RB-symbol r - 3 to be demapped, which needs space for its LLRs.

While ``dec_prior_ready`` is high and the block is not inside an RB-symbol,
it accepts a word and drops it unless the word has ``first`` high and the
awaited tag. Every dropped word sets STATUS bit 1. The block then goes on
awaiting the same tag, so a decoder that has skipped an RB-symbol stalls the
batch until the awaited one arrives.

5.4 Decoder turnaround
----------------------

At most 4,000 clk_core cycles may pass from the last LLR word of a pass to
the first prior word of the next pass, counted from the cycle in which the
LLR word is accepted to the cycle in which the prior word is first offered.
The real-time budget (Maradi-DET Iterative MMSE Detector, section 2.4) holds
only with this figure. A slower decoder delays the batch by the difference,
and the block still computes every value correctly.

6 Resets
========

6.1 Reset of one domain
-----------------------

Each of the three resets is asserted asynchronously and released inside the
block through reset synchronizers, so it can be applied in any state and with
its clock stopped. The clocks must run for the minimum length of section 6.3
before the release. No port accepts a transfer while the logic behind it is
in reset, which begins at the first rising edge of that logic's clock after
the assertion. ``ing_ready``, ``dec_prior_ready``, ``dec_llr_valid`` and
``reg_ack`` are then low.

The effect of each reset alone is listed below.

===========  ===================================  =================================
Reset        Clears                               Keeps running
===========  ===================================  =================================
rst_core_n   the whole core domain, with the      the register port, whose staged
             batch in process, every ingress      registers, CONTROL and STATUS
             buffer, the chain and the LLR FIFO,  keep their values
             and the applied N0, MOD and ITER,
             which return to their reset values
rst_fe_n     the write side of every ingress      the core schedule, in which a
             buffer and its contents              batch in pass 1 goes into loss
                                                  mode (section 6.2) and later
                                                  passes are not affected
rst_reg_n    staged N0, MOD and ITER, CONTROL,    the core domain, where a running
             STATUS and a pending COMMIT          batch finishes with its applied
                                                  settings and no new batch
                                                  starts once CONTROL bit 0 has
                                                  reached it as 0
===========  ===================================  =================================

After a core reset the block counts batches from 0 again, and the applied
settings are the reset values until a COMMIT is applied. A COMMIT that was
pending when the core reset came is applied at the first batch start after
it. If CONTROL bit 0 is still set, batches start again at once with the
reset values of the settings, or with those of a pending COMMIT. A host that
needs other values therefore
clears CONTROL bit 0 during the reset and sets it again after its COMMIT.
The decoder must discard what it holds of the batch in process,
including priors that it has not yet sent. The block will not finish that
batch, and since it numbers batches from 0 again it could take a stale prior
for one of a new batch. The first word that the block sends after the reset
has ``dec_llr_first`` high. A core reset does not clear the symbol number
of an applied COMMIT, so a COMMIT acknowledge that is in flight to the
register port during the reset still records in STATUS bits [15:8] the
batch at which the COMMIT was applied.

After a register reset, a read returns the reset values of section 3. An
event of the core domain that was in flight to STATUS during the reset is
recorded once the reset has ended. A register reset takes a few clk_core
cycles to reach the core domain, through two synchronizer stages, and a
batch that starts in that time takes the pending COMMIT with the values
staged when it was written. Neither COMMIT nor STATUS shows whether a COMMIT
that was pending when the register reset came has been applied, so a host
that needs its settings stages them and writes COMMIT again after the
reset.

6.2 Loss of ingress data
------------------------

A clk_fe reset alone during pass 1 of a batch empties the ingress buffers
under RB-symbols that the top has started or is about to start. The block
then completes the batch as follows.

* Each panel completes every command already in flight, with zero data in
  place of the lost words, so the sums on the chain stay aligned.
* From the reset to the end of pass 1, each panel is in loss mode. It reports
  ``avail`` and ``lost`` on the chain, so the top starts the remaining
  RB-symbols without waiting and knows that they have no data.
* The top marks every RB-symbol of the batch that a panel could not read in
  full. The LLRs of the marked RB-symbols are zero in every pass of the
  batch, and every other RB-symbol of the batch is computed exactly.
* STATUS bit 0 is set if any RB-symbol is marked.

The top starts a batch on the ``avail`` that the panels reported some
15 clk_core cycles earlier. A clk_fe reset that a panel sees in that time,
before BATCH reaches it, leaves the panel without the first RB-symbol of the
batch. The panel then takes the batch exactly as if the reset had come in
its pass 1: it is in loss mode for the whole of pass 1, empties its buffer
of the words that the restarted lane wrote before the new E reached it, and
admits the lane's next batch by its number. Every RB-symbol of that batch is
then lost and STATUS bit 0 is set (third row of the table below).

Loss mode ends at the end of pass 1. A clk_fe reset outside pass 1 loses no
data of the running batch, because later passes read only the panel's own
SRAMs. Words of the next batch that were already in a buffer are lost in
every case, so after its reset the front end starts again with the first
word of a batch, and the panels admit it by its number (section 4.3).

A batch that can no longer be complete in every panel is skipped. When the
top is between batches, with CONTROL bit 0 set, and ``ahead`` arrives on the
chain, some panel holds the first word of a batch after E. The top then
increments E and passes it to the panels, every panel drops what it holds
of the skipped batch (its buffer is emptied as by a reset of the buffer,
without loss mode), and STATUS bits 0 and 3 are set. No LLRs are sent for a
skipped batch, so the decoder sees the symbol number of its tags jump. A
lane that is several batches ahead causes one skip for each batch.

The outcome of each way in which the lanes can restart is listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Restart
     - Batch on which every panel resumes
     - STATUS
   * - clk_fe reset alone outside pass 1, every lane restarts on batch E
     - E
     - no bit set
   * - clk_fe reset alone during pass 1 of batch E - 1, lanes restart on
       E - 1 or on E, their first words 0 to 3 clk_fe cycles apart, before
       or after loss mode ends
     - E. The words of E - 1 are dropped as older, and every panel accepts
       batch E, in loss mode or not.
     - bit 0, for the lost RB-symbols of E - 1
   * - clk_fe reset alone seen by a panel after the top has decided to start
       batch E - 1 and before BATCH reaches the panel, lanes restart on
       E - 1 or on E
     - E. Every panel runs pass 1 of E - 1 in loss mode and drops the
       words of E - 1.
     - bit 0, for all the RB-symbols of E - 1
   * - Lanes restart on different batches, some on E and some on E + 1
     - E + 1. The panels with E + 1 hold it and report ``ahead``, and the
       top skips E.
     - bits 0 and 3
   * - A lane restarts k batches ahead of E, k from 2 to 31
     - E + k, after one skip for each batch
     - bits 0 and 3
   * - After a core reset, the front end's next number is 32 to 63 (ahead
       of E = 0 by that much)
     - 0. Every batch up to number 63 is dropped as older, and no batch
       starts until the front end's numbers wrap round to 0.
     - no bit set

6.3 Minimum lengths
-------------------

Each reset must be held low for at least the length listed below, with the
clocks running for that time. A reset asserted while a clock is stopped
counts from the first edge of that clock. The lengths follow from the
synchronizers that each reset passes (Maradi-DET Iterative MMSE Detector,
section 6.5).

===========  ===================================
Reset        Minimum length
===========  ===================================
rst_core_n   2 cycles of clk_fe (4.07 ns)
rst_fe_n     2 cycles of clk_fe (4.07 ns)
rst_reg_n    2 cycles of clk_reg (20.0 ns)
===========  ===================================

The ports work from the first cycle after a reset of the minimum length
ends. A register request is answered as usual, and ``dec_llr_valid`` and
``dec_prior_ready`` stay low until a batch needs them. ``ing_ready`` stays
low while the ingress buffer recovers, and in the panel's unit simulation it
rose 14 clk_fe cycles after a clk_fe reset ended and 17 clk_fe cycles after
the panel left a core reset.

7 Ordering
==========

The cases in which two requests can meet on one register, link or state, and
their outcomes, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Write to N0, MOD or ITER during a batch
     - The staged value changes at once and is read back. The running batch
       keeps its applied settings.
   * - COMMIT during a batch
     - The settings are applied at the next batch start. COMMIT reads 1 until
       then, and STATUS bits [15:8] then hold the number of that batch.
   * - Write to N0, MOD or ITER while a COMMIT is pending
     - The staged value changes. The pending COMMIT applies the values that
       were staged when it was written, and the new value needs a further
       COMMIT.
   * - COMMIT while a COMMIT is pending
     - Ignored, and STATUS bit 2 is set (section 3).
   * - COMMIT in the last cycles before a batch start
     - The order is free. A COMMIT is applied at a batch start only once its
       request has crossed to clk_core, so it is applied there or at the
       following batch start. STATUS bits [15:8] show which.
   * - STATUS bit written with 1 in the cycle in which its event arrives
     - The event wins and the bit stays 1.
   * - CONTROL bit 0 cleared during a batch
     - The running batch finishes all its passes, and no further batch
       starts.
   * - COMMIT while CONTROL bit 0 is 0
     - The COMMIT stays pending, and is applied at the first batch start
       after CONTROL bit 0 is set.
   * - Register access during a register reset
     - Not acknowledged. A request still high when the reset ends is served
       as a new access once the port leaves reset.
   * - Register access during a core or clk_fe reset
     - Served as usual. A COMMIT written then stays pending until a batch
       starts after the core reset.
   * - Ingress word during a reset of either side of its buffer
     - Not accepted, since ``ing_ready`` is low.
   * - First word of the next batch while the running batch is still in
       its passes
     - Accepted, since E already counts the running batch as started. The
       panel writes it behind the words of the running batch.
   * - First word of a newer batch while the top is inside a batch
     - The word waits on the port with ``ing_ready`` low. It is decided
       again in every clk_fe cycle, but E moves only at a batch start or a
       skip, and the top skips only between batches.
   * - ``ahead`` while CONTROL bit 0 is 0
     - No skip. The word waits until CONTROL bit 0 is set and the top then
       skips.
   * - ``ahead`` and every panel's ``avail`` at the same time
     - The skip goes first. A panel that reports ``ahead`` cannot hold the
       first RB-symbol of batch E.
   * - Ingress word while a skip empties the buffer
     - Not accepted while ``ing_ready`` is low. A first word that waits on
       the port stays there and is decided against the new E once the buffer
       is empty.
   * - Reset of either side while a first word waits on the port
     - The word is dropped with the buffer, and the lane restarts as in
       section 6.
   * - Prior or LLR word during a core reset
     - Not accepted and not offered. LLR words still inside the block are
       not sent, and a prior RB-symbol partly received is dropped. Both
       links restart on an RB-symbol boundary (section 6.1).
   * - Prior word with a tag other than the awaited one
     - Dropped, STATUS bit 1 set (section 5.3).
   * - Core reset less than about 30 clk_core cycles after a skip or after
       the lost RB-symbol of a loss reaches the top
     - The reset can clear the event before it has crossed to clk_reg, and
       STATUS then shows no bit for it. The batches resume as after any core
       reset (section 6.1).
   * - Two resets together, or one during the other
     - The order of assertion and of release is free. Each domain leaves
       reset after its own release, and each ingress buffer accepts words
       only when both of its sides are out of reset. The outcome is that of
       the two resets alone, except that a clk_fe reset during a core reset
       causes no loss, since no batch is running.
