..
   ===========================================================================
   21_supply_grid_eco.rst : top supply grid, decoder inputs, kit update ECO
   ===========================================================================

==============================================================
Run 21: Top Supply Grid, Decoder Inputs and the Kit Update ECO
==============================================================

1 Cause
=======

The top's whole sign-off of run 20's layout was started first, at
``-j 12`` with nothing else heavy beside it (commit b300640). Beside it,
the kit update ECO was run on run 20's frozen layouts with new steps for
the top's full-adder chains, and the ECO panel was judged by the sign-off
command. The top's run failed on static drop, which changed the top's
supply grid, and the rest of this run follows from that.

2 Static Drop of the Top
========================

The top's run at b300640 was stopped after 51 minutes, once its ir check
had failed::

   FAIL  ir           1 of 2 items passed, 1916 s
           fail drop/VSS: 3.285 % (at most 2.5), 23 mV at u_panel_0 (75.768, 99.361)
           note: static, with ideal supplies: VDD at the 2187 points of power.sources; VSS at the 2187 points of power.sources

VDD read 2.23%. The power check before it counted each panel with its own
run's power (``note: each det_panel counts with the 52.55 mW of its own
run``). Run 20 had read 0.72% and 0.82% on the same layout; that run's log
is not kept and its record shows no such note, so whether it counted the
panels' power is not known.

The lowest voltages of both rails are the eight panels' own nodes, at the
middle of their M5 supply pins (y = 99.361 um), where the analysis feeds
each pin's current. Standard cells in the channels beside the panels lie
within 1.4 mV of the supply. The top's M8 strap pair was centred 1.08 um
under that line, so a VSS feed point was 1.33 um from its strap and a VDD
feed point 0.23 um; each pin's current then climbs mostly through the one
via stack nearest to it. Three grids were tried:

===========================================  ==========  ==========  =====================================
M8 straps (0.6 um, pairs 0.5 um apart)        VDD drop    VSS drop    Run
===========================================  ==========  ==========  =====================================
pairs every 7.2 um, centred 1.08 um low       2.23%       3.285%      whole run, b300640
pairs every 7.2 um, a pair centred            passed      2.5103%     ``--only ir,slack``, grid of 915fdc1
pairs every 7.2 um and an extra VSS strap     not built   not built   the grid generator drew no second M8 stripe
pairs every 3.6 um, a pair centred            1.63%       2.00%       whole run, ea75cc2
===========================================  ==========  ==========  =====================================

The last grid, in ``flow/maradi_det/pdn.tcl`` since commit ea75cc2, gives
each feed point a second stack of its rail 3.6 um along the pin. The limit
is 2.5%.

3 Decoder Inputs After the Grid Change
======================================

Each grid change routes the top again. On the first one, the flat check
over both levels found hold at SS missed by 7.4 ps from
``dec_prior_data[15]`` to ``u_prior.buffer[7][7]``: the top's hold ECO stage
had left that port alone, since it had 17.5 ps of setup and its buffer costs
15 to 17 ps. The hold ECO stage now also buffers, for each decoder path
under 40 ps of hold in its own session, the input pin along the path with
the most setup, inserting each buffer at once so that the next path sees
its cost. The variants and the flat check after each:

=============================================================  =========  =========  =========
Hold ECO stage (grid)                                           Setup SS   Hold SS    Hold FF
=============================================================  =========  =========  =========
port buffers only (7.2 um, centred)                             +1.7 ps    -7.4 ps    not read
and, for ports short of setup, the pin with most setup, 20 ps   +1.7 ps    -5.1 ps    not read
the same for every decoder path under 40 ps, in passes          -1.2 ps    +3.5 ps    +4.0 ps
the same with 45 ps, each buffer inserted at once               +1.7 ps    -7.4 ps    -0.6 ps
the same with 30 ps                                             +1.7 ps    +2.6 ps    +1.2 ps
the same (3.6 um grid, commit ea75cc2)                          +12.5 ps   +5.9 ps    +0.5 ps
=============================================================  =========  =========  =========

