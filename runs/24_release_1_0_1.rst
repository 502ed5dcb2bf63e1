..
   ===========================================================================
   24_release_1_0_1.rst : repair of two RTL defects, release 1.0.1
   ===========================================================================

======================================================================
Run 24: Repair of the Decoder Links and the Commit Copy, Release 1.0.1
======================================================================

1 Cause
=======

Release 1.0 (commit 90e751b) has two functional defects on legal input at
the ports, which its bench did not reach.

- A decoder that holds ``dec_llr_ready`` low from the first to the last
  accepted word of a prior RB-symbol deadlocks both links at 16-, 64- and
  256-QAM with two or more passes. The prior request of RB r waits for
  RB r - 3 to be demapped, and ``det_prior`` writes each converted x̄ entry
  of RB r into its slot only after ``det_extr`` has read the same entry of
  RB r - 2. The write queue between them had 16 entries. Once it filled, the
  conversion and then the link stopped, while the reads of RB r - 2 waited
  for LLR credit, which the decoder did not return.
- A register reset whose first clk_reg edge falls in the last clk_core
  cycles before a batch start reset the commit copy of N0, MOD and ITER on
  the edge that cleared the commit request. clk_core still saw the request
  for two edges through its synchronizer, which has no reset, and the batch
  started with the reset values, which no COMMIT carried.

2 Repair
========

The repair reopened the RTL of the top logic only. The panel's RTL, and so
its layout, is unchanged.

- The x̄ write queue of ``det_prior`` holds 112 entries, with its head in a
  register of its own, so the drain decision starts from flip-flops. A
  requested RB-symbol's words are taken without waiting for the LLR link.
  E_k and ``prior_done`` still wait until at most 16 entries are queued, as
  the 16-entry queue made them. The request rule is unchanged.
- The LLR output FIFO of ``det_llr_out`` holds 64 words, a credit of 66
  (section 4). With 32 words the decoder of the first defect stalled the
  RESIDs for about 190 cycles an RB-symbol.
- The commit copy has no reset, and its enable does not look at the
  register reset. The applied symbol, which clk_reg takes on the
  acknowledge, has no core reset. The assertion of the core acknowledge
  takes the request of the cycle before, since a register reset can clear
  the request on the edge that raises the acknowledge.

The interface, the specification and the design review record state the
repaired rules. Nine statements of the two specifications that did not match
the design were corrected at the same time.

3 Tests
=======

Two tests were added to existing runs of the bench, whose twelve runs are
the most that the sign-off command takes. Both were written from the
interface and the defects' descriptions, not from the RTL.

- ``+test=llr_hold`` goes on with the first 64-QAM batch of two passes of
  the ``allmod`` case after all three resets. The decoder returns each prior
  RB-symbol as soon as it has its LLRs, and holds ``dec_llr_ready`` low from
  the first accepted prior word to the last. The run fails when neither
  link moves for 3,000 cycles, when an LLR differs from the case, or when a
  pass takes more than 600 cycles per RB-symbol.
- ``+test=rst_reg`` goes on with three batches of changing modulation, each
  committed while the one before runs, and two register resets whose first
  clk_reg edge falls one and two clk_core edges before a batch start. Each
  batch must run with its own COMMIT, bit-exact, or with the settings of the
  batch before, and a batch committed after the resets runs with its own.

Each test was run on three RTLs, with the bench of commit b8ab922::

   release 1.0 RTL (2282368)
     llr_hold  ERROR decoder links stalled for 3000 core cycles: prior RB-symbol
               tag 012 taken to word 44 of 72 with dec_prior_ready 0 and
               dec_prior_valid 1, LLR word 3455 of 4608 with dec_llr_valid 1
               and dec_llr_ready 0
     rst_reg   ERROR RB-symbol 0 of case batch 2 has 24 LLR words, expected 72
               with its own commit or 48 with the settings of the batch before
   first repair, 32-word LLR FIFO (9e39ba7)
     llr_hold  batch 2 pass 2 takes 676 core cycles per RB-symbol, more than 600
     rst_reg   Assertion failed in maradi_det_tb.dut.u_regs.a_commit_ack
   repaired RTL (19fd2aa)
     llr_hold  batch 2 pass 1 with the prior hold: 577 core cycles per RB-symbol
               batch 2 pass 2 with the prior hold: 577 core cycles per RB-symbol
               BENCH PASS
     rst_reg   case batch 2 after the register reset: 72 LLR words an
               RB-symbol, its own commit
               case batch 3 after the register reset: 96 LLR words an
               RB-symbol, its own commit
               BENCH PASS

