..
   ===========================================================================
   04_first_pass_throughput.rst : first-pass throughput
   ===========================================================================

=================================
Run 04: First-Pass Throughput
=================================

1 Failure
=========

The workload run of run 03 gave ``FIGURE pass_cycles_per_rb 1039``, against
the limit of 600, with 717 cycles per RB-symbol in every first pass.

2 Diagnosis
===========

A trace of the sequencer showed GRAM r+2 issued right after the last RESID
of RB r, and the RESIDs of RB r+1 leaving the panels about 190 cycles later.
The panels emitted chain words strictly in command order, so the residual
words of RB r+1, which only read stored matched-filter words, waited behind
the Gram of RB r+2 on the lanes. Lane work (567 cycles) and the top's solve
(552 cycles) each fit in 600, but their serialization did not. A second
wait followed: GRAM r+2 was held until ``factor_free`` rose at the end of
the factorization of RB r+1, about 605 cycles between lane starts.

3 Fix
=====

A kind bit now travels with every chain word, so a panel may send residual
words of a later command ahead of the G words of an earlier first-pass GRAM.
Every panel sees the same commands at the same relative time, so they
interleave alike and the sums stay aligned, and the join routes each summed
word by its kind. A first-pass GRAM waits for the lanes beside the command
queue. A 36-word buffer at the join holds the G words of a GRAM until the
factorization can take them, so the sequencer issues a GRAM as soon as the
one before it has started.

4 Result
========

The table below compares the workload run before and after (commit e750c68).

=====================  ==========  ==========
Figure                 Before      After
=====================  ==========  ==========
first pass, cycles     717         568
later passes, cycles   1,039       711
batch_cycles           119,761     91,559
=====================  ==========  ==========

Later passes are still over the limit, because a later-pass RESID spends
its XBAR cycles and about 34 lane cycles in series and the solve accepts
two subcarriers.