The sign-off command's slack check of the commit ea75cc2 layout, which
counts the ports from its own reference, found setup missed where these
buffers sit::

   FAIL  slack        41 of 42 items passed, 1207 s
           fail setup/func/SS: -0.004533 ns (at least 0), dec_prior_tag[5] to u_prior.buffer[1][3]$_DFF_P_/D; 4 of 56382 endpoints miss, by 0.01204 ns in all

The RVT buffer on that path (``eco_hold_2428370``) takes 43.5 ps there.
The hold stage now gives such a path the RVT buffer only where its pin has
50 ps of setup, and the SLVT buffer where it has 30 ps (commit 312218a). That
layout was built in a build folder of its own, where flat timing read setup
+12.5 ps, hold +5.9 ps at SS and +0.5 ps at FF, and the sign-off command's
slack check passed::

   PASS  slack        42 of 42 items passed, 1180 s
   figures: period_ns=0.909 setup_slack_ns=0.000494 hold_slack_ns=0.004489

No whole run of that layout has been made; a whole top run takes about
three hours, most of it the exception audit, which did not fit this
session after the grid change.

4 The Top's Whole Sign-off
==========================

``make signoff-top SIGNOFF_JOBS=11`` judged the commit ea75cc2 layout. Its
checks ended as follows, in the order they ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    7 of 7 items passed, 79 s
   PASS  placement    4 of 4 items passed, 97 s
   PASS  design       14 of 14 items passed, 104 s
   PASS  bench        17 of 17 items passed, 128 s
   PASS  coverage     5 of 5 items passed, 186 s
   PASS  equiv        6 of 6 items passed, 305 s
   PASS  crossings    11 of 11 items passed, 353 s
   PASS  grid         7 of 7 items passed, 931 s
   PASS  macros       7 of 7 items passed, 993 s
   PASS  gatesim      24 of 24 items passed, 1152 s
   PASS  parasitics   3 of 3 items passed, 1186 s
   PASS  electrical   13 of 13 items passed, 1189 s
   FAIL  slack        41 of 42 items passed, 1207 s
   PASS  corners      11 of 11 items passed, 1215 s
   PASS  power        5 of 5 items passed, 1613 s
   PASS  lvs          7 of 7 items passed, 1760 s
   PASS  mutants      2 of 2 items passed, 2124 s
   PASS  rtl          7 of 7 items passed, 2380 s
   PASS  ir           2 of 2 items passed, 2381 s
   PASS  routing      6 of 6 items passed, 3082 s
   PASS  drc          3 of 3 items passed, 6724 s

