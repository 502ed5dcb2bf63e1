..
   ===========================================================================
   09_placement_after_throughput.rst : placement after the rate and timing fixes
   ===========================================================================

=======================================
Run 09: Placement After the Rate Fixes
=======================================

1 Result
========

Both levels were synthesized and placed on the RTL of commit 6f57604, which
carries the later-pass throughput changes and the shortened reciprocal and
extrinsic paths (``make BUILD=build/lead/fl det_panel-place det_panel-check
det_panel-timing det_panel-abstract maradi_det-place maradi_det-check
maradi_det-timing NUM_CORES=4 SYNTH_THREADS=4``, slow corner, ideal clocks,
functional SDC). The table compares it with run 07.

==============================  ===========  ===========  ============  ============
Figure                          Panel, 07    Panel, 09    Top, 07       Top, 09
==============================  ===========  ===========  ============  ============
cells after synthesis           44,388       45,240       116,943       121,136
registers                       12,685       12,947       26,525        27,549
cells placed                    47,902       48,970       124,770       130,248
utilization                     45.8%        46.5%        86.8%         87.1%
SLVT share, placed              5.5%         5.1%         7.2%          6.9%
WNS, all groups                 -16.9 ps     +6.9 ps      -956.2 ps     -715.8 ps
TNS                             -48.4 ps     0            -447,124 ps   -503,172 ps
worst hold, ideal clocks        +3.4 ps      +0.7 ps      +27.2 ps      +30.4 ps
==============================  ===========  ===========  ============  ============

The floorplan check passes at both levels, with the widest top channel at
5.208 um.

2 Paths
=======

The panel meets the clock after placement.

The top's scan outputs no longer appear, since the functional SDC now
excludes them with its reason. The remaining groups are these.

* The raw resets to the far panels (``u_panel_7/rst_core_n``, -716 ps, and
  ``rst_fe_n``, -338 ps) and to the top's own core reset synchronizer
  (-253 ps), against their bound of one clk_core period. The nets have no
  buffer tree yet.
* The accumulator of the factorization (``u_ldl.acc_im[55]``, -367 ps), the
  product sum and the add in one stage. A stage that registers the product
  sums first passes every unit vector and brings the top's synthesis
  estimate from -292 to -94 ps, but adds 5 to 7 cycles per RB-symbol to the
  later passes, which would take 256-QAM from 595 to about 602 cycles, over
  the limit. It was therefore not taken; the factorization's operand
  multiplexer in front of the add is the next place to look.
* The synthesis estimate of the whole top misses by 492 ps, with the same
  accumulator at its head.

3 Open
======

Placed slack at the top is not within 45 ps of the period. The listed paths
and their causes stand in the pending list until the reset trees and the
factorization's accumulate stage are done.