The same lines came from the four-state simulator. The other ten runs pass
unchanged, and the bench's passes take 577 cycles per RB-symbol at every
modulation, where 256-QAM took 595 on release 1.0.

Weaknesses of the tests, which stand as listed:

- The register-reset trials reach their window through a table of the
  block's latencies from the release of the LLR link to the batch start. A
  later RTL change that moves a latency would make the trials miss the
  window and still pass. The NOTE lines that give the clk_reg edge after the
  release show it, and ``+start_shift`` moves the releases.
- A batch that runs with the settings of the batch before is checked by its
  word count and tags only, since the case holds no LLRs for them. Both
  trials took their own COMMIT on the repaired RTL, and the other outcome
  was run only with ``+start_shift`` -1 and -2.
- The deadlock test runs at 64-QAM only. With the 64-word LLR FIFO and the
  release 1.0 queue, the same decoder no longer deadlocks there but takes
  655 cycles per RB-symbol, which the 600-cycle check catches.

4 Review
========

The repaired RTL and the changed specification were reviewed from the
requirements, the specification and the RTL, by working the decoder's
freedoms, the resets and the crossings through them with short
simulations. The review found the later passes at 676 and 722 cycles per
RB-symbol with the 32-word FIFO, a decoder that deadlocks by waiting for
``dec_prior_ready`` before it reads LLRs, the reset in the commit copy's
enable and three points of text. They are DR-39 to DR-44 of the design
review record, and each was answered in the RTL or the text. The review
did not run gate-level, timing or sign-off checks.

5 Layout
========

The panel was built again from the unchanged RTL and scripts. The top was
built three times:

=====================  ============  ==============  =============  =============
Top, layout            Cells, synth  Setup SS (a)    Hold (a)       Decided
=====================  ============  ==============  =============  =============
112-entry queue        136,808       +1.5 ps         +8.4 ps        LLR FIFO
plus 64-word FIFO      144,023       +3.4 ps         -1.8 ps (b)    two buffers
plus two buffers       144,023       +3.4 ps         +8.7 ps        sign-off
=====================  ============  ==============  =============  =============

(a) The sign-off command's slack check (``--only slack,electrical``), setup
at SS and hold at its worst corner and mode.
(b) Shift mode at FF, from ``scan_in[2]`` to ``u_panel_0/scan_in[2]``. The
top's ECO stage gave each chain input of ``u_panel_0`` one hold buffer; it
now gives two.

Release 1.0's top logic had 121,350 cells after synthesis. The queue and
the FIFO add about 22,700, most of them the queue's 4,480 and the FIFO's
2,080 flip-flops with their read multiplexers.

The kit update ECO of the top missed setup on the decoder's prior inputs.
The failing paths run from ``dec_prior_tag`` through the tag compare of
``det_prior`` into its byte buffer (``u_prior.buffer``), after the input's
410 ps. Three attempts were made on the ECO stage:

=====================================================  ===================  ==============
ECO of the top                                         ECO session, SS      Sign-off, SS
=====================================================  ===================  ==============
as committed (setup margin 10 ps, two rounds)          -3.9 ps              -8.2 ps
setup margin 15 ps, four rounds                        -4.8 ps              not run
faster cells on failing paths, an added step           -4.4 ps              not run
=====================================================  ===================  ==============

The tag compare's gates are SLVT already, or their x1 SLVT cells are banned
and the LVT cells that replace them are slower, and its twelve inputs
arrive together, so neither resizing nor moving late inputs gains much.
The last two attempts were not committed. The miss stands in the pending
list with this figure.

6 Sign-off
==========

