..
   ===========================================================================
   08_panel_route.rst : panel clock tree, route and GDS
   ===========================================================================

==================================
Run 08: Panel Clock Tree and Route
==================================

1 Result
========

The panel was taken from placement to GDS on the RTL of commit df14826 with
``make det_panel-cts det_panel-route det_panel-final det_panel-place
det_panel-check det_panel-timing NUM_CORES=6``, from the netlist of
45,240 cells (12,947 registers) that synthesis gave for that commit. The
make call took 3.5 minutes from floorplan to GDS, reports included. Global
routing showed no overflow and setup was met there, so detailed routing and
the finish stage followed. The GDS was written (``final.gds``), with the memories empty as
the kit ships them.

The table gives each stage as its own reports measure it. Setup is timed at
the slow corner and hold at the fast one, a corner a session. The placed
column is timed with ideal clocks, the others with the built tree. Latencies
carry the constraints' 5% early and late derates.

=========================================  ==========  ==========  ==========  ==========
Figure                                     Placed      Tree        Global      Detailed
                                                                   route       route
=========================================  ==========  ==========  ==========  ==========
stage run time                             33 s        31 s        14 s        10 s
WNS, slow (ps)                             +6.9        +2.9        +10.0       +15.9
TNS, slow (ps)                             0           0           0           0
worst hold, fast (ps)                      n/a         +9.7        +10.0       +9.1
clk_core latency at registers, slow (ps)   n/a         236 - 300   239 - 322   220 - 288
clk_core spread at registers, slow (ps)    n/a         64.6        83.1        68.6
clk_fe latency at registers, slow (ps)     n/a         59 - 78     59 - 80     57 - 75
clk_core setup skew (ps)                   n/a         149.7       155.7       147.3
global route overflow (tracks)             n/a         n/a         0           n/a
detailed route violations                  n/a         n/a         n/a         0
cells, without taps and fill               48,975      52,579      54,041      54,041
hold buffers                               0           2,917       4,278       4,278
utilization (cells and macros)             46%         48%         48%         48%
=========================================  ==========  ==========  ==========  ==========

The finish stage took 19 s (fill 1 s, final report 6 s, GDS merge 12 s).
The tree builder's own estimate, without derates, was 266.8 to 286.0 ps for
clk_core (12,832 sinks, 632 buffers, 19.2 ps skew, 44.2 ps largest slew at
a register) and 69.1 to 76.6 ps for clk_fe (122 sinks, 8 buffers). The
setup skew of report_clock_skew contains 27 ps of uncertainty and pairs a
register with a clock gate (``u_hstore.g_row[13].g_slot[3].u_gate.u_icg``),
which the tree clocks early on purpose.

2 Paths and Reports
===================

The worst setup path after detailed routing runs through the ripple carry
of a lane's stage 4 adder, eight MAJx2 stages of about 34 ps each.

