..
   ===========================================================================
   16_top_decoder_hold_eco_and_clock_ratio.rst : decoder hold ECO, whole
   sign-off of the top, and the clock-ratio run of the bench
   ===========================================================================

==========================================================
Run 16: Decoder Hold ECO, Whole Sign-off, Clock-Ratio Run
==========================================================

1 Cause
=======

Run 15 left one of the project's own checks failing: flat timing over both
levels missed hold at SS by 7.2 ps from ``dec_prior_tag[9]`` into
``u_prior.buffer[8][6]`` (and by 3.0 ps into ``u_prior.buffer[11][3]``).
The paths were read in a session of the top alone, with the panel's slow
view and the routed top's SPEF:

- The shortest path from the tag enters the last AO332 of each buffer bit
  on its select input, and the longest path to the same bit comes from
  ``dec_prior_data`` on a data input. Setup at SS into ``buffer[8][6]`` is
  +20.2 ps and hold +23.1 ps in the top's own timing.
- The top's timing counts the input's budget from the reference pin that
  the specification's rule gives at the top, whose early clock arrival at
  SS is 807.8 ps. The flat session counts it from the mean over all 130,144
  clk_core registers, panels included, which is 777.6 ps: 30.3 ps earlier.
  The top logic's registers are clocked at 927.6 ps on average (late
  arrival), the panels' earlier. So flat hold is the top's hold less
  30.3 ps, for every decoder input.
- A buffer in front of each failing register's D pin (trial in the same
  session) gave 18 to 25 ps more hold and cost 21 to 28 ps of setup, which
  ``buffer[8][6]`` does not have. A buffer on the select input was no
  better. A buffer between the port and its input buffer delays every path
  from that port, and the tag ports had 20 to 41 ps of setup to spare.
  ``BUFx2_ASAP7_75t_SL`` there gave 13.4 ps more hold and 15.2 ps less
  setup on ``dec_prior_tag[9]``. The LVT and RVT buffers gave 16.1 and
  21.1 ps of hold for 18.5 and 24.3 ps of setup, more than the tag ports
  with the least setup could give.

2 Change
========

``flow/maradi_det/eco_hold.tcl`` (commit 0b31307) inserts that buffer on
each decoder input whose hold at SS in the top's own timing was under
32.3 ps, so under 2 ps flat: ``dec_prior_tag`` bits 9, 10, 0, 11, 3 and 5,
``dec_prior_valid`` and ``dec_prior_first``. The ECO stage then routed the
twelve ECO buffers (four from run 12 and these eight) with no violation
left, and the finish stage, the top's views and the pictures were made
again. Nothing before the ECO changed; the stage sums showed only the ECO
and finish stages as changed.

3 Project Checks
================

On the new routed top, with the panel unchanged:

=====================  ======  ==================================================
Check                  Result  Figures
=====================  ======  ==================================================
flat-timing            pass    setup +7.1 ps (func, SS), +193.6 ps (func, FF);
                               hold +2.2 ps at SS in both modes, +3.9 ps at FF;
                               skew 63.4 ps (SS) and 35.7 ps (FF) over 130,144
                               clk_core registers, 9.1 ps over 960 clk_fe
                               registers
final-checks           pass    top channels 5.208 um at most; SLVT 5.6% (panel)
                               and 12.2% (top)
scan-flush-panel       pass    4 of 4 chains
scan-flush-top         pass    35 of 35 chains
reset-x                pass    3,297 samples of 12 controls after the resets
=====================  ======  ==================================================

The worst flat hold is now ``u_prior.buffer[8][6]`` at +2.2 ps, then
``u_prior.buffer[11][3]`` at +6.4 ps.

4 Whole Sign-off of the Top
===========================

``signoff run -j 12 --record signoff/maradi_det.toml --out
build/signoff/maradi_det`` ran at commit b70ae61 on this layout and took
11,174 s. It ended::

   SIGNOFF OPEN maradi_det (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record

Every check passed as in run 15 except size, which stays open with its
pending row (121,320 cells against 51,000). Setup is +11.8 ps at SS (from
+14.7 ps: the buffered ports), hold +8.6 ps at FF, static drop 1.61% (VDD)
and 1.86% (VSS), drc passes on the 612 windows drawn, and the register
check passes with 2,278 of 84,159 points on random cycles. The figures went
to runs/signoff.csv. The bench of this run is still the one with
``+test=slow_fe``, so its mutant check had the two survivors of run 15.

5 Clock-Ratio Run of the Bench
==============================

Survivor 23 writes panel 2's even ingress register file on the falling edge
of clk_fe. Bench runs of ``+test=workload +batches=1`` (seed 1) with the
core clock slowed by ``+period_ns``, on the bench built from the RTL and on
a copy of the mutant check's build, found the following:

- The RTL passes at core periods of 0.909, 3, 5, 7.7, 7.9, 8.0
  and 8.1 ns, and loses ingress words at 8.2, 8.3, 8.5, 9, 10 and 15 ns.
  The read pointer that frees a slot advances on the core edge that
  registers the slot's read address, one core cycle before the register
  file reads it, so with a core period of about four clk_fe periods the
  write side writes the slot again first. At the specification's clocks the
  core period is 0.45 clk_fe periods. This bound is now stated in the
  integration notes (section 2); the RTL is frozen and was not changed.
- With mutant 23 selected, the workload fails at 7.7 ns, where the RTL
  passes: each write comes half a clk_fe period earlier.

The bench has its twelve runs, so ``+test=slow_fe`` in the top's
configuration became ``+test=clock_ratio`` (commit 1fa5b62): the same
slow-front-end batch, then a core reset during which the core clock moves
to 7.7 ns, and pass 1 of ``mfclip``, checked word for word. The panel's
configuration keeps ``+test=slow_fe``. The run passed with seeds 1 to 8 and
random register starts, and took 5.0 s of the bench's 38 s.

``signoff run -j 3 signoff/maradi_det.toml --only
lock,design,bench,coverage,mutants,gatesim`` at that commit, with the
netlists of this run, passed all six: bench 17 of 17, coverage, gatesim 24
of 24, and mutants with 30 of 30 drawn over all modules caught and 19 of 20
in control. Mutant 23 is caught by ``test=clock_ratio``. Survivor 103
remains (section 6 of run 15). ``--only lock,design,bench,coverage,mutants``
of the panel's configuration with the new bench also passed, with the
survivors of run 11.

The whole top sign-off was not run again with the new bench; the checks
that the bench feeds were, as above.

6 CI
====

``.ci/run`` now prints the free disk space first: the CI run of the last
landing stopped when the panel's tree stage could not write its database
(no space left on the device). A fresh clone of commit 1fa5b62 ran
``.ci/run`` with an empty HOME and passed (``CI checks passed``, exit 0) in
about 26 minutes.

7 Clean Checkout
================

A fresh clone of commit 8e4a8d9, with an empty build folder, ran ``make -k
handoff`` in about 15 minutes: every stage of both levels from synthesis to
GDS, the ECO stage included, and the views. The synthesized and final
netlists, the routed and ECO databases, DEF, SPEF, LEF and the Liberty
views of both levels are byte for byte those judged in this run. The GDS
files differ only in their BGNLIB and BGNSTR records, which hold dates. The
project's checks and the sign-off command were not run again on the clone,
since their inputs are these files.
