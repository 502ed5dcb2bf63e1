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

The picture is the routed top level of run 20 on M6 and M7, drawn by `make
maradi_det-final`: the top logic's own wiring in the middle, the reversed
ingress lanes above the mirrored panels and the clock trunks in the strips
along the row. The routed panel is in `doc/images/det_panel_routed.png`.

**Status: not signed off.** Both levels are rebuilt on the re-sized outline
and the RTL frozen at 924f854, which adds the ingress batch number and frees
an ingress slot only after its read (run 18), and are routed to GDS with no
router violation (run 20). The panel is signed off: `SIGNOFF PASS det_panel: 28 passed` (run 20, commit 4d31fe1). The top's whole sign-off of the same
layout was started at commit 11223b9 and did not reach its verdict in this
session: its design-rule deck checks 560 windows, most of the run's time,
and the run was stopped before the deck ended. The 25 checks that had ended
passed, among them slack (setup +5.9 ps at SS, hold +9.2 ps at FF, both
modes), IR drop (0.72% VDD, 0.82% VSS), LVS, gate-level runs, the register
check against the RTL, equivalence, crossings and size. The checks still running when it was stopped, after
11,850 s, were drc (170 of 560 windows drawn) and mutants; exceptions, sdc,
constrained and clocks had passed by then. The
project's own checks all pass on both levels, flat timing across the levels
included (setup +8.5 ps, hold +5.2 ps at SS). The kit update ECO has run only
on the layouts of run 16, where the top misses setup at SS by 50.6 ps (run
19); it has not run on these layouts.

## Targets and results

The table below sets the targets of the specification against the figures
measured so far. Run numbers refer to the records in `runs/`. Runs 18 and 20
use the RTL frozen at commit 924f854. Figures on paths through the SRAMs, and
power and IR drop, rest on the SRAMs' typical-only views with a 10% derate,
and the top's figures on the panel's abstract and timing views, so they are
estimates in that sense.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, panel | 909 ps at SS, hold at FF, both modes, extracted | sign-off: setup +7.9 ps at SS, hold +7.1 ps at FF | 20 | met |
| Core clock, top | 909 ps at SS, hold at FF, both modes, extracted | sign-off slack check: setup +5.9 ps at SS, hold +9.2 ps at FF | 20 | met, whole run open |
| Flat timing across the levels | no violation | setup +8.5 ps (func) and +37.8 ps (shift) at SS; hold +5.2 ps (SS), +6.7 ps (FF) | 20 | met |
| Core skew | 100 ps through the hierarchy | 54.0 ps at SS, 34.0 ps at FF over 131,851 register clock pins, flat | 20 | met |
| Throughput, `pass_cycles_per_rb` | at most 600 in every pass | 577 in the workload, 595 at 256-QAM | 18 | met |
| Real time, 3-pass batch | 39,285 cycles a symbol | 38,153 for the 3-pass batch of the workload on 7a8f4a3; not measured again on 924f854, whose workload figure moved from 81,468 to 81,466 cycles | 04, 18 | met |
| Testbench on RTL | every run passes | 12 of 12 runs in Verilator at each level; the new runs also in the four-state simulator | 18 | met |
| Bench time | all runs under 40 s | 62 s at the top, 43 s in the panel's configuration | 18 | missed, listed |
| Coverage | 90% of lines and branches | top 99.1% and 98.4%, panel 99.5% and 99.1% | 18 | met |
| Mutants | 26 of 30, and 14 of 20 in control | both bars met; survivors 23 and 104 listed in run 18 | 18 | met |
| Gate-level runs | every run on both netlists | panel 24 of 24; top 24 of 24 | 20 | met |
| Equivalence | proved | both levels: final netlist to synthesized netlist and register check against the RTL; placed panel to RTL | 20 | met |
| Panel utilization | 54% routed, 53 to 55% | 54.4% routed | 20 | met |
| Die | 7:1 within 1%; at most 27,000 um2 (panel) and 280,000 um2 (top) | 7.000:1; 26,769 and 276,427 um2 | 20 | met |
| Top channels | 4 to 12 um | 5.136 to 5.208 um | 20 | met |
| SLVT share | at most 35% at each level | panel 9.5%, top 10.8%, routed | 20 | met |
| Cells, panel | 45,000 planned, 90,000 allowed | 45,595 after synthesis, 54,598 routed | 20 | met |
| Cells, top logic | 121,500 planned, 243,000 allowed | 121,350 after synthesis | 20 | met |
| Layers | panel M1 to M5, top M1 to M7, power M8 and M9 | as specified; checked on both routed DEFs | 20 | met |
| Static IR drop | 3% (0.5% panel, 2.5% top) | panel within its 0.5% share (sign-off ir pass); top 0.72% (VDD) and 0.82% (VSS) | 20 | met |
| DRC and LVS | no class of error beyond a stock block's | panel: both pass (deck on 60 of 300 windows); top: LVS passes, the deck did not finish | 20 | panel met, top open |
| Scan | every chain shifts | 35 of 35 chains of the routed netlists | 20 | met |
| No unknown control output after reset | four-state simulation | 12 controls known in 3,297 samples | 20 | met |
| Kit update ECO | zero banned cells, pins kept | on run 16: none left, pins kept, top setup -50.6 ps at SS; on run 20: not run (8,139 banned at the top, 2,515 in the panel) | 19, 20 | open |

The die is 1,391.04 x 198.72 um (7.000:1, 276,427 um2) and the panel
140.832 x 190.08 um (26,769 um2), sized in run 17 for the specification's
54% panel utilization and 7:1 die.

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

It runs, three at a time, the model's tests, the testbench, its coverage and
mutants under the sign-off command, the panel through global placement with
its floorplan and equivalence checks, the four-state reset check, the
rejection of the project checks' bad inputs, and the early constraint check
of the placed panel and of the top's floorplan. Stages of the flow are
separate targets (`make det_panel-place`, `make maradi_det-final` and
others, listed in the layout flow document in `flow/`). Results go to
`build/`, which may be a link to a cache folder.

    make -k signoff

rebuilds both levels to GDS, runs the sign-off command on each and the
project's own checks (routed floorplan and threshold checks, scan shift
through every chain, the four-state reset check and flat timing and skew
across the levels). `make handoff` collects GDS, LEF, Liberty at three
corners, netlist, SPEF and SDC of both levels in `build/handoff/`.

The kit update ECO has its own targets in `mk/eco.mk`: `make eco-kit
eco-kit-check` writes and checks the updated copy of the platform,
`make det_panel-eco-final maradi_det-eco-final` runs the ECO on the frozen
routed levels, `make eco-banned` counts banned instances, and
`make eco-rc-cost` times the frozen levels with the raised capacitance
alone. The ECO levels are judged by `signoff/det_panel_eco.toml` and
`signoff/maradi_det_eco.toml`.

## Open items

Every failing or unrun check of the sign-off command is listed in
`signoff/pending` with its reason and figure, and the project's own misses
stand there under keys without a colon. The pending list is empty, since no check of a finished
run is open. What remains open is listed here and in the closing section of
run 20:

- the top's whole sign-off to its verdict, which needs a session that
  starts with it, with the deck at a high job count;
- the kit update ECO on these layouts, its sign-off at both ECO levels, and
  the margin that the top needs for it (the full-adder chains of run 19,
  which have no allowed SLVT form);
- the bench's run time, 62 s against 40 s, from the batch-start reset sweep;
- the survivors 23 and 104 of the mutant check (run 18);
- the hand-off views of the ECO and release 1.0.

A clean checkout has not rebuilt these layouts with `make signoff`; they
were built in the working build from committed files, stage by stage.