The four configurations were judged side by side in the working build of
commit d96a7a6, each by ``signoff run --record`` with 3 or 4 jobs, on the
machine's 47 GB and 43 GB of swap. The panels' layouts are those of release
1.0, so their runs judge them again with the new bench and RTL above them.

=================  ==============================================================  =========  ========  =============  =========
Configuration      Verdict                                                         Setup SS   Hold FF   Drop VDD/VSS   Power
=================  ==============================================================  =========  ========  =============  =========
det_panel          ``SIGNOFF OPEN det_panel: 27 passed; open: goals``              +7.9 ps    +7.1 ps   0.24%/0.29%    52.55 mW
det_panel_eco      ``SIGNOFF OPEN det_panel_eco: 28 passed; open: goals``          +11.5 ps   +9.1 ps   0.24%/0.29%    52.70 mW
maradi_det         not finished (section 6.1)                                      +3.4 ps    +8.7 ps   1.63%/2.00%    492.0 mW
maradi_det_eco     not finished; slack fails (section 6.1)                         -8.2 ps    +1.9 ps   1.64%/2.01%    493.8 mW
=================  ==============================================================  =========  ========  =============  =========

Each panel fails the next release's power goal alone (``fail power_mw:
52.552 (at most 49)``), which the pending list holds. Their other checks
pass, among them gatesim 24 of 24, coverage (99.53% of lines, 99.11% of
branches), mutants (28 of 30, 16 of 20 in control), DRC on the deck's 258
rules, LVS and the exception audit.

6.1 The tops' runs
------------------

