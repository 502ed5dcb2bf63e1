..
   ===========================================================================
   specification.rst : Maradi-DET block specification
   ===========================================================================

=======================================
Maradi-DET Iterative MMSE Detector
=======================================

1 Design
========

Maradi-DET is the soft-interference-cancellation MMSE detector of the
massive-MIMO uplink chip. One block serves 16 resource blocks (RB) of a
100 MHz carrier at 30 kHz spacing, for 128 antennas and 8 layers. It runs on
clk_core at 1.1 GHz, takes antenna data from the front end on clk_fe and is
configured over a register port on clk_reg.

The block has two levels. Eight identical panel partitions (``det_panel``,
instances ``u_panel_0`` to ``u_panel_7``) each serve 16 antennas. The top
level (``maradi_det``) holds the shared detection logic between panels 3
and 4.

2 Operation
===========

2.1 Batches and passes
----------------------

A batch is the 16 RB-symbols of one OFDM symbol, each of 12 subcarriers.
A batch is detected in 1 to 4 passes, as the ITER register sets.

Pass 1 reads the channel estimates H and the antenna samples y from the
ingress buffers. Each panel p forms its Gram matrix G_p = H_p^H H_p and its
matched-filter outputs y_p = H_p^H y, stores both for the batch and sends
them to the top. The priors of pass 1 are x̄ = 0 and E = 1.

Passes 2 to 4 use decoder priors. The top converts the decoder's LLRs to
prior means x̄ and variances E, and broadcasts x̄ one subcarrier at a time.
Each panel returns its residual r_p = y_p - G_p x̄ from the stored G_p
and y_p.

In every pass the sum chain returns G = Σ G_p (36 unique entries) and the
residual r = Σ r_p (96 entries per RB-symbol). The top forms
A = G + N0 diag(1/E), factors A = L D L^H once per RB-symbol, solves
z = A^-1 r for each subcarrier, forms the posterior mean x̂ = x̄ + z and
the diagonal of A^-1, converts both to each stream's extrinsic mean and
variance, and demaps them to LLRs with the max-log rule.

2.2 Command protocol
--------------------

The top drives the panels with commands on the broadcast chain. Each panel
executes its commands in arrival order, except that a first-pass GRAM waits
for the MAC lanes beside the command queue, so the first-pass RESIDs behind
it go ahead. The residual words of such a RESID may then leave before the G
words of the earlier GRAM, and a chain word carries a kind bit to tell the
two apart. G words keep the order of their GRAMs and residual words the
order of their RESIDs. Every panel sees the same command sequence at the
same relative time and follows the same rules, so every panel emits word n
of a command, and interleaves the two kinds, the same number of cycles after
the command reaches it. The chain sums stay aligned because of this.

A panel holds x̄ of two subcarriers, so the XBARs behind a later-pass RESID
or GRAM are taken while that command still runs. A later-pass RESID that
needs no new G18 entries starts on the lanes 17 cycles after a later-pass
GRAM has left the queue, which puts its first residual word after the last
G word.

The commands are listed below.

======  =========  ==========================================  =============
Code    Name       bc_data                                     Chain words
======  =========  ==========================================  =============
1       BATCH      [5:0] symbol number, [7:6] passes - 1,      none
                   [13:8] next expected number E
2       GRAM       [3:0] RB r, [4] first pass                  36
3       XBAR       [15:0] x̄ I, [31:16] x̄ Q                      none
4       RESID      [3:0] RB r, [7:4] subcarrier s, [8] first    8
                   pass
5       SKIP       [5:0] skipped batch, [13:8] next expected   none
                   number E
======  =========  ==========================================  =============

BATCH and SKIP both load the panel's expected batch number E from
bc_data[13:8], and SKIP also empties the panel's ingress buffer
(section 5.1). A BATCH that reaches a panel whose buffer does not hold the
batch's first RB-symbol empties the buffer in the same way and puts the
panel in loss mode for pass 1 (section 6.4). The top issues BATCH once every
panel reports ``avail``, so the first RB-symbol of the batch is in every
buffer before E moves past it. It issues SKIP only between batches, while
CONTROL bit 0 is set and ``ahead`` arrives on the chain, and then waits 32
cycles before it reads ``avail`` or ``ahead`` again, so that both answer the
new E.

GRAM in the first pass consumes the 160 ingress words of the next
RB-symbol, accumulates G_p as H arrives, stores G_p in the Gram SRAM, emits
the 36 G words and then runs the matched filter into the MF SRAMs. In later
passes GRAM reads G_p from the Gram SRAM and emits it.

Eight XBAR commands precede each RESID and carry x̄ for streams 0 to 7 of
that subcarrier. RESID in the first pass emits the stored y_p words of
subcarrier s once the matched filter of RB r is complete, also while a later
GRAM uses the lanes. In later passes it computes r_p = y_p - G_p x̄ with the
MAC lanes and emits the 8 results.

The top issues the commands of one pass in this order, one RB-symbol ahead on
GRAM, so that the factorization of RB r+1 overlaps the solve of RB r::

   BATCH (first pass only)
   GRAM 0, GRAM 1,
   XBAR x 8, RESID 0 0, ... XBAR x 8, RESID 0 11,
   GRAM 2,
   XBAR x 8, RESID 1 0, ...
   ...
   XBAR x 8, RESID 15 11

In later passes a GRAM that waits for its priors lets the RESIDs of the
RB-symbol before it go ahead, so RESID r+1 s can precede GRAM r+2 there. A
GRAM can also fall between the XBARs of a subcarrier and its RESID there,
while that RESID waits for LLR space.

The top keeps the factors of at most two RB-symbols and starts a command only
with credit for it. The G words of a GRAM wait at the top until the
factorization has a free factor store, in a buffer that holds the 36 words
of one GRAM.

* GRAM in the first pass needs ``avail`` from the chain, and is not issued
  within 16 cycles of the previous first-pass GRAM, since ``avail`` takes a
  round trip to reflect the words that the previous GRAM claimed.
* GRAM needs the previous GRAM to have started its factorization, so that
  the buffer is free.
* RESID of RB r needs the factors of RB r, x̄ of RB r in later passes, one
  of the three subcarrier buffers in det_solve, and space for that
  subcarrier's LLR words in the output FIFO. The sum chain has no
  back-pressure, so this credit is what keeps LLRs from being lost while
  ``dec_llr_ready`` is low.

A group of eight XBARs and a RESID takes its credit when its first XBAR is
issued. In later passes a group that finds a free subcarrier buffer but too
little LLR space issues its XBARs anyway and takes the credit with its RESID.
LLR space is held for less time that way, which matters at 256-QAM, where the
output FIFO covers the fewest subcarriers.

The priors of RB r are requested, one request at a time, once the priors
of the RB-symbol before it have been converted and RB r - 3, counted across
passes, has been demapped. The x̄ store holds two RB-symbols (RB mod 2), so
RB r and RB r - 2 share a slot. det_prior converts each prior entry of RB r
into a write queue, and entry n is written into the slot only after det_extr
has read entry n of RB r - 2. The queue holds 112 entries, room for the
last 16 entries of RB r - 1 beside all 96 entries of RB r, so once the
request for RB r is out the block takes all of its prior words without
waiting for the LLR link. In practice at most 96 are in use, since the
entries of RB r - 1 wait only for the reads of RB r - 3, which are over
before RB r is requested. The conversion takes one entry every two cycles, and
``dec_prior_ready`` falls within the RB-symbol while it catches up with the
link. E_k and ``prior_done`` of RB r wait until at most 16 entries of RB r
remain in the queue, so that the factorization that reads E_k of RB r - 2
from the same slot has ended. The GRAM of RB r can then go out while the
last x̄ entries of RB r still wait.

2.3 Sum chain
-------------

