..
   ===========================================================================
   runs.rst : table of the runs
   ===========================================================================

=================================
Maradi-DET Runs
=================================

Each run that decided something has a record in this folder. The table
lists them in order. Timing is at the slow corner with ideal clocks, from
the placed database, except run 08, whose setup comes from the routed
panel at the slow corner and hold at the fast one, and run 10, whose setup
is the sign-off command's functional mode at SS and whose hold is its worst,
in the shift mode, and run 17, whose figures come from the routed stage
reports (setup at SS, hold at FF, before the top's ECO). n/a marks a figure
that the stage reached does not give.

===  ====================  =========  ================  ===========  ============  ========  ========  ====  ================
Run  Record                Level      Stage reached     WNS          TNS           Hold      Overflow  DRC   Area (cells)
===  ====================  =========  ================  ===========  ============  ========  ========  ====  ================
01   first synthesis       panel      synthesis         n/a          n/a           n/a       n/a       n/a   49,263
01   first synthesis       top        synthesis         n/a          n/a           n/a       n/a       n/a   115,091
02   first placement       panel      global placement  +5.5 ps      0             +13.6 ps  n/a       n/a   45,086
02   first placement       top        global placement  -789.3 ps    -214,603 ps   n/a       n/a       n/a   113,594
03   testbench             RTL        simulation        n/a          n/a           n/a       n/a       n/a   n/a
04   first-pass rate       RTL        simulation        n/a          n/a           n/a       n/a       n/a   n/a
05   top area              top units  synthesis         n/a          n/a           n/a       n/a       n/a   102,480
06   reset runs            RTL        simulation        n/a          n/a           n/a       n/a       n/a   n/a
07   placement again       panel      global placement  -16.9 ps     -48.4 ps      +3.4 ps   n/a       n/a   44,388
07   placement again       top        global placement  -956.2 ps    -447,124 ps   +27.2 ps  n/a       n/a   116,943
08   panel route           panel      GDS               +15.9 ps     0             +9.1 ps   0         0     45,240
09   placement, rate fix   panel      global placement  +6.9 ps      0             +0.7 ps   n/a       n/a   45,240
09   placement, rate fix   top        global placement  -715.8 ps    -503,172 ps   +30.4 ps  n/a       n/a   121,136
10   panel sign-off        panel      sign-off, part    +21.2 ps     0             -48.1 ps  0         0     54,041 routed
11   scan_en, sign-off     panel      sign-off, whole   +14.2 ps     0             +4.3 ps   10        0     53,583 routed
12   top trunk and route   top        sign-off, no drc  +7.7 ps      0             +0.5 ps   0         0     137,764 routed
13   top whole sign-off    top        sign-off, whole   +7.7 ps      0             +0.5 ps   0         2     137,764 routed
14   top supply grid       top        sign-off, part    +14.7 ps     0             +8.6 ps   1         0     not counted
15   new-grid sign-off     top        sign-off, whole   +14.7 ps     0             +8.6 ps   1         0     138,153 routed
16   decoder hold ECO      top        sign-off, whole   +11.8 ps     0             +8.6 ps   1         0     138,161 routed
17   outline re-sized      panel      GDS               +6.0 ps      0             +7.1 ps   16        0     54,329 routed
17   outline re-sized      top        GDS               +5.7 ps      0             +5.3 ps   1         0     140,712 routed
18   batch number, bench   RTL        simulation        n/a          n/a           n/a       n/a       n/a   n/a
19   kit update ECO        panel      sign-off, part    +1.0 ps      0             +8.5 ps   n/a       0     run 16 layout
19   kit update ECO        top        sign-off, part    -50.6 ps     n/a           +8.6 ps   n/a       0     run 16 layout
20   frozen RTL, sign-off  panel      sign-off, whole   +7.9 ps      0             +7.1 ps   12        0     54,598 routed
20   frozen RTL, sign-off  top        sign-off, part    +5.9 ps      0             +9.2 ps   1         0     141,300 routed
21   grid, ECO, sign-off   top        sign-off, whole   -4.5 ps      -12.0 ps      +4.6 ps   3         0     140,389 routed
21   grid, ECO, sign-off   top        sign-off, slack   +0.5 ps      0             +4.5 ps   3         n/a   140,389 routed
21   grid, ECO, sign-off   panel ECO  sign-off, whole   +11.5 ps     0             +9.1 ps   n/a       0     54,702 routed
21   grid, ECO, sign-off   top ECO    ECO sessions      +8.4 ps      n/a           +1.0 ps   n/a       0     146,142 routed
22   clean checkout        panel      sign-off, whole   +7.9 ps      0             +7.1 ps   n/a       0     54,593 routed
22   clean checkout        top        sign-off, whole   +0.5 ps      0             +4.5 ps   n/a       0     140,389 routed
22   clean checkout        panel ECO  sign-off, whole   +11.5 ps     0             +9.1 ps   n/a       0     54,702 routed
22   clean checkout        top ECO    sign-off, whole   +9.4 ps      0             +3.0 ps   n/a       0     146,142 routed
23   release 1.0           top        sign-off, whole   +0.5 ps      0             +4.5 ps   n/a       0     140,389 routed
23   release 1.0           top ECO    sign-off, whole   +9.4 ps      0             +3.0 ps   n/a       0     146,142 routed
24   repair, 1.0.1         panel      sign-off, whole   +7.9 ps      0             +7.1 ps   n/a       0     54,593 routed
24   repair, 1.0.1         top        sign-off, whole   +3.4 ps      0             +8.7 ps   n/a       n/a   165,874 routed
24   repair, 1.0.1         panel ECO  sign-off, whole   +11.5 ps     0             +9.1 ps   n/a       0     54,702 routed
24   repair, 1.0.1         top ECO    sign-off, whole   -8.2 ps      -63.4 ps      +1.9 ps   n/a       n/a   169,221 routed
25   release 1.0.2         panel      sign-off, whole   +7.9 ps      0             +7.1 ps   n/a       0     54,593 routed
25   release 1.0.2         top        sign-off, whole   +12.1 ps     0             +10.1 ps  n/a       0     165,218 routed
25   release 1.0.2         panel ECO  sign-off, whole   +11.5 ps     0             +9.1 ps   n/a       0     54,702 routed
25   release 1.0.2         top ECO    sign-off, whole   +14.6 ps     0             +7.7 ps   n/a       0     170,826 routed
26   release 1.0.3         top        sign-off, whole   +12.1 ps     0             +10.1 ps  n/a       0     165,218 routed
26   release 1.0.3         top ECO    sign-off, whole   +14.7 ps     0             +7.7 ps   n/a       0     170,836 routed
===  ====================  =========  ================  ===========  ============  ========  ========  ====  ================

Cell counts are those of synthesis, except run 05, which sums the
arithmetic units synthesized one by one, and the routed ones. Runs 11 to 16
give the sign-off command's setup at SS and its worst hold over both modes,
and the overflow of global routing before its last passes. Run 21's first
top row is the whole run of commit ea75cc2, its second the slack check of
commit 312218a, and its ECO rows the ECO levels built from runs 20 and 21.
Run 22's rows are the whole runs of a clean checkout of commit 90e751b;
both tops failed ``levels`` alone. Run 23's rows are the tops' whole runs
again in that checkout and build, after the panels' runs had passed; both
ended ``SIGNOFF PASS``, and with run 22's panels they make release 1.0.
Run 24's rows are the whole runs of the repaired RTL in the working build,
the four runs side by side; the panels' layouts are those of release 1.0.
The tops' runs had not ended when run 24 closed, so their DRC count is
n/a, and their figures are those of the checks that had reported.
Run 26's rows are the tops' whole runs in the working build, started after
run 25's panel runs, whose panel rows stand for release 1.0.3 too; the
frozen top's layout is run 25's, and the ECO top's has the last fix stage.

RTL freeze
==========

The RTL was frozen at commit 7a8f4a3, with the testbench and coverage of
commit ede738d, for runs 11 to 16. It was reopened for three reasons and no
others, each recorded in run 18:

- the batch number beside ``ing_first`` (DR-15 and DR-23 of the design
  review record), and the fixes that the review of its specification asked
  for (DR-26, DR-30 and DR-31);
- the ingress slot freed before it was read (DR-24);
- the surviving mutant of the broadcast decode, which got bench runs and no
  RTL change.

The RTL was frozen again at commit 924f854, with the testbench of commit
5d5ba10. At commit 6dfb5ab the bench, coverage and mutant checks passed on
it (run 18). Runs 20 to 23 and release 1.0 use it.

After release 1.0 the RTL of the top logic was reopened for two defects
on legal input at the ports and for what the review of their repair
found, and for no other reason (run 24; design review, DR-37 to DR-42):

- the deadlock of the decoder links, repaired by the 112-entry x̄ write
  queue of ``det_prior``, and the later passes' rate under the same
  decoder, repaired by the 64-word LLR FIFO of ``det_llr_out``;
- the commit copy reset by the register reset, repaired by taking the
  copy and the applied symbol out of their domains' resets.

The RTL was frozen again at commit 19fd2aa, with the testbench of commit
b8ab922, for run 24 and release 1.0.1. It was reopened once more, for the
setup miss of the kit update ECO's top on the decoder's prior inputs
(run 24, sign-off; design review, DR-45): commit 040ac95 takes
``det_prior``'s tag compare off its byte buffer's enables, and changes no
port, cycle or output.

The RTL is frozen again at commit 040ac95, with the testbench of commit
b8ab922, for run 25 and release 1.0.2, and for run 26 and release 1.0.3,
which change the kit update ECO of the top only. A later change to the RTL needs a
reason from a report, a review or a failing test, and is recorded here.
