..
   ===========================================================================
   15_top_whole_signoff_new_grid.rst : whole sign-off of the new-grid top
   ===========================================================================

=============================================
Run 15: Whole Sign-off of the New-Grid Top
=============================================

1 Run
=====

The routed top of run 14 (new supply grid, commit a9c1b4e) was given whole
to ``signoff run signoff/maradi_det.toml -j 12 --record --out
build/signoff/maradi_det`` at commit de824ff. That commit lists the
registers that the register check of run 14 still left without a partner
under a second ``[[retimed]]`` entry: the imaginary parts of the LDL work
array's diagonal, which are read only through a zero mux and removed by
synthesis, the reciprocal's exponent and special-case pipeline, and one bit
each of the LLR credit and the response pointer. The reason given is the
reset-based proof of ``make maradi_det-equiv``. Layout, RTL and testbench
are unchanged from run 14. The build folder's stage stamps equal the sums of
the committed files.

2 Verdict
=========

The top is not signed off: the command ended ``SIGNOFF OPEN maradi_det``,
with 28 checks passed and only the size of the top logic open, as its row
in ``signoff/pending`` states. The checks::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   OPEN  size         1 of 2 items passed, 70 s
   PASS  structure    7 of 7 items passed, 109 s
   PASS  placement    4 of 4 items passed, 112 s
   PASS  design       14 of 14 items passed, 130 s
   PASS  bench        17 of 17 items passed, 132 s
   PASS  coverage     5 of 5 items passed, 275 s
   PASS  grid         7 of 7 items passed, 363 s
   PASS  equiv        6 of 6 items passed, 429 s
   PASS  crossings    11 of 11 items passed, 472 s
   PASS  macros       7 of 7 items passed, 1261 s
   PASS  gatesim      24 of 24 items passed, 1347 s
   PASS  parasitics   3 of 3 items passed, 1406 s
   PASS  electrical   13 of 13 items passed, 1408 s
   PASS  slack        42 of 42 items passed, 1433 s
   PASS  corners      11 of 11 items passed, 1442 s
   PASS  mutants      2 of 2 items passed, 1767 s
   PASS  power        5 of 5 items passed, 1853 s
   PASS  lvs          7 of 7 items passed, 2069 s
   PASS  ir           2 of 2 items passed, 2664 s
   PASS  routing      6 of 6 items passed, 2949 s
   PASS  rtl          7 of 7 items passed, 4758 s
   PASS  drc          3 of 3 items passed, 6131 s
   PASS  exceptions   3 of 3 items passed, 10403 s
   PASS  clocks       16 of 16 items passed, 10405 s
   PASS  constrained  19 of 19 items passed, 10406 s
   PASS  sdc          22 of 22 items passed, 10406 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN maradi_det (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +14.7 ps at SS and hold +8.6 ps at FF. The static drop is 1.61% on VDD
and 1.86% on VSS against 2.5%, drc passes on the 612 windows that the deck ran,
and the register check now passes, with 2,278 of 84,159 compare points
resting on 20,000 random cycles (the multipliers' partial products). The
exception audit, sdc, constrained and clocks took 10,406 s, most of the
run. The figures went to runs/signoff.csv.

3 Project Checks
================

The project's own checks ran on the same routed netlists and SPEF.

=====================  ======  ==================================================
Check                  Result  Figures
=====================  ======  ==================================================
final-checks           pass    floorplan rules on both routed DEFs; panel 48.3%
                               utilization, top channels 5.208 um at most;
                               SLVT 5.6% (panel) and 12.2% (top)
scan-flush-panel       pass    4 of 4 chains
scan-flush-top         pass    35 of 35 chains
reset-x                pass    3,297 samples of 12 controls after the resets
flat-timing            fail    setup +7.1 ps (func, SS); hold -7.2 ps at SS in
                               both modes, +3.9 ps at FF; skew 63.4 ps (SS) and
                               35.7 ps (FF) over 130,144 clk_core registers,
                               9.1 ps over 960 clk_fe registers
=====================  ======  ==================================================

The flat hold miss is the one of run 12, now smaller (from -36.5 ps). Two
endpoints miss, ``u_prior.buffer[8][6]`` (-7.2 ps) and
``u_prior.buffer[11][3]`` (-3.0 ps), both from ``dec_prior_tag`` ports. The
flat session counts the port budgets from the mean clock arrival over all
registers, 777.6 ps at SS, while the capturing registers are clocked at
927.6 ps. The top's own sign-off counts from the top logic's registers
alone, and passes. The fix is a hold margin on the decoder prior inputs in
the top's repair, or delay cells on these two endpoints by ECO; either one
changes the layout that this run judged, so neither was made.

4 Equivalence Target on a Bad Netlist
=====================================

The placed top's netlist of ``make maradi_det-equiv`` was copied, and the
AND3 that drives the D input of ``u_seq.batch_start`` was replaced by an
OR3. The same job on that copy ended ``Verdict: NOT-EQUIVALENT (exit 1)``
after 11 minutes, with its first difference at ``u_panel_3.bc_in_valid``, a
panel input. So the target fails on a bad netlist with a counterexample,
where run 14's bad copy (an AND2 deep in the datapath) only timed out.

5 Clean Checkout
================

A fresh clone of commit de824ff, with an empty build folder, ran ``make -k
NUM_CORES=8 handoff`` and then ``make -k final-checks scan-flush-panel
scan-flush-top reset-x flat-timing``. Every stage from synthesis to GDS ran.
The synthesized and final netlists, databases, DEF, SPEF, LEF and Liberty
views of both levels are byte for byte those judged in this run, and the
GDS files differ only in the dates of their library and structure records.
The project's checks gave the results of section 3. The same clone then ran
``make signoff-panel`` (``-j 4``), which ended ``SIGNOFF PASS det_panel: 27
passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults,
record`` after 4,258 s, with gatesim at 22 of 22 runs and mutants passing
under the bench of run 13. The panel's figures it wrote equal those in
runs/signoff.csv.

The top's sign-off was not run again from the clone, since its inputs are
the files of this run.

6 Surviving Mutants
===================

The mutant check passes its bars, with two survivors, the same as in run
13. Neither is caught by the bench, and no test was added, since neither
changes a port under the specification's conditions:

- 103 (control) removes ``~rst`` from ``live`` in panel 4's broadcast
  decode. Every unit that reads the decode is held by the same registered
  reset in that cycle. The command queue's pointers and count are cleared,
  so the one word that the mutant writes into the queue memory is written
  again before it is read, and the ingress loss state is cleared while its
  claim pointer is masked by the reset. Bench runs with a core reset timed
  on each command kind, on copies of the RTL with the mutation made by
  hand, gave panel 4's port trace cycle for cycle equal to the RTL's.
- 23 (all) inverts the write clock of panel 2's even ingress register file.
  Its write inputs all come from clk_fe registers, so the falling edge
  stores the same word half a cycle early. The core reads a word only after
  its write pointer has passed two synchronizer stages, and a freed slot is
  rewritten at least 3.5 clk_fe cycles after the core has read it. The same
  bench runs on a mutated copy failed only with the core clock between 7.3
  and 8.1 ns, far outside the specification's 909 ps.

These are listed as weaknesses of the bench. Neither was proved formally.
