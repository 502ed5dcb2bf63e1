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

The picture is the routed top level of run 21 (commit 312218a) on M6 and
M7, drawn by `make maradi_det-final`: the top logic's own wiring in the middle, the reversed
ingress lanes above the mirrored panels and the clock trunks in the strips
along the row. The routed panel is in `doc/images/det_panel_routed.png`.

**Status: signed off; release 1.0 is commit 90e751b** (tag
`release-1.0`). Two designs are built at both levels: the frozen design,
from the RTL frozen at 924f854, and the kit update ECO made from it
(specification, section 10). Run 22 made `make -k signoff` from a clean
checkout of commit 90e751b; it rebuilt all four layouts with files equal to
the working build's. The sign-off command, run in that checkout's build
folder on those layouts, gave:

| Configuration | Verdict | Run, commit |
|---|---|---|
| `det_panel` | `SIGNOFF PASS det_panel: 28 passed` | 22, 90e751b (clean checkout) |
| `det_panel_eco` | `SIGNOFF PASS det_panel_eco: 29 passed` | 22, 90e751b (clean checkout) |
| `maradi_det` | `SIGNOFF PASS maradi_det: 29 passed` | 23, 90e751b (same checkout and build) |
| `maradi_det_eco` | `SIGNOFF PASS maradi_det_eco: 30 passed` | 23, 90e751b (same checkout and build) |

Each configuration passed on its second run there. The panels' first runs
failed their gate-level runs by time-outs on an overloaded machine, and
the tops' first runs failed `levels` alone, since they had started before
their panels' runs passed and the command takes a panel's verdict when the
top's run starts (run 22). The tops were judged again after both panels
had passed, with nothing rebuilt (run 23). The project's own checks passed
on both designs in run 22, and `signoff/pending` is empty. `make handoff`
wrote the hand-off views of both designs from the signed-off layouts in
run 23. What is still missed is listed under open items below: the bench's
run time and two surviving mutants, neither of which a sign-off check
fails.

## Targets and results

The table below sets the targets of the specification against the figures
measured so far, each with the run that measured it and the commit that run
built. Run numbers refer to the records in `runs/`. Runs 18 to 23
use the RTL frozen at commit 924f854. The layouts of runs 22 and 23, from a clean
checkout of commit 90e751b, equal those of run 21's commit 312218a file for
file; figures that name ea75cc2 come from a layout that differs from them
only in the decoder inputs' hold buffers. Figures on paths through
the SRAMs, and power and IR drop, rest on the SRAMs' typical-only views
with a 10% derate, and the top's figures on the panel's abstract and timing
views, so they are estimates in that sense.

| Target | Specification | Measured | Run | Commit | State |
|---|---|---|---|---|---|
| Core clock, panel | 909 ps at SS, hold at FF, both modes, extracted | sign-off: setup +7.9 ps at SS, hold +7.1 ps at FF; ECO panel +11.5 ps and +9.1 ps | 22 | 90e751b | met |
| Core clock, top | 909 ps at SS, hold at FF, both modes, extracted | whole run of 90e751b: setup +0.5 ps at SS, hold +4.5 ps at FF (42 of 42 items); ECO top +9.4 ps and +3.0 ps | 22, 23 | 90e751b | met |
| Flat timing across the levels | no violation | setup +12.5 ps (func) and +48.1 ps (shift) at SS; hold +5.9 ps (SS), +0.5 ps (FF); ECO levels +4.7 ps setup, +8.9 ps (SS) and +8.7 ps (FF) hold | 22 | 90e751b | met |
| Core skew | 100 ps through the hierarchy | 66.8 ps at SS, 39.0 ps at FF over 131,851 register clock pins, flat; ECO 59.2 ps and 41.9 ps | 22 | 90e751b | met |
| Throughput, `pass_cycles_per_rb` | at most 600 in every pass | 577 in the workload, 595 at 256-QAM; the same in the bench runs of the sign-off runs of runs 22 and 23 | 18; 22, 23 | 6dfb5ab; 90e751b | met |
| Real time, 3-pass batch | 39,285 cycles a symbol | 38,153 for the 3-pass batch of the workload on 7a8f4a3; not measured again on 924f854, whose workload figure moved from 81,468 to 81,466 cycles (81,466 again in runs 22 and 23) | 04, 18; 22, 23 | 7a8f4a3, 6dfb5ab; 90e751b | met |
| Testbench on RTL | every run passes | 12 of 12 runs in Verilator at each level, again in the sign-off runs of runs 22 and 23; the new runs also in the four-state simulator (run 18) | 18; 22, 23 | 6dfb5ab; 90e751b | met |
| Bench time | all runs under 40 s | at the top 43 s (run 22), 57 s with two top runs on the machine and 41 s at the ECO top (run 23), by the sign-off command's own count; 36 s in the panel's configuration (run 22) | 22, 23 | 90e751b | missed at the top, listed |
| Coverage | 90% of lines and branches | top 99.1% and 98.4%, panel 99.5% and 99.1%, in run 18 and again in runs 22 and 23 | 18; 22, 23 | 6dfb5ab; 90e751b | met |
| Mutants | 26 of 30, and 14 of 20 in control | top 29 of 30 and 19 of 20, panel 28 of 30 and 16 of 20; survivors 23 and 104 of the top listed | 22, 23 | 90e751b | met |
| Gate-level runs | every run on both netlists | 24 of 24 at every level of both designs; the panels' first runs timed out on an overloaded machine and passed when run again | 22, 23 | 90e751b | met |
| Equivalence | proved | both levels: final netlist to synthesized netlist and register check against the RTL; each ECO level to its frozen level | 22 | 90e751b | met |
| Panel utilization | 54% routed, 53 to 55% | 54.4% routed, frozen and ECO | 22 | 90e751b | met |
| Die | 7:1 within 1%; at most 27,000 um2 (panel) and 280,000 um2 (top) | 7.000:1; 26,769 and 276,427 um2 | 22 | 90e751b | met |
| Top channels | 4 to 12 um | 5.136 to 5.208 um | 22 | 90e751b | met |
| SLVT share | at most 35% at each level | frozen panel 9.5%, top 7.7%; ECO panel 5.1%, top 8.4%, routed | 22 | 90e751b | met |
| Cells, panel | 45,000 planned, 90,000 allowed | 45,595 after synthesis, 54,593 routed | 22 | 90e751b | met |
| Cells, top logic | 121,500 planned, 243,000 allowed | 121,350 after synthesis | 22, 23 | 90e751b | met |
| Layers | panel M1 to M5, top M1 to M7, power M8 and M9 | as specified; checked on both routed DEFs of both designs | 22 | 90e751b | met |
| Static IR drop | 3% (0.5% panel, 2.5% top) | panel 0.29%, ECO panel 0.29% (run 22); top 1.63% (VDD) and 2.00% (VSS), ECO top 1.64% and 2.01%, each with the panels' own power (run 23) | 22, 23 | 90e751b | met |
| DRC and LVS | no class of error beyond a stock block's | both pass at the panel and the top of the frozen design, and at the ECO panel and ECO top; the deck runs on 560 of the top's 2,800 windows, as the command draws them | 22, 23 | 90e751b | met |
| Scan | every chain shifts | 35 of 35 chains at the top and 4 of 4 in the panel, routed netlists of both designs | 22 | 90e751b | met |
| No unknown control output after reset | four-state simulation | RTL, and the ECO's routed netlists of both levels: 12 controls known in 3,297 samples | 22 | 90e751b | met |
| Kit update ECO | zero banned cells, pins kept | 0 banned at both levels (2,515 and 5,315 in the frozen ones); 270 panel pins as frozen; ECO panel and ECO top signed off (setup +9.4 ps at SS, hold +3.0 ps at FF at the top) | 22, 23 | 90e751b | met |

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

