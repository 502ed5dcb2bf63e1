..
   ===========================================================================
   26_release_1_0_3.rst : the ECO top's flat timing repaired, release 1.0.3
   ===========================================================================

=========================================================================
Run 26: The Kit Update Top's Flat Timing Repaired, Release 1.0.3
=========================================================================

1 Cause
=======

Release 1.0.2 (commit 96e4356, run 25) was not signed off, for two
reasons beside the next release's power goals:

- each top's whole run had started while its panel's report was still that
  of run 24, so both failed ``levels``, which read open only when run alone
  after the panels' runs;
- the flat timing over both levels of the kit update ECO missed by 10.4 ps
  of setup at SS, on the recovery of ``rst_core_n`` into ``u_panel_0``'s
  core reset synchronizer, and by 6.0 ps of hold at SS, from
  ``dec_prior_valid`` into ``u_prior.buffer[15][5]``, where the ECO top's
  own sign-off passed both.

Both misses of the flat timing come from the way the top's own timing sees
the panels and the ports:

- The SDC limits a reset port's delay to 909 ps without clock latency. In
  the top's timing, a path into a panel ends at the panel's reset pin with
  a check of the panel's view, and that check holds the panel's own clock
  latency: the top read the reset at ``u_panel_0``'s pin at 868.4 ps and a
  slack of +225 ps, where the flat timing adds 66.2 ps inside the panel
  against a required time of 924.2 ps at the synchronizer (the limit less
  its recovery value of -15.2 ps), and misses.
- Input budgets count from the mean clock arrival at the registers. At SS
  the flat design's mean clk_core arrival, which takes in the panels'
  registers, is 772.4 ps and the top's is 797.0 ps, so a path from an input
  port keeps 24.6 ps less hold slack in the flat timing: 18.6 ps in the
  top's timing became -6.0 ps.

The frozen design meets both in its flat timing. In the ECO, the kit
update's wire capacitance slowed the reset feed to the west end, and the
ECO's repairs, which read the top's own timing, saw neither miss.

2 Change
========

The RTL and the panels are those of release 1.0.2; the frozen top's layout
is that of run 25, and make found every input of it equal by content.

- ECO (commit e61341a): a last stage, ``eco/eco_fix.tcl``, runs on the
  routed ECO top (``mk/eco.mk``). It holds each panel reset pin to 830 ps
  at SS (the 858 ps that the flat figures above leave, less 28 ps of
  margin), by stronger drives on the buffers of the worst path to it, the
  slowest stage first; and it gives every path from an input port to a top
  register with less than 30 ps of hold at SS (24.6 ps and 5 ps of margin)
  a buffer in front of the input pin nearest the register that keeps at
  least 45 ps of setup slack. Only the new and resized cells are legalized,
  with every other cell locked, and only their nets routed again.
- Pending list (commit 592b5ee): the row of the ECO levels' flat timing was
  removed.

The stage took four steps of drive on three buffers of the ``rst_core_n``
feed to ``u_panel_0`` (BUFx4 to BUFx4f, BUFx3 to BUFx6f, BUFx2 to BUFx3, all
RVT), and put ten BUFx2 (RVT) in front of pins of ``det_prior``'s byte
buffer logic, on paths from ``dec_prior_valid`` and ``dec_prior_data[16]``
into ``u_prior.buffer`` entries 0, 11 and 15. Legalization moved the three
resized buffers and placed the ten new ones, by at most 0.9 um, and the
stage routed 21 nets again, with no violation left in detailed
routing. Its own figures, with the updated extraction::

   ECO fix: start                setup SS     12.6 ps   hold FF     11.2 ps   hold SS     18.6 ps
   ECO fix: reset u_panel_0/rst_core_n     arrival SS   868.4 ->   822.2 ps, budget 830 ps
   ECO fix: after fix            setup SS     12.6 ps   hold FF     11.2 ps   hold SS     24.2 ps
   ECO fix: routed reset u_panel_0/rst_core_n     arrival SS   767.7 ps, budget 830 ps
   ECO fix: 0 port paths below the hold target after routing

