..
   ===========================================================================
   integration.rst : notes for placing Maradi-DET on the chip
   ===========================================================================

=================================
Maradi-DET Integration Notes
=================================

1 Block
=======

Maradi-DET is a hard block of the uplink chip, and the chip holds eighteen
of them. Each one detects 16 resource blocks of a 100 MHz carrier for
128 antennas and 8 layers, taking antenna data from the front end and
exchanging LLRs and priors with the decoder. It is built on ASAP7 as a row
of eight panel partitions with the shared top logic between panels 3 and 4,
in an outline of about 7:1. The chip sees one level, ``maradi_det``. The
ports and their rules are those of the interface specification (Maradi-DET
Interface), and these notes add what the chip must provide around them.

2 Clocks
========

The block takes three clocks, which need no phase relation to each other.

===========  ============  ================================================
Pin          Frequency     Use
===========  ============  ================================================
clk_core     1.1 GHz       detection, chains and decoder links
clk_fe       491.52 MHz    write side of the eight ingress buffers
clk_reg      100 MHz       register port
===========  ============  ================================================

All three clock pins are on the west edge, and the three reset pins on the south edge beside the register port. The block builds its own trees from
these pins. Its timing views include the insertion from each clock pin to
the port registers, because the port budgets are counted from the mean clock
arrival at those registers, so the chip times its paths to the block with
these views. In the shift mode the tester drives all three pins at 10 ns. Any clock can be
stopped while its domain is idle or in reset.

The ingress buffers set no bound on the ratio of clk_core to clk_fe. A slot
is freed to the write side only once its read data is captured, so a slow
core clock slows pass 1 and loses no word. The testbench runs pass 1 with
the core clock at 8.2 ns and at 20.34 ns, ten clk_fe periods, checked word
for word (``+test=clock_ratio``, run 18).

3 Resets and Their Order
========================

Each clock domain has its own low-active reset (``rst_core_n``, ``rst_fe_n``,
``rst_reg_n``), asserted asynchronously and released through synchronizers
inside the block. The effect of each reset alone, its minimum length and the
outcome when resets meet are given in the interface specification
(Maradi-DET Interface, sections 6 and 7).

At power-up the three resets are asserted together with the clocks running,
held for at least their minimum lengths, and released in any order. The
host then writes N0, MOD and ITER, writes COMMIT and sets CONTROL bit 0. The
front end may start its first batch once ``ing_ready`` is high on its lane.

A reset of one domain alone may be applied at any time. After a core reset
the host writes COMMIT again, since the applied settings return to their
reset values, and the decoder discards what it holds of the batch in
process. After a register reset the host stages its settings and writes
COMMIT again, since it cannot tell whether a COMMIT that was pending took
effect. After a clk_fe reset the front end starts again with the first word
of a batch.

4 Port Timing
=============

The budgets at the block's pins are listed in the specification
(Maradi-DET Iterative MMSE Detector, section 9.2). They are the share of one
clock period that the chip's logic may use outside the block. The front end
launches the ingress lanes and captures ``ing_ready`` within 0.92 ns of a
2.034 ns cycle, the decoder has 0.41 ns to drive and 0.365 ns to capture the
decoder links at 1.1 GHz, and the host has 5 ns each way on the register
port. Inputs are timed with a BUFx2_ASAP7_75t_R driver and outputs with a
5 fF load, so a longer wire on the chip's side needs a buffer near the pin.
The resets are asynchronous and have no timing relation to any clock.

5 Floorplan, Pins and Abstracts
===============================

The outline is fixed at RTL freeze from the first placed run. The size of
the first floorplan is given in the specification (Maradi-DET Iterative MMSE
Detector, section 7.1). The block routes signals on M1 to M7 and its supply
on M8 and M9, so the chip routes nothing over it.

The pins are placed by edge as listed below.

==========  ===============================================================
Edge        Pins
==========  ===============================================================
north       ing_data, ing_valid, ing_first and ing_ready of each panel,
            above that panel, with bit 0 of every lane the westmost
south       decoder links and register port, at the center
west        clocks, resets, scan_en, scan_in and scan_out
==========  ===============================================================

Panel p owns ``ing_data[64p+63:64p]`` and bit p of the three ingress control
buses, and panel 0 is the westmost. The front end's lanes therefore reach the
block in its own lane order with no crossing.

The block is delivered as GDS, a LEF abstract, Liberty timing views at the
slow, typical and fast corners, a netlist, parasitics (SPEF) and the
constraints (SDC), for both the frozen design and the design after the kit
update. The update leaves every pin where the frozen abstract has it, so the
chip's floorplan does not change with it.

6 Power
=======

The block has one supply, VDD and VSS, with no switched or retained domain.
It is fed from the chip's bumps through its M9 straps, and its analysis
assumes one bump per rail every 50 um in both directions. The static IR-drop
limit of 3% of the supply is taken inside the block, from the bumps down to
the cells, as 2.5% in the top grid and 0.5% in the panels. The chip's own
drop up to the bumps is not part of it.

The sign-off power analysis, with the activity of the testbench's
sustained workload at TT, gives 52.55 mW for a panel and 52.70 mW for the
panel after the kit update ECO, each with the SRAMs' typical-only views, so
these figures are estimates. The top level counts each panel with its own
run's figure, and the block draws 491.5 mW, 493.7 mW after the ECO. For the
IR analysis the SRAMs count 3 mW for each of the 24 256x128 macros and
1.5 mW for each of the 16 128x64 register files, 96 mW in all. The static
drop read 0.29% in the panel against its 0.5% share, and 1.63% on VDD and
2.00% on VSS in the top level against its 2.5% (run 25, and the same in
run 26).