A chain word carries one complex value, real part in bits [23:0] and
imaginary part in bits [47:24], both two's complement, and a kind bit, 0 for
a G word and 1 for a residual word. Each panel pushes its own words into a
FIFO of 8 entries, at most one a cycle. Whenever ``chn_in_valid`` is high it
pops one word, adds it to ``chn_in_data`` with saturation to 24 bits per part
and registers the sum on ``chn_out_data`` with ``chn_out_valid`` and the
word's own kind on ``chn_out_kind``. The outermost panels have
``chn_in_valid`` and ``chn_in_avail`` tied high and ``chn_in_data``,
``chn_in_kind``, ``chn_in_lost`` and ``chn_in_ahead`` tied low, so they pop
each word as soon as it is in their FIFO. An inner panel that sees ``chn_in_valid`` with an empty
FIFO, or with a ``chn_in_kind`` that differs from the kind of its own word,
is in error. The top routes each summed word by its kind, and the west and
east kinds must agree.

``chn_out_avail`` is ``chn_in_avail`` AND the panel's own avail,
``chn_out_lost`` is ``chn_in_lost`` OR its own lost flag, and
``chn_out_ahead`` is ``chn_in_ahead`` OR its own ahead flag, all registered.
A panel's own avail is high when its ingress holds 160 words beyond those
claimed by first-pass GRAM commands already received, or when the panel is
in loss mode (section 6.4). Its own ahead flag is high while a first word of
a batch newer than E waits on its ingress port and the buffer is not masked
(section 5.1).

The GRAM words of a command are sent in the order of the lower triangle by
columns: (0,0), (1,0), ..., (7,0), (1,1), (2,1), ..., (7,7). Diagonal entries
have a zero imaginary part. RESID words are sent for streams k = 0 to 7. A
first-pass G word leaves on a fixed cycle of its GRAM's lane schedule, and a
first-pass residual word that falls on the same cycle is pushed one cycle
later.

2.4 Real-time budget
--------------------

A symbol lasts 35.714 us, or 39,285 cycles of clk_core. A batch of P passes
takes P x 16 x 600 cycles at most, plus the fill and drain of each pass, plus
P - 1 decoder turnarounds. Real-time operation at full load uses at most
3 passes.

3 Ingress Framing
=================

Each panel receives 64-bit words on clk_fe. A word holds two complex values:
value 0 in bits [15:0] (I) and [31:16] (Q), value 1 in bits [47:32] (I) and
[63:48] (Q), all two's complement. A batch is 16 RB-symbols of 160 words. The
first word of a batch is marked by ``ing_first`` and carries the batch
number, modulo 64, on ``ing_batch``.

Within an RB-symbol, words 0 to 63 carry H_p, antenna by antenna. Word w
holds h[a][l] and h[a][l+1] with antenna a = w >> 2 and layer
l = 2 (w mod 4). Words 64 to 159 carry y. Sample word w (counted from 0)
holds y[s][a] and y[s][a+1] with subcarrier s = w >> 3 and antenna
a = 2 (w mod 8).

The ingress buffer holds 256 words in two 128x64 register files. Words
interleave over the two files by address bit 0, so the core side reads two
words per cycle.

4 Arithmetic
============

All arithmetic is on two's complement integers. ``x >> n`` is an arithmetic
right shift (rounding toward minus infinity). ``sat_N(x)`` clamps x to the
signed range of N bits, ``usat_N(x)`` to 0 .. 2^N - 1. Complex operations are
done on the real and imaginary parts, and every shift and saturation applies
to each part. conj(a) b has the real part ar br + ai bi and the imaginary
part ar bi - ai br. Sums are formed exactly and shifted once at the end.

4.1 Panel
---------

The panel's values and their formats are listed below. The chain unit is
2^9 times the unit of an exact product of two 16-bit samples.

==========  ================================================================  =======
Value       Definition                                                        Width
==========  ================================================================  =======
g_ij        Σ_a conj(h[a][i]) h[a][j], for i >= j                             exact
G32_ij      sat_32(g_ij >> 3), stored in the Gram SRAM                        32
G24_ij      sat_24(G32_ij >> 6), sent on the chain                            24
G18_ij      sat_18(G32_ij >> 10), used for the residual                       18
m_sk        Σ_a conj(h[a][k]) y[s][a]                                         exact
Y20_sk      sat_20(m_sk >> 9), stored in the MF SRAMs                         20
ρ_sk        first pass: Y20_sk; later passes:                                 24
            sat_24(Y20_sk - ((Σ_j Ĝ_kj x̄_sj) >> 10))
==========  ================================================================  =======

Ĝ_kj is G18_kj for k >= j and conj(G18_jk) for k < j. The products Ĝ_kj x̄_sj
are ordinary complex products. x̄ is 16 bits with 14 fractional bits.

The imaginary part of g_jj is zero, and so are those of the diagonal G24 and
Ĝ entries. In the first pass ρ_sk is Y20_sk sign-extended to 24 bits. GRAM
sends the same G24 words in every pass, since they are formed again from the
stored G32.

4.2 Panel storage
-----------------

The Gram SRAM holds 16 words per RB-symbol r, at addresses 16 r to
16 r + 15. A word holds four 32-bit fields, field f in bits [32f+31:32f].
Words 0 and 1 hold the real diagonal G32_jj in word j >> 2, field j mod 4.
Words 2 to 15 hold the 28 entries below the diagonal, in column order
(o = 0 for (1,0), up to o = 27 for (7,6)): entry o is in word 2 + (o >> 1),
with its real part in field 2 (o mod 2) and its imaginary part in field
2 (o mod 2) + 1.

The two MF SRAMs hold 8 RB-symbols each: RB r is in SRAM r >> 3 at addresses
32 (r mod 8) to 32 (r mod 8) + 31. Entry n = 8 s + k is in word n / 3, slot
n mod 3. Slot t holds I in bits [40t+19:40t] and Q in bits [40t+39:40t+20].
Bits [127:120] are zero.

4.3 Top
-------

Let c_p be word n of panel p. The west word n leaves panel 3 as
sat_24(sat_24(sat_24(c_0 + c_1) + c_2) + c_3), and the east word n leaves
panel 4 as sat_24(sat_24(sat_24(c_7 + c_6) + c_5) + c_4). The top adds the
west and east words with sat_24, which gives G and ρ below. Because every add
saturates, the result depends on this order. A_kk and D_j are real, and the
imaginary part of a summed diagonal G word is not used. The top's values are
listed below. recip(v) is defined in section 4.4 and returns (q, p), with
1/v close to q 2^-(24+p).

==========  ================================================================  =======
Value       Definition                                                        Width
==========  ================================================================  =======
E_k         per RB-symbol prior variance of stream k, 16 fraction             18
            bits (section 4.5)
A_kk        sat_24(G_kk + ((N0 q_E) >> (8 + p_E))), (q_E, p_E) =              24
            recip(E_k)
A_ij        G_ij for i > j                                                    24
D_j         max(1, sat_24(A_jj - ((Σ_k<j (Lr_jk Wr_jk + Li_jk Wi_jk))         24
            >> 14)))
V_ij        sat_24(A_ij - ((Σ_k<j L_ik conj(W_jk)) >> 14)), i > j             24
W_ij        V_ij                                                              24
L_ij        sat_18((V_ij q_Dj) >> (10 + p_Dj)), 14 fraction bits              18
u_i         sat_24(ρ_i - ((Σ_k<i L_ik u_k) >> 14))                            24
w_i         sat_18((u_i q_Di) >> (10 + p_Di))                                 18
z_i         sat_18(w_i - ((Σ_k>i conj(L_ki) z_k) >> 14))                      18
x̂_i         sat_18(x̄_i + z_i)                                                 18
X_ij        unit lower triangular L^-1: X_ii = 16384,                         18
            X_ij = sat_18(-((Σ_j<=k<i L_ik X_kj) >> 14)), i > j
nd_i        usat_24((N0 q_Di) >> (8 + p_Di))                                  24
P_k         usat_24(Σ_i>=k (((Xr_ik^2 + Xi_ik^2) >> 14) nd_i) >> 14)          24
==========  ================================================================  =======

In X_ij the sum is shifted before it is negated. In P_k the whole sum over i
is shifted once by 14. P_k is N0 [A^-1]_kk, the posterior variance of stream
k, with 16 fraction bits. The extrinsic values per stream and RB-symbol are
these.

