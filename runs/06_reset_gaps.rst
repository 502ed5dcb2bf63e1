..
   ===========================================================================
   06_reset_gaps.rst : reset runs of the testbench
   ===========================================================================

=================================
Run 06: Reset Runs
=================================

1 Failures
==========

After run 04, nine of the twelve runs passed. The reset runs failed as
follows::

   rst_core  ERROR ing_ready 81 while the ingress is in reset
   rst_fe    ERROR batch 0 after the front-end reset: no split into exact
             and zero RB-symbols with L from 3 to 6
   rst_min   ERROR ing_ready ff while the ingress is in reset

2 Diagnosis and Fixes
=====================

``ing_ready`` fell only after the core reset had passed the two-stage
synchronizer on clk_fe, two edges late. The caught reset now masks the port
at once, while live logic still takes the synchronized copy.

The catch was driven by the panel's registered core reset, which needs a
clk_core edge, so with clk_core stopped (``rst_min``) it never asserted. The
catch now also takes the output of the panel's core reset synchronizer,
which asserts with the raw reset.

A front-end reset during the matched filter of an RB-symbol, after its G
words had left, zeroed part of its samples without marking it lost. The
sequencer now decides an RB-symbol's loss at its first residual word. All
its residual words are computed by then and none of its LLRs has left, so
the whole RB-symbol is zeroed.

3 Result
========

All twelve runs pass in Verilator at commit e750c68 (about 33 s together).
