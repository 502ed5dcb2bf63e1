..
   ===========================================================================
   20_frozen_rebuild_signoff.rst : both levels on the frozen RTL, sign-off
   ===========================================================================

==================================================
Run 20: Both Levels on the Frozen RTL, Sign-off
==================================================

1 Cause
=======

Run 17 built the re-sized outline on the RTL of d0e28c3, which had the new
ports but not yet the batch number's logic. Both levels were built again on
the RTL frozen at 924f854 (run 18), with ``NUM_CORES=8`` for the top and 6
for the panel, and judged by the sign-off command and the project's checks.

2 Clock Trunk
=============

A first build of the top on this RTL, made beside run 17, clocked the top
logic's registers from 507 to 1,241 ps at SS, and the repair added 29,659
hold buffers. The tree builder had copied the top logic's clock root
(``clone_1_clk_core_top_root``) to split its 27,500 sinks. The copy stayed
behind the port's own tree when the trunk script moved the root's input to
the ninth branch, so its half of the registers was clocked early, and the
branch, lengthened until the mean met its target, clocked the other half
late::

   clk_core: panel pins 707.6 ps, target 952.6 ps, top registers 940.0 ps, 29 delay buffers
   1241.3 source latency u_solve.u_bmul_3.p[5]$_DFF_P_/CLK ^
   -507.3 target latency u_solve.b_acc_re[37]$_DFFE_PP_/CLK ^

The root is now kept from being copied, every copy that the tree builder
might still make is moved with it, and the trunk stage stops when the top
logic's registers spread over 150 ps (commits ce5576b to eaa5555). On this
build the branch took 14 delay buffers and the top logic's registers lie
between 965.1 and 974.9 ps. The routed panel's mean clk_core arrival rose by
17 ps with the new ingress logic (251.9 ps against 234.8 ps in run 17), so
the insertion target moved from 245 to 262 ps.

3 Stages
========

The stage figures are listed below, setup at SS and hold at FF from the
Makefile's stage reports, before the top's hold ECO.

=========  ============  ==========  ==========  ==========  ========  ====  =========
Level      Stage         WNS (ps)    TNS (ps)    Hold (ps)   Overflow  DRC   Cells
=========  ============  ==========  ==========  ==========  ========  ====  =========
panel      synthesis     n/a         n/a         n/a         n/a       n/a   45,595
panel      global route  -11.0       -72.1       +10.0       12        n/a   54,598
panel      route         +1.4        0           +7.7        n/a       0     54,598
top        synthesis     n/a         n/a         n/a         n/a       n/a   121,350
top        global route  -1.7        -3.3        -8.9        1         n/a   141,300
top        route         +4.0        0           -0.7        n/a       0     141,300
=========  ============  ==========  ==========  ==========  ========  ====  =========

Overflow counts gcell edges one track over their adjusted capacity, with
free tracks left on each, after the stage's repair; the router cleared
them. The top's hold ECO chose seven decoder prior inputs by its rule (hold
under 29 ps and setup over 20 ps in the routed top's own SS timing) and
routed them with no violation.

4 Raised Capacitance Alone
==========================

``make eco-rc-cost`` timed both routed levels with the layer RC and the
extraction rules of the kit update's copy and nothing else changed. The
worst slacks are listed below in ps.

==========  =====  =======================  =======================
Level       Mode   Setup SS, frozen to new  Hold FF, frozen to new
==========  =====  =======================  =======================
panel       func   +1.4 to -0.7             +7.7 to +8.2
panel       shift  +240.7 to +238.9         +7.7 to +8.2
top         func   +4.0 to -0.3             +2.3 to +1.6
top         shift  +267.4 to +222.9         +2.3 to +1.6
==========  =====  =======================  =======================

The 10% capacitance costs 2 to 4 ps on the worst functional paths. The
banned cells cost far more (run 19), and ``make eco-banned-frozen`` counts
them on these layouts:

==========  =========  ======  ============  ===========  ===========
Level       Instances  Banned  SLVT flops    Weak SLVT    Three-stack
==========  =========  ======  ============  ===========  ===========
panel       54,598     2,515   132           2,380        3
top         141,307    8,139   335           7,793        11
==========  =========  ======  ============  ===========  ===========

The panel has 1,013 more banned cells than in run 16, since repair in the
smaller panel chose more weak SLVT cells.

5 Project Checks
================

=====================  ======  ==================================================
Check                  Result  Figures
=====================  ======  ==================================================
final-checks           pass    panel 54.4% routed (53 to 55%), top 7.000:1,
                               channels 5.136 to 5.208 um; SLVT 9.5% (panel)
                               and 10.8% (top) of the routed cells
flat-timing            pass    setup +8.5 ps (func, SS), +37.8 ps (shift, SS);
                               hold +5.2 ps at SS and +6.7 ps at FF in both
                               modes; clk_core skew 54.0 ps (SS) and 34.0 ps
                               (FF), clk_fe 8.1 and 8.5 ps, over 131,851
                               register clock pins
