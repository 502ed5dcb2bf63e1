..
   ===========================================================================
   12_top_trunk_route_signoff.rst : top clock trunk, route, GDS and sign-off
   ===========================================================================

==============================================
Run 12: Top Clock Trunk, Route and Sign-off
==============================================

1 Run
=====

The top was taken from synthesis to GDS on the panel of run 11 with ``make
maradi_det-place maradi_det-cts maradi_det-route maradi_det-final
NUM_CORES=8`` and given whole to ``signoff run signoff/maradi_det.toml -j 4
--record``. The RTL is that of commit 7a8f4a3, whose factorization sums its
gated products in one carry-save add and clamps the shifted value before the
24-bit results.

2 Fixes on the Way
==================

Each of these was found in a stage report and fixed before the next run.

=============================================  ==========================================
Finding                                        Fix
=============================================  ==========================================
The raw core reset reached panel 7 716 ps      resets moved to the south center (DR-20);
late from the west edge (run 09)               the worst reset path now meets its bound
                                               with 87 ps to spare after placement
scan_en, timed at the core period in layout,   layout bounds scan_en at 2 ns from its port
arrived 1.5 ns late and drew hold chains       and drops its cross-clock hold checks
clk_fe budgets counted from the die pin:       after the tree they count from a panel's
ing_ready -205 ps, ing_data hold -566 ps (FF)  clk_fe pin (DR-21); hold +10 ps at CTS
A trunk segment of 75 um                       851 ps to the panel pins against 771 ps
                                               at 150 um, which was kept
Trunk buffers shared their nets' names, which  buffers named ``*_trunk_buf_*``
the netlist readers of sign-off refused
=============================================  ==========================================

3 Figures
=========

The table follows the top through the stages. Timing is the flow's own, at
SS for setup and FF for hold, with placement estimates up to the tree,
global routes at global route and extraction after detailed route.

=====================  ==========  ==========  ==========  ===========  =========
Stage                  Setup       Hold        Overflow    Router DRC   Cells
=====================  ==========  ==========  ==========  ===========  =========
synthesis              -166 (est)  n/a         n/a         n/a          121,405
placement, ideal       -159.8 ps   +27.3 ps    n/a         n/a          n/a
clock tree and repair  +0.1 ps     -25.8 ps    n/a         n/a          135,081
global route           -3.2 ps     -15.3 ps    0           n/a          137,764
detailed route         +7.5 ps     -14.2 ps    0           0            137,764
=====================  ==========  ==========  ==========  ===========  =========

The trunk reaches the eight clk_core pins between 614.8 and 632.1 ps after
extraction (767 ps on the placement estimate that balanced it), and the
ninth branch took 15 delay buffers. Utilization is 87.4% of the core with
the panels counted, the top region's channels are 5.208 um at the widest,
and the SLVT share is 9.2% of 137,756 cells.

4 Sign-off
==========

A first whole run on the routed top (before the ECO) was stopped after two
hours. Its drc check holds the top to the deck on 612 windows (a fifth of
3,060), about 3 minutes each on one core, and had done six. Its timing had
found one miss::

   FAIL  slack  41 of 42 items passed
         fail hold/shift/FF: -0.000627 ns (at least 0), scan_in[1] to u_panel_0/scan_in[1]

The ECO stage (``flow/maradi_det/eco_hold.tcl``, ``make maradi_det-final``)
put one BUFx2 in front of each chain input of panel 0 on the routed
database, rerouted those nets with no router violation and wrote the GDS
again. The top was then run with every check but drc (``signoff run
signoff/maradi_det.toml -j 6 --only`` all but drc). Its results are below.

=============  ==========  ==================================================
Check          Result      Lines from the report
=============  ==========  ==================================================
lock, design   pass        every file and clock of design.json as stated
bench          pass        17 of 17 items; pass_cycles_per_rb 577
coverage       pass        lines 99.1%, branches 98.4% over both levels' RTL
mutants        pass        28 of 30 in this draw, and 19 of 20 in control
gatesim        open        every run of the synthesized top stops at 1 ns from
                           each random start on the panel RTL's assertion
                           ``a_y_ready``; the all-ones starts pass
