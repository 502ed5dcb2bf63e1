..
   ===========================================================================
   11_panel_scan_en_and_signoff.rst : live scan_en in layout, panel sign-off
   ===========================================================================

==============================================
Run 11: Live scan_en in Layout, Panel Sign-off
==============================================

1 Cause
=======

Run 10 left the routed panel with a shift-mode hold miss of 48 ps on
scan_en, an unbuffered scan_en port, and two cross-clock scan_en exceptions
that matched no path. The flow read the functional constraints, in which
scan_en is held at 0 by case analysis. The flow therefore built no buffer
tree at the port (port buffering skips an input under case analysis) and
repaired no hold on the paths that only the shift mode times.

2 Fix
=====

* Layout reads ``build/det_panel/layout.sdc``, the functional constraints
  with the case analysis replaced by a scan_en budget of 300 ps at the
  panel pin (``constraints/det_panel_layout.sdc``). A first try with 550 ps
  left the scan_en tree (about 400 ps) 102 ps short at the clock gates.
* The shift mode bounds scan_en at the shift period from its port to each
  clock (``set_max_delay 10000 -from [get_ports scan_en]``) in place of the
  four ``-through`` exceptions, which sign-off still reported as matching
  no path once they were written out one by one.
* The panel's ``ing_ready`` budget became 1850 ps from its mean arrival, so
  that the top's port holds its 920 ps behind the clk_fe trunk (run 12).
* The timing views are written from the routed panel with its SPEF, one
  corner a session, in place of the placed panel.

The stages ran with ``make det_panel-final det_panel-abstract det_panel-cts
det_panel-route NUM_CORES=8`` on commit 0ba974e and sign-off with
``signoff run signoff/det_panel.toml -j 6 --record``.

3 Figures
=========

The table compares the routed panel of run 08 with this run.

=================================  =============  =============
Figure                             Run 08         Run 11
=================================  =============  =============
cells after synthesis              45,240         44,990
cells routed                       54,041         53,583
utilization, routed                48%            48.3%
SLVT share, routed                 n/a            5.6%
setup, SS, extracted (flow)        +15.9 ps       +4.1 ps
hold, FF, extracted (flow)         +9.1 ps        +4.7 ps
global route overflow              0              10 (M4, M5)
router violations                  0              0
``ing_ready``, clock pin to port   424 ps         215 ps
=================================  =============  =============

The sign-off run gives the results below. Its verdict was SIGNOFF FAIL only
because the pending list still held rows over checks that now pass
(mutants, gatesim, exceptions, record), which the command rejects.

=============  ==========  ==================================================
Check          Result      Lines from the report
=============  ==========  ==================================================
lock           pass        2 of 2 items
design, bench  pass        every run passes on the RTL; pass_cycles_per_rb 577
coverage       pass        lines 99.5% (799 of 803), branches 99.1% (318 of 321)
mutants        pass        30 of 30, and 17 of 20 in control (bars 85% and 70%)
gatesim        pass        22 of 22 items: every run on the synthesized and the
                           final netlist, from three random starts and all ones
equiv, rtl     pass        compared with scan_en = 0
structure      pass        7 of 7 items
crossings      pass        8 of 8 items
placement      pass        4 of 4 items
macros, grid   pass        11 and 7 items
routing        pass        6 of 6 items
power          pass        51.22 mW on the workload at TT, 100% of pins annotated
ir             pass        VDD 0.231%, VSS 0.242% against the panel's 0.5%
drc, lvs       pass        the deck's 258 rules; 0 shorts, 0 of 57,585 nets open
corners        pass        11 of 11 items
slack          pass        setup +14.2 ps (func, SS); hold +4.3 ps (FF, both
                           modes); shift setup +641 ps
clocks         pass        slew 31.9 ps at TT; port skew 15.3 ps (clk_core, SS)
electrical     pass        13 of 13 items, scan_en now buffered
sdc            pass        21 of 21 items
constrained    pass        19 of 19 items
exceptions     pass        every exception matches a path and has a reason
record         written     23 figures to ``runs/signoff.csv``
=============  ==========  ==================================================

4 Verdict
=========

The rows were removed and the panel was given to the command again on the
same layout (``signoff run signoff/det_panel.toml -j 4``), which ended::

   PASS  mutants      2 of 2 items passed, 4250 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS det_panel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Three control mutants of the panel's draw survive, with the bar met. Worked
through by hand, none reaches a port in a zero-delay run: ``u_seq.cstate[2]``
stuck at 1 on the GRAM load stalls the command queue for one cycle in every
panel alike, so only word timing moves, which no rule at the top's ports
fixes to the cycle; the clk_fe reset catch without its asynchronous
assertion catches ``fe_busy_q`` one clk_core cycle later, still about 4 ns
ahead of the write pointer's clear; and a lane's accumulator gate kept shut
in reset leaves a value that is never read, since the first operation of
every sum replaces it. They stay listed as weaknesses of the testbench: a
panel-level bench with the command latencies of the specification's panel
section would catch the first.