==========  ================================================================  =======
Value       Definition                                                        Width
==========  ================================================================  =======
iP_k        usat_24(q >> p), (q, p) = recip(P_k); 8 fraction bits             24
iE_k        usat_24(q >> p), (q, p) = recip(E_k); 8 fraction bits             24
λ_k         max(1, iP_k - iE_k), extrinsic precision                          24
a_k         usat_18((q_λ iP_k) >> (12 + p_λ))                                 18
b_k         usat_18((q_λ iE_k) >> (12 + p_λ))                                 18
μ_sk        sat_18((a_k x̂_sk - b_k x̄_sk) >> 12), 14 fraction bits             18
GL_k        usat_24((λ_k C) >> 14)                                            24
==========  ================================================================  =======

Here (q_λ, p_λ) = recip(λ_k), so a_k and b_k are ν_k iP_k and ν_k iE_k with
12 fraction bits, formed without rounding ν_k first. C is the constellation
scale with 14 fraction bits: 11585 (QPSK), 5181
(16-QAM), 2528 (64-QAM) and 1257 (256-QAM).

The demapper treats the real and imaginary parts alike. For a part y of
μ with m = Qm/2 bits, the bit functions are f_0 = y, f_1 = (C << (m-1)) - abs(y),
and f_j = (C << (m-j)) - abs(f_(j-1)) for j = 2 to m-1. The LLR of bit j is
sat_8((f_j GL_k) >> 18). y is the 18-bit part of μ_sk and every f_j is exact.
f_j of the real part gives bit 2j of the symbol and f_j of the imaginary part
gives bit 2j + 1, so the real part gives bits 0, 2, 4, 6 and the imaginary part
bits 1, 3, 5, 7.

4.4 Reciprocal
--------------

For v > 0, let p be the position of the most significant one of v. The
mantissa is m = v >> (p - 23) for p >= 23 and m = v << (23 - p) otherwise,
so 2^23 <= m < 2^24. Then q = min(2^24 - 1, floor(2^47 / m)). For v = 0,
recip returns q = 2^24 - 1 and p = 0.

4.5 Prior conversion
--------------------

Decoder LLRs are 8-bit two's complement with 2 fraction bits. A positive LLR
favours bit 0. For each LLR L, let a = abs(L) (0 to 128), k = a >> 2 and
f = a mod 4. The soft bit is t = ±(T_k + (((T_(k+1) - T_k) f) >> 2)), with the
sign of L and T_k = round(4096 tanh(k/2)) for k = 0 to 32 (T_33 = T_32).
T_0 to T_9 are 0, 1893, 3119, 3707, 3949, 4041, 4076, 4089, 4093 and 4095,
and T_k is 4096 from k = 10 on.

Each dimension of a symbol is recovered from its sign bit t_0 and its
magnitude bits t_1 to t_(m-1), with m = Qm/2 as in section 4.3. The I
dimension takes t_i from symbol bit 2i and the Q dimension from bit 2i + 1.
The magnitude bits are taken from the innermost (i = m - 1) outwards with
weights w = 2^(m-i), that is 2, 4, 8. A QPSK dimension has no magnitude bits.
Starting from μ = 4096 and ν = 4096, each magnitude bit t updates them as
below, both updates using the values before the step::

   μ' = (w << 12) - ((t μ) >> 12)
   ν' = ((w w) << 12) - ((2 w t μ) >> 12) + ν

Then mean = (t_0 μ) >> 12 and var = max(0, ν - ((mean mean) >> 12)), both
with 12 fraction bits. The prior mean is x̄ = (mean CX) >> 12 for each part,
with CX equal to C of section 4.3. The variance of one subcarrier is
e = ((var_I + var_Q) CE) >> 12 with CE = 32768, 6554, 1560 and 386 for the
four modulations. The RB-symbol's variance of stream k is
E_k = max(E_min, (Σ_s e_sk 5461) >> 16) with E_min = 1024 (1/64).

x̄ fits 16 bits for every input, with a largest magnitude of 18,855 for
256-QAM, so it is not saturated. For 256-QAM e_sk reaches 173,700 and E_k
173,689 (about 2.65) when the decoder favours the outer levels with no sign,
so both are 18 bits wide.

In the first pass x̄ = 0 and E_k = 65536.

E_min keeps N0/E inside A and keeps iP_k above iE_k for a stream that the
decoder has resolved.

4.6 LLR order
-------------

Prior and LLR words carry eight LLRs each, LLR n of an RB-symbol in byte
n mod 8 of word n / 8. LLRs are ordered by subcarrier s, then stream k, then
bit j, so an RB-symbol has 12 x 8 x Qm LLRs (24, 48, 72 or 96 words).
The tag of an LLR word holds the pass that produced it (0 to 3), and the tag
of a prior word holds the pass that uses it (1 to 3).

4.7 Exact sums
--------------

The sums and products of this section are exact. The widths below hold every
value that the input formats allow, so an implementation that uses at least
these widths never wraps.

==================================================  ================  =======
Sum                                                 Terms             Width
==================================================  ================  =======
g_ij and m_sk, each part                            16 antennas       37
Σ_j Ĝ_kj x̄_sj, each part                            8 streams         38
sums in D_j, V_ij and u_i, each part                up to 7           45
sums in z_i and X_ij, each part                     up to 7           39
sum in P_k, unsigned                                up to 8           48
Σ_s e_sk 5461, unsigned                             12 subcarriers    34
==================================================  ================  =======

5 Units
=======

5.1 Panel
---------

The panel (``det_panel``) contains seven units. The SRAMs, clock gates and
synchronizers are reached only through the wrappers ``ram_rf128x64``,
``ram_sp256x128``, ``clk_gate``, ``sync_2ff`` and ``rst_sync``.

``pnl_ingress`` holds the 256-word ingress buffer in two ``ram_rf128x64``,
written on clk_fe and read on clk_core, with the words of an RB-symbol
interleaved over the two files by address bit 0. The write side follows the
framing of section 3 from an admitted ``ing_first`` on and holds
``ing_ready`` low while the buffer is full or either side is in reset. The
write pointer crosses to clk_core as a Gray count, and the read pointer
crosses back the same way. The read side reads two words a cycle for the
first-pass GRAM in process, frees H words once loaded and sample words once
the matched filter has read them, and forms the panel's own avail and lost
flags (section 6.4). A pair of words is freed toward clk_fe in the cycle
that captures its read data, two cycles after the read pointer has passed
it, so the write side cannot refill a slot before it is read at any ratio
of the two clocks.

The write side admits batches by number. The port register takes
``ing_batch`` with a first word, and the number is compared there with the
panel's E on clk_fe, with the rule and ranges of the interface
specification (Maradi-DET Interface, section 4.3). ``ing_ready`` is low in
the cycle after every first word, so no word is taken behind one before its
decision. A newer first word stays in the port register with ``ing_ready``
low and raises the ahead flag, and it is compared again in every clk_fe
cycle with the E that the write side holds, so it is written from the cycle
after E reaches its number. The core side keeps E from the last BATCH or
SKIP and sends it to clk_fe as a 6-bit Gray count through a ``sync_2ff``.
E moves by one at each BATCH or SKIP, and the top sends those at least 32
cycles apart, longer than a flush handshake lasts, so the Gray count changes
one bit at a time. The write side returns the E on which it last decided,
also in Gray and one clk_fe cycle after the ahead flag that goes with it.
The core side reports ahead only while that number equals its own E and
while the buffer is not masked (section 6.3), so neither a stale flag after
E has moved nor one met by a reset reaches the chain.

A SKIP raises a flush request toward clk_fe. The flush runs the write
side's reset sequence of section 6.3 without loss mode and keeps a first
word that waits in the port register. The write side returns the
synchronized request as an acknowledge through a ``sync_2ff`` on clk_core,
and the core side holds its Gray E until it has both the acknowledge and
the write side seen in reset. The new E therefore reaches clk_fe while the
write side still holds itself in reset, and no word of the new number is
written before the buffer is empty.

