<!--
============================================================================
README.md : Maradi-DET implementation repository
============================================================================
-->

# Maradi-DET

Maradi-DET is the iterative soft-interference-cancellation MMSE detector of
the massive-MIMO uplink chip. One block detects 16 resource blocks of a
100 MHz carrier for 128 antennas and 8 layers, in 1 to 4 passes with decoder
priors. Eight identical panel partitions (`det_panel`, 16 antennas and five
SRAMs each) form Gram matrices, matched-filter outputs and residuals, and a
sum chain returns them to the top logic (`maradi_det`), which factors
A = L D L^H per RB-symbol, solves each subcarrier and demaps to LLRs. The
block is built for ASAP7 at 1.1 GHz.

![Routed top level: panels 0 to 3 mirrored, the top logic, panels 4 to 7, with the M6 and M7 wiring](doc/images/maradi_det_routed.png)

The picture is the routed top level of run 17 on M6 and M7, drawn
by `make maradi_det-final`: the top logic's own wiring in the middle, the reversed
ingress lanes above the mirrored panels and the clock trunks in the strips
along the row. The routed panel is in `doc/images/det_panel_routed.png`.

**Status: not signed off.** Both levels are routed to GDS. The panel is
signed off (SIGNOFF PASS, run 11). The top's whole sign-off after the
decoder hold ECO (run 16, commit b70ae61) ended `SIGNOFF OPEN maradi_det:
28 passed; open: size`. Setup is +11.8 ps at SS, hold +8.6 ps at FF, the
static drop 1.61% (VDD) and 1.86% (VSS), and drc, LVS and the register check
against the RTL pass. The one open check is the top logic's size (121,320
cells against 51,000). The project's own checks all pass, flat timing
across the levels included (hold +2.2 ps at SS). The bench's clock-ratio
run (run 16, commit 1fa5b62) was judged by the command's bench, coverage,
gate-level and mutant checks, not by a whole run. A clean checkout
rebuilt both levels to files identical to those judged in runs 15 and 16
(the GDS but for its dates). Every
miss stands in `signoff/pending` with its figure.

## Targets and results

The table below sets the targets of the specification against the figures
measured so far. Run numbers refer to the records in `runs/`, and commits to
the RTL or layout that the run used.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, panel | 909 ps at SS, hold at FF, both modes, extracted | sign-off: setup +14.2 ps, hold +4.3 ps | 11, 0ba974e | met |
| Core clock, top | 909 ps at SS, hold at FF, both modes, extracted | sign-off: setup +11.8 ps at SS, hold +8.6 ps at FF, both modes | 16 | met |
| Flat timing across the levels | no violation | setup +7.1 ps at SS; hold +2.2 ps (SS), +3.9 ps (FF) | 16 | met |
| Core skew | 100 ps through the hierarchy | 63.4 ps at SS, 35.7 ps at FF over 130,144 clk_core registers, flat | 16 | met |
| Throughput, `pass_cycles_per_rb` | at most 600 in every pass | 566 in the first pass, 577 in later passes, 595 at 256-QAM (figure 577) | sign-off bench, 7a8f4a3 | met |
| Real time, 3-pass batch | 39,285 cycles a symbol | 38,153 for the 3-pass batch of the workload | workload run, 7a8f4a3 | met |
| Testbench on RTL | every run passes | 12 of 12 runs in Verilator with the clock-ratio run; 12 of 12 in the four-state simulator with the slow front-end run before it | 16; 11, 12 | met |
| Coverage | 90% of lines and branches | top 99.1% and 98.4%, panel 99.5% and 99.1% | 11, ede738d | met |
| Mutants | 26 of 30, and 14 of 20 in control | top draw 30 of 30 and 19 of 20, survivor 103 listed in run 15; panel draw 30 of 30 and 17 of 20 | 16, 11 | met |
| Gate-level runs | every run on both netlists | panel: all runs pass on the synthesized and final netlists; top: 24 of 24 | 11, 16 | met |
| Equivalence | proved | panel: final to synthesized netlist and to RTL; top: final to synthesized netlist, and to the RTL in the register check (2,278 of 84,159 points by random runs) and from reset by `make maradi_det-equiv` | 11, 15 | met |
| Panel utilization | 54% routed, 53 to 55% | 54.2% routed | 17 | met |
| Die | 7:1 within 1%; at most 27,000 um2 (panel) and 280,000 um2 (top) | 7.000:1; 26,769 and 276,427 um2 | 17 | met |
| Top channels | 4 to 12 um | 5.136 to 5.208 um | 17 | met |
| SLVT share | at most 35% at each level | panel 5.6%, top 12.2%, routed | 11, 16 | met |
| Cells, panel | 48,000 planned, 72,000 allowed | 44,990 after synthesis, 53,583 routed | 11 | met |
| Cells, top logic | 34,000 planned, 51,000 allowed | 121,405 after synthesis | 12 | open |
| Layers | panel M1 to M5, top M1 to M7, power M8 and M9 | as specified; checked on both routed DEFs | 11, 12 | met |
| Static IR drop | 3% (0.5% panel, 2.5% top) | panel 0.24% at 51.2 mW; top 1.61% (VDD) and 1.86% (VSS) at 470 mW | 11, 16 | met |
| DRC and LVS | no class of error beyond a stock block's | both pass at both levels (top deck on 612 windows) | 11, 16 | met |
| Scan | every chain shifts | 35 of 35 chains of the routed netlists | 16 | met |
| No unknown control output after reset | four-state simulation | 12 controls known in 3,297 samples | 16 | met |
| Kit update ECO | zero banned cells, pins kept | on run 16: no banned cell at either level, pins and outline kept; sign-off setup +1.0 ps (panel) and -50.6 ps (top) at SS, hold +8.5 and +8.6 ps at FF | 19 | open |

