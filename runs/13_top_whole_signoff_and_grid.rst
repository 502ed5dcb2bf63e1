..
   ===========================================================================
   13_top_whole_signoff_and_grid.rst : the top's whole sign-off, a new grid
   ===========================================================================

================================================
Runs 13 and 14: Top Whole Sign-off and New Grid
================================================

1 Runs
======

Run 13 gave the routed top of run 12 (after its hold ECO) whole to
``signoff run signoff/maradi_det.toml -j 12 --record`` at commit ecd403b. The
only change since run 12 is in the testbench: the design's assertions are
judged from the release of the resets, since a panel's clocked reset stage
holds its power-up value before its first edge.

Run 14 rebuilt the top from the floorplan with a new supply grid (commit
after this record's grid change), ``make maradi_det-final NUM_CORES=8``, and
ran ``signoff run ... -j 10 --only`` drc, power, ir, slack, electrical,
routing, grid, lvs, macros, parasitics, corners, placement, rtl, equiv,
levels, structure, crossings, gatesim and size. The panel is that of run 11:
its rebuilt netlist, database, SPEF, LEF and Liberty are identical to run
11's.

2 Run 13: Verdict
=================

``SIGNOFF FAIL maradi_det (not signed off): 25 passed; failed: drc; open:
size, rtl, ir``. The checks::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   OPEN  size         1 of 2 items passed, 42 s
   PASS  structure    7 of 7 items passed, 78 s
   PASS  placement    4 of 4 items passed, 87 s
   PASS  bench        17 of 17 items passed, 92 s
   PASS  design       14 of 14 items passed, 96 s
   PASS  coverage     5 of 5 items passed, 240 s
   PASS  grid         7 of 7 items passed, 273 s
   PASS  equiv        6 of 6 items passed, 307 s
   PASS  crossings    11 of 11 items passed, 346 s
   PASS  macros       7 of 7 items passed, 802 s
   PASS  gatesim      24 of 24 items passed, 1025 s
   PASS  parasitics   3 of 3 items passed, 1114 s
   PASS  electrical   13 of 13 items passed, 1115 s
   PASS  slack        42 of 42 items passed, 1125 s
   PASS  corners      11 of 11 items passed, 1139 s
   PASS  mutants      2 of 2 items passed, 1393 s
   PASS  power        5 of 5 items passed, 1394 s
   PASS  lvs          7 of 7 items passed, 1570 s
   OPEN  ir           0 of 2 items passed, 1949 s
   PASS  routing      6 of 6 items passed, 2349 s
   OPEN  rtl          5 of 6 items passed, 3673 s
   FAIL  drc          3 of 5 items passed, 5476 s
   PASS  exceptions   3 of 3 items passed, 10225 s
   PASS  clocks       16 of 16 items passed, 10226 s
   PASS  constrained  19 of 19 items passed, 10227 s
   PASS  sdc          22 of 22 items passed, 10228 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL maradi_det (not signed off): 25 passed; failed: drc; open: size, rtl, ir; not applicable: frozen, antenna, rebuilt, faults, record

The misses, from the report::

   FAIL  drc  rule/M6.W.2: 1335 of 'Max. vertical width of M6 : 640nm'
              at (752.83, 4.54) ... ; rule/V7.M7.EN.1: 351 of 'Min.
              enclosure of V7 by M7 on at least two opposite sides : 11nm'
   OPEN  ir   drop/VDD 5.7966 %, 40.6 mV at u_panel_0 (85.056, 98.28);
              drop/VSS 8.1646 %, 57.2 mV at u_panel_0
   OPEN  rtl  625 of 27598 registers' next states differ from the RTL
   OPEN  size 1.2132e+05 cells (at most 51000)

Setup is +7.7 ps at SS and hold +0.5 ps at FF; the exception audit, sdc,
constrained and clocks pass; gatesim passes 24 of 24 runs with the bench
change. The figures went to runs/signoff.csv.

3 Causes Read From the Reports
==============================

- drc: each M5-to-M8 supply stack under a 1.6 um M8 strap has M6 and M7 pads
  1.536 um tall, over the deck's 0.64 um bound on M6, and the generated M7-M8
  via gives its end cuts no M7 enclosure.
- ir: the analysis feeds each of a panel's M5 pins at its middle (98.28 um);
  the nearest M8 strap of each rail lay 3.6 um (VDD) and 6.8 um (VSS) away
  along a 0.12 um M5 pin, and the 1.6 um M8 and M9 straps every 21.6 and
  25 um carried the rest. The top's own cells at the west edge saw 3.2% and
  4.7%.
- rtl: the equivalence target below proves the placed top equal to the RTL
  (EQUIVALENT in 40 s, from a reset on rst_core_n, rst_fe_n and rst_reg_n,
  registers unpaired, panels compared at their pins, x of the reference as
  don't care).

4 Run 14: the New Grid
======================

M8 straps are 0.6 um wide every 7.2 um, a VSS and a VDD strap on either
side of 98.28 um; M9 straps are 2 um wide (the layer's maximum) every
6.25 um; each stack's M7 pad is lengthened by 11 nm over its end cuts
(``flow/maradi_det/pdn_post.tcl``, 20,018 pads). Bump points lie on every
strap of a pad's rail under the pad. Route: 0 violations; global route left
one track of overflow on one edge. The checks::

   OPEN  size         1 of 2 items passed, 51 s
   PASS  placement    4 of 4 items passed, 80 s
   PASS  structure    7 of 7 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 263 s
   PASS  crossings    11 of 11 items passed, 310 s
   PASS  grid         7 of 7 items passed, 589 s
   PASS  macros       7 of 7 items passed, 948 s
   PASS  gatesim      24 of 24 items passed, 984 s
   PASS  parasitics   3 of 3 items passed, 1192 s
   PASS  electrical   13 of 13 items passed, 1193 s
   PASS  slack        42 of 42 items passed, 1203 s
   PASS  corners      11 of 11 items passed, 1211 s
   PASS  power        5 of 5 items passed, 1368 s
   PASS  lvs          7 of 7 items passed, 1526 s
   PASS  ir           2 of 2 items passed, 1784 s
   PASS  routing      6 of 6 items passed, 1807 s
   FAIL  rtl          5 of 6 items passed, 2360 s
   PASS  drc          3 of 3 items passed, 4496 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL maradi_det (not signed off): 17 passed; failed: rtl; open: size; not run: lock, design, bench, coverage, mutants, frozen, antenna, clocks, sdc, constrained, exceptions, rebuilt, goals, faults, record

Figures: IR 1.6149% VDD (11.3 mV at u_panel_5) and 1.8604% VSS (13 mV at
u_panel_0) against 2.5%; setup +14.7 ps at SS, hold +8.6 ps at FF; drc
passes on the 612 windows. rtl, with the restructured registers of run 13
listed under ``[[retimed]]``, still finds 388 of 26,967 registers
(u_extr.hold_q and others). Not run on this layout: bench, coverage,
mutants (RTL only, unchanged), the exception audit, sdc, constrained,
clocks and record; the project's own checks (final-checks, scan flush,
reset check, flat timing) were not rerun either.

5 Equivalence Target
====================

``make maradi_det-equiv`` proved the run-14 placed top EQUIVALENT in 40 s.
A copy of its netlist with one AND2 changed to an OR2 was not proved within
900 s (time-out, exit 124), so the target fails on it; no counterexample was
printed in that time.
