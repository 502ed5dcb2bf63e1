..
   ===========================================================================
   23_release.rst : the tops judged after their panels, release 1.0
   ===========================================================================

=========================================================
Run 23: The Tops Judged After Their Panels, Release 1.0
=========================================================

1 Cause
=======

Run 22 ran ``make signoff`` from a clean checkout of commit 90e751b. Both
panels passed there on their second runs, and both tops passed every check
but ``levels``, since their runs had started before the panels' runs passed
(run 22, section 2). This run judges the two tops again in the same clone
and build folder, on the same layouts, now that both panels' passing
reports stand beside them, and writes the hand-off of both designs there.

2 What Was Run
==============

In the clean clone of commit 90e751b from run 22, with its build folder
unchanged:

- ``make signoff-top SIGNOFF_JOBS=10``, started first;
- ``make signoff-top-eco SIGNOFF_JOBS=6``, started 40 minutes later, with
  32 GB of swap on the machine's 47 GB, since each top's main process holds
  10 to 16 GB; at most 16.5 GB of swap was in use;
- ``make handoff-frozen`` once the frozen top's run had ended, and ``make
  handoff`` once the ECO top's run had ended.

Make found every input of both tops unchanged by content and rebuilt
nothing: each target went straight to the sign-off command. Commit 90e751b
predates the Makefile's order of panels and tops (commit e9298ec), so the
order was kept by hand: both panel reports read ``PASS`` before either top
started.

3 Sign-off
==========

=================  ===========================================================  =========  ========  =============  ========  =======
Configuration      Verdict                                                      Setup SS   Hold FF   Drop VDD/VSS   Power     Time
=================  ===========================================================  =========  ========  =============  ========  =======
det_panel          ``SIGNOFF PASS det_panel: 28 passed`` (run 22)               +7.9 ps    +7.1 ps   0.29%          52.6 mW   run 22
det_panel_eco      ``SIGNOFF PASS det_panel_eco: 29 passed`` (run 22)           +11.5 ps   +9.1 ps   0.29%          52.7 mW   run 22
maradi_det         ``SIGNOFF PASS maradi_det: 29 passed``                       +0.5 ps    +4.5 ps   1.63%/2.00%    479.1 mW  8,496 s
maradi_det_eco     ``SIGNOFF PASS maradi_det_eco: 30 passed``                   +9.4 ps    +3.0 ps   1.64%/2.01%    481.5 mW  9,449 s
=================  ===========================================================  =========  ========  =============  ========  =======

The frozen top's run, in the order its checks ended (notes cut)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 53 s
   PASS  structure    7 of 7 items passed, 90 s
   PASS  placement    4 of 4 items passed, 106 s
   PASS  design       14 of 14 items passed, 112 s
   PASS  bench        17 of 17 items passed, 140 s
           note: the runs took 57 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     5 of 5 items passed, 285 s
   PASS  equiv        6 of 6 items passed, 343 s
   PASS  crossings    11 of 11 items passed, 381 s
   PASS  grid         7 of 7 items passed, 860 s
   PASS  macros       7 of 7 items passed, 1124 s
   PASS  gatesim      24 of 24 items passed, 1213 s
   PASS  parasitics   3 of 3 items passed, 1284 s
   PASS  electrical   13 of 13 items passed, 1286 s
   PASS  slack        42 of 42 items passed, 1298 s
   PASS  corners      11 of 11 items passed, 1307 s
   PASS  lvs          7 of 7 items passed, 1595 s
   PASS  power        5 of 5 items passed, 1682 s
           note: each det_panel counts with the 52.55 mW of its own run
   PASS  rtl          7 of 7 items passed, 2187 s
   PASS  ir           2 of 2 items passed, 2200 s
   PASS  mutants      2 of 2 items passed, 2414 s
   PASS  routing      6 of 6 items passed, 2768 s
   PASS  drc          3 of 3 items passed, 5841 s
           note: the deck ran on 560 of the die's 2800 windows; --seed draws others
   PASS  exceptions   3 of 3 items passed, 8496 s
   PASS  clocks       16 of 16 items passed, 8496 s
   PASS  constrained  19 of 19 items passed, 8496 s
   PASS  sdc          22 of 22 items passed, 8496 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS maradi_det: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its ``levels`` item read ``build/signoff/det_panel/report.json says PASS``,
and its drop items ``drop/VDD: 1.6344 % (at most 2.5), 11.4 mV at
u_panel_7`` and ``drop/VSS: 1.9999 % (at most 2.5), 14 mV at u_panel_0``.
The ECO top's run ended::

   PASS  frozen       4 of 4 items passed, 457 s
   PASS  bench        17 of 17 items passed, 1164 s
           note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        42 of 42 items passed, 1485 s
   PASS  corners      14 of 14 items passed, 1495 s
   PASS  power        5 of 5 items passed, 1781 s
           note: each det_panel counts with the 52.7 mW of its own run
   PASS  gatesim      24 of 24 items passed, 2604 s
   PASS  ir           2 of 2 items passed, 2775 s
   PASS  mutants      2 of 2 items passed, 6119 s
   PASS  exceptions   3 of 3 items passed, 8637 s
   PASS  drc          3 of 3 items passed, 9449 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS maradi_det_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

