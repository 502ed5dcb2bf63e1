..
   ===========================================================================
   02_first_placement.rst : first global placement of both levels
   ===========================================================================

=================================
Run 02: First Global Placement
=================================

1 Result
========

Both levels were carried through floorplan, scan swap, global placement and
scan stitching (``make det_panel-place maradi_det-place``, RTL of commit
4115834, ideal clocks, slow corner, functional SDC). The figures are from
``place_timing_slow.txt`` and the floorplan check of each level.

==============================  ===============  ===============
Figure                          det_panel        maradi_det
==============================  ===============  ===============
cells after synthesis           45,086           113,594
registers                       12,670           25,373
utilization, placed             45.9%            86.6%
SLVT share, placed              5.4%             7.1%
WNS, all groups                 +5.5 ps          -789.3 ps
TNS                             0                -214,603 ps
WNS, register to register       +5.5 ps          -330.8 ps
floorplan check                 pass             pass
==============================  ===============  ===============

2 Paths
=======

The panel's worst path ends in the lane's partial-product stage
(``g_lane[1].u_lane.s4_im[35]``) and meets the clock.

The top's three worst groups are these.

* ``rst_core_n`` to ``u_panel_7/rst_core_n`` (-789 ps). The raw reset runs
  about 700 um to the far panels and is timed as a clocked input.
* The panels' ``scan_out`` to the west edge in the functional mode (-762 ps),
  a path that carries no data while ``scan_en`` is low.
* ``u_recip.st_m[8][1]`` to ``u_recip.st_rem[9][17]`` (-331 ps) inside the
  reciprocal.

3 Follow-up
===========

The reciprocal was rebuilt as radix-4 stages in run 05. The reset and scan
output paths are constraint cases: the raw reset into a panel pin needs the
same bound as an asynchronous input, and the scan outputs in the functional
mode need a written exception. Both are open in the pending list until the
next placement shows them closed.
