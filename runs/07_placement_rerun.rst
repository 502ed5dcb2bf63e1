..
   ===========================================================================
   07_placement_rerun.rst : global placement after the throughput changes
   ===========================================================================

=================================
Run 07: Global Placement Again
=================================

1 Result
========

Both levels were synthesized and placed again on the RTL of commit e750c68
(``make det_panel-place det_panel-check det_panel-timing det_panel-abstract
maradi_det-place maradi_det-check maradi_det-timing NUM_CORES=6
SYNTH_THREADS=6``, slow corner, ideal clocks, functional SDC). The table
compares it with run 02.

==============================  ===========  ===========  ===========  ============
Figure                          Panel, 02    Panel, 07    Top, 02      Top, 07
==============================  ===========  ===========  ===========  ============
cells after synthesis           45,086       44,388       113,594      116,943
cells placed                    48,447       47,902       n/a          124,770
utilization                     45.9%        45.8%        86.6%        86.8%
SLVT share, placed              5.4%         5.5%         7.1%         7.2%
WNS, all groups                 +5.5 ps      -16.9 ps     -789.3 ps    -956.2 ps
TNS                             0            -48.4 ps     -214,603 ps  -447,124 ps
worst hold, ideal clocks        +13.6 ps     +3.4 ps      n/a          +27.2 ps
==============================  ===========  ===========  ===========  ============

The floorplan check passes at both levels. Its new supply rule first failed
on the panel (``8 supply pins on no net (scan_out_buf_0/VDD)``): the output
buffers that scan stitching adds were not joined to the supply, and the
stitching script now runs ``global_connect`` after them.

2 Paths
=======

The panel misses by 16.9 ps in the lanes' partial-product stage, within the
45 ps that placement may leave before the tree and repair.

At the top these groups remain.

* The raw ``rst_core_n`` reaches the far panels 1.8 ns after the pin,
  against its bound of one clk_core period (-956 ps at ``u_panel_7``). The net
  spans the die with no buffer tree yet. The bound keeps every level's
  reset synchronizer within one cycle of the others, so the net needs a
  balanced tree like a clock, which is planned with the clock trees.
* The scan outputs of the panels miss their functional-mode budget
  (-768 ps). They carry no data in that mode, and the functional SDC now
  gives them a false path with its reason; the shift mode still times them.
* Inside the top logic the worst register path is a radix-4 stage of the
  reciprocal (``u_recip.st_rem[5]``, -325 ps), and synthesis reports
  ``u_extr.rr_tag`` to ``u_extr.m0_a`` as its worst estimate (-325 ps).
  Both need a further pipeline stage. The region is at 86.8% utilization,
  which also lengthens the wires.
