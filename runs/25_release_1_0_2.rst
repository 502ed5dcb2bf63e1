..
   ===========================================================================
   25_release_1_0_2.rst : the ECO top's setup repaired, release 1.0.2
   ===========================================================================

========================================================================
Run 25: The Kit Update Top's Setup Repaired in det_prior, Release 1.0.2
========================================================================

1 Cause
=======

Release 1.0.1 (commit 7705da2, run 24) was not signed off. Its kit update
ECO of the top missed setup by 8.2 ps at SS on 12 endpoints, from
``dec_prior_tag`` through the 12-bit tag compare of ``det_prior`` into its
16-byte buffer, and three attempts on the ECO stage alone had not closed
it. Neither top's whole sign-off run had ended.

The path read, at SS in run 24's sign-off: the input's 410 ps, then an
XNOR, AND5, AND3 and AND3 for the tag compare, an OR2 and AND2 for the
start of an RB-symbol and the push of the word, and three AO gates of the
buffer's write and shift multiplexer. The push gated every byte's enable,
so each of the 128 buffer flip-flops waited for the compare.

2 Change
========

- RTL (commit 040ac95; design review, DR-45): every word that the prior
  link accepts is written into the bytes above the filled ones, and only
  the fill count takes the push, so the tag compare feeds the 5-bit fill
  alone. A word that is dropped lands in bytes that no later read reaches
  before the next counted word overwrites them. No port, cycle or output
  changes: the bench's cycle counts are those of run 24 (577 cycles per
  RB-symbol in every pass; 81,466 cycles for the workload's batches), and
  the ``wrong_tag`` run drops its wrong prior words as before.
- ECO (commit cbabb98): the decoder's prior data now reach the buffer
  through the multiplexer alone, and the ECO top's final timing read hold
  at FF +0.3 ps with no hold margin, where run 24's sign-off read hold
  3.6 ps worse than that session. The top's ECO repairs hold with a margin
  of 10 ps (``ECO_TOP_HOLD_MARGIN``); the panel's ECO keeps 0 and was not
  run again.
- Pending list (commit c517d30): the row of the ECO top's setup was
  removed once the top met it, since the sign-off command fails a pending
  row under which nothing fails. The first whole run of the ECO top failed
  on that alone and was stopped 37 minutes in; the run below is the second.

The closing guide's revised note on timing views, one corner a session,
was read again before this run. The views were written so already, one
corner a session and from an SDC without driving cells, at both levels and
in the ECO, so nothing changed.

3 Layout
========

The panel was not built again: its RTL and scripts are unchanged, and make
found every input of it equal by content. The top was built from synthesis
to GDS in about five minutes; synthesis gave 144,352 cells (144,023 in run
24), and 165,218 were routed (165,874).

The ECO of the top was run three times on that layout; the figures are the
ECO's own final timing with the updated kit's extraction:

==================  ===========  ===========  ==========  ==========
Top ECO             Setup SS     Hold SS      Hold TT     Hold FF
==================  ===========  ===========  ==========  ==========
hold margin 0       +13.1 ps     +1.8 ps      -1.1 ps     +0.3 ps
hold margin 5 ps    +11.2 ps     +6.8 ps      +1.9 ps     +2.6 ps
hold margin 10 ps   +13.5 ps     +16.7 ps     +10.6 ps    +8.7 ps
==================  ===========  ===========  ==========  ==========

In each, the worst hold path of clk_core at FF ran from ``dec_prior_data``
into ``u_prior.buffer``. The last is committed. It replaced 4,618 banned
cells, resized 9,413 and added 5,624 (1,202 more than at a margin of 5 ps),
and routed 26,571 nets again.

4 Sign-off
==========

The four configurations were judged in the working build of commit
c517d30, each by its make target (``signoff run --record``): the frozen top
with 8 jobs first, the ECO top with 7 jobs beside it, and the two panels
with 3 jobs each once the frozen top's run had passed its heavy checks.
The machine's 47 GB held them, with 40 GB of swap added, of which up to
18 GB was in use when it was read.