The worst hold at SS after the stage, 24.2 ps, is on the chain data from
``u_panel_3`` into ``u_join``, a path that the flat timing reads with the
panel's own clock tree. The ECO top's netlist holds 170,844 instances by
the banned-cell count, ten more than in run 25 (170,834).

3 Sign-off
==========

The panels were not judged again: their layouts, RTL and bench are those
of run 25, whose panel reports were on hand and current when both tops'
runs started. The two tops were judged in the working build, each by its
make target (``signoff run --record``): the frozen top with 8 jobs, started
at commit 44cf91a, whose frozen design's files equal those of commit
592b5ee, and the ECO top with 7 jobs at commit 592b5ee, about 30 minutes
later, once the fix stage had been built and checked. A first whole run of
the ECO top without the fix stage was stopped 14 minutes in, before its
bench had ended, to give its place to this one. The pending list's row of the
ECO flat timing was removed while the frozen top's run went on; the row names
no check of that run. The machine's 47 GB held both runs and the clean
checkout's build of section 5, with 36 GB of swap added, of which up to
20 GB was in use when it was read.

==============  =======================================================================  ========  ========  ============  ========
Configuration   Verdict                                                                  Setup SS  Hold FF   Drop VDD/VSS  Power
==============  =======================================================================  ========  ========  ============  ========
det_panel       ``SIGNOFF OPEN det_panel: 27 passed; open: goals`` (run 25)              +7.9 ps   +7.1 ps   0.24%/0.29%   52.55 mW
det_panel_eco   ``SIGNOFF OPEN det_panel_eco: 28 passed; open: goals`` (run 25)          +11.5 ps  +9.1 ps   0.24%/0.29%   52.70 mW
maradi_det      ``SIGNOFF OPEN maradi_det: 27 passed; open: levels, goals``              +12.1 ps  +10.1 ps  1.63%/2.00%   491.5 mW
maradi_det_eco  ``SIGNOFF OPEN maradi_det_eco: 28 passed; open: levels, goals``          +14.7 ps  +7.7 ps   1.64%/2.01%   493.7 mW
==============  =======================================================================  ========  ========  ============  ========