size           open        121,320 cells, buffers and ties aside, against 51,000
equiv          pass        final against synthesized netlist, scan_en = 0
rtl            fail        625 of 27,598 registers' next states differ from the
                           RTL (u_ldl.q_d, q_e, u_extr.rr_q, rr_value); 194 RTL
                           registers without partner, 192 of them
                           u_ldl.work_im of the diagonal, never written
structure      pass        7 of 7; the top byte of reg_wdata listed as unread
crossings      pass        11 of 11; the panels' chain inputs listed as static
placement      pass        4 of 4 items
macros, grid   pass        7 and 7 items
routing        pass        6 of 6 items
power          pass        469.09 mW on the workload at TT, each panel at its
                           own 51.22 mW
lvs            pass        metal and vias traced to every pin; the panels
                           traced to their pins
corners        pass        11 of 11 items
parasitics     pass        every loaded net annotated
slack          pass        42 of 42: setup +7.7 ps (func, SS), hold +0.5 ps
                           (FF, both modes); shift setup +249.6 ps
electrical     pass        scan_en buffered; slew and capacitance within limits
levels         pass        the panel's run of SIGNOFF PASS on the same GDS and
                           RTL (run separately with ``--only levels``)
ir             fail        VDD 5.80%, VSS 8.16% against 2.5%, worst at
                           u_panel_0 (85, 98.3 um), 469 mW at the plan's bumps
                           (run with ``--only power,ir`` once the bump points
                           were put on the built M9 straps)
exceptions,    not done    the exception audit had covered 270 of 839 ports
sdc,                       after 90 minutes in each SS session when the run was
constrained,               stopped; a run of clocks alone waits for the same
clocks                     audit; the early run on the synthesized top passes
                           sdc and constrained, and exceptions but for one
                           shift-mode bound into the panels' clk_fe side
drc            not run     612 windows, about eight hours here
=============  ==========  ==================================================

5 Project Checks
================

The project's own checks ran on the routed netlists and SPEF of both
levels.

=====================  ======  ==================================================
Check                  Result  Figures
=====================  ======  ==================================================
final-checks           pass    floorplan rules on both routed DEFs; panel 48.3%
                               utilization, SLVT 5.6% and 9.2%
scan-flush-top         pass    35 of 35 chains, 130,760 scan flip-flops; chains
                               32 and 33 are 13,739 and 13,738 long
reset-x                pass    3,297 samples of 12 controls after the resets
flat-timing            fail    skew 66.5 ps at SS and 34.6 ps at FF over 130,144
                               clk_core registers; setup +7.1 ps (func, SS);
                               hold -36.5 ps (SS) and -7.3 ps (FF) from
                               ``dec_prior_data`` into ``u_prior.buffer``
=====================  ======  ==================================================

The flat hold miss lies on a port path. The flat session takes its mean
clock arrival over all 130,144 registers, of which 102,656 are in the
panels, about 100 ps before the top logic's own mean, which the top's
sign-off uses. Counted from the top's mean these paths meet hold, and their
setup at SS is only +0.5 ps, so delay cannot be added. The cause is the
spread of the top logic's own tree: ``u_prior.buffer[7][5]`` is clocked
about 150 ps after the flat mean.

6 Open
======

The top is not signed off. Its open checks stand in ``signoff/pending``
with their figures: the top logic's size, the static IR drop of the top
grid, the gate-level runs, the register check against the RTL, drc, and
the exception audit that did not finish. The IR drop wants a denser grid
over the panels, since the worst point lies at a panel and VSS, fed on
straps 3.2 um from its pads' centers, drops more than VDD. The gate-level
runs want the RTL's assertions to wait for a reset, and the register check
a proof of the synthesized top against the RTL with the panels as black
boxes. Neither was run in this session.
