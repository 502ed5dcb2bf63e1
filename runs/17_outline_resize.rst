..
   ===========================================================================
   17_outline_resize.rst : outline re-sized to the locked limits
   ===========================================================================

==============================================
Run 17: Outline Re-sized to the Locked Limits
==============================================

1 Cause
=======

The locked limits give the panel a die-area goal of 27,000 um2 and the top
one of 280,000 um2, and the specification holds the routed panel at 54%
utilization and the die at 7:1. The outline of runs 11 to 16 met neither:
the panel was 158.976 x 187.92 um (29,875 um2) at 48.3% routed, and the die
1,529.328 x 196.56 um (7.8:1, 300,605 um2). The RTL also gained the ingress
batch number (``ing_batch``) and the chain's ahead bit (commit d0e28c3),
whose pins the floorplan had to place.

2 Change
========

The outline was derived again from the routed cell area of run 11 and the
7:1 rule (Layout Flow, sections 2.1 and 3). The new values are listed below.

===============================  =========================  =====================
Item                             Run 16                     Run 17
===============================  =========================  =====================
Panel die                        158.976 x 187.92 um        140.832 x 190.08 um
Panel core                       157.248 x 186.84 um        139.104 x 189.0 um
Panel utilization, routed        48.3%                      54.2%
Top die                          1,529.328 x 196.56 um      1,391.04 x 198.72 um
Aspect                           7.780:1                    7.000:1
Top logic region                 205.632 um wide            212.544 um wide
Channels                         5.184 to 5.208 um          5.136 to 5.208 um
===============================  =========================  =====================

The panel's pin placement now finds the ports of each group by query, and
places ``ing_batch`` west of ``ing_first`` and ``chn_out_ahead`` and
``chn_in_ahead`` as a west and east pair. The top places each lane's six
batch-number bits west of its controls. Both functional and shift
constraints budget ``ing_batch`` with the rest of the ingress lane. The
top's floorplan script lost its loop for memories, and its settings the
register file's LEF and Liberty, which the top logic never used. The bump
feed points of the top's sign-off settings were written again for the new
die, on the same M9 straps. The ECO stage now chooses the decoder inputs
that it buffers from the routed top's own timing (section 4). The layouts
were built on RTL commit d0e28c3 with ``NUM_CORES=8`` and
``SYNTH_THREADS=8``.

3 Stages
========

The stage figures of both levels are listed below. Setup is at SS and hold
at FF, from the Makefile's stage reports (placement with ideal clocks and
before any setup repair). Overflow counts the global router's gcell edges
over their adjusted capacity, first in its final congestion report and then
after the stage's repair.

=========  ============  ==========  ===========  ==========  ===========  ====  ========
Level      Stage         WNS (ps)    TNS (ps)     Hold (ps)   Overflow     DRC   Cells
=========  ============  ==========  ===========  ==========  ===========  ====  ========
panel      synthesis     n/a         n/a          n/a         n/a          n/a   45,117
panel      placement     -4.1        -4.1         n/a         n/a          n/a   48,765
panel      clock tree    +1.0        0            +2.3        n/a          n/a   52,890
panel      global route  -11.3       -43.3        +8.7        9, then 16   n/a   54,329
panel      route         +6.0        0            +7.1        n/a          0     54,329
top        synthesis     n/a         n/a          n/a         n/a          n/a   121,601
top        placement     -128.8      -29,056.6    n/a         n/a          n/a   130,131
top        clock tree    +0.3        0            -11.0       n/a          n/a   135,123
top        global route  -1.0        -1.0         +1.1        3, then 1    n/a   140,712
top        route         +5.7        0            +5.3        n/a          0     140,712
=========  ============  ==========  ===========  ==========  ===========  ====  ========

The placed panel's worst path is the ``bc_out_data[14]`` budget, and among
registers ``g_lane[0].u_lane.s3_ir[34]`` at +3.6 ps. The placed top's worst
is ``u_ldl.u_mul_2.low_product[33]``, which the repair after the tree
closed. The top's hold miss after the tree, and its worst setup after the
route, are the decoder prior inputs into ``u_prior.buffer[1][7]``. The cell
counts of the placed levels are those of the floorplan check, and the
others those of the stage reports.

The clock trunk brought clk_core to the panel pins at 707.4 ps, where run
12 reported 771 ps, and the ninth branch took 13 delay buffers to reach the
target of 952.4 ps. The routed panel's stage report gives a mean clk_core
arrival of 234.8 ps at its registers, against 235.2 ps for the panel of
run 16 measured the same way, so ``PANEL_INSERTION_PS`` stayed at 245.

A first placement of the new outline with the netlist of run 16 (RTL
7a8f4a3) gave -56.9 ps in ``g_lane[1].u_lane.s3_ii[34]``, where the same
netlist had +6.9 ps in the former outline. The netlist of the new RTL gave
+3.6 ps among registers in the same outline, so that run was not taken
further.

4 Hold ECO
==========

