..
   ===========================================================================
   19_kit_update_eco.rst : kit update ECO exercised on run 16's layouts
   ===========================================================================

=============================================
Run 19: Kit Update ECO on the Run 16 Layouts
=============================================

1 Cause
=======

The kit update (Maradi-DET specification, section 10) bans weak SLVT cells,
SLVT flip-flops and three-stack AOI and OAI gates, and raises wire
capacitance on M1 to M7 by 10%. The ECO machinery was built and run on the
frozen routed layouts of run 16, the panel first and the top on the ECO
panel's views, to see what it changes and what it costs. The frozen
databases were copied into the ECO folders and read from there, and
nothing of the frozen design was changed.

2 Kit Update
============

``make eco-kit`` made the platform copy, and ``make eco-kit-check``
compared it with the installed platform. The results are listed below.

=======================================  ===================================
Item                                     Result
=======================================  ===================================
Banned cells                             200: 71 weak SLVT, 17 SLVT
                                         flip-flops, 112 three-stack gates
Liberty entries marked dont_use          600 (three corners)
Layer RC capacitances scaled             9 (M1 to M7, signal and clock wire)
Extraction rule rows scaled              2,005
Kit check on the copy                    PASS
Kit check on the bad copy                FAIL on M4's capacitance, as
                                         ``make eco-kit-bad`` expects
=======================================  ===================================

3 Banned Instances
==================

``make eco-banned-frozen`` counted the banned instances of the run 16
netlists and failed on them, as it must. ``make eco-banned`` counted none
in the ECO netlists and DEFs. The counts are given below.

==========  ==========  ========  ==========  =========  =====  ======
Level       Layout      Cells     Flip-flops  Weak SLVT  Stack  Banned
==========  ==========  ========  ==========  =========  =====  ======
det_panel   run 16      53,583    142         1,355      5      1,502
maradi_det  run 16      138,169   309         9,014      26     9,349
det_panel   ECO         53,750    0           0          0      0
maradi_det  ECO         138,203   0           0          0      0
==========  ==========  ========  ==========  =========  =====  ======

4 Raised Capacitance Alone
==========================

``make eco-rc-cost`` timed each run 16 level with the installed platform
and again with the copy's layer RC and extraction rules, nothing else
changed, one corner and mode in each session. The top read the frozen
panel views in both. The worst slacks in ps are listed below.

==========  ======  ==============  ==============  ==============  ==============
Level       Mode    Setup SS, old   Setup SS, new   Hold FF, old    Hold FF, new
==========  ======  ==============  ==============  ==============  ==============
det_panel   func    +4.1            +3.0            +4.7            +5.1
det_panel   shift   +262.5          +261.7          +4.7            +5.1
maradi_det  func    +10.1           +5.4            +7.3            +6.8
maradi_det  shift   +315.7          +270.9          +7.3            +6.8
==========  ======  ==============  ==============  ==============  ==============

The capacitance costs the panel 1.1 ps of setup and the top 4.7 ps in the
functional mode. These sessions read setup 1 to 10 ps worse than the
sign-off command does (the panel's ECO layout reads -0.2 ps here and
+1.0 ps in sign-off), so the differences count, not the figures.

5 ECO Results
=============

``make det_panel-eco-final`` and ``make maradi_det-eco-final`` ran the ECO
with the scripts of commit 938fcf6, from a build folder without a kit copy
or ECO output, with a setup margin of 10 ps, a hold margin of 0 and two
rounds. Every
banned SLVT cell became its LVT twin in place, and each three-stack gate
became an AND gate per group of two inputs feeding a NOR gate. The change
lists counted the following.

==========  ========  =======  =====  =======  =====  =============
Level       Replaced  Resized  Added  Removed  Moved  Nets rerouted
==========  ========  =======  =====  =======  =====  =============
det_panel   1,497     833      172    5        114    2,424
maradi_det  9,323     175      60     26       112    1,092
==========  ========  =======  =====  =======  =====  =============

Detailed routing ended with no violation at both levels in every round.
The panel's new LEF is identical to the frozen one. Worst slacks in ps of
``make eco-timing-panel`` and ``make eco-timing-top``, one corner and mode
a session, are given below.

