..
   ===========================================================================
   22_release_run.rst : make signoff from a clean checkout, release 1.0
   ===========================================================================

=====================================================
Run 22: Sign-off From a Clean Checkout, Release 1.0
=====================================================

1 Cause
=======

Run 21 left the top's whole sign-off of the decoder-input hold stage (commit
312218a) and the ECO top's whole sign-off unrun, and ``make signoff`` had
not been run from a clean checkout. This run makes both from one clean
clone of commit 90e751b, which differs from 312218a in records, the
Makefile's order of the top's floorplan after the panel's fast view, and an
empty ``signoff/pending``.

2 What Was Run
==============

A clean clone of commit 90e751b, with ``build/`` linked to an empty cache
folder, ran ``make -k -j4 signoff SIGNOFF_JOBS=6``. It built both levels of
the frozen design and of the ECO from the committed files, ran the sign-off
command on the four configurations and the project's checks on both
designs. A first clone, in a folder with no locked limits beside it, was
stopped after eight minutes, since its lock check read N/A; the run below
was started again in a folder where the lock is compared.

Four sign-off runs and the flat checks at once did not fit the machine's
47 GB. The kernel's out-of-memory killer ended both top runs twenty minutes
in, while the main process of each held 10 to 16 GB; ``make -k`` went on
with the rest. The two top runs were then started again in the same clone
by their own targets, ``make signoff-top SIGNOFF_JOBS=8`` and, 35 minutes
later, ``make signoff-top-eco SIGNOFF_JOBS=5``, with 44 GB of swap. The
panels' runs of the first start both failed gatesim by time-outs alone:
with about 30 processes on 15 cores, the gate-level batch-start sweep
(``+test=rst_fe``) gave no verdict within its 20 minutes::

   FAIL  gatesim      20 of 24 items passed, 5685 s
           fail final/test=rst_fe: fails from seed2: no verdict after 20 minutes
   SIGNOFF FAIL det_panel (not signed off): 27 passed; failed: gatesim
   SIGNOFF FAIL det_panel_eco (not signed off): 28 passed; failed: gatesim

The failing run of the frozen panel's final netlist, repeated by its
command line beside the top runs, passed in 316 s (``BENCH PASS``). Both
panels were judged again in the same clone once the tops' runs had eased
(``make signoff-panel SIGNOFF_JOBS=3``, ``make signoff-panel-eco
SIGNOFF_JOBS=4``), and both passed (section 4).

The command takes a panel's verdict, for the top's ``levels`` check, as it
stands when the top's run starts, and both top runs had started before
their panels' runs passed. Both tops therefore failed ``levels`` alone.
The frozen top's run also counted the panels without their own power; its
power and drop checks were run alone after the panel's run had passed
(``signoff run -j 2 signoff/maradi_det.toml --only power,ir``).

3 Rebuilt Layouts
=================

Every routed file of the clean build that was compared equals the working
build of run 21's commit 312218a by its SHA-256 sum: the routed netlists of
the frozen panel and top and of the ECO panel and top, the DEFs of both
ECO levels, the databases of the frozen levels, the SPEFs of the frozen
and ECO tops and the ECO panel's slow timing view. The frozen top was
rebuilt from a clean checkout for the first time since its grid changed.
``make handoff`` was not run again here. (Correction, run 23: run 21's
hand-off equals these layouts only for the two panels; both of its tops
came from the commit ea75cc2 layouts, before the decoder-input hold stage.
Run 23 wrote the hand-off again from these layouts.)

4 Sign-off
==========

=================  ==============================================================  ===========  ==========  ===========  ========
Configuration      Verdict                                                         Setup SS     Hold FF     Drop         Power
=================  ==============================================================  ===========  ==========  ===========  ========
det_panel          ``SIGNOFF PASS det_panel: 28 passed`` (second run)              +7.9 ps      +7.1 ps     0.29%        52.6 mW
det_panel_eco      ``SIGNOFF PASS det_panel_eco: 29 passed`` (second run)          +11.5 ps     +9.1 ps     0.29%        52.7 mW
maradi_det         ``SIGNOFF FAIL maradi_det: 28 passed; failed: levels``          +0.5 ps      +4.5 ps     2.00% (a)    479.1 mW (a)
maradi_det_eco     ``SIGNOFF FAIL maradi_det_eco: 29 passed; failed: levels``      +9.4 ps      +3.0 ps     2.01%        481.5 mW
=================  ==============================================================  ===========  ==========  ===========  ========