The exception audit of both modes took most of the run, and the run ended
as follows::

   PASS  exceptions   3 of 3 items passed, 10702 s
   PASS  clocks       16 of 16 items passed, 10703 s
   PASS  constrained  19 of 19 items passed, 10704 s
   PASS  sdc          22 of 22 items passed, 10705 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL maradi_det (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

Power is 479.1 mW at TT with each panel counted at 52.55 mW, 0 design-rule
and router violations, and hold +4.6 ps at FF.

The top's drop is 1.63% on VDD and 2.00% on VSS, and the deck passed all
560 windows. The slack miss is the one of section 3, which commit 312218a
mends in the slack check. The project's checks on the commit 312218a layout
(``make -k final-checks scan-flush-panel scan-flush-top reset-x
flat-timing`` in its own build folder) all passed: floorplan of both levels
(0 rules failed), SLVT share 9.5% and 7.7%, scan shift 4 of 4 and 35 of 35
chains, the reset X check, and flat timing with setup +12.5 ps, hold
+5.9 ps at SS and +0.5 ps at FF and clk_core skew of 66.8 ps.

5 Kit Update ECO
================

Three steps were added to the ECO (Maradi-DET specification, section 10.3):
carry select on carry chains of failing paths, late inputs moved to the
last gate of AND and OR cascades, and AND or OR gates with their buffers
made NAND or NOR gates and inverters. On run 20's layouts, in one-corner
sessions at SS, the panel ECO went from -6.4 to +4.6 ps (one gate and buffer
pair inverted on ``ing_ready``) and the top ECO from -58.3 to +8.9 ps (17
full-adder chains split). On the top rebuilt in this run (commit ea75cc2)
the top ECO was tried three ways:

=============================================  =================  ====
Carry select on                                Setup SS, session  Kept
=============================================  =================  ====
runs of full adders and inverters              -79.7 ps           no
any combinational stretch of a failing path    -244.6 ps          no
stretches of carry-chain cells (see below)     +5.1 ps            yes
=============================================  =================  ====

The carry-chain cells are full adders, majority gates, inverters and AO21,
OA21, AOI21 and OAI21 gates; the kept form read +2.7 ps in a one-corner
session. The second form split 84 stretches, many with no early side inputs, and
hung large loads on each selecting net; the third split 49. The panel ECO
takes no carry select (``ECO_PANEL_CHAIN_MIN = 0``), which left it
identical to the one signed off below. The ECO's own timing, one corner and
mode a session:

``make eco-timing-panel eco-timing-top`` on the ECO built from commit
312218a; frozen_rc is the frozen level on the installed platform, new_rc the
same layout with the raised capacitance alone:

==========  =========  ======  ===========  ===========
Level       Stage      Mode    Setup SS     Hold FF
==========  =========  ======  ===========  ===========
det_panel   frozen_rc  func    +1.4 ps      +7.7 ps
det_panel   new_rc     func    -0.7 ps      +8.2 ps
det_panel   eco        func    +4.6 ps      +8.7 ps
det_panel   eco        shift   +243.6 ps    +8.7 ps
maradi_det  frozen_rc  func    -4.2 ps      -2.6 ps
maradi_det  new_rc     func    -9.6 ps      -3.0 ps
maradi_det  eco        func    +8.4 ps      +1.0 ps
maradi_det  eco        shift   +240.4 ps    +1.0 ps
==========  =========  ======  ===========  ===========

These sessions read the frozen top 5 to 7 ps worse than the sign-off
command's slack check, which passes it (+0.5 ps setup, +4.5 ps hold,
section 3), as run 19 found for the panel; the differences between stages
count, not the figures. The raised capacitance alone costs the panel 2.1 ps
and the top 5.4 ps of setup at SS.

The ECO top kept is the one built on the frozen top of commit 312218a
(section 3), where the same steps read +8.4 ps of setup at SS and +1.0 ps of
hold at FF in one-corner sessions. The change lists, written by
``eco/change_list.py``:

==========  ========  =======  ========  =====  =======  =====  =======  =============
Level       Replaced  Resized  Inverted  Added  Removed  Moved  Rewired  Nets rerouted
==========  ========  =======  ========  =====  =======  =====  =======  =============
det_panel   2,512     313      2         112    3        96     0        1,153
maradi_det  5,305     10,678   0         5,763  10       3,361  325      28,262
==========  ========  =======  ========  =====  =======  =====  =======  =============

Banned instances by ``eco/count_banned.py``: 2,515 in the frozen panel and
5,315 in the frozen top (the check fails on them, as it must), none in
either ECO netlist or DEF.

The project's checks on the ECO levels (``make -k eco-checks``, on the ECO
built from commit 312218a) all passed:

=============================  =====================================================
Check                          Result
=============================  =====================================================
kit copy, and its bad copy     PASS; the bad copy failed on M4's capacitance
banned cells                   frozen: FAIL, 7,830 instances; ECO: 0
panel pins                     270 pins as in the frozen abstract; a moved pin fails
floorplan, routed              both levels, 0 rules failed; panel 54.4%, die 7.000:1
SLVT share                     panel 5.1%, top 8.4%
scan shift                     panel 4 of 4 chains, top 35 of 35
reset X, ECO gate netlists     3,297 samples of 12 controls known
flat timing over both levels   setup +4.7 ps, hold +8.9 ps at SS; hold +8.7 ps at
                               FF; skew 59.2 ps (clk_core)