==============  =======================================================================  ========  ========  ============  ========
Configuration   Verdict                                                                  Setup SS  Hold FF   Drop VDD/VSS  Power
==============  =======================================================================  ========  ========  ============  ========
det_panel       ``SIGNOFF OPEN det_panel: 27 passed; open: goals``                       +7.9 ps   +7.1 ps   0.24%/0.29%   52.55 mW
det_panel_eco   ``SIGNOFF OPEN det_panel_eco: 28 passed; open: goals``                   +11.5 ps  +9.1 ps   0.24%/0.29%   52.70 mW
maradi_det      ``SIGNOFF FAIL maradi_det: 27 passed; failed: levels; open: goals``      +12.1 ps  +10.1 ps  1.63%/2.00%   491.5 mW
maradi_det_eco  ``SIGNOFF FAIL maradi_det_eco: 28 passed; failed: levels; open: goals``  +14.6 ps  +7.7 ps   1.64%/2.01%   493.7 mW
==============  =======================================================================  ========  ========  ============  ========

Each top's whole run passed every check but ``levels``, and its ``goals``
are open on the next release's power goal alone (``fail power_mw: 491.52
(at most 430)``, ECO 493.67), which the pending list holds. ``levels``
failed because each top's run reads its panel's report when it starts, and
the panels' reports were then those of run 24, made before the RTL change
of this run::

   FAIL  levels       0 of 1 items passed, 0 s
           fail det_panel: build/signoff/det_panel/report.json says OPEN, but changed since: rtl/det_prior.sv

