..
   ===========================================================================
   01_first_synthesis.rst : first synthesis of both levels
   ===========================================================================

=================================
Run 01: First Synthesis
=================================

1 Result
========

The first synthesis of the complete RTL at 4 lanes (commit 4115834, slow
corner, LVT, RVT and SLVT) gave the counts below against the plan's
estimates and the limits' allowance of 1.5 times the planned cells.

=============  ==========  ==========  ===========  ==========  ===========
Level          Cells       Registers   Cell area    Planned     Allowance
=============  ==========  ==========  ===========  ==========  ===========
det_panel      49,263      13,755      7,906 um2    48,000      72,000
maradi_det     115,091     25,373      17,208 um2   34,000      51,000
=============  ==========  ==========  ===========  ==========  ===========

2 Lanes
=======

LANES stays at 4. Three lanes miss the 600-cycle first pass (about 710
cycles), and 5 or 6 lanes only add cells, so 4 is the value nearest the
estimate of 24,000 cells per panel. The estimate itself was low: the four
lanes with their operand registers take about 35,600 cells, the H store
7,800 and the sequencer 10,200. The planned panel size is corrected to the
synthesized count, and no logic was added or removed to reach a size.

3 Outline
=========

The outlines were sized from these counts with the plan's 40% allowance at
54% utilization (layout flow document, section 2.1): the panel is
158.976 x 187.92 um and the die 1,529.328 x 196.56 um, against the plan's
estimate of about 122 x 143 um and 1,085 x 155 um. The die ratio is 7.8:1.

4 Open
======

The top logic exceeds its allowance by more than twice. Run 05 records the
first reduction. The x̄ store of the top was at first a register-file macro,
which the plan does not allow at the top, and is now held in flip-flops.