=============================  =====================================================

6 Sign-off of the ECO Panel
===========================

``make signoff-panel-eco SIGNOFF_JOBS=4`` judged the ECO panel built from
run 20's frozen panel. A first start failed crossings on the batch number's
five synchronizers, which the hand-written ECO configuration lacked; the
ECO configurations are now generated from the frozen ones
(``scripts/eco_config.py``, commit fbe67aa) and checked in CI. The second
run's inputs equal those of commits fbe67aa and ea75cc2::

   PASS  frozen       4 of 4 items passed, 113 s
   PASS  equiv        6 of 6 items passed, 391 s
   PASS  slack        42 of 42 items passed, 557 s
   PASS  crossings    11 of 11 items passed, 651 s
   PASS  ir           2 of 2 items passed, 2819 s
   PASS  mutants      2 of 2 items passed, 4778 s
   SIGNOFF PASS det_panel_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +11.5 ps at SS and hold +9.1 ps at FF, the static drop 0.29%, power
52.7 mW, with 0 design-rule violations.

A run of the sign-off command on the ECO top built from commit 312218a,
limited to the checks below (``--only``, so no sign-off), passed each of
them; setup is +9.4 ps at SS and hold +3.0 ps at FF in both modes. The
drop, deck, power, gate-level, mutant, audit and level checks did not run::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 76 s
   PASS  structure    7 of 7 items passed, 108 s
   PASS  placement    4 of 4 items passed, 135 s
   PASS  equiv        6 of 6 items passed, 231 s
   PASS  crossings    11 of 11 items passed, 366 s
   PASS  frozen       4 of 4 items passed, 454 s
   PASS  lvs          7 of 7 items passed, 1277 s
   PASS  electrical   13 of 13 items passed, 1363 s
   PASS  slack        42 of 42 items passed, 1370 s
   PASS  routing      6 of 6 items passed, 1941 s
   SIGNOFF PARTIAL maradi_det_eco (not signed off): 11 passed; not run: design, bench, coverage, ...

7 Clean Checkout
================

A clean clone of commit b13d4de built the panel with ``make det_panel-final
det_panel-abstract`` in a build folder of its own. Its synthesized and
routed netlists, DEF, SPEF, database, LEF and three timing views equal the
working build's, and its GDS equals it record by record apart from the
header dates (``scripts/gds_same.py``). The top was not rebuilt in a clean
clone, since this run changed it; ``make rebuild-compare OTHER_BUILD=...``
now makes that comparison.

8 Hand-off
==========

``make handoff`` wrote the frozen design and the ECO at both levels to
``build/handoff`` with a list of sums: GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF per corner, SDC per mode and the ECO's change lists. The
frozen top's views are written from the commit ea75cc2 layout.

9 Not Run, and Open
===================

- The top's whole sign-off of the commit 312218a layout, whose slack check
  passes. The whole run of ea75cc2 ended ``SIGNOFF FAIL maradi_det: 28
  passed; failed: slack``, so the top is not signed off, and its slack row
  stands in ``signoff/pending``.
- The ECO top's whole sign-off, ``make signoff-top-eco``; a run limited to
  eleven checks passed them (section 6), and the project's checks passed.
- ``make signoff`` from a clean checkout, and with it release 1.0. The four
  configurations need about eight hours of machine time between them, two
  top runs of about three hours each, most of that the exception audit.
- The top was not rebuilt from a clean checkout after its grid changed; the
  panel was (section 7).
- CI (``.ci/run`` with an empty HOME) passed in a clean clone of commit
  0487a33 in 25.5 minutes, beside the top's sign-off. A first clean run had
  stopped at the top's floorplan, which the flow reached before the panel's
  fast timing view was written; that order is now in the Makefile.
- The ECO's own timing sessions read the top 5 to 7 ps worse than the
  sign-off command; only the differences between stages are used.