rebuilds both levels of the frozen design to GDS, makes the kit update ECO
of both, runs the sign-off command on all four configurations and the
project's own checks on both designs (routed floorplan and threshold
checks, scan shift through every chain, the four-state reset check, flat
timing and skew across the levels, and for the ECO the banned cells and the
panel's pins). The panels are judged first; each top is judged only after
its panel's run has passed, since the top's run reads the panel's power
and its verdict on the same GDS, and the two top runs go one after the
other, since each holds 10 to 16 GB. On this machine the panels take about
1.5 hours and each top 2.5 to 3 hours, most of it the exception audit
(runs 22 and 23).
`make handoff` writes GDS, LEF, Liberty at three corners,
netlist, SPEF per corner and SDC per mode of both levels of both designs,
and the ECO's change lists, to `build/handoff/`. `make rebuild-compare
OTHER_BUILD=folder` holds another build of the same commit to this one.

The kit update ECO has its own targets in `mk/eco.mk`: `make eco-kit
eco-kit-check` writes and checks the updated copy of the platform,
`make det_panel-eco-final maradi_det-eco-final` runs the ECO on the frozen
routed levels, `make eco-checks` runs the project's checks on the ECO
levels, and `make eco-rc-cost` times the frozen levels with the raised
capacitance alone. The ECO levels are judged by `signoff/det_panel_eco.toml`
and `signoff/maradi_det_eco.toml`, which `make eco-configs` writes from the
frozen levels' configurations.

## Open items

`signoff/pending` is empty: every check of the sign-off command passed at
every level of both designs at release 1.0. What the project still misses
or has not settled, and what was not run, is listed here and in the
closing section of run 23:

- the bench's run time at the top, 43 s in run 22 and 41 s and 57 s in
  run 23, against the 40 s aimed at, from the batch-start reset sweep; the
  sign-off command notes it and fails no check on it;
- the survivors 23 and 104 of the top's mutant check, which no test
  catches and no proof settled; both are read as unobservable (run 22,
  section 6). A register-correspondence proof of 104 failed on the panel
  sequencer's command queue, which the mutant writes during reset and
  whose reset pointers keep that entry unread (run 23, section 6);
- `make signoff` has not been run in one pass from a clean checkout of a
  commit with the Makefile's new order of the sign-off runs (e9298ec or
  later); release 1.0 kept that order by running the tops' targets after
  the panels had passed (run 23);
- the ECO's own timing sessions read the top 5 to 7 ps worse than the
  sign-off command (run 21).

A clean checkout of commit 90e751b rebuilt every layout of both designs
with files equal to the working build's (run 22), and its hand-off was
written from those layouts (run 23).