The die is 1,391.04 x 198.72 um (7.000:1) and the panel 140.832 x 190.08 um,
sized in run 17 from the routed cells of runs 11 and 16 for the
specification's 54% panel utilization and 7:1 die. The RTL is frozen at the commit named in `runs/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and `rtl/models/` with the project's own models of the two memories and the clock gate |
| `tb/` | self-checking top-level testbench, and the benches of the scan shift and reset checks |
| `model/` | bit-accurate reference model, its float check and the case generator |
| `tests/cases/` | generated test cases and the bad inputs of the project's checks |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, scan, clock trunk, ECO and abstract scripts, ORFS settings per level |
| `scripts/` | floorplan check, threshold-mix check, scan shift and flat timing checks, pictures, bump sources |
| `mk/` | make rules of the project's own checks |
| `signoff/` | sign-off configuration per level, the locked limits and `pending` |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The project needs the machine's ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Verilator, Python 3 with NumPy and pytest, and the
sign-off command `signoff`, which judges every level. The synthesis, layout,
four-state simulation and equivalence tools, their versions and the step
each one runs are listed in `tools/README.rst`.

The test command, which CI runs, is

    make ci

It runs the model's tests, the testbench, its coverage and mutants under the
sign-off command, the panel through global placement with its floorplan and
equivalence checks, the four-state reset check, the rejection of the
project checks' bad inputs, and the early constraint check of both levels. Stages of the flow are separate targets
(`make det_panel-place`, `make maradi_det-final` and others, listed in the
layout flow document in `flow/`). Results go to `build/`, which may be a
link to a cache folder.

    make -k signoff

rebuilds both levels to GDS, runs the sign-off command on each and the
project's own checks (routed floorplan and threshold checks, scan shift
through every chain, the four-state reset check and flat timing and skew
across the levels). `make handoff` collects GDS, LEF, Liberty at three
corners, netlist, SPEF and SDC of both levels in `build/handoff/`.

## Open items

Every failing or unrun check of the sign-off command is listed in
`signoff/pending` with its reason and figure, and the project's own misses
stand there under keys without a colon. The main open items are the top
logic's size and the kit update ECO. One mutant of the top's draw (103)
survives the testbench. It changes no port under the specification's
conditions in the runs made, and is listed as a weakness of the bench in
run 15; it was not proved equivalent. Mutant 23 is caught by the bench's
clock-ratio run since run 16. That run found that the ingress buffers lose
words when clk_core's period reaches about four clk_fe periods, far from
the specification's clocks; the integration notes state the bound.

`make signoff` from a clean checkout of run 15's commit (de824ff) has run
its build and the project's checks, and the panel's sign-off, but the top's
sign-off there was not repeated, since its inputs were byte for byte those
of run 15. A clean checkout of run 16's records (8e4a8d9) ran `make
handoff` and rebuilt every netlist, database, DEF, SPEF, LEF and Liberty
view of both levels byte for byte, and the GDS but for its dates; the checks
were not repeated there.
