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

The picture is the routed top level of run 25 on M6 and M7, drawn by
`make maradi_det-final`: the top logic's own wiring in the middle, the
reversed ingress lanes above the mirrored panels and the clock trunks in
the strips along the row. The routed panel, unchanged since release 1.0,
is in `doc/images/det_panel_routed.png`.

**Status: release 1.0.3 is commit a33ecf0 (tag `release-1.0.3`); it is not signed off.**
Release 1.0.3 carries the repairs of two functional defects of release 1.0
(commit 90e751b, tag `release-1.0`): a deadlock of the decoder links when
the decoder reads no LLR while it sends an RB-symbol of priors, and a
register reset just before a batch start that let the batch run with the
register reset values (run 24; design review, DR-37 and DR-38). Release
1.0.1 (commit 7705da2, tag `release-1.0.1`) carried the same repairs, but
its kit update ECO of the top missed setup by 8.2 ps. Release 1.0.2
(commit 96e4356, tag `release-1.0.2`) took `det_prior`'s tag compare off
its byte buffer's enables (run 25; DR-45), but the flat timing over both
levels of its kit update ECO missed by 10.4 ps of setup and 6.0 ps of hold.
Release 1.0.3 adds a last stage to the top's kit update ECO that holds the
paths which the top's own timing reads better than the flat timing, and
changes nothing else (run 26). All earlier releases keep their commits and
tags.

The sign-off command judged the panels in run 25 and the tops in run 26,
after the panels, in the working build; the code of commit 592b5ee equals
the release's, and the commits after it change documents, comments,
records and the pending list only. A clean checkout of 592b5ee rebuilt every level of both
designs to the same files (run 26, section 5):

| Configuration | Verdict | Run, commit |
|---|---|---|
| `det_panel` | `SIGNOFF OPEN det_panel: 27 passed; open: goals` | 25, c517d30 |
| `det_panel_eco` | `SIGNOFF OPEN det_panel_eco: 28 passed; open: goals` | 25, c517d30 |
| `maradi_det` | `SIGNOFF OPEN maradi_det: 27 passed; open: levels, goals` | 26, 592b5ee |
| `maradi_det_eco` | `SIGNOFF OPEN maradi_det_eco: 28 passed; open: levels, goals` | 26, 592b5ee |

The panels' layouts, RTL and bench are the same at both commits, and their
reports were current when the tops' runs began. No check fails at any
level. Each level is open on the next release's power goal (49.0 mW a
panel, 430.0 mW the block), and each top, through `levels`, on its panel's
too; the locked limits carry these goals, which the power work of the next
release is to meet, and each stands in `signoff/pending` with its present
figure. The project's own checks pass on both designs (run 26, section 4).
What else is missed or was not run is listed under open items below.

## Targets and results