A BATCH is taken the same way when the panel's buffer is not ready for the
batch, that is when its own avail condition (section 2.3, without the loss
term) is false as BATCH arrives. That happens only when a clk_fe reset is
seen after the top has read ``avail`` for the batch and before BATCH
reaches the panel, a window of about 15 cycles. A reset seen since the
avail condition last rose keeps the condition false, because it masks the
buffer and empties it, so the condition alone covers both cases. The panel
then enters loss mode for pass 1 of the batch and flushes its buffer as for
a SKIP, which drops any words that the restarted lane wrote against the old
E. The outcome is that of a clk_fe reset during pass 1.

In loss mode the read side issues no read and no claim, so once the captures
already in flight have landed it frees no word either. Its read, free and
claim pointers are cleared together in every cycle in which it sees the
write side in reset, and captures still in the read pipeline then do not
move the free pointer. A capture lands at most two cycles after its read,
and the write side is seen in reset for more than two cycles, so the free
pointer never passes the cleared write pointer.

``pnl_hstore`` keeps in flip-flops the operands that the lanes reuse. In
pass 1 it holds H of the RB-symbol in process, 128 complex values written
antenna by antenna during the H load and read throughout the matched filter
while the samples stream from the ingress buffer. In later passes it holds
the G18 matrix of the RB-symbol whose residuals are formed. Each 64-bit slot
has its own clock gate.

``pnl_lane`` is one complex MAC lane, and the panel has LANES copies. A
lane registers its operands, forms the partial products and the complex
product in five pipelined stages, and accumulates exactly in 40 bits.
It serves the Gram and matched-filter sums of pass 1 and the products Ĝ x̄
of the residual.

``pnl_seq`` queues the commands and steps the panel through the phases of
each one: H load with Gram accumulation, Gram store and send, matched
filter, Gram read in later passes, and the residual. Its queue holds 32
commands, and BATCH is decoded on arrival without entering it. It takes the
commands in their arrival order, except that a first-pass GRAM waits for the
lanes beside the queue while later first-pass RESIDs go ahead (section 2.2).
Every panel sees the same commands, so every panel emits word n of a command
the same number of cycles after the command reaches it. The words of a RESID
and of a later-pass GRAM enter the chain FIFO on consecutive cycles. The
36 words of a first-pass GRAM come in 9 groups of 4 consecutive words, one
group every 16 cycles, so word n leaves 16 (n >> 2) + (n mod 4) cycles after
word 0.

``pnl_store`` packs and addresses the Gram SRAM and the two MF SRAMs
(``ram_sp256x128``) in the layout of section 4.2. Every SRAM output is
registered before it reaches logic.

``pnl_chain`` holds the chain FIFO of 8 entries, the saturating adder and the
chain output register of section 2.3. It registers ``chn_out_avail``,
``chn_out_lost`` and ``chn_out_ahead`` from the incoming flags and the
panel's own.

``pnl_bcast`` registers the broadcast fields once on their way outward and
decodes the commands for pnl_seq, and BATCH and SKIP for pnl_ingress. It also carries ``bc_in_rst`` to
``bc_out_rst``, and the panel's core logic leaves reset when this release
passes (section 6.3).

The latency of each command is listed below. It is counted from the clk_core
edge that samples the command on ``bc_in_valid`` to the edge that samples its
first word on ``chn_out_valid``, for an outermost panel with an empty queue,
free lanes and no other chain words pending. Every panel between the
outermost one and the top adds one broadcast and one chain register, so the
first word of a sum reaches the top 2 cycles later for each of them.

=====================  =======  ============================================
Command                Cycles   Condition
=====================  =======  ============================================
GRAM, first pass       51       lanes free
GRAM, later pass       12
RESID, first pass      13       matched filter of RB r complete
RESID, later pass      31       G18 of RB r already in pnl_hstore
RESID, later pass      50       G18 of another RB-symbol loaded first
=====================  =======  ============================================

A first-pass GRAM holds the lanes for 567 cycles: 20 of H load ahead of the
Gram, 144 of Gram, 384 of matched filter and 19 of pipeline and MF SRAM
writes. Its chain words leave during the Gram, and consecutive first-pass
GRAMs start at least 568 cycles apart. The next command leaves the queue 179
cycles after such a GRAM did, while the matched filter goes on. The GRAM reads
its 160 ingress words as 80 pairs, the 32 pairs of H on consecutive cycles
from its first cycle and the 48 pairs of samples one every 8 cycles from cycle
161 to cycle 537, and each pair is freed as it is read. A later-pass GRAM
holds the queue for 43 cycles. A later-pass RESID holds the queue and the
lanes for 34 cycles, or 53 when the G18 values of its RB-symbol must first be
loaded from the Gram SRAM, which happens for the first RESID of each RB-symbol
in a pass. A first-pass RESID waits for a cycle in which the MF SRAMs are not
written, and the delay depends only on the command sequence, so it is the same
in every panel. These figures come from the panel's unit simulation.

5.2 Top logic
-------------

The top logic between panels 3 and 4 contains the units below. All of them
run on clk_core except the host side of det_regs, which runs on clk_reg.

``det_regs`` serves the register port on clk_reg. It holds the staged N0,
MOD and ITER values and CONTROL. A COMMIT copies the staged values and
raises a request that crosses to clk_core through a two-stage synchronizer.
The core side applies the copy on the edge at which det_seq starts a batch
and acknowledges, and the host side then records the batch's symbol number
in STATUS. The loss, discard and skip events cross the other way as request
and acknowledge pairs, and an event that arrives while its request is in
flight is kept and sent next.

``det_prior`` takes the decoder's prior words for the RB-symbol that det_seq
expects, converts the LLRs to x̄ and E as section 4.5 defines, and writes x̄
through its write queue (section 2.2) into one of two slots (RB mod 2), from
which det_seq reads it for the broadcast. A word that does not open the
expected RB-symbol is accepted and dropped, and the drop is reported to
det_regs.

``det_seq`` runs batches and passes. It starts a batch only while CONTROL
bit 0 is set and every panel reports ``avail``, skips a batch when
``ahead`` arrives between batches (section 2.2), issues the commands of
section 2.2 with credit for each, keeps one prior request outstanding, and
holds the loss mask of the batch. Its symbol number is the expected number
E between batches and the number of the running batch inside one, and it
increments at the end of every batch and at every skip. A skip is reported
to det_regs, which sets STATUS bits 0 and 3. A pass
starts only when the previous one has been demapped completely, because the
arithmetic units read the pass type and the settings as levels.

``det_join`` registers the sums arriving from panels 3 and 4, aligns the
two streams in small FIFOs, adds them with sat_24 and passes each summed word
to det_ldl as a G word or to det_solve as a residual, by the kind bit that
travels with it. G words wait in a buffer of 36 words until det_ldl can take
a new RB-symbol. It reports the start and end of every GRAM, and the lost
flag of each word, from which det_seq marks lost RB-symbols.

``det_ldl`` forms A from G, N0 and E, factors it as L D L^H, keeps the
factors of two RB-symbols and forms the posterior variances P_k from them.
Its factor store, and the x̄ slots of det_prior with their write queue, are
the only large state of the top.

``det_recip`` is the pipelined reciprocal of section 4.4. The factorization
and the extrinsic step share it.

``det_solve`` runs the forward and back substitution for one subcarrier at
a time as its residuals arrive, and returns x̂ for streams 0 to 7.

``det_extr`` forms the extrinsic gains of each stream once per RB-symbol
from P and E, and the extrinsic means of every subcarrier from x̂ and x̄.

``det_demap`` applies the max-log demapper of section 4.3 for QPSK to
256-QAM and emits Qm LLRs per symbol.

``det_llr_out`` packs the LLRs into words in the order of section 4.6,
marks the first word of every RB-symbol with its tag, zeroes the LLRs of a
lost RB-symbol and drives the output link from a FIFO of 64 words, with a
skid and an output register, so its credit is 66 words. Its free space is
the LLR credit that det_seq needs before each RESID. The FIFO takes the
LLRs of about 200 cycles at 256-QAM, so a decoder that reads no LLR word
while it sends an RB-symbol of priors does not slow the pass.

The timing of the control units is listed below.

===================================  =========================================
Event                                Timing
===================================  =========================================
command on bc_* after det_seq's      2 cycles for GRAM, 3 + k for XBAR k,
decision                             11 for RESID
next decision                        1 cycle after a GRAM, 10 or more after a group
                                     of eight XBAR and one RESID