with ``frozen`` at 0 changes of ports, pins, pin order and outline, and
drop 1.639% on VDD and 2.005% on VSS. The figures equal run 22's, as the
layouts do; the runs wrote them to ``runs/signoff.csv``, whose frozen top
power now reads 479.087 mW in place of run 22's 58.67 mW, which counted no
panel power. Both tops left the same two mutant survivors as runs 18 and
22 (23 and 104; run 22, section 6).

The command's note on the bench's time read 57 s at the frozen top, where
the two top runs shared the machine, and 41 s at the ECO top; run 22 read
43 s. The target of 40 s is missed in each.

4 Hand-off
==========

``make handoff`` in the same clone wrote both designs at both levels to
``build/handoff`` with its list of sums (46 files): GDS, LEF, Liberty at
SS, TT and FF, netlist, SPEF per corner, SDC per mode and the ECO's change
lists. The GDS of all four levels and the netlists of both tops are the
files that the sign-off runs read, equal by SHA-256 sum.

Run 21's hand-off was written before the decoder-input hold stage of
commit 312218a and before the ECO top was made again from it, so both of
its tops (GDS, netlist, SPEF, Liberty and the ECO top's change list) came
from the commit ea75cc2 layouts. Run 22's record called that hand-off
equal to run 22's layouts, which held only for the panels. Compared with
run 21's list of sums, 27 of 46 files are equal; the panels' GDS equal it
record by record apart from the header dates (``scripts/gds_same.py``);
the other 17 files are those of the two tops.

5 Release 1.0
=============

Release 1.0 is commit 90e751b. At that commit a clean checkout built every
level of the frozen design and of the ECO to GDS by ``make signoff`` (run
22), and the sign-off command, run in that checkout's build folder on
those layouts, gave:

- ``SIGNOFF PASS det_panel: 28 passed`` and ``SIGNOFF PASS det_panel_eco:
  29 passed`` (run 22, each on its second run, after gate-level time-outs
  on an overloaded machine in the first);
- ``SIGNOFF PASS maradi_det: 29 passed`` and ``SIGNOFF PASS
  maradi_det_eco: 30 passed`` (this run, each on its second run, after a
  first run that had started before its panel passed).

The project's checks passed on both designs in run 22: floorplan, SLVT
share, scan shift through 4 of 4 and 35 of 35 chains, the four-state
reset check, flat timing and skew across the levels at SS and FF in both
modes, and for the ECO zero banned cells and the panel's 270 pins. Its
``signoff/pending`` is empty. Later commits change records, the Makefile's
order of the sign-off runs and, in ``mk/eco.mk``, the banned-cell count of
the frozen levels, which now waits for their netlists and accepts only a
failure that has counted (run 22, section 6); no RTL, testbench,
constraint, layout script or sign-off configuration. The tag
``release-1.0`` marks the commit in this repository.

6 Mutant 104, a Third Proof Attempt
===================================

A register-correspondence proof of mutant 104 on the panel was tried with
the open synthesis tool, in a scratch folder and not committed. Both the
RTL and the RTL with ``live = bc_out_valid`` in ``pnl_bcast`` were read,
flattened, their memories mapped to registers and their asynchronous
resets made synchronous; the SRAM macros and the clock gate cells were cut
out, their outputs made inputs and their inputs outputs, so that every
memory write and every clock enable is a compare point. ``equiv_make``
paired the two by names and ``equiv_simple`` and ``equiv_induct`` tried to
prove the pairs, each attempt in about two minutes.

The decode wires that differ in reset by design (``live``, the ``is_``
terms, ``cmd_valid``, ``cmd_op`` and the other decode outputs, and their
copies in ``u_ingress`` and ``u_seq``) were left unpaired, in two rounds
of 12 and 16 names. The proof then failed on registers, not wires: the
32 entries of the panel sequencer's command queue, ``u_seq.cq_mem``. That
queue is written whenever ``cmd_valid`` is high and has no reset, so the
mutant writes a command into the entry at ``cq_wr`` while the panel is in
reset. Its pointers and count are reset, and the head register loads an
entry only when the count is not zero, so by reading no such entry is
ever used before it is written again; but the states of the two designs
differ, and a proof needs an invariant over the queue's valid entries that
register pairing cannot state. Leaving the queue unpaired spread the
failures to its head register and then to the sequencer's state (80, then
623 unproved pairs), and the attempt was stopped. The mutant stays listed,
unproved, with this reading.

7 Not Run, and Open
===================

- CI (``.ci/run`` with an empty HOME) passed in a clean clone of commit
  f6a8c1e in about 13 minutes, with nothing else running.
- The bench's time, 57 s and 41 s at the tops in this run and 43 s in run
  22, against 40 s.
- Mutants 23 and 104 of the top survive, unproved (run 22, section 6,
  and section 6 above).
- ``make signoff`` has not been run from a clean checkout of a commit with
  the new order of the Makefile (e9298ec or later) in one pass; in this
  release the order was kept by running the tops' targets after the panels
  had passed.
- The ECO's own timing sessions read the top 5 to 7 ps worse than the
  sign-off command (run 21).