scan-flush-panel       pass    4 of 4 chains
scan-flush-top         pass    35 of 35 chains, 647 flip-flops off the chains
reset-x                pass    3,297 samples of 12 controls
det_panel-equiv        pass    placed panel equivalent to the RTL
check-bad-inputs       pass    bad floorplan, former outline and bad netlist
                               rejected
=====================  ======  ==================================================

The scan checks first failed on their own expected counts of flip-flops off
the chains (50 and 419), which the batch number's synchronizers raised to 78
and 647. The counts and the specification's scan section were corrected.

6 Sign-off
==========

``make signoff-panel`` ran the panel's whole sign-off at commit 4d31fe1,
after a first run had failed crossings alone: the flush acknowledge's entry
named a net that the netlist does not have, and was corrected to the
synchronizer stage that launches it. A second run lost its power and IR
checks to an out-of-memory kill of the simulator beside the top's run, and
was stopped. The third run ended as follows::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 44 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    7 of 7 items passed, 62 s
   PASS  design       14 of 14 items passed, 64 s
   PASS  grid         7 of 7 items passed, 69 s
   PASS  lvs          7 of 7 items passed, 231 s
   PASS  equiv        6 of 6 items passed, 348 s
   PASS  crossings    11 of 11 items passed, 624 s
   PASS  routing      6 of 6 items passed, 709 s
   PASS  macros       11 of 11 items passed, 709 s
   PASS  parasitics   3 of 3 items passed, 977 s
   PASS  electrical   13 of 13 items passed, 977 s
   PASS  bench        16 of 16 items passed, 978 s
   PASS  slack        42 of 42 items passed, 981 s
   PASS  corners      11 of 11 items passed, 981 s
   PASS  coverage     3 of 3 items passed, 1395 s
   PASS  rtl          7 of 7 items passed, 1499 s
   PASS  exceptions   3 of 3 items passed, 2100 s
   PASS  constrained  19 of 19 items passed, 2100 s
   PASS  clocks       16 of 16 items passed, 2100 s
   PASS  sdc          21 of 21 items passed, 2100 s
   PASS  power        4 of 4 items passed, 2807 s
   PASS  ir           2 of 2 items passed, 3336 s
   PASS  drc          3 of 3 items passed, 4290 s
   PASS  gatesim      24 of 24 items passed, 4689 s
   PASS  mutants      2 of 2 items passed, 4998 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS det_panel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +7.9 ps at SS and hold +7.1 ps at FF, power 52.6 mW, and the cell
area 9,407.8 um2 in a core of 26,291 um2.

The top's whole run (``make signoff-top SIGNOFF_JOBS=4``) began at commit
11223b9 on the same layouts. A first start at ``-j 10`` beside the panel's
run was killed by the kernel for memory after 14 minutes. The second start
ran 11,850 s and was stopped before its verdict, with drc at 170 of its 560
windows and mutants still running. The checks that had ended::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 67 s
   PASS  design       14 of 14 items passed, 81 s
   PASS  structure    7 of 7 items passed, 109 s
   PASS  placement    4 of 4 items passed, 289 s
   PASS  equiv        6 of 6 items passed, 826 s
   PASS  crossings    11 of 11 items passed, 899 s
   PASS  grid         7 of 7 items passed, 1212 s
   PASS  lvs          7 of 7 items passed, 1584 s
   PASS  electrical   13 of 13 items passed, 1925 s
   PASS  parasitics   3 of 3 items passed, 1928 s
   PASS  slack        42 of 42 items passed, 1934 s
   PASS  corners      11 of 11 items passed, 1934 s
   PASS  bench        17 of 17 items passed, 1980 s
   PASS  power        5 of 5 items passed, 2005 s
   PASS  macros       7 of 7 items passed, 2369 s
   PASS  ir           2 of 2 items passed, 2743 s
   PASS  coverage     5 of 5 items passed, 2981 s
   PASS  rtl          7 of 7 items passed, 4027 s
   PASS  routing      6 of 6 items passed, 4584 s
   PASS  gatesim      24 of 24 items passed, 5434 s
   PASS  exceptions   3 of 3 items passed, 11845 s
   PASS  clocks       16 of 16 items passed, 11846 s
   PASS  constrained  19 of 19 items passed, 11846 s
   PASS  sdc          22 of 22 items passed, 11847 s

From its reports, setup is +5.9 ps at SS and hold +9.2 ps at FF in both
modes, and the static drop 0.72% on VDD and 0.82% on VSS. The top is not
signed off until a whole run ends with a verdict. The deck draws about one
window a minute per job, so that run needs a high job count and nothing
else heavy beside it: at ``-j 4`` the run alone held over 30 GB.

7 Not Run
=========

- The top's drc and mutant checks and its verdict (section 6).
- The kit update ECO on these layouts, and the ECO levels' sign-off.
- A whole ``make ci`` in a clean clone after the last commits. Its parts
  ran one by one: model tests, bad inputs, the scan and reset bad inputs,
  the reset check, the panel's floorplan check and equivalence in the
  working build; model tests and bad inputs in a clean clone; the function
  check at commit 6dfb5ab; the early checks of the placed panel and the
  top's floorplan.
- A rebuild of these layouts from a clean checkout.