7 Scan
======

Every flip-flop is a scan flip-flop except the stages of synchronizers and
reset synchronizers. The block has 35 chains on ``scan_in[n]`` and
``scan_out[n]`` with one shared ``scan_en``. Each chain stays within one clock
domain, as listed below.

===============  ==========  ===================================
Chains           Clock       Location
===============  ==========  ===================================
4p, 4p+1, 4p+2   clk_core    panel p
4p+3             clk_fe      panel p
32, 33           clk_core    top logic
34               clk_reg     top logic
===============  ==========  ===================================

The tester shifts at 100 MHz with all three clocks at 10 ns and ``scan_en``
high. ``scan_en`` also enables every clock gate, and it must be low in
functional operation. The scan ports have a budget of 4 ns in the shift mode.

8 Front End
===========

The front end drives eight lanes, one per panel, on clk_fe. It must hold each
batch (2,560 words a lane) and burst it while ``ing_ready`` is high, at 0.60
words per clk_fe cycle or more, or pass 1 slows (Maradi-DET Interface, section
4.2). Every lane carries the same batches in the same order, each starting
with ``ing_first``. After a clk_fe reset the front end must start again with
the first word of a batch. Each first word carries the batch number in
``ing_batch``, counted modulo 64 from 0 after the block's core reset, and the
panels admit batches by that number, so lanes that restart on different
batches or in different cycles never leave the panels on different batches.
A batch that some lane has passed is skipped, with STATUS bits 0 and 3 set
(Maradi-DET Interface, sections 4.3 and 6.2).

9 Decoder
=========

The decoder takes LLR words and returns prior words on two 64-bit valid and
ready links on clk_core, framed by ``first`` and a 12-bit tag of symbol, pass
and RB (Maradi-DET Interface, section 5). It returns the priors of each
RB-symbol under the tag of the next pass and in the order in which the block
awaits them, RB 0 to RB 15. It may hold ``dec_llr_ready`` low at any time
without loss, and it may read no LLR word while it sends an RB-symbol of
priors without slowing the pass. It must not wait for ``dec_prior_ready``
to rise before it reads further LLR words, since the block asks for the
next priors only once earlier RB-symbols have been demapped.

Its turnaround must meet the interface figure of 4,000 clk_core cycles from
the last LLR word of a pass to the first prior word of the next. The figure
follows from the real-time budget. A symbol lasts 39,285 core cycles, and
three passes take 3 x (16 x 600 + 300) = 29,700 cycles including the fill and
drain of each. Two turnarounds of 4,000 cycles bring the batch to 37,700,
which leaves 1,585 cycles of margin. A fourth pass does not fit in real time
at full load whatever the turnaround, so ITER is 3 or less there.

10 Frozen Design and Kit Update ECO
===================================

Two designs are handed over, each at both levels: the frozen design, built
from the frozen RTL on the installed kit, and the kit update ECO, made from
the frozen routed databases on the updated kit (Maradi-DET specification,
section 10). ``make handoff`` writes them to ``build/handoff/frozen`` and
``build/handoff/eco``, with a list of sums.

=====================  ======================================================
Item                   Both designs
=====================  ======================================================
Pins and outline       the same ports, pin shapes, pin order and outline;
                       the ECO panel's LEF has the frozen panel's pins, and
                       the sign-off command's frozen check holds the ECO
                       levels to the frozen layouts
Timing views           Liberty at SS, TT and FF, each written in a session
                       with one corner, from an SDC without driving cells,
                       from the routed level and its extraction; the ECO's
                       views use the updated extraction rules
What the views omit    crosstalk, and the SRAMs' own corners: their views
                       are typical only, with a 10% derate; the top's views
                       count the panels through their own views
Clock insertion        a panel's tree adds a mean of 259 ps at SS from its
                       clk_core pin to its registers (ECO panel sign-off,
                       run 21), and the top's trunk is built for 262 ps;
                       the top's registers are clocked 0.8 to 0.9 ns after
                       the block's clk_core pin at SS (run 21)
IR share               2.5% in the top grid, 0.5% in a panel
Scan and reset         unchanged by the ECO: 35 chains, the same resets and
                       their order
=====================  ======================================================

The ECO changes the following, per level, as its change list states:

- Every banned cell is gone: weak SLVT cells and SLVT flip-flops became
  their LVT twins in place, and three-stack AOI and OAI gates became an AND
  or OR gate per group feeding a NOR or NAND gate.
- At the top, carry chains on failing paths are split by carry select: the
  upper part is built twice and chosen by AO22 gates, so the top has more
  cells and the same function. Equivalence to the frozen netlist is the
  sign-off command's equiv check.
- Timing is repaired with the raised wire capacitance, which resizes cells
  and adds buffers, and the changed nets are routed again. The panel's
  clock-to-output and setup arcs in its views move by a few ps.
- At the top, a last stage holds the paths that the top's own timing reads
  better than the flat timing over both levels: three buffers of the
  ``rst_core_n`` feed to ``u_panel_0`` take stronger drives, and ten
  buffers lengthen short paths from the decoder's prior inputs into
  ``det_prior``'s byte buffer, so that they keep their hold at SS when the
  budgets count from the flat design's mean clock arrival (run 26).

Release 1.0.2 changed the top logic's RTL and layout only; the panel and
its views are those of release 1.0. Release 1.0.3 changes the kit update
ECO of the top alone, by the last stage above. The ports, pins and outline
of both are those of release 1.0, and the timing views of the top move by
the new layouts. Release 1.0.3 is not signed off: every level is held open
by the next release's power goal, and no sign-off check or project check
fails (runs 25 and 26). ``make handoff`` wrote the views above from the
layouts of run 26.

