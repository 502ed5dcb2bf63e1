..
   ===========================================================================
   18_batch_number_bench.rst : batch number, slot release and their tests
   ===========================================================================

==========================================================
Run 18: Batch Number, Ingress Slot Release and Their Tests
==========================================================

1 Cause
=======

Three faults reopened the RTL after its freeze at 7a8f4a3, and no others:

- After a clk_fe reset alone, panels could resume on different batches
  (DR-15 and DR-23 of the design review record).
- The ingress read side freed a slot one core cycle before it read it, so
  words were lost from a core period of 8.2 ns on (DR-24, run 16).
- Mutant 103 of run 15, a panel's broadcast decode without its reset,
  survived the bench.

2 Change
========

Each ingress lane carries a 6-bit batch number, ``ing_batch``, beside
``ing_first``. The top broadcasts the expected number with BATCH and a new
SKIP command, each panel admits, drops or holds a first word by that number
on its clk_fe side, held words raise an ``ahead`` bit on the chain, and the
top skips a batch that a lane has passed, setting STATUS bits 0 and 3. A slot
is freed only in the cycle that captures its read data (commits 36dda73 and
385d182). The changed specification was then reviewed from the
requirements and the specification alone. Its nine cases, DR-26 to DR-34,
led to three more RTL changes (commit 924f854): loss mode at a batch start
that a panel's buffer cannot serve, a flush that ends on an acknowledge from
the write side, and an ahead bit masked while the write side is in reset.
The rest changed the text only.

3 Tests
=======

The bench drives ``ing_batch`` and gained or changed these runs (top
configuration, still twelve runs; allmod and saturated were merged into one
run, which keeps every check of both):

=================  ===========================================================
Run                What it checks
=================  ===========================================================
rst_fe_lanes       lanes offering ``ing_first`` 0 to 3 clk_fe cycles apart,
                   with ``rst_fe_n`` asserted alone in each cycle of that
                   window (20 trials, lanes restarting on the same batch,
                   one behind, one or two ahead, judged at ``ing_ready``),
                   then lanes restarting on two batches, the skip, STATUS
                   0x9 and the next two batches bit for bit
rst_fe             a batch admitted in loss mode and checked bit for bit; a
                   clk_fe reset swept from 15 to 39 core cycles after the
                   last lane's 150th word (the batch start lies at 27), each
                   trial requiring the next batch exact under its own number;
                   restarts in loss mode on the batch behind and on the
                   expected one, with the next batch checked bit for bit
clock_ratio        pass 1 of a batch at core periods of 8.2 ns and 20.34 ns
                   (ten clk_fe periods), checked word for word
=================  ===========================================================

Each new part was run against the RTL that it was written to catch, in a
build made like the sign-off command's:

- ``rst_fe_lanes`` on the RTL of e1809d9, without the port that it lacks::

     ERROR pattern 0 cycle 1: lane 0 numbered 1 ahead took 256 words, stalled 32 cycles at 1866.622 ns, core cycle 2051
     BENCH FAIL

- ``clock_ratio`` on the RTL of e1809d9, at 8.2 ns::

     ERROR LLR word 0 (batch 0, RB-symbol 0 tag 000, word 0): data 7f7fb67f807f8080, expected 7f7fa07f807f8080, core cycle 71396
     ERROR 673 LLR words differ from the case at a core period of 8.200 ns at 292037.145 ns, core cycle 90203
     BENCH FAIL

- The batch-start sweep of ``rst_fe`` on the RTL of 9e2a3fd, before the
  review's fixes, which stalls after batch 0::

     ERROR trial offset 27 restart RESTART_SAME: 4 RB-symbols missing after 40000 core cycles, LLR word 2304, lane words 5120 5120, ing_ready ff ... BENCH FAIL

The loss-mode restarts also pass on 9e2a3fd, since that behaviour did not
change (DR-28).

4 Results
=========

``signoff run signoff/maradi_det.toml --only lock,design,bench,coverage,mutants``
at commit 6dfb5ab passed all five checks:

=================================  ============================================
Figure                             Value
=================================  ============================================
bench                              17 of 17 items, runs 62 s in all
coverage                           1,506 points, 2 left out with reasons
mutants                            caught at or above both bars, 1,144 s
pass_cycles_per_rb (workload)      577, 595 at 256-QAM (unchanged)
batch_cycles (workload)            81,466 (81,468 in run 16)
=================================  ============================================

The panel's configuration passed lock, design, bench and coverage on the same
bench. The new runs also ended BENCH PASS in the four-state simulator.

5 Misses and Weaknesses
=======================

- The bench's runs take 62 s together at the top and 43 to 53 s in the
  panel's configuration, over the 40 s that keeps gate-level and mutant
  checks short. The batch-start sweep of ``rst_fe`` takes about 13 s.
- Two mutants survive. 104 (the former 103) removes the reset from panel
  4's broadcast decode. Bench runs with the mutation made by hand, in
  Verilator and in the four-state simulator from random starts, passed, and
  every consumer of the decode is reset with priority by the same register,
  so no port was seen to change; no test was added and it was not proved
  equivalent. 23 writes an ingress register file on the falling clk_fe
  edge. With the slot now freed after its read, the write lands before the
  core can read the slot at every ratio that the bench runs, so the
  clock-ratio run no longer catches it.
- In the batch-start sweep each restart kind is tried every fourth core
  cycle, and the next batch is checked over 4 of its 16 RB-symbols; the full
  next batch is checked in the loss-mode trials only. The sweep's window is
  placed from this RTL's latency.
- A lane two batches ahead is checked at ``ing_ready`` only, with no data
  through the double skip.
- The races of DR-30 and DR-31 lie inside one clk_fe cycle, and no test
  reaches them.