summed word to det_ldl or det_solve  4 cycles after both halves reach the top
LLR word on the link                 4 cycles after the symbol that completes
                                     it, with the FIFO empty and ready high
LLR credit                           66 words (64 FIFO entries and 2
                                     registers), Qm taken at each RESID
first BATCH after a core reset       20 cycles after the first edge with the
                                     top's reset low, with CONTROL bit 0 set
                                     and ``avail`` from every panel
===================================  =========================================

Commands reach panels 3 and 4 in the same cycle. The west and east halves of
a sum may arrive up to four words apart.

6 Clocks, Resets and Test
=========================

6.1 Clocks
----------

The block has three clocks with no phase relation between them. They are
listed below with the names that the constraints use.

==========  ==========  ==================================================
Clock       Period      Logic
==========  ==========  ==================================================
clk_core    0.909 ns    panels except the ingress write side, top logic
                        except the host side of det_regs
clk_fe      2.034 ns    ingress write side of each panel
clk_reg     10.0 ns     host side of det_regs
==========  ==========  ==================================================

Signals cross between the clocks only at the points listed below, and every
crossing bit passes a ``sync_2ff`` or a ``rst_sync``. The only buses that
cross are Gray counts and the commit copy, which is held stable for as long
as clk_core can still see its request.

==========================  ===================  ============================
Crossing                    Clocks               Method
==========================  ===================  ============================
ingress write pointer       clk_fe to clk_core   9-bit Gray count
ingress read pointer        clk_core to clk_fe   9-bit Gray count of the free
                                                 pointer
ingress data                clk_fe to clk_core   two-clock register files,
                                                 read behind the synchronized
                                                 write pointer
expected batch number E     clk_core to clk_fe   6-bit Gray count, held while
                                                 a flush is raised
flush request               clk_core to clk_fe   level, acknowledged
flush acknowledge           clk_fe to clk_core   level, the synchronized
                                                 request sent back
ahead bit                   clk_fe to clk_core   level
returned expected number    clk_fe to clk_core   6-bit Gray count, one clk_fe
                                                 cycle behind the ahead bit
other side's reset          both ways            catch, then two stages
COMMIT request and copy     clk_reg to clk_core  four-phase handshake
CONTROL bit 0               clk_reg to clk_core  level
loss, discard and skip      clk_core to clk_reg  four-phase handshake each,
events                                           setting STATUS bits 0, 1
                                                 and 3
==========================  ===================  ============================

6.2 Modes
---------

The block has two timing modes, listed below.

======  ==================================  ===================================
Mode    Clocks                              scan_en
======  ==================================  ===================================
func    at their periods of section 6.1     held at 0
shift   all three at 10 ns from the tester  live, with its 4 ns port budget
======  ==================================  ===================================

In the shift mode the functional port budgets stay in force, so the buffer
tree of scan_en and the capture edge after shift are timed in that mode.

Layout reads a third set of constraints, the functional mode with scan_en
live at the core period (300 ps after the clock at a panel pin, 100 ps at
the die pin). Held at 0, scan_en would get neither a buffer tree at its port
nor hold repair on the paths that only the shift mode times.

6.3 Reset distribution
----------------------

Each domain has its own reset pin, and each reset is synchronized where it
is used. A ``rst_sync`` asserts its output asynchronously and releases it on
the second edge of its clock. Every flip-flop behind it has a synchronous
reset, since ASAP7 has no scan flip-flop with an asynchronous reset.

The raw ``rst_core_n`` reaches the top logic and every panel, and each
synchronizes it on clk_core. A core reset asserted while clk_core is stopped
is therefore held in every synchronizer and acts at the first edges of the
clock. The release, in contrast, travels as ``bc_rst`` from det_seq down the
broadcast chain, one register per panel. A panel leaves reset only when both
its own synchronizer and ``bc_in_rst`` have released, so every panel leaves
reset in step with the first command that reaches it. The top logic leaves
reset 2 clk_core cycles after ``rst_core_n`` rises, and ``bc_rst`` falls one
cycle later. det_seq then waits 17 cycles, so that the farthest panel is out
of reset, before it can start a batch.

``rst_fe_n`` is synchronized on clk_fe in every panel, and ``rst_reg_n`` on
clk_reg in det_regs.

The two sides of each ingress buffer tell each other of a reset. Each side
catches the other side's reset in a ``rst_sync`` on its own clock, which
asserts at once, and passes the result through an ordinary two-stage
``sync_2ff`` before any live logic uses it. The write side holds itself in
reset while its own reset, the core reset or a SKIP's flush request is seen,
and for 8 clk_fe cycles after. It signals that state to the core side and
clears its write pointer 3 clk_fe cycles later, so the core side has masked
the buffer before the pointer changes. The core side clears its read pointer
while it sees the write side in reset, and after a core reset, a SKIP or a
BATCH that finds the buffer short it keeps the buffer masked until it has
seen the write side in reset once. The flush request is a level that passes
a ``sync_2ff`` on clk_fe and comes back as an acknowledge through a
``sync_2ff`` on clk_core. It falls once the core side has the acknowledge
and sees the write side in reset, so a reset already in progress cannot
end a flush early. Neither side ever compares a pointer with a half-cleared
Gray value.

Clock gates are open during reset.

6.4 Effect of each reset
------------------------

The port-level outcome of each reset alone is given in the interface
specification (Maradi-DET Interface, section 6). Inside the block the resets
act as follows.

A core reset clears every clk_core flip-flop that holds state: det_seq,
det_prior, det_ldl, det_solve, det_llr_out and the core side of det_regs in
the top, and the sequencer, chain and ingress read side of every panel. The
applied settings return to their reset values. The one exception is the
symbol number of the last applied COMMIT, which is kept, so a COMMIT
acknowledge that is in flight to clk_reg during the reset still records the
batch at which the COMMIT was applied. The ingress write sides follow
through their catch, so every buffer is emptied. The host side of det_regs
keeps running, and a pending COMMIT request stays raised until the core
side, once out of reset, applies it.

A clk_fe reset clears the write side of every ingress buffer. The core side
of each panel sees it through the catch, clears its read and claim pointers,
and masks its fill count and avail. If the reset is seen during pass 1 of a
batch, the panel enters loss mode. It also enters loss mode at a BATCH that
finds its buffer short of the batch's first RB-symbol, which a reset seen
just before the BATCH causes (section 5.1). In loss mode the panel raises
its avail and its lost flag, reads zero data instead of ingress words, and
so completes every command of the pass with zero words. Loss mode ends with
the last RESID of pass 1, and the next BATCH sets it again only if the
buffer is then short. The write side admits the restarted lane's batches by
number in loss mode as outside it (section 5.1).

The lost flag travels on the chain in the same registers as the words, so
every chain word that a panel emits while in loss mode reaches the top with
the flag set. det_seq keeps one bit for each RB-symbol of the batch and
marks an RB-symbol in pass 1 when any of its 36 G words, or its first
residual word, arrives with the flag. The last G words leave after the H
load, so a reset during the H load marks the RB-symbol through its G words.
A reset during the matched filter comes after the G words have left, and
marks it through its first residual word, which leaves only once the
matched filter of the RB-symbol is complete. That word also leaves before
the last RESID of pass 1 ends loss mode, because the fourth RESID of an
RB-symbol waits for one of the three subcarrier buffers of det_solve, which
only the residual words of an earlier RESID free. An earlier RB-symbol whose
first residual word leaves while loss mode is on is marked as well, although
its data was complete, and so is an RB-symbol whose H was read in full
before the reset but whose last G words leave after it. These are
conservative erasures. det_llr_out zeroes the LLRs of every marked
RB-symbol in every pass of the batch, and det_regs sets STATUS bit 0.

A register reset clears the host side of det_regs: the staged settings,
CONTROL, STATUS and the commit request. The commit copy of N0, MOD and ITER
is kept. The cleared request and CONTROL bit 0 reach the core side through
their two synchronizer stages a few clk_core cycles later, and a batch that
starts in that time takes the pending COMMIT with the values staged when it
was written. Once they have arrived, the core side drops its acknowledge
and det_seq starts no new batch. The running batch keeps its applied
settings.

