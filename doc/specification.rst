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
executes its commands strictly in arrival order and emits the chain words of
each command in the same order. Every panel sees the same command sequence,
so every panel emits word n of a command the same number of cycles after the
command reaches it. The chain sums stay aligned because of this.

The commands are listed below.

======  =========  ==========================================  =============
Code    Name       bc_data                                     Chain words
======  =========  ==========================================  =============
1       BATCH      [5:0] symbol number, [7:6] passes - 1       none
2       GRAM       [3:0] RB r, [4] first pass                  36
3       XBAR       [15:0] x̄ I, [31:16] x̄ Q                      none
4       RESID      [3:0] RB r, [7:4] subcarrier s, [8] first    8
                   pass
======  =========  ==========================================  =============

GRAM in the first pass consumes the 160 ingress words of the next
RB-symbol, accumulates G_p as H arrives, stores G_p in the Gram SRAM, emits
the 36 G words and then runs the matched filter into the MF SRAMs. In later
passes GRAM reads G_p from the Gram SRAM and emits it.

Eight XBAR commands precede each RESID and carry x̄ for streams 0 to 7 of
that subcarrier. RESID in the first pass emits the stored y_p words of
subcarrier s. In later passes it computes r_p = y_p - G_p x̄ with the MAC
lanes and emits the 8 results.

The top issues the commands of one pass in this order, one RB-symbol ahead on
GRAM, so that the factorization of RB r+1 overlaps the solve of RB r::

   BATCH (first pass only)
   GRAM 0, GRAM 1,
   XBAR x 8, RESID 0 0, ... XBAR x 8, RESID 0 11,
   GRAM 2,
   XBAR x 8, RESID 1 0, ...
   ...
   XBAR x 8, RESID 15 11

The top keeps the factors of at most two RB-symbols and starts a command only
with credit for it.

* GRAM in the first pass needs ``avail`` from the chain, and is not issued
  within 16 cycles of the previous first-pass GRAM, since ``avail`` takes a
  round trip to reflect the words that the previous GRAM claimed.
* GRAM needs a free factor store.
* RESID of RB r needs the factors of RB r, x̄ of RB r in later passes, a free
  subcarrier buffer in det_solve, and space for that subcarrier's LLR words in
  the output FIFO. The sum chain has no back-pressure, so this credit is what
  keeps LLRs from being lost while ``dec_llr_ready`` is low.

2.3 Sum chain
-------------

A chain word carries one complex value, real part in bits [23:0] and
imaginary part in bits [47:24], both two's complement. Each panel pushes its
own words into a FIFO of 8 entries. Whenever ``chn_in_valid`` is high it pops
one word, adds it to ``chn_in_data`` with saturation to 24 bits per part and
registers the sum on ``chn_out_data`` with ``chn_out_valid``. The outermost
panels have ``chn_in_valid`` and ``chn_in_avail`` tied high and
``chn_in_data`` and ``chn_in_lost`` tied low, so they pop each word as soon as
it is in their FIFO. An inner panel that sees ``chn_in_valid`` with an empty
FIFO is in error.

``chn_out_avail`` is ``chn_in_avail`` AND the panel's own avail, and
``chn_out_lost`` is ``chn_in_lost`` OR its own lost flag, both registered.
A panel's own avail is high when its ingress holds 160 words beyond those
claimed by first-pass GRAM commands already received, or when the panel is
in loss mode (section 7.3).

The GRAM words of a command are sent in the order of the lower triangle by
columns: (0,0), (1,0), ..., (7,0), (1,1), (2,1), ..., (7,7). Diagonal entries
have a zero imaginary part. RESID words are sent for streams k = 0 to 7.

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
first word of a batch is marked by ``ing_first``.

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
