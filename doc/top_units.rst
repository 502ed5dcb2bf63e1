..
   ===========================================================================
   top_units.rst : signals between the top-level units
   ===========================================================================

=============================
Maradi-DET Top-Level Units
=============================

1 Partition of the Top Logic
============================

The top logic is split into a control group and an arithmetic group, both on
clk_core with the synchronous core reset ``rst`` (high active) from the top's
reset synchronizer.

==============  ==============================================================
Group           Units
==============  ==============================================================
control         det_regs, det_seq, det_join, det_llr_out, maradi_det wiring
arithmetic      det_prior, det_ldl, det_recip, det_solve, det_extr, det_demap
==============  ==============================================================

2 Signals from Control to Arithmetic
====================================

All valids are single-cycle strobes. The arithmetic group never stalls these
streams, since the control group issues commands only with credit.

====================  =====  ===================================================
Signal                Width  Meaning
====================  =====  ===================================================
cfg_n0                24     N0 of the running batch, stable during the batch
cfg_mod               2      modulation of the running batch
first_pass            1      x̄ = 0 and E = 65536 for every RB-symbol of the pass
gram_valid            1      one summed G word
gram_data             48     36 words per GRAM, lower triangle by columns
res_valid             1      one summed residual word
res_data              48     8 words per RESID, streams 0 to 7
prior_expect          1      convert the priors of the RB-symbol in prior_tag
prior_tag             12     {symbol[5:0], pass[1:0], RB[3:0]}
xb_rd_en              1      read x̄ for a broadcast
xb_rd_slot            1      store slot, RB mod 2
xb_rd_index           7      entry 8 s + k
====================  =====  ===================================================

3 Signals from Arithmetic to Control
====================================

====================  =====  ===================================================
Signal                Width  Meaning
====================  =====  ===================================================
xb_rd_data            32     x̄ {Q, I}, one cycle after xb_rd_en
prior_done            1      strobe: E_k of prior_tag is in its slot, and at
                             most 16 of its x̄ entries are still queued
prior_discard         1      strobe: a prior word was dropped for a wrong tag
factor_free           2      free factor slots in det_ldl (0 to 2)
solve_space           2      subcarriers det_solve can still accept (0 to 3)
sym_valid             1      one demapped symbol, in order s, then k
sym_llr               64     Qm LLRs of the symbol, bit j in byte j
====================  =====  ===================================================

det_ldl frees a factor slot when det_solve has taken the last subcarrier of
that RB-symbol. det_solve counts a subcarrier as accepted when its RESID is
issued by det_seq (``res_issue`` strobe from control, 1 bit), and frees the
space when the subcarrier's last residual word has been used.

The x̄ store in det_prior has two slots, one per RB-symbol in flight, selected
by RB mod 2. The prior request, the write queue in front of the slots and
the wait of E_k and ``prior_done`` follow the specification, section 2.2.
In later passes det_seq issues GRAM for RB r only after ``prior_done`` of
RB r, since A needs E of that RB-symbol.

det_llr_out packs the symbols' LLRs into 64-bit words, LLR n of the RB-symbol
in byte n mod 8 of word n / 8, marks the first word of every RB-symbol with
``dec_llr_first`` and its tag, and replaces the LLRs of a lost RB-symbol with
zero.