6.5 Minimum reset lengths
-------------------------

Every reset is released through a ``rst_sync`` of two stages, and a reset
that crosses to another domain passes a catch of two stages there, followed
by a ``sync_2ff``. A reset must be held low for two cycles of the slowest
clock among the synchronizers that it passes, with the clocks running. Every
two-stage synchronizer, the catches included, then has both stages cleared
before the release, and every flip-flop behind one sees at least one edge
with its synchronous reset high. Nothing further adds to the length. The far
side holds the state itself once it has caught a reset: the write side of an
ingress buffer stays in reset for 8 clk_fe cycles after it last sees one,
the core side masks the buffer until it has seen the write side in reset,
and the register port's request and acknowledge return to idle by their own
handshake.

The minimum lengths that follow are listed below.

===========  ==================================  =============  ============
Reset        Synchronizers passed                Slowest clock  Minimum
===========  ==================================  =============  ============
rst_core_n   top and panel synchronizers on      clk_fe         2 x 2.034 ns
             clk_core, catch on clk_fe in every                 = 4.07 ns
             panel
rst_fe_n     panel synchronizers on clk_fe,      clk_fe         2 x 2.034 ns
             catch on clk_core in every panel                   = 4.07 ns
rst_reg_n    register port synchronizer on       clk_reg        2 x 10.0 ns
             clk_reg                                            = 20.0 ns
===========  ==================================  =============  ============

A reset that is asserted while a clock is stopped is held at once by the
synchronizers, and its length counts from the first edge of that clock.

The core release has one more rule, between the levels. ``bc_in_rst`` must
still be high at the third rising edge of clk_core after ``rst_core_n``
rises at a panel, so that every panel leaves reset with the broadcast and
not with its own synchronizer. The top drops ``bc_rst`` one cycle after its
own synchronizer releases, which meets the rule at panels 3 and 4, and every
farther panel sees the release one cycle later than its neighbour.

6.6 Scan
--------

Every flip-flop is a scan flip-flop on a chain of its own clock domain,
except the stages of synchronizers and reset synchronizers. Each panel has
chains 0 to 2 on clk_core and chain 3 on clk_fe, and panel p's chains are
the top's chains 4p to 4p + 3. The top logic has chains 32 and 33 on
clk_core and chain 34 on clk_reg. The flip-flops of one domain are shared
out evenly over its chains, each chain taking one vertical stripe of the
partition. The chains are stitched by location after the first global
placement, and the scan ports stand in the RTL, with their
outputs tied low until then.

The flip-flops left off the chains are listed below.

===========  =====================================  ==========  ========
Unit         Synchronizers                          Clock       Stages
===========  =====================================  ==========  ========
det_panel    core reset and clk_fe reset            each own    2 x 2
pnl_ingress  core reset catch and its second pair   clk_fe      2 x 2
pnl_ingress  clk_fe reset catch and its second      clk_core    2 x 2
             pair
pnl_ingress  read pointer (9 bits), expected        clk_fe      16 x 2
             number (6 bits), flush request
pnl_ingress  write pointer (9 bits), returned       clk_core    17 x 2
             number (6 bits), ahead bit, flush
             acknowledge
maradi_det   core reset, register reset             each own    2 x 2
det_regs     COMMIT request, CONTROL bit 0, loss,   clk_core    5 x 2
             discard and skip acknowledges
det_regs     COMMIT acknowledge, loss, discard and  clk_reg     4 x 2
             skip requests
det_seq      ``bc_rst``, behind the core reset      clk_core    1
             synchronizer
===========  =====================================  ==========  ========

The layout takes every flip-flop whose data input comes straight from a
synchronizer's output as a further stage, which also leaves ``bc_rst`` off
the chains. A panel thus leaves 78 flip-flops off its chains and the top
logic 23, 647 in the routed top with its eight panels (run 20). The shift
simulation of every chain checks the rest.

7 Floorplan
===========

7.1 Sizes
---------

The die is a row of nine regions: P0 P1 P2 P3 TOP P4 P5 P6 P7, where Pn is
``u_panel_n`` and TOP is the top logic. The sizes follow from the planned
cell counts, 45,000 cells a panel and 121,500 in the top logic, and from the
macros. Utilization counts standard cells and macros over the core area,
without filler and decap cells.

The panel's area is derived in the table below. The growth from synthesis
to the routed panel is that of run 11, whose 44,990 cells after synthesis
became 53,583 routed.

===============================  ==============================================
Item                             Derivation
===============================  ==============================================
Macros                           3 x 16.72 x 84.0 + 2 x 8.36 x 33.6
                                 = 4,775 um2
Standard cells                   45,000 cells after synthesis, about 54,000
                                 routed with scan, hold buffers, clock tree,
                                 repair and taps, 9,416 um2 (run 11)
Core at 54%                      (4,775 + 9,416) / 0.54 = 26,280 um2
Outline                          core plus 0.864 um at the west and east edges
                                 and 0.54 um at the north and south edges
===============================  ==============================================

The die is solved for an aspect ratio of 7:1 with channels of 5.184 um
between the regions and at the west and east edges, and 4.32 um above and
below the row. A panel height of 88 x 2.16 um (190.08 um) gives a die
height of 198.72 um and a die width of 7 x 198.72 = 1,391.04 um. The panel
core of 26,280 um2 over 189.0 um of rows takes 139.1 um, so the panel is
140.832 um wide, and 8 panel widths and 10 channels leave the top logic
region 212.544 um.

The top logic's 121,500 cells took about 22,000 um2 routed (run 16). The
region of 212.544 x 197.64 um holds them at about 52%, which leaves room
for the ends of the chains, the decoder and register ports, and the clock
trunk's ninth branch that meet there.

The floorplan uses the values listed below, which are the layout settings
of the two levels.

===============================  =====================  ======================
Item                             Value                  Grid
===============================  =====================  ======================
Panel outline                    140.832 x 190.08 um    326 x 0.432, 88 x 2.16
Panel core                       139.104 x 189.0 um     54.2% routed (run 17)
Top logic region                 212.544 um wide        492 x 0.432
Channels between regions         5.184 um               12 x 0.432
Channels north and south         4.32 um                2 x 2.16
Die                              1,391.04 x 198.72 um   7.000:1
===============================  =====================  ======================

The track rule of section 7.3 moves the origins of P0 and P4 by 0.024 um,
so the channel east of the top logic is 5.208 um and the one at the east
edge 5.136 um. The panel's die area is 26,769 um2 and the top's
276,427 um2.

The panel height is a multiple of 2.16 um, so that it is a whole number of
rows (0.27 um) and of M4 tracks (0.048 um). The width is a multiple of
0.432 um, a whole number of sites (0.054 um) and of M5 tracks (0.048 um).

7.2 Channels, layers and pin sides
----------------------------------

Channels between the panels, beside the top logic and at the die edges are
4 to 6 um wide and never wider than 12 um. The channels between the regions
carry the straight hops of the broadcast and sum chains, and those at the
north and south edges the short drops from the die pins to the panels. All
other top wiring runs over the panels.

The routing layers are listed below.

==============  =====================  =========================================
Level           Signal layers          Supply
==============  =====================  =========================================
det_panel       M1 to M5               M1 and M2 rails, M5 straps and pins
maradi_det      M1 to M7               M8 and M9 straps
==============  =====================  =========================================

Over the panels the top uses M6 and M7 for the clock trunks, scan, resets and
the ingress lanes of the mirrored panels.

The panel's pins are placed by side, in the panel's own frame in which west
faces the top logic.

==============  ======  ==========================================================
Side            Layer   Pins
==============  ======  ==========================================================
north           M5      ing_data, ing_valid, ing_first, ing_batch (west of
                        ing_first), ing_ready, clk_fe (center), rst_fe_n
south           M5      clk_core (center), rst_core_n, scan_en, scan_in, scan_out
west            M4      bc_in_*, chn_out_*, between y = 89 and 107 um
east            M4      bc_out_*, chn_in_*, at the heights of their west partners
==============  ======  ==========================================================