(a) From the run of the power and drop checks alone, after the panel's run
had passed; the whole run, which counted no panel power, read 58.7 mW and
0.61%, and ``runs/signoff.csv``, which the command writes, holds that
58.7 mW. The drops are the worse rail; VDD read 1.63% and 1.64% at the tops.

The frozen top's whole run, in the order its checks ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 64 s
   PASS  design       14 of 14 items passed, 81 s
   PASS  placement    4 of 4 items passed, 106 s
   PASS  structure    7 of 7 items passed, 108 s
   PASS  bench        17 of 17 items passed, 202 s
           note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     5 of 5 items passed, 356 s
   PASS  crossings    11 of 11 items passed, 435 s
   PASS  equiv        6 of 6 items passed, 471 s
   PASS  grid         7 of 7 items passed, 1118 s
   PASS  macros       7 of 7 items passed, 1415 s
   PASS  electrical   13 of 13 items passed, 1668 s
   PASS  parasitics   3 of 3 items passed, 1675 s
   PASS  slack        42 of 42 items passed, 1700 s
   PASS  corners      11 of 11 items passed, 1709 s
   PASS  gatesim      24 of 24 items passed, 1752 s
   PASS  power        5 of 5 items passed, 1969 s
           note: the power of det_panel is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  lvs          7 of 7 items passed, 1977 s
   PASS  ir           2 of 2 items passed, 3233 s
   PASS  rtl          7 of 7 items passed, 3294 s
   PASS  mutants      2 of 2 items passed, 4208 s
   PASS  routing      6 of 6 items passed, 4330 s
   PASS  drc          3 of 3 items passed, 8428 s
           note: the deck ran on 560 of the die's 2800 windows; --seed draws others
   PASS  exceptions   3 of 3 items passed, 9761 s
   PASS  clocks       16 of 16 items passed, 9762 s
   PASS  constrained  19 of 19 items passed, 9762 s
   PASS  sdc          22 of 22 items passed, 9763 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail det_panel: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL maradi_det (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Its power and drop checks alone, after the panel's run had passed::

   PASS  power        5 of 5 items passed, 943 s
           note: each det_panel counts with the 52.55 mW of its own run
   PASS  ir           2 of 2 items passed, 1463 s
   figures: power_mw=479.09

with ``drop/VDD: 1.6344 % (at most 2.5), 11.4 mV at u_panel_7`` and
``drop/VSS: 1.9999 % (at most 2.5), 14 mV at u_panel_0``. The ECO top's
whole run ended::

   PASS  gatesim      24 of 24 items passed, 4037 s
   PASS  mutants      2 of 2 items passed, 8649 s
   PASS  exceptions   3 of 3 items passed, 9604 s
   PASS  drc          3 of 3 items passed, 11622 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail det_panel: build/signoff/det_panel_eco/report.json says FAIL
   SIGNOFF FAIL maradi_det_eco (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

The report it read had been replaced by a passing one six minutes before
the check, which shows that the verdict is read at the start. Its power
check counted each ECO panel at 52.7 mW from the first ECO panel run's
power check, which had passed before that run failed gatesim.

5 Project Checks
================

The clean build's ``make -k -j4 signoff`` ran the project's checks on both
designs, all on the layouts of section 3:

==================================  ===========================================================
Check                               Result
==================================  ===========================================================
floorplan, routed                   frozen and ECO, both levels: 0 rules failed
SLVT share                          frozen panel 9.5%, top 7.7%; ECO panel 5.1%, top 8.4%
scan shift                          4 of 4 and 35 of 35 chains, frozen and ECO
reset X                             3,297 samples of 12 controls known, RTL and ECO netlists
flat timing, frozen                 setup +12.5 ps (func), +48.1 ps (shift) at SS; hold
                                    +5.9 ps at SS, +0.5 ps at FF; skew 66.8 ps at SS, 39.0 at FF
flat timing, ECO                    setup +4.7 ps at SS; hold +8.9 ps at SS, +8.7 ps at FF;
                                    skew 59.2 ps at SS, 41.9 at FF
kit copy, and its bad copy          PASS; the bad copy failed on M4's capacitance
banned cells, ECO                   0 in both ECO netlists and DEFs
panel pins                          270 as frozen; a moved pin fails
ECO timing sessions                 top +8.4 ps setup at SS, +1.0 ps hold at FF
change lists                        panel and top as in run 21 (top 5,305 replaced,
                                    10,678 resized, 5,763 added, 10 removed, 28,262 nets)
==================================  ===========================================================

The banned-cell count of the frozen levels, which must fail, ran there
before the frozen panel's netlist had been written and crashed; the
Makefile took the crash for the expected failure. It now waits for both
netlists and accepts only a failure that has counted (commit de1580f). Run
again on the same netlists in the working build, it fails as it must on
7,830 instances (2,515 and 5,315), and it was seen to fail as a check on a
missing netlist, on an empty one and on the ECO netlists.

7 Order of the Sign-off Runs
============================

``make signoff`` listed the four runs as independent targets, so under
``make -j`` the tops started beside their panels. The Makefile now runs
the two panels first, then the frozen top, then the ECO top, and each top
target stops at once unless its panel's last run in the build folder passed
(commit e9298ec). Without a panel run, and with the failing report of this
run's first panel run in its place, ``make signoff-top`` stops with::

   FAIL: no passing run of det_panel in build/signoff/det_panel, which the top's run reads

On this machine the panels take about 1.5 hours together and each top
about 3 hours, so ``make signoff`` from a clean checkout takes about 8
hours.


6 Surviving Mutants
===================

The top's mutant check passed both bars (29 of 30 over all modules, 19 of
20 in control logic) and left the same two survivors as run 18::

   note: survivor 23 (all): rtl/ram_rf128x64.sv:17: u_panel_0.u_ingress.u_core_catch.clk inverted at pin wclk of u_panel_2.u_ingress.u_rf_even.u_macro
   note: survivor 104 (control): rtl/pnl_bcast.sv:47: u_panel_4.rst stuck at 0 in '~rst', in the logic of u_panel_4.u_bcast.live

Neither has a test that catches it, and neither was proved equivalent.
What was read and tried:

- Mutant 23 writes panel 2's even ingress register file on the falling
  clk_fe edge. The file's write enable, address and data all come from
  clk_fe registers (``in_valid``, ``in_data``, ``wr_ptr``) and the
  synchronized reset, so at the falling edge they hold the values that the
  next rising edge writes: the mutant writes the same word to the same slot
  half a clk_fe cycle earlier. The read side learns of a slot only from the
  write pointer, which changes at that rising edge and crosses through a
  two-flop synchronizer, and flow control writes only slots whose read has
  completed. By this reading no zero-delay simulation can tell the mutant
  apart; it was not proved.
- Mutant 104 drops the reset from panel 4's decode gate ``live``, so
  during a panel reset a broadcast command still in the pass-through
  register is decoded. Every register that the decode drives is reset with
  priority by the same ``rst``, which by the same reading makes the mutant
  unobservable. A proof on the panel alone was tried with the open
  synthesis tool: a combinational miter with the registers and memories cut
  open stopped because the tool's cut command left the registers in place,
  and a sequential miter with the memory models mapped to registers was
  stopped after 20 minutes at 5.6 GB, still in technology mapping, beside
  the sign-off runs. Both stay listed, as in run 18.

8 Figures of the README
=======================

Every figure that the README gives for the frozen design and the ECO was
compared with this run. Timing, skew, utilization, die, channels, SLVT
share, cells, layers, scan, reset, banned cells and pins equal run 21's,
as the layouts do. Changed from the README of commit 90e751b: the top's
setup, which the whole run now gives (+0.5 ps at SS, no longer the slack
check alone); the bench's time, 43 s at the top and 36 s in the panel's
configuration by the command's own count, against 62 s and 43 s in run 18;
the mutant figures of this run; and the top's drop and power, which come
from the power and drop checks run alone (section 4).

9 Not Run, and Open
===================

- Both tops' whole runs after their panels' passing runs. Each top failed
  ``levels`` alone in this run, which ``signoff/pending`` lists. The panels'
  passing runs stand in this clone's build folder, so ``make signoff-top``
  and ``make signoff-top-eco`` there can judge the tops next; each takes
  about three hours.
- Release 1.0 is not declared: it needs all four configurations passing
  from one clean checkout, in the order of section 7.
- ``make handoff`` was not run again; run 21's hand-off came from layouts
  equal to these for the two panels, not for the tops (correction in
  run 23, which wrote it again).
- The bench's time, 43 s at the top against 40 s.
- Mutants 23 and 104 of the top (section 6).
- CI (``.ci/run`` with an empty HOME) passed in a clean clone of commit
  e9298ec in about 14 minutes, with nothing else running.