==========  ======  ===========  ===========  ===========  ===========
Level       Mode    Setup SS,    Setup SS,    Hold FF,     Hold FF,
                    frozen       ECO          frozen       ECO
==========  ======  ===========  ===========  ===========  ===========
det_panel   func    +3.0         -0.2         +5.1         +8.8
det_panel   shift   +261.7       +265.7       +5.1         +8.8
maradi_det  func    +5.4         -53.9        +6.8         +8.9
maradi_det  shift   +270.9       +275.3       +6.8         +8.9
==========  ======  ===========  ===========  ===========  ===========

The frozen columns are with the raised capacitance.

6 Sign-off of the ECO Levels
============================

``signoff run signoff/det_panel_eco.toml --only lock,frozen,slack,electrical``
passed all four checks::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 126 s
   PASS  electrical   13 of 13 items passed, 435 s
   PASS  slack        42 of 42 items passed, 438 s
   figures: period_ns=0.909 setup_slack_ns=0.001027 hold_slack_ns=0.008458

Setup is +1.0 ps at SS in the functional mode and +268.0 ps in the shift
mode, and hold +8.5 ps at FF in both. The frozen table kept the ports, pin
shapes, pin order and outline of the run 16 panel.

A second run, ``--only equiv,routing``, proved the ECO panel's netlist
equal to the frozen routed netlist, with scan_en held at 0 and the scan
outputs not compared, and found no router violation, open or short::

   PASS  equiv        6 of 6 items passed, 48 s
   PASS  routing      6 of 6 items passed, 314 s

The same four checks on the ECO top failed on setup alone::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 286 s
   PASS  electrical   13 of 13 items passed, 1257 s
   FAIL  slack        41 of 42 items passed, 1260 s
           fail setup/func/SS: -0.050637 ns (at least 0), u_recip.st_m[5][1]$_DFF_P_/QN to
           u_recip.st_rem[6][1]$_DFF_P_/D; 324 of 56295 endpoints miss, by 5.812 ns in all

Hold is +8.6 ps at FF, and setup +293.5 ps at SS in the shift mode. The
top's ECO netlist was proved equal to its frozen netlist by ``--only
equiv`` (6 of 6 items, 76 s), with the panels compared at their pins.

7 Misses and What Was Not Checked
=================================

* The top misses setup at SS by 53.9 ps in the functional mode. The worst
  path runs through a ripple chain of 16 full adders in the reciprocal
  (``u_recip.st_m[5][1]`` to ``u_recip.st_rem[6][1]``). FAx1 has one
  drive, so its only allowed form is the LVT cell, about 40 ps a stage at
  SS. The replacement took the top from +3.4 to -101.3 ps in the ECO's
  session, and the repair with 36 start registers sized up brought it back
  to -55.4 ps in the first round. A trial that split the 16 full adders
  into MAJx2, INVx2, XOR2x2 and XNOR2x2 SLVT cells gained 9 ps, with no
  wire on the new nets, and a repair allowed to spend more area reached
  -52.2 ps. Neither was kept. The top of run 16 cannot take the update in
  place. In a one-corner session of the functional mode at SS, 428
  endpoints miss setup: 121 in ``u_recip`` (worst -53.9 ps), 105 in
  ``u_ldl`` (-43.9), 95 in ``u_prior`` (-37.5), 67 in ``u_solve`` (-43.9),
  23 in ``u_extr`` (-43.9) and 17 in ``u_demap`` (-43.8). Sign-off reads
  -50.6 ps on the same path.
* The panel's worst path in the ECO's own sessions is ``ing_ready`` from
  the reset synchronizer's last flip-flop, whose LVT twin has only x1
  drive. It reads -0.2 ps there and meets in sign-off.
* Equivalence rests on the sign-off command's equiv check, whose start
  netlist is the frozen routed netlist. The scan paths are not compared.
* Of the panel's sign-off, only lock, frozen, slack, electrical, equiv and
  routing ran, and of the top's only lock, frozen, slack, electrical and
  equiv. DRC, LVS, antenna, power, IR and the rest did not run.
* The three SPEF files of a level are equal, since ASAP7 has one set of
  extraction rules.
* The ECO's timing sessions load both corners, and their port budgets then
  read up to 5 ps worse than in one-corner sessions. The repair aims at
  the two-corner figures.