A west pin and its east partner are at the same height, so every hop across a
channel is a straight M4 wire. The 91 west pins, the chain's ahead bit
included, stand on every fourth M4 track (0.192 um) and take 17.3 um. The north and south pins stand on every
twelfth M5 track on either side of the clock pin at the center.

The die's pins are placed as follows. Each panel's ingress lane (64 data
bits, its three control bits and its six batch-number bits) is on the north
edge above that panel, the batch number westmost, in ascending bit order from
west to east, with bit 0 of every lane the westmost.
The decoder links and the register port are on the south edge at the center,
under the top logic, and so are the three resets. Each reset reaches all
eight panels, and from the center of the south edge the farthest panel pin is
about 620 um away, against 1,320 um from the west edge. Clocks and scan are on
the west edge.

7.3 Mirrored panels
-------------------

Panels 0 to 3 are placed mirrored about the y axis (MY) and panels 4 to 7
upright (R0), so every panel's west edge faces the top logic. The ingress
pins of a mirrored panel are therefore in reverse order under the die's lane,
and the top reverses them in its own M6 and M7 wiring above the panel.

The M5 pins of every panel must land on the top's M5 tracks, which start at
0.012 um with a pitch of 0.048 um. A pin at x in the panel's frame lies at
x0 + x for an upright panel and at x0 + W - x for a mirrored one, where x0 is
the panel's origin and W its width. Both tracks are at 0.012 um modulo
0.048 um, so the origins must meet the rules below.

==============  ==========================================
Orientation     Rule
==============  ==========================================
R0              x0 is 0 modulo 0.048 um
MY              x0 + W is 0.024 um modulo 0.048 um
==============  ==========================================

The panel's M4 pins are on the top's M4 tracks when y0 is a multiple of
0.048 um, which the origin height of 4.32 um meets. A floorplan check in CI
reports any panel pin that is off a track of the top.

7.4 Macros
----------

Every macro stays upright (R0 or MY). Its signal pins are on M4 along one
long edge, and its M4 supply stripes run across it. A turned macro would have
its stripes parallel to the panel's M5 straps. Every pin edge faces logic or
a channel of at least 10 um that it shares with another pin edge, and never
the back of another macro.

The three 256x128 SRAMs stand in the south band of the panel, from the
bottom row to about y = 85 um. The first, at the west edge of the core,
faces east across a channel of 30.24 um to the second, which faces west. The
third stands at the east edge of the core and faces west onto the logic
between it and the second. The two 128x64 register files stand at the north
edge under the ingress pins and face each other across a channel of 14 um at
the center, where the write-side logic sits. The H store and the lanes are
placed above and between the SRAMs. The chain and broadcast pins sit above
the SRAM band, where no macro lies across the path from west to east. The
floorplan script finds the macros by their masters and sets their
orientation from the side on which each master has its pins.

8 Clock and Power Distribution
==============================

8.1 Clock trees
---------------

clk_core enters on the west edge and runs on M6 and M7 to the die center.
From there a binary tree of placed buffers runs along the row and ends at the
eight panel clock pins. The branch points lie at the middle of each half
(between P1 and P2, and between P5 and P6) and then between each pair of
panels, so every pin is the same buffered length from the center, about
620 um, with a buffer at most every 150 um. clk_core runs in the strip south
of the row and clk_fe in the strip north of it, so each trunk ends under its
panel pins. The top logic's own tree hangs from a ninth branch of that same
length. The script that builds the top's trunk finds the panel pins and the
top logic's root by query.

The skew limit of 100 ps holds for every clk_core register of the flat
design, panels included. It is shared out as follows.

=============================================  ==========
Part                                           Share
=============================================  ==========
Nine branch ends of the top's trunk            20 ps
Mean insertion of each level against target    30 ps
Spread of the registers inside one level       50 ps
=============================================  ==========

The panel's tree gives a mean insertion of about 245 ps at SS from its
clk_core pin to its registers (routed panel, run 11), above the first
estimate of 150 ps. The top logic's branch is matched to it by the trunk
script, which adds delay buffers to the ninth branch until the mean arrival
at the top registers equals the mean arrival at the panel pins plus that
insertion. The skew left between two registers on either side of
a panel boundary is covered by the panel's port budgets (section 9.2), not by
the tree. That skew is the sum of the first two shares, 50 ps.

clk_fe has the same structure along the north side, with eight branches and
no ninth, since the top logic has no clk_fe register. The ingress registers
of all eight panels are port registers of clk_fe and must lie near their mean
arrival. clk_reg feeds only det_regs, through a small tree inside the top
logic region. In the shift mode the same trees carry the tester's clocks.

Clock gates are ``clk_gate`` wrappers of an ICG cell, with their test enable
on scan_en. They are open during reset, so that every flip-flop behind a
reset synchronizer receives the clock edges that its synchronous reset needs.

8.2 Power grid
--------------

The supply is fed from the chip's bumps on M9. For analysis there is one
bump per rail every 50 um in both directions, with each VSS bump 25 um east
of a VDD bump. Each bump is modelled as the M9 strap segments under a 16 um
pad, fed at points 2 um apart, rather than as a single point. A script
writes these feed points from the die size into the top's sign-off
settings. The top's M8 and M9 straps cover the die and reach each panel's
M5 straps and the top logic region through via stacks. The M8 straps come
in VDD and VSS pairs every 3.6 um, one pair centred on the panels' middle,
where the drop analysis feeds each panel M5 pin, so that each feed point
has a stack of its rail 0.25 um away and another 3.6 um along the pin. Inside the panel the cells take the supply
from M1 and M2 rails, which M5 straps cross over the full height of the
panel. The M5 straps are also the panel's supply pins, and they cross the M4
supply stripes of every macro.

The static IR-drop limit of 3% per rail is shared between the levels, since
their drops add. The shares are listed below at the SS supply of 0.63 V.

==============  =======  ========  ===========================================
Level           Share    Drop      Fed at
==============  =======  ========  ===========================================
det_panel       0.5%     3.15 mV   its M5 supply pins
maradi_det      2.5%     15.75 mV  the bump model above, on M9
==============  =======  ========  ===========================================

The panel's full-length M5 feed leaves it far less drop than the top's M9, so
the top gets the larger share. The analysis counts 3 mW for each 256x128 SRAM
and 1.5 mW for each 128x64 register file, which is 12 mW for a panel, and
takes the standard cells' power from the workload's activity.

9 Timing Plan
=============

9.1 Principles
--------------

Every SRAM output is registered before it reaches logic, the multipliers are
pipelined, and the LDL reciprocal recurrence takes several pipelined cycles
per column. No multicycle path is planned at either level. Before routing
begins, the placed slack at the slow corner, with scan flip-flops, clock
gates, 5% OCV and the uncertainty of 27 ps in place, must be no worse than
-45 ps. Each SRAM input needs about 55 ps of hold at every corner, so room
for hold buffers is left along the macros' pin edges. The SRAM models have
a typical view only, so their delays carry a derate of 10% instead of 5% at
every corner, and slack on paths through them is an estimate.

9.2 Port budgets
----------------

All budgets are counted from the mean clock arrival at the registers. Inputs
are driven by a BUFx2_ASAP7_75t_R and outputs load 5 fF. The top's budgets
are the requirements of the chip and are listed below.

==================  =========  ==========  ===========  ======
Ports               Clock      Input max   Output max   Mode
==================  =========  ==========  ===========  ======
ing_*               clk_fe     0.92 ns     0.92 ns      func
dec_*               clk_core   0.41 ns     0.365 ns     func
reg_*               clk_reg    5.0 ns      5.0 ns       func
scan_*              each own   4.0 ns      4.0 ns       shift
==================  =========  ==========  ===========  ======

Every minimum input delay at the top is 0.

The panel's budgets are those of its constraints, derived from the hops that
cross its edges and counted from the panel's own mean clock arrival. A
broadcast or chain hop runs from a register in one panel, or in the top
logic, to a register in its neighbour, in one cycle of 909 ps. The hop is
shared out as 200 ps inside the launching panel, 20 ps for the channel wire,
50 ps for the skew between the two levels' registers (section 8.1) and
639 ps inside the capturing panel. The capturing side takes the larger share
because it holds the chain adder, while the launching side has only a
register. Each panel meets its share with the clock uncertainty of 27 ps
taken from it. The panel therefore sees an input delay of
200 + 20 + 50 = 270 ps and an output delay of 20 + 50 + 639 = 709 ps, which
leaves 200 ps from its clock to the output pin. For hold, the capturing
register can see its clock up to 50 ps later than the launching one, so the
minimum input delay is -50 ps and the panel adds the hold buffers behind
these inputs itself.