With the list of decoder ports that run 16 had chosen, the ECO stage added
12 hold buffers and routed them with no violation, and the project's checks
passed (flat hold +1.3 ps at SS). The sign-off command's slack check
(``--only slack,electrical``) then failed setup at SS by 0.5 ps from
``dec_prior_tag[3]``, one of those ports, to ``u_prior.buffer[1][7]``::

   fail setup/func/SS: -0.000537 ns (at least 0), dec_prior_tag[3] to u_prior.buffer[1][7]$_DFF_P_/D

The port had 15.4 ps of setup before the ECO, and the buffer costs 15 to
17 ps. The ECO script now times the routed top at SS and buffers each
decoder input with under 29 ps of hold, if it has more than 20 ps of setup
to give. The unbuffered ``dec_prior_tag[4]``, at 28.2 ps in that timing,
had shown 1.3 ps of flat hold, so 29 ps leaves about 2 ps. On this layout
it chose two ports, as its log shows::

   ECO: dec_prior_tag[0]     hold   22.5 ps, setup   39.5 ps, buffered
   ECO: dec_prior_tag[4]     hold   28.2 ps, setup   23.0 ps, buffered
   ECO: dec_prior_tag[1]     hold   29.5 ps, setup   23.2 ps, kept
   ECO: dec_prior_tag[3]     hold   29.8 ps, setup   13.8 ps, kept

With the four chain inputs of ``u_panel_0`` that makes 6 buffers, routed
with no violation. The ports that run 16 buffered and this run does not
(``dec_prior_tag`` 3, 5, 9, 10, 11, valid, first) have 29.8 to 33.0 ps of
hold and 13.8 to 34.1 ps of setup.

5 Project Checks
================

The project's checks on the routed levels gave the results below.

=====================  ======  ==================================================
Check                  Result  Figures
=====================  ======  ==================================================
final-checks           pass    panel 54.2% routed (53 to 55%), top 7.000:1,
                               channels 5.136 to 5.208 um, 5.184 and 5.208 um
                               beside the top logic; SLVT 6.9% (panel) and
                               11.5% (top)
flat-timing            pass    setup +6.0 ps (func, SS), +197.5 ps (func, FF);
                               hold +2.6 ps at SS in both modes, +7.1 ps at FF;
                               clk_core skew 55.0 ps (SS) and 32.9 ps (FF),
                               clk_fe 10.5 ps; all 131,227 register clock pins
                               clocked
check-bad-inputs       pass    the former outline fails utilization (48.3%) and
                               outline/aspect (7.780:1)
det_panel-check        pass    51.8% placed, at most 55%
=====================  ======  ==================================================

The worst flat hold is ``u_prior.buffer[1][6]`` at +2.6 ps, from the decoder
prior inputs as in run 16, and the worst flat setup the panels'
``g_lane[3].u_lane.s2_rr[2][21]`` at +6.0 ps.

The sign-off command's ``--only slack,electrical`` passed on the routed
panel (setup +16.5 ps, hold +7.1 ps)::

   SIGNOFF PARTIAL det_panel (not signed off): 2 passed; not run: ...

On the routed top with the ECO of section 4 it also passed (setup +4.4 ps
at SS, hold +5.4 ps at FF, 13 of 13 electrical items)::

   PASS  slack        42 of 42 items passed, 756 s
   SIGNOFF PARTIAL maradi_det (not signed off): 2 passed; not run: ...

6 Open Points
=============

The global router left gcell edges one track over their adjusted capacity,
with free tracks on each: 9 in the panel (3 on M2 and 6 on M4) and 16 after
the stage's repair, where routes between the shared SRAM channel and the
logic east of the second SRAM pass over its north end, and 3 on M6 in the
top logic region (1 after repair). Run 11's panel had 10. Detailed routing
left no violation at either level. A partial placement blockage at half
density over the north end of the second SRAM was tried and stopped the
detailed placement check, since taps and row-end cells lie under it, so it
was dropped.

The top's M8 straps stay astride 98.28 um, the panels' former middle, 1.08 um
under the new one (99.36 um) where the drop analysis feeds the panels' M5
pins. A top built with the pair centred on 99.36 um (M8 offset 4.67 um)
placed and routed differently: its global route had 8 edges over capacity
(4 after repair), and after the route ``dec_prior_tag[0]`` had 6.6 ps of
hold at SS and -4.1 ps at FF in the top's own timing, more than one ECO
buffer makes up. That top was dropped, and the one above rebuilt with the
former offset came out identical, database for database.

Both levels were also built, as a trial, from the later RTL of commit
db05efc (the batch-number logic), with the same flow. The panel closed in
the same outline: 45,595 cells after synthesis, 54.4% routed, setup +1.4 ps
at SS and hold +7.7 ps at FF after the route, no router violation, 9.5%
SLVT, and a mean clk_core arrival of 251.9 ps at its registers, 17.1 ps
above this run's. The top did not: its clk_core latencies inside the top
logic spread from 507 to 1,241 ps after the tree, the repair added 29,659
hold buffers, and the routed top missed setup by 517.7 ps at SS and hold by
337.2 ps at FF. The cause was not found, and that layout is not for
sign-off.

Not run on this layout: the scan flush, reset and equivalence checks, the
bench, and a whole sign-off of either level, whose drop analysis would be
the first to use the new bump points.
