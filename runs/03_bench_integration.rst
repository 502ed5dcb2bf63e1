..
   ===========================================================================
   03_bench_integration.rst : first testbench runs on the full RTL
   ===========================================================================

=================================
Run 03: First Testbench Runs
=================================

1 Failure
=========

The first build of the testbench on the complete RTL (commit 4115834 before
its last change) failed all twelve runs on the watchdog, in Verilator and in
the four-state simulator alike::

   ERROR watchdog: no progress for 100000 core cycles, LLR word 96 of 6912,
   prior word 0 of 4992, lane words 512 512 513 512 512 513 512 512,
   ing_ready 00

2 Diagnosis
===========

A trace of the sequencer showed it waiting for ``avail`` before GRAM 3,
while every lane had taken 512 words and ``ing_ready`` was low. The ingress
computed its occupancy as the difference of the 9-bit write and read
pointers extended to 10 bits, so after 512 words the write pointer wrapped
to 0, the difference went negative, read as more than 256, and the buffer
never accepted another word.

3 Fix
=====

The difference is now taken modulo the pointer width before the words in
the port register are added. With that change the workload run matched the
model's 6,912 LLR words exactly (BENCH PASS), at 717 core cycles per
RB-symbol in the first pass and 1,039 in later passes.
