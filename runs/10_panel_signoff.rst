..
   ===========================================================================
   10_panel_signoff.rst : first sign-off of the routed panel
   ===========================================================================

=================================
Run 10: First Panel Sign-off
=================================

1 Run
=====

The routed panel of run 08 (commit 19bc837) was given to the sign-off
command with every group but the function group, which the top's run covers
(``signoff run -j 8 signoff/det_panel.toml --only
logic,timing,layout,decks,project``). The pending list then still held the
rows written before any layout, so most checks report FAIL only because a
row stood over a check that passed. The table below gives each check's own
result.

=============  ==========  ==================================================
Check          Result      Lines from the report
=============  ==========  ==================================================
lock           pass        2 of 2 items
size           pass        2 of 2 items
placement      pass        4 of 4 items besides the stale row
grid           pass        7 of 7 besides the stale row
macros         pass        11 of 11 besides the stale row
routing        pass        6 of 6 besides the stale row; no router marker
antenna        pass        the kit has no antenna rules
parasitics     pass        3 of 3 besides the stale row
corners        pass        11 of 11; one set of RC rules serves both corners
clocks         pass        16 of 16
sdc            pass        21 of 21 besides the stale row
constrained    pass        19 of 19 besides the stale row
equiv          pass        compared with scan_en = 0, scan_out not compared
rtl            pass        4 of 39,929 compare points rest on 20,000 random
                           cycles (lane partial products)
lvs            pass        metal and vias traced to the cells' pins; the
                           memories are black boxes taken as their LEF pins
drc            pass        the deck ran on 61 of 304 windows; 25,389 markers
                           in 8 rules that stock blocks break too
slack          open        setup +0.021 ns; hold/shift/SS: -0.048 ns, scan_en to
                           g_lane[3].u_lane.s3_ir[20]/SE; 1 of 39,428
                           endpoints
electrical     open        port_buffers: scan_en meets logic with no buffer
exceptions     open        2 of 15 exceptions match no path (the shift SDC's
                           cross-clock scan_en pair)
structure      open        unread_input: chn_in_kind
crossings      open        u_core_rst_sync.rst (clk_core) to
                           u_ingress.u_core_catch.rst (clk_fe) unlisted
power          pass        52.2 mW on the workload's activity; memories at
                           their stated 3 and 1.5 mW
ir             pass        0.28% (1.9 mV) against the panel's 0.5% share
=============  ==========  ==================================================

2 Diagnosis and Follow-up
=========================

The functional mode meets setup and hold at every corner. The one timing
miss is a shift-mode hold path on ``scan_en``, which the flow never repairs
because its SDC holds ``scan_en`` at 0, and which has no buffer tree. Both
the miss and the unbuffered port need a scan_en tree built in the flow and
hold repair in the shift mode; they stay in the pending list with their
figures.

The unread ``chn_in_kind`` is an input that only an assertion reads, since
every panel interleaves its chain words alike; it is now listed as allowed
with that reason. The unlisted crossing is the new path by which the core
reset synchronizer's output drives the clk_fe side's catch, so that a core
reset acts with clk_core stopped; it is now named in the reset crossing
entry. Neither change has been run through the check again.

The stale rows were removed from the pending list.