The ingress lanes reach the panels from the die's north edge. Above a
mirrored panel the top reverses a lane over up to one panel width, which is
allowed 60 ps, so the panel's ingress inputs have the top's 0.92 ns plus
0.06 ns. ``ing_ready`` is budgeted so that it meets the top's 0.92 ns even
when counted from the clk_fe edge at the die pin, behind the top's clk_fe
trunk of about 800 ps. The cycle of 2,034 ps less 920 ps for the top's
budget, 60 ps for the lane and 800 ps for the trunk leaves about 250 ps from
the panel's clk_fe pin. The panel's mean clk_fe arrival lies about 75 ps
behind that pin, so the output delay of ``ing_ready`` is 1,850 ps from it.

The scan ports add 0.45 ns of top wiring from the west edge to the farthest
panel to the top's budgets, 4 ns in the shift mode and a nominal 0.1 ns in
the functional mode, where ``scan_en`` is held at 0 and the chains are idle.

The panel's budgets are listed below. Every minimum output delay is 0.

==========================================  ========  =========  =========  ==========  =====
Ports                                       Clock     Input max  Input min  Output max  Mode
==========================================  ========  =========  =========  ==========  =====
ing_data, ing_valid, ing_first, ing_batch   clk_fe    0.98 ns    0                      both
ing_ready                                   clk_fe                          1.85 ns     both
bc_in_*, chn_in_*                           clk_core  0.27 ns    -0.05 ns               both
bc_out_*, chn_out_*                         clk_core                        0.709 ns    both
scan_in, scan_out                           own       0.55 ns    0          0.55 ns     func
scan_in, scan_out, scan_en                  own       4.45 ns    0          4.45 ns     shift
==========================================  ========  =========  =========  ==========  =====

Both timing modes keep the functional budgets of the ingress, broadcast and
chain ports, so the capture edge after shift is timed on the same paths.

9.3 Exceptions
--------------

The only timing exceptions are between clocks and at the asynchronous reset
inputs, and each carries its reason in the constraints.

* The three clocks have no phase relation, so hold between them is not
  checked.
* Every path from one clock to another is bounded at 0.909 ns, the
  shortest period, so the bits of a Gray pointer arrive less than one source
  cycle apart and the commit copy has settled long before clk_core samples
  it.
* The raw reset inputs reach only reset synchronizers and catch stages.
  Their delay inside the panel is bounded at 0.30 ns, which with 0.609 ns of
  top wiring keeps a reset from the die pin within one clk_core period.

10 Kit Update ECO
=================

After the first sign-off, a late update of the kit is carried into the
design by an ECO on the frozen routed databases. The frozen design's RTL,
scripts and databases stay as they are, so that make still rebuilds them.

10.1 Kit update
---------------

The update bans three classes of cells and raises wire capacitance, as
follows.

* Every SLVT cell of x1 drive or weaker (xp33, xp5, xp67, x1 and the like)
  is banned. Fill, decap and tap cells have no drive and are not affected.
* Every SLVT flip-flop is banned, scan flip-flops included.
* Every AOI or OAI gate with three transistors in series in either network
  is banned, in every threshold flavour. Such a gate has a three-input
  group (AOI31 to OAI333) or three or more groups (AOI211, AOI221, AOI222
  and their OAI twins). The rule applies to the gates named AOI or OAI,
  so AO and OA gates and mixed gates such as A2O1A1I fall outside it.
* Wire capacitance on M1 to M7 rises by 10%, both in the layer RC that the
  flow sets and in the rules that parasitic extraction reads. Nothing else
  changes.

The update is applied at build time to a copy of the installed ASAP7
platform under ``build/``. Every banned cell is marked ``dont_use`` in the
copy's Liberty and listed in its DONT_USE cells, and every capacitance of M1
to M7 is scaled by 1.10, the signal and clock wire defaults included. The
installed platform is never changed, and the ECO reads only the copy. A
check compares the copy with the installed platform and fails on any other
difference.

10.2 Banned cells
-----------------

The list of banned cells, ``eco/banned_cells.txt``, is generated from the
platform's Liberty by ``eco/kit_update.py`` and committed with it. Its
classes are counted below.

===========================================  ==========
Class                                        Cells
===========================================  ==========
SLVT cell of x1 drive or weaker              71
SLVT flip-flop                               17
AOI or OAI gate with three in series         112
Total                                        200
===========================================  ==========

The third class counts 28 gates in each of the four threshold flavours (LVT,
RVT, SLVT and the SRAM flavour). The ECO target is no banned instance at
any level.

10.3 ECO steps
--------------

The ECO runs on each level in the steps below, the panel first and the top
after it on the ECO panel's abstract and timing views.

1. Read the frozen routed database with the updated copy, and time it with
   the new capacitance.
2. Replace each banned SLVT cell by the LVT cell of the same function and
   size, which has the same outline and pins, so its wires stay.
3. Replace each banned AOI or OAI gate in place by an AND (OR) gate for each
   group of two or three inputs feeding a NOR (NAND) gate of all groups.
4. At the top, split long carry chains by carry select. FAx1 has a single
   drive, so the update leaves it only in LVT and RVT, and a ripple chain
   loses about 6 ps a stage at SS. Where a failing path at SS runs through
   at least eight full adders or majority gates in a stretch of carry-chain
   cells (full adders, majority gates, inverters and the AO21, OA21, AOI21
   and OAI21 gates of the adders), the stretch is cut where the path's
   arrival is halfway along it. The cells after the cut are built a second
   time; the frozen cells take a constant 0 for the net at the cut and the
   copies a constant 1, and each of their outputs that leaves the stretch
   is chosen by the real value of that net in an AO22 gate (Shannon
   expansion). The function of every output is unchanged. Up to three
   passes are made, each on the paths that still fail.
5. Repair setup at SS and hold at FF with the new capacitance. Registers
   that start a failing path may take the next drive of their own kind.
   Where a failing path enters an AND (OR) gate whose only load is another
   AND (OR) gate, its input is exchanged with the second gate's input that
   has at least 40 ps more slack; where it runs through an AND (OR) gate
   whose only load is a buffer, the pair becomes a NAND (NOR) gate and an
   inverter of the buffer's drive. Both keep the function.
6. Legalize the new, resized and moved cells with every other cell locked,
   and route again only the nets whose pins changed or moved.
7. Repeat steps 5 and 6 on a fresh extraction while a slack is negative,
   up to the set number of rounds.
8. At the top, hold two kinds of path to the flat timing over both levels,
   which the top's own timing reads better. A reset port's path into a
   panel ends, in the panel's view, at its reset pin with a check that
   holds the panel's own clock latency; each panel reset pin is held to a
   budget at SS, the port's delay limit less the way inside the panel and
   its recovery value, with margin, met by stronger drives on the buffers
   of the worst path to it. A hold path from an input port counts from the
   mean clock arrival at the registers, which the panels' registers make
   earlier in the flat design; each such path to a top register whose hold
   slack at SS is under that difference plus a margin gets a buffer in
   front of the input pin nearest the register that keeps enough setup
   slack. Only the changed cells are legalized and only their nets routed
   again. The settings and their figures stand in ``mk/eco.mk``.
9. Place fill again, and write the database, DEF, GDS, netlist, SPEF at each
   corner, the change list and the level's abstract and timing views.

The ECO keeps every partition pin, the pin order and the outline of the
frozen abstract, so the top's wiring to the panels is untouched. The
whitespace and the SLVT limit of 35% at every level in the frozen design
leave room for the larger replacements. Each ECO level has its own sign-off
configuration with the frozen levels' limits, whose frozen start is the
frozen routed database. An RTL or test change, if any is needed, is a patch
in ``eco/`` that make applies to a copy.