The table below sets the targets of the specification against the figures
measured for release 1.0.3, each with the run that measured it. The
figures of runs 25 and 26 come from the working build of commits c517d30
and 592b5ee, whose files clean checkouts rebuilt to the same sums. Figures on paths through
the SRAMs, and power and IR drop, rest on the SRAMs' typical-only views
with a 10% derate, and the top's figures on the panel's abstract and
timing views, so they are estimates in that sense.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, panel | 909 ps at SS, hold at FF, both modes, extracted | setup +7.9 ps at SS, hold +7.1 ps at FF; ECO panel +11.5 ps and +9.1 ps (the layouts of release 1.0) | 25 | met |
| Core clock, top | 909 ps at SS, hold at FF, both modes, extracted | setup +12.1 ps at SS, hold +10.1 ps at FF; ECO top setup +14.7 ps, hold +7.7 ps | 26 | met |
| Flat timing across the levels | no violation | setup +19.5 ps (func) and +34.8 ps (shift) at SS; hold +0.5 ps (SS), +6.6 ps (FF); ECO levels setup +8.5 ps (func) and +43.0 ps (shift) at SS, hold +3.2 ps (SS), +2.5 ps (FF) | 26 | met |
| Core skew | 100 ps through the hierarchy | 70.5 ps at SS, 39.0 ps at FF over 137,821 register clock pins, flat; ECO 63.8 ps and 46.7 ps | 26 | met |
| Throughput, `pass_cycles_per_rb` | at most 600 in every pass | 577 in every bench run at every modulation, and 577 in both passes with a decoder that reads no LLR while it sends priors | 25, 26 | met |
| Real time, 3-pass batch | 39,285 cycles a symbol | 81,466 cycles for the workload's batches, as at release 1.0; the 3-pass figure of 38,153 (run 04) was not measured again | 25 | met at release 1.0, not measured again |
| Testbench on RTL | every run passes | 12 of 12 runs in Verilator at each level, with the tests `llr_hold` and `rst_reg` of release 1.0.1 | 25, 26 | met |
| Bench time | all runs under 40 s | by the sign-off command's own count, 46 s at the top and 45 s at the ECO top (run 26), 39.8 s and 47 s (run 25), and 45 s and 44 s in the panels' configurations (run 25), with other runs on the machine | 26 | missed, listed |
| Coverage | 90% of lines and branches | panel 99.5% of lines and 99.1% of branches, frozen and ECO; top 99.1% of lines and 98.5% of branches, frozen and ECO | 25, 26 | met |
| Mutants | 26 of 30, and 14 of 20 in control | panel 28 of 30 and 16 of 20, frozen and ECO; top 29 of 30 and 19 of 20, frozen and ECO, with the survivors 23 and 104 of release 1.0 | 25, 26 | met |
| Gate-level runs | every run on both netlists | 24 of 24 at every level of both designs | 25, 26 | met |
| Equivalence | proved | both levels: final netlist to synthesized netlist and register check against the RTL; each ECO level to its frozen level | 25, 26 | met |
| Panel utilization | 54% routed, 53 to 55% | 54.4% routed, frozen and ECO | 25 | met |
| Die | 7:1 within 1%; at most 27,000 um2 (panel) and 280,000 um2 (top) | 7.000:1; 26,769 and 276,427 um2 | 25 | met |
| Top channels | 4 to 12 um | 5.136 to 5.208 um | 25 | met |
| SLVT share | at most 35% at each level | frozen panel 9.5%, top 6.1% of 165,218 cells; ECO panel 5.1%, top 6.5% of 170,836 cells, routed | 26 | met |
| Cells, panel | 45,000 planned, 90,000 allowed | 45,595 after synthesis, 54,593 routed | 25 | met |
| Cells, top logic | 121,500 planned, 243,000 allowed | 144,352 after synthesis, 165,218 routed (121,350 and 140,389 at release 1.0); the x̄ write queue and the LLR FIFO of release 1.0.1 add about 23,000 | 25 | met |
| Layers | panel M1 to M5, top M1 to M7, power M8 and M9 | as specified; checked on the routed DEFs of both designs | 25 | met |
| Static IR drop | 3% (0.5% panel, 2.5% top) | panel 0.24% (VDD) and 0.29% (VSS), frozen and ECO (run 25); top 1.63% (VDD) and 2.00% (VSS), ECO top 1.64% and 2.01%, with the panels' own power (run 26) | 25, 26 | met |
| Power, next release | 49.0 mW a panel, 430.0 mW the block, at TT | panel 52.55 mW, ECO panel 52.70 mW (run 25); block 491.5 mW, ECO block 493.7 mW (run 26; 479.1 and 481.5 mW at release 1.0) | 25, 26 | missed, listed |
| DRC and LVS | no class of error beyond a stock block's | both pass at every level of both designs, the deck on 560 windows at each top | 25, 26 | met |
| Scan | every chain shifts | 35 of 35 chains at the top and 4 of 4 in the panel, routed netlists of both designs | 26 | met |
| No unknown control output after reset | four-state simulation | RTL, and the ECO's routed netlists of both levels: 12 controls known in 3,297 samples | 26 | met |
| Kit update ECO | zero banned cells, pins kept | 0 banned at both levels (7,149 in the frozen ones); 270 panel pins as frozen; the ECO top meets timing at sign-off and in the flat timing | 26 | met |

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
| `eco/` | kit update: the platform copy and its check, the banned list and count, the ECO, the top's last fix stage, the ECO's timing report and change list |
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
its panel's run has ended with PASS or OPEN, since the top's run reads the
panel's power and its verdict on the same GDS, and the two top runs go one
after the other, since each holds 10 to 16 GB. On this machine the panels
take about 1.5 hours and each top 2.5 to 3 hours, most of it the exception
audit (runs 22 and 23).
`make handoff` writes GDS, LEF, Liberty at three corners,
netlist, SPEF per corner and SDC per mode of both levels of both designs,
and the ECO's change lists, to `build/handoff/`. `make rebuild-compare
OTHER_BUILD=folder` holds another build of the same commit to this one.

The kit update ECO has its own targets in `mk/eco.mk`: `make eco-kit
eco-kit-check` writes and checks the updated copy of the platform,
`make det_panel-eco-final maradi_det-eco-final` runs the ECO on the frozen
routed levels, the top's with its last fix stage (`eco/eco_fix.tcl`),
`make eco-checks` runs the project's checks on the ECO levels, and
`make eco-rc-cost` times the frozen levels with the raised capacitance
alone. The ECO levels are judged by `signoff/det_panel_eco.toml`
and `signoff/maradi_det_eco.toml`, which `make eco-configs` writes from the
frozen levels' configurations.

## Open items

`signoff/pending` lists every item that a sign-off check of release 1.0.3
fails, each with its figure and cause. What the project still misses or has
not settled, and what was not run, is listed here and in the closing
section of run 26:

- the next release's power goals, held in the pending list;
- the bench's run time, 46 s at the top and 45 s at the ECO top in run 26,
  and 45 s and 44 s in the panels' configurations in run 25, against the
  40 s aimed at, with other runs on the machine; the sign-off command
  notes it and fails no check on it;
- the survivors 23 and 104 of the top's mutant check at release 1.0, which
  no test catches and no proof settled (run 22, section 6; run 23,
  section 6); runs 25 and 26 leave the same two;
- the register-reset trials of `+test=rst_reg` reach their window through
  a table of the block's latencies, so a later RTL change can make them
  miss it and still pass (run 24, section 3); the bench's cycle counts did
  not change in runs 25 and 26;
- the ECO top's last fix stage holds its paths to budgets taken from run
  25's flat timing; the flat timing check judges each layout, and a later
  one can move the figures (run 26, section 6);
- the deadlock test covers 64-QAM only, and the 3-pass real-time figure
  was not measured again after release 1.0 (run 26, section 6);
- `make signoff` has not been run in one pass from a clean checkout: the
  clean checkout of 592b5ee rebuilt the layouts and was compared with the
  working build, whose sign-off runs are reported above.