No check of either top fails. Each is open on the next release's power
goal at its own level (``fail power_mw: 491.52 (at most 430)``, ECO
493.67) and, through ``levels``, on its panel's, both held by the pending
list::

   maradi_det:
   OPEN  levels       0 of 1 items passed, 0 s
           fail det_panel: build/signoff/det_panel/report.json says OPEN [open: listed at the block's level]
   maradi_det_eco:
   OPEN  levels       0 of 1 items passed, 0 s
           fail det_panel: build/signoff/det_panel_eco/report.json says OPEN [open: listed at the block's level]

   SIGNOFF OPEN maradi_det (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN maradi_det_eco (not signed off): 28 passed; open: levels, goals; not applicable: antenna, rebuilt, faults, record

The frozen top's run took 9,957 s and the ECO top's 9,966 s, most of it
the exception audit and the deck. The frozen top's figures equal run 25's,
on the same layout. The ECO top's slack items::

   setup/func/SS   0.014748 ns, dec_prior_data[32] to u_prior.buffer[10][0]$_DFFE_PP_/D
   hold/func/SS    0.024015 ns, dec_prior_valid to u_prior.buffer[15][1]$_DFFE_PP_/D
   hold/func/TT    0.015368 ns, dec_prior_data[29] to u_prior.buffer[13][5]$_DFFE_PP_/D
   hold/func/FF    0.007678 ns, dec_prior_data[29] to u_prior.buffer[13][5]$_DFFE_PP_/D
   setup/shift/SS  0.29168 ns, rst_core_n to u_panel_7/rst_core_n

Its hold at SS, +19.8 ps in run 25 on ``u_prior.buffer[15][5]``, is now
+24.0 ps, and the reset to ``u_panel_0``'s pin is no longer the worst of
the shift mode. Its frozen check found 0 changes of ports, pins, pin order
and outline. Both tops' mutant checks caught 29 of 30 and 19 of 20 in
control, with the survivors 23 and 104 of release 1.0; coverage read
99.15% of lines and 98.47% of branches; gatesim passed 24 of 24. The bench
took 46 s by the command's count at the frozen top and 45 s at the ECO top,
with both runs and the clean build on the machine. The deck ran on 560
windows of each top and judged 258 rules.

4 Project Checks
================

``make final-checks scan-flush-panel scan-flush-top reset-x flat-timing``
ran on the frozen layouts, and ``make -k eco-checks`` on the ECO levels
after the fix stage:

=========================  ============================================  ============================================
Check                      Frozen design                                 Kit update ECO
=========================  ============================================  ============================================
floorplan, routed          pass                                          pass
SLVT share                 panel 9.5%, top 6.1%                          panel 5.1%, top 6.5%
scan shift                 4 of 4 and 35 of 35 chains                    4 of 4 and 35 of 35 chains
reset X                    12 controls known in 3,297 samples (RTL)      the same on the routed netlists
flat timing, func SS       setup +19.5 ps, hold +0.5 ps                  setup +8.5 ps, hold +3.2 ps
flat timing, shift SS      setup +34.8 ps                                setup +43.0 ps
flat timing, func FF       hold +6.6 ps                                  hold +2.5 ps
flat skew, clk_core        70.5 ps (SS), 39.0 ps (FF)                    63.8 ps (SS), 46.7 ps (FF)
banned cells               7,149 (expected, and counted)                 0
panel pins                 n/a                                           270 as in the frozen abstract
=========================  ============================================  ============================================

The ECO levels' flat timing passes (``PASS flat timing: 4 reports``). Its
worst setup at SS is now a path inside the panels, and the reset recovery
into ``u_panel_0``'s synchronizer reads +91.0 ps (-10.4 ps in run 25) and
that into ``u_panel_7``'s +43.0 ps; its worst hold at SS is +3.2 ps, from
the decoder's prior inputs into ``u_prior.buffer[7][5]``, and at FF +2.5 ps
on ``dec_llr_data``. The bad inputs of the ECO checks were rejected again
(kit copy, moved pin, banned-cell count of the frozen levels), and that of
the ECO configuration check (a dropped crossing) in the CI run of
section 5.

``make handoff`` then wrote both designs at both levels to
``build/handoff`` from the layouts that the sign-off runs judged, 46 files
with their list of sums (``MANIFEST``).

5 Clean Checkout
================

A clean clone of commit 592b5ee, with ``build/`` linked to an empty cache
folder, ran ``make det_panel-final det_panel-abstract maradi_det-final``
and then ``make eco-kit eco-kit-check det_panel-eco-final
maradi_det-eco-final``, in about 30 minutes beside the tops' runs.
``make rebuild-compare`` found the synthesized, final and routed netlists,
DEFs, SPEFs, databases, the panel's LEF and its three Liberty views equal by
their sums, and both GDS files equal record by record with their header
dates aside. ``cmp`` and ``scripts/gds_same.py``, by hand, found the ECO
levels equal too: netlists, DEFs, databases (the ECO top's before and after
the fix stage), SPEFs at three corners, the ECO panel's LEF and views, the
ECO top's change list and both ECO GDS files.

``.ci/run``, with an empty HOME and no other variable set but PATH,
FLOW_HOME, PDK_ROOT and PYTHON_EXE, passed in another clean clone of
592b5ee (``CI checks passed``), in about 27 minutes beside the tops' runs.

6 Not Run
=========

- ``make signoff`` was not run in one pass from a clean checkout; the
  sign-off runs of this record were made in the working build, whose
  layouts the clean checkout rebuilt to the same files.
- The panels' whole runs were not made again; their reports of run 25 were
  current for this release's files.
- The deadlock test covers 64-QAM only; 256-QAM with the same decoder was
  run by run 24's review alone.
- The real-time figure of a 3-pass batch was not measured again.
- The fix stage's budgets rest on run 25's flat figures (the way inside
  the panel, and the gap between the two mean clock arrivals); the flat
  timing check judges the result, and a later layout can move them.