The panel's sign-off reads the whole RTL, since its bench runs the block.
The panels were therefore judged again (below), and ``levels`` of each top
was then run alone, with its own output folder::

   signoff run -j 2 signoff/maradi_det.toml --only levels --out build/signoff/maradi_det_levels
   OPEN  levels       0 of 1 items passed, 17 s
           fail det_panel: build/signoff/det_panel/report.json says OPEN [open: listed at the block's level]
   signoff run -j 2 signoff/maradi_det_eco.toml --only levels --out build/signoff/maradi_det_eco_levels
   OPEN  levels       0 of 1 items passed, 18 s
           fail det_panel: build/signoff/det_panel_eco/report.json says OPEN [open: listed at the block's level]

Each top is thus open on its panel's power goal and on its own, both in
the pending list; no other check of either top fails. No whole top run was
started after the panels' runs; it needs about 2.2 hours a top.

4.1 The tops' runs
------------------

The frozen top's run, in the order its checks ended (notes cut)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  placement    4 of 4 items passed, 82 s
   PASS  structure    7 of 7 items passed, 94 s
   PASS  design       14 of 14 items passed, 113 s
   PASS  bench        17 of 17 items passed, 143 s
   PASS  coverage     5 of 5 items passed, 309 s
   PASS  equiv        6 of 6 items passed, 330 s
   PASS  crossings    11 of 11 items passed, 333 s
   PASS  grid         7 of 7 items passed, 704 s
   PASS  macros       7 of 7 items passed, 930 s
   PASS  parasitics   3 of 3 items passed, 1034 s
   PASS  electrical   13 of 13 items passed, 1035 s
   PASS  slack        42 of 42 items passed, 1050 s
   PASS  corners      11 of 11 items passed, 1055 s
   PASS  gatesim      24 of 24 items passed, 1287 s
   PASS  lvs          7 of 7 items passed, 1326 s
   PASS  power        5 of 5 items passed, 1441 s
   PASS  ir           2 of 2 items passed, 2235 s
   PASS  routing      6 of 6 items passed, 3094 s
   PASS  mutants      2 of 2 items passed, 4139 s
   PASS  rtl          7 of 7 items passed, 4462 s
   PASS  drc          3 of 3 items passed, 6931 s
   PASS  exceptions   3 of 3 items passed, 7858 s
   PASS  clocks       16 of 16 items passed, 7858 s
   PASS  sdc          22 of 22 items passed, 7859 s
   PASS  constrained  19 of 19 items passed, 7859 s
   FAIL  levels       0 of 1 items passed, 0 s
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF FAIL maradi_det (not signed off): 27 passed; failed: levels; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Its slack items, setup at SS and hold at each corner::

   setup/func/SS   0.01212 ns, dec_prior_data[11] to u_prior.buffer[3][3]$_DFF_P_/D
   hold/func/SS    0.025184 ns, dec_llr_ready to u_llr_out.dec_llr_first$_DFFE_PP_/D
   hold/func/FF    0.010055 ns, u_recip.st_m[2][2]$_DFF_P_/QN to u_recip.st_m[1][16]$_DFF_P_/SI
   setup/shift/SS  0.2661 ns, rst_core_n to u_panel_0/rst_core_n

The ECO top's run passed the same checks, and its frozen check (0 changes
of ports, pins, pin order and outline), in 8,645 s, and ended
``SIGNOFF FAIL maradi_det_eco (not signed off): 28 passed; failed: levels;
open: goals``. Its slack items::

   setup/func/SS   0.014559 ns, dec_prior_data[32] to u_prior.buffer[10][0]$_DFFE_PP_/D
   hold/func/SS    0.019846 ns, dec_prior_valid to u_prior.buffer[15][5]$_DFFE_PP_/D
   hold/func/FF    0.007665 ns, dec_prior_data[29] to u_prior.buffer[13][5]$_DFFE_PP_/D
   setup/shift/SS  0.22578 ns, rst_core_n to u_panel_0/rst_core_n

The setup path of run 24's miss, from ``dec_prior_tag`` into the buffer,
is no longer among the worst. The worst setup paths of both tops now run
from the decoder's prior data through the buffer's multiplexer.

Both tops' mutant checks caught 29 of 30 and 19 of 20 in control, with the
survivors 23 and 104 of release 1.0; coverage read 99.15% of lines and
98.47% of branches. The bench took 39.8 s by the command's count at the
frozen top and 47.4 s at the ECO top, where the runs shared the machine.
The deck ran on 560 windows of each top and judged 258 rules.

The ECO top's first whole run (commit cbabb98) failed slack on the stale
pending row alone and was stopped::

   FAIL  slack        42 of 43 items passed, 1364 s
           fail pending/*: nothing fails under the pending row maradi_det_eco:slack: remove the row

4.2 The panels' runs
--------------------

Both panels' layouts are those of release 1.0, rebuilt to the same sums.
Their runs judged them again with this run's RTL and bench above them:

- det_panel: ``SIGNOFF OPEN det_panel (not signed off): 27 passed; open:
  goals``, setup +7.9 ps at SS, hold +7.1 ps at FF, 52.55 mW, drop 0.24%
  and 0.29%, coverage 99.53% of lines and 99.11% of branches, mutants 28 of
  30 and 16 of 20 in control, gatesim 24 of 24, the deck on 60 windows;
- det_panel_eco: ``SIGNOFF OPEN det_panel_eco (not signed off): 28
  passed; open: goals``, setup +11.5 ps, hold +9.1 ps, 52.70 mW, drop
  0.24% and 0.29%, and the same coverage and mutants; its frozen check
  found 0 changes of ports, pins, pin order and outline.

Each fails the next release's power goal alone (``fail power_mw: 52.552
(at most 49)``, ECO 52.698), which the pending list holds. The bench took
45 s and 44 s by the command's count, with both panels' runs on the
machine.

5 Project Checks
================

``make final-checks flat-timing scan-flush-panel scan-flush-top reset-x``
and ``make -k eco-checks`` ran on the layouts that the sign-off runs judged.
Make ran the routed floorplan check of each top again; the panels' reports
of it, on DEFs equal to run 24's, were current and were not run again.

=========================  ============================================  ============================================
Check                      Frozen design                                 Kit update ECO
=========================  ============================================  ============================================
floorplan, routed          pass: panel 54.4%, channels 5.136-5.208 um    pass
SLVT share                 panel 9.5%, top 6.1% of 165,218 cells         panel 5.1%, top 6.5% of 170,826 cells
scan shift                 4 of 4 and 35 of 35 chains                    4 of 4 and 35 of 35 chains
reset X                    12 controls known in 3,297 samples (RTL)      the same on the routed netlists
flat timing, func SS       setup +19.5 ps, hold +0.5 ps                  setup -10.4 ps, hold -6.0 ps
flat timing, func FF       hold +6.6 ps                                  hold +1.2 ps
flat skew, clk_core        70.5 ps (SS), 39.0 ps (FF)                    63.8 ps (SS), 46.7 ps (FF)
banned cells               7,149 (expected, and counted)                 0
panel pins                 n/a                                           270 as in the frozen abstract
=========================  ============================================  ============================================

The ECO's flat timing fails::

   FAIL func slow: setup func slow: worst slack -10.4 ps
   FAIL func slow: hold func slow: worst slack -6.0 ps
   FAIL shift slow: setup shift slow: worst slack -10.4 ps
   FAIL shift slow: hold shift slow: worst slack -6.0 ps

Its setup miss is a recovery check from ``rst_core_n`` to the asynchronous
set of ``u_panel_0``'s core reset synchronizer (``meta`` and ``rst``), at
the west end of the row: 15 buffers at the top and two in the panel, each
of 28 to 79 ps at SS with the update's capacitance, take the reset 934.6 ps
against the 909 ps budget. The top's sign-off times this path only to
``u_panel_0``'s pin, through the panel's view. Its hold miss is one
endpoint, ``dec_prior_valid`` into ``u_prior.buffer[15][5]``, counted from
the flat session's mean clock arrival, where the ECO top's own sign-off
reads +19.8 ps at SS. In run 24 the same check missed by 3.5 ps of setup
on the same reset path and by 3.9 ps of hold on ``dec_llr_data`` at FF. A
repair needs another ECO of the top and a whole sign-off run of it, about
three hours, which this run did not have; the miss stands in the pending
list (``eco-flat-timing``). The bad inputs of the ECO checks were
rejected again (kit copy, moved pin, banned-cell count of the frozen
levels), and that of the reset check (dropped resets) in the CI run of
section 6.

``make handoff`` then wrote both designs at both levels to
``build/handoff`` from the layouts that the sign-off runs judged, 46 files
with their list of sums (``MANIFEST``).

6 Clean Checkout
================

A clean clone of commit c517d30, with ``build/`` linked to an empty cache
folder, ran ``make det_panel-final det_panel-abstract maradi_det-final`` and
then ``make eco-kit eco-kit-check det_panel-eco-final maradi_det-eco-final``.
``make rebuild-compare`` then found the synthesized, final and routed
netlists, DEFs, SPEFs, databases, the panel's LEF and its three Liberty
views equal by their sums, and both GDS files equal record by record with
their header dates aside. The same comparison, by ``cmp`` and
``scripts/gds_same.py`` by hand, found the ECO levels' netlists, DEFs,
databases, SPEFs at three corners, the ECO panel's LEF and views and both
ECO GDS files equal too.

``.ci/run``, with an empty HOME and no other variable set but PATH,
FLOW_HOME, PDK_ROOT and PYTHON_EXE, passed in another clean clone of c517d30 in
about 14 minutes (``CI checks passed``), beside the panels' sign-off runs.

7 Not Run
=========

- ``make signoff`` was not run in one pass from a clean checkout; the
  sign-off runs of this record were made in the working build, whose
  layouts the clean checkout rebuilt to the same files.
- The deadlock test covers 64-QAM only; 256-QAM with the same decoder was
  run by run 24's review alone.
- The real-time figure of a 3-pass batch was not measured again.
- The ECO's flat timing miss was not repaired (section 5).