.. code-block:: text

   Startpoint: g_lane[2].u_lane.s3_ii[0]$_DFF_P_
   Endpoint: g_lane[2].u_lane.s4_re[35]$_DFF_P_
    264.7  264.7   clock network delay (propagated)
    100.9  365.7 v g_lane[2].u_lane.s3_ii[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   ...
     34.7 1029.9 v _057011_/Y (MAJx2_ASAP7_75t_L)
    227.4 1136.4   clock network delay (propagated)
     15.9   slack (MET)

The worst hold at the fast corner is the ingress port ``ing_data[53]`` into
``u_ingress.in_data[53]`` (+9.1 ps), and within clk_core the scan inputs of
``u_hstore`` (+9.7 ps). The memory inputs meet their 50 ps hold with at
least 15.3 ps (clk_core, at ``u_store.u_gram``) and 11.3 ps (clk_fe, at
``u_ingress.u_rf_odd``) to spare. Each memory clock pin has a leaf buffer
of the register tree to itself, and its late arrival at the slow corner is
268 to 273 ps on clk_core and 76 to 78 ps on clk_fe, within the registers'
spread.

Global routing used 22.3% of the resources, M4 most (31.0%).

.. code-block:: text

   [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 8 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (66.1, 82.1) (68.4, 84.4) um: 103% of what detailed routing can fill; 0.0% of the die is above 100%.

The adjusted capacity keeps 25% of every layer back, so no edge lacks a
real track. The tightest area is the north edge of the SRAM band, just east
of the second SRAM.

3 Sign-off Timing
=================

The routed panel was given to ``signoff run signoff/det_panel.toml --only
slack,electrical,clocks``. Its functional mode agrees with the flow's own
reports to within 5.3 ps, as the table shows. ``clocks`` passed all 17 of
its items but one, which asks for its pending row to be removed.

=====================  ============  ============  ============
Figure (ps)            SS            TT            FF
=====================  ============  ============  ============
setup, func            +21.2         +93.8         +107.0
hold, func             +26.6         +15.4         +8.9
hold, shift            -48.1         -37.4         -33.8
=====================  ============  ============  ============

The shift mode misses hold at one end, ``scan_en`` to the SE pin of
``g_lane[3].u_lane.s3_ir[20]``. The port drives that pin with no cell
between, and ``electrical`` fails for the same reason (``port_buffers: 1
ports meet logic with no buffer or pad between: scan_en``). The flow's
constraints hold ``scan_en`` at 0, so the flow neither times nor repairs
that path.

4 Diagnosis
===========

Two faults stopped the first attempts and were mended.

* Global routing stopped at pin access with ``[ERROR DRT-0073] No access
  point for u_store.g_mf\[0\].u_mf.u_macro/rd_out[0] (fakeram_256x128).
  1181 pins have none``. Every memory pin is a 24 nm square centred 0.06 um
  above the origin, and an origin at 0.54 + k x 2.16 um put the centres
  12 nm off the M4 tracks. The SRAMs' M4 blockage covers their pins, so
  the router had no way in. Moving the SRAMs up by 36 nm (y = 0.576 um)
  alone cleared them, and the register files then failed the same way
  (420 pins). The floorplan now puts every macro origin on a multiple of
  0.048 um in y, which also moved the files down by 12 nm
  (y = 151.728 um).
* Detailed routing then ended with five spacing markers at one pin,
  ``rdata_out[27]`` of ``u_ingress.u_rf_odd``, against the file's VSS
  stripe (``5 at ( 86.48 155.62 ) - ( 86.55 155.69 ): pins or wires hemmed
  in by obstructions or supply wires``). The net came down on M5 along the
  file's pin edge and dropped a via onto the pin, whose corner touches the
  stripe. Another router seed left the same five markers, and blocking V4
  over the pins alone left three at another pin of that file. Blocking M5
  over a 0.1 um strip along each macro's pin edge during the route made
  the router enter the pins on M4 from outside, and left no marker.

The placed WNS was +6.9 ps here against -16.9 ps in run 07. A run between
the two, with the same floorplan and other settings only for later stages,
placed at -51.6 ps, so placement spreads over tens of picoseconds from run
to run. Repair after the tree brought every placement of this work to
between +1.2 and +2.9 ps. From one placed database the later stages are
repeatable: run again from the tree on, they gave the same routed
database.

5 What Follows
==============

* ``scan_en`` needs a buffer tree, and the flow a way to repair hold on
  shift paths: constraints for the flow that leave ``scan_en`` free, while
  sign-off keeps its modes.
* Setup holds by 15.9 ps after routing and 2.9 ps after the tree. The worst
  paths are the lanes' ripple carries, and the capture clock of the worst
  one arrives 37 ps before the launch clock. The next change is to let the
  tree spend that skew on these paths, or to give the lane adders a faster
  carry. The launching scan flip-flop takes 101 ps to QN, and the platform's
  dont-use list (SDF*) keeps repair from sizing or re-thresholding any scan
  flip-flop. Freeing SDFH for layout repair alone is worth a try.
* Hold needs 4,278 buffers, 8% of the cells. 2,719 of them lead to scan
  inputs, since the chains join neighbouring flip-flops. Freeing the HB
  delay cells, which the platform bars with ``*xp*``, should cut the count,
  as should an ordering that gives the shift paths some wire.
* Congestion asks for nothing yet. The north edge of the SRAM band is the
  one spot near its limit, and it should be watched when cells are added
  there.
* The panel's timing views are still written from the placed database.
  They should now come from the routed one, so that the top sees the tree's
  latency.

Not run or not checked: sign-off beyond the three groups above,
equivalence of the routed netlist, a DRC deck on the GDS beyond the
router's own check, and the top with these views.