The tops' runs were started beside the panels' runs, since a top run after
its panel's would not have ended in the time that run 24 had. A top's run reads its
panel's report when it starts, so both counted the panels without their
own power, and their ``levels`` check could not read a finished panel run.
Power, drop, ``levels`` and the goals of both tops were judged again after
the panels' runs had ended, by ``signoff run --only power,ir,levels,goals``
with their own output folders::

   maradi_det, after det_panel's run
   PASS  power        5 of 5 items passed, 1124 s
           note: each det_panel counts with the 52.55 mW of its own run
   PASS  ir           2 of 2 items passed, 1915 s
           fail det_panel: build/signoff/det_panel/report.json says OPEN [open: listed at the block's level]
           fail power_mw: 492.04 (at most 430) [open: power goal of the next release ...]
   SIGNOFF FAIL maradi_det (not signed off): 2 passed; failed: goals; open: levels
   maradi_det_eco, after det_panel_eco's run
   PASS  power        5 of 5 items passed, 1208 s
           note: each det_panel counts with the 52.7 mW of its own run
   PASS  ir           2 of 2 items passed, 2035 s
           fail det_panel: build/signoff/det_panel_eco/report.json says OPEN [open: listed at the block's level]
           fail power_mw: 493.84 (at most 430) [open: power goal of the next release ...]
   SIGNOFF FAIL maradi_det_eco (not signed off): 2 passed; failed: goals; open: levels

The frozen top draws 492.0 mW, 12.9 mW more than release 1.0's 479.1 mW,
from the write queue and the deeper FIFO, and the ECO top 493.8 mW. Their
drops read 1.63% and 1.64% on VDD and 2.00% and 2.01% on VSS, as at
release 1.0. The ``levels`` check is open, since
the panel's run is open on its own power goal. The goals check fails in
these runs only because the bench and the die area, which two of its goals
read, were not measured in them; the whole runs measure both.

Neither top's whole run had ended when run 24 was closed, after about
three hours: the DRC deck had checked 160 (frozen) and 155 (ECO) of the 560 windows
that the command draws, and the mutant check, the RTL register check, the
exception audit and the clock, constraint and SDC checks had not reported.
The frozen top's run had reported these, each passed, its power and drop
without the panels' own power::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 57 s
   PASS  size         2 of 2 items passed, 68 s
   PASS  structure    7 of 7 items passed, 132 s
   PASS  placement    4 of 4 items passed, 289 s
   PASS  crossings    11 of 11 items passed, 738 s
   PASS  grid         7 of 7 items passed, 1674 s
   PASS  equiv        6 of 6 items passed, 1716 s
   PASS  bench        17 of 17 items passed, 2568 s
   PASS  macros       7 of 7 items passed, 2866 s
   PASS  coverage     5 of 5 items passed, 3154 s
   PASS  parasitics   3 of 3 items passed, 3169 s
   PASS  electrical   13 of 13 items passed, 3170 s
   PASS  corners      11 of 11 items passed, 3183 s
   PASS  slack        42 of 42 items passed, 3194 s
   PASS  power        5 of 5 items passed, 3511 s
   PASS  lvs          7 of 7 items passed, 4113 s
   PASS  ir           2 of 2 items passed, 5022 s
   PASS  gatesim      24 of 24 items passed, 6613 s
   PASS  routing      6 of 6 items passed, 7478 s

The ECO top's run had reported the same checks and its frozen check
(0 changes of ports, pins, pin order and outline), each passed but its
slack, which fails on setup at SS, as the ECO's own session showed
(section 5)::

   FAIL  slack        41 of 42 items passed, 3647 s
           fail setup/func/SS: -0.008234 ns (at least 0), dec_prior_tag[8] to
           u_prior.buffer[8][4]$_DFFE_PP_/D; 12 of 68322 endpoints miss, by
           0.06335 ns in all

7 Project Checks
================

``make final-checks flat-timing scan-flush-panel scan-flush-top reset-x
eco-checks`` ran on the layouts that the sign-off runs judged.

=========================  ===========================================  ===========================================
Check                      Frozen design                                Kit update ECO
=========================  ===========================================  ===========================================
floorplan, routed          pass: panel 54.4%, channels 5.136-5.208 um   pass
SLVT share                 panel 9.5%, top 11.7% of 165,874 cells       panel 5.1%, top 6.8% of 169,221 cells
scan shift                 4 of 4 and 35 of 35 chains                   4 of 4 and 35 of 35 chains
reset X                    12 controls known in 3,297 samples (RTL)     the same on the routed netlists
flat timing, func SS       setup +19.5 ps, hold +6.3 ps                 setup -3.5 ps, hold +20.8 ps
flat timing, func FF       hold +2.0 ps                                 hold -3.9 ps
flat skew, clk_core        63.8 ps (SS), 47.1 ps (FF)                   66.9 ps (SS), 55.9 ps (FF)
banned cells               12,784 (expected, and counted)               0
panel pins                 n/a                                          270 as in the frozen abstract
=========================  ===========================================  ===========================================

The ECO's flat timing fails::

   FAIL func slow: setup func slow: worst slack -3.5 ps
   FAIL func fast: hold func fast: worst slack -3.9 ps
   FAIL flat timing: 8 misses in 4 reports

Its setup miss runs from ``rst_core_n`` to the asynchronous set of
``u_panel_0``'s core reset synchronizer, the longest buffered feed of the
row, which the update's capacitance slowed. Its hold misses are on eight
``dec_llr_data`` outputs at FF, counted from the flat session's mean clock
arrival, where the ECO top's own sign-off passes hold. Both stand in the
pending list (``eco-flat-timing``) and were not mended, since the ECO top
misses setup at sign-off as well. The bad inputs of the checks were
rejected again (kit copy, moved pin, banned-cell count of the frozen
levels, dropped resets).

``make handoff`` wrote both designs at both levels to ``build/handoff``
from the layouts that the sign-off runs judged, 46 files with their list
of sums. The ECO top's files come from the layout that misses setup.

8 Not Run
=========

- The tops' whole sign-off runs did not end (section 6.1). The checks
  that had not reported are the release's open items.
- No clean checkout of release 1.0.1 was built, so the rebuild of its
  layouts from committed files was not compared with this working build.
  The panel's routed files come from the same scripts and RTL as release
  1.0's and its routed cell count (54,593) equals that of run 22, but no
  sum of them was compared.
- ``.ci/run`` passed with an empty HOME in a clean clone of commit db223bd,
  whose code equals the release's; its function check there gave the top
  99.15% of lines and 98.47% of branches and 29 of 30 and 19 of 20
  mutants, with the survivors 23 and 104 of release 1.0.
- The deadlock test covers 64-QAM only; 256-QAM with the same decoder was
  run by the review alone.
- The real-time figure of a 3-pass batch was not measured again.
