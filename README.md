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

**Status: release 1.0.2 is commit 96e4356 (tag `release-1.0.2`); it is not signed off.**
Release 1.0.2 repairs two functional defects of release 1.0 (commit
90e751b, tag `release-1.0`): a deadlock of the decoder links when the
decoder reads no LLR while it sends an RB-symbol of priors, and a register
reset just before a batch start that let the batch run with the register
reset values (run 24; design review, DR-37 and DR-38). Release 1.0.1
(commit 7705da2, tag `release-1.0.1`) carried the same repairs, but its kit
update ECO of the top missed setup by 8.2 ps; release 1.0.2 takes
`det_prior`'s tag compare off its byte buffer's enables and gives the
top's ECO a hold margin of 10 ps (run 25; DR-45). Both earlier releases
keep their commits and tags.

The sign-off command judged all four configurations in the working build
of commit c517d30, whose code equals the release's; the commits after it
change documents, records and the pending list only. A clean checkout of
c517d30 rebuilt every level of both designs to the same files (run 25,
section 6):

| Configuration | Verdict | Run, commit |
|---|---|---|
| `det_panel` | `SIGNOFF OPEN det_panel: 27 passed; open: goals` | 25, c517d30 |
| `det_panel_eco` | `SIGNOFF OPEN det_panel_eco: 28 passed; open: goals` | 25, c517d30 |
| `maradi_det` | `SIGNOFF FAIL maradi_det: 27 passed; failed: levels; open: goals`; `levels` run alone after the panel's run: `OPEN` | 25, c517d30 |
| `maradi_det_eco` | `SIGNOFF FAIL maradi_det_eco: 28 passed; failed: levels; open: goals`; `levels` run alone after the panel's run: `OPEN` | 25, c517d30 |

Each top's whole run passed every other check, slack among them (setup
+12.1 ps and +14.6 ps at SS, hold +10.1 ps and +7.7 ps at FF). Its
`levels` check failed because the top's run reads its panel's report when
it starts, and the panel's report then on hand was run 24's, made before
the RTL change of this release. Once the panels had been judged again,
`levels` run alone read open at both tops, on the panels' pending power
goal (run 25, section 4).

No level can pass while the locked limits carry the next release's power
goals (49.0 mW a panel, 430.0 mW the block), which the power work of that
release is to meet; each stands in `signoff/pending` with its present
figure. What else is missed or was not run is listed under open items
below.

## Targets and results

The table below sets the targets of the specification against the figures
measured for release 1.0.2, each with the run that measured it. The
figures of run 25 come from the working build of commit c517d30, whose
files a clean checkout rebuilt to the same sums. Figures on paths through
the SRAMs, and power and IR drop, rest on the SRAMs' typical-only views
with a 10% derate, and the top's figures on the panel's abstract and
timing views, so they are estimates in that sense.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, panel | 909 ps at SS, hold at FF, both modes, extracted | setup +7.9 ps at SS, hold +7.1 ps at FF; ECO panel +11.5 ps and +9.1 ps (the layouts of release 1.0) | 25 | met |
| Core clock, top | 909 ps at SS, hold at FF, both modes, extracted | setup +12.1 ps at SS, hold +10.1 ps at FF; ECO top setup +14.6 ps, hold +7.7 ps | 25 | met |
| Flat timing across the levels | no violation | setup +19.5 ps (func) and +34.8 ps (shift) at SS; hold +0.5 ps (SS), +6.6 ps (FF); ECO levels setup -10.4 ps and hold -6.0 ps at SS, 3 endpoints | 25 | met; ECO missed, listed |
| Core skew | 100 ps through the hierarchy | 70.5 ps at SS, 39.0 ps at FF over 137,821 register clock pins, flat; ECO 63.8 ps and 46.7 ps | 25 | met |
| Throughput, `pass_cycles_per_rb` | at most 600 in every pass | 577 in every bench run at every modulation, and 577 in both passes with a decoder that reads no LLR while it sends priors | 25 | met |
| Real time, 3-pass batch | 39,285 cycles a symbol | 81,466 cycles for the workload's batches, as at release 1.0; the 3-pass figure of 38,153 (run 04) was not measured again | 25 | met at release 1.0, not measured again |
| Testbench on RTL | every run passes | 12 of 12 runs in Verilator at each level, with the tests `llr_hold` and `rst_reg` of release 1.0.1 | 25 | met |
| Bench time | all runs under 40 s | by the sign-off command's own count, 39.8 s at the top and 47 s at the ECO top, 45 s and 44 s in the panels' configurations, with other runs on the machine | 25 | missed, listed |
| Coverage | 90% of lines and branches | panel 99.5% of lines and 99.1% of branches, frozen and ECO; top 99.1% of lines and 98.5% of branches, frozen and ECO | 25 | met |
| Mutants | 26 of 30, and 14 of 20 in control | panel 28 of 30 and 16 of 20, frozen and ECO; top 29 of 30 and 19 of 20, frozen and ECO, with the survivors 23 and 104 of release 1.0 | 25 | met |
| Gate-level runs | every run on both netlists | 24 of 24 at every level of both designs | 25 | met |
| Equivalence | proved | both levels: final netlist to synthesized netlist and register check against the RTL; each ECO level to its frozen level | 25 | met |
| Panel utilization | 54% routed, 53 to 55% | 54.4% routed, frozen and ECO | 25 | met |
| Die | 7:1 within 1%; at most 27,000 um2 (panel) and 280,000 um2 (top) | 7.000:1; 26,769 and 276,427 um2 | 25 | met |
| Top channels | 4 to 12 um | 5.136 to 5.208 um | 25 | met |
| SLVT share | at most 35% at each level | frozen panel 9.5%, top 6.1% of 165,218 cells; ECO panel 5.1%, top 6.5% of 170,826 cells, routed | 25 | met |
| Cells, panel | 45,000 planned, 90,000 allowed | 45,595 after synthesis, 54,593 routed | 25 | met |
| Cells, top logic | 121,500 planned, 243,000 allowed | 144,352 after synthesis, 165,218 routed (121,350 and 140,389 at release 1.0); the x̄ write queue and the LLR FIFO of release 1.0.1 add about 23,000 | 25 | met |
| Layers | panel M1 to M5, top M1 to M7, power M8 and M9 | as specified; checked on the routed DEFs of both designs | 25 | met |
| Static IR drop | 3% (0.5% panel, 2.5% top) | panel 0.24% (VDD) and 0.29% (VSS), frozen and ECO; top 1.63% (VDD) and 2.00% (VSS), ECO top 1.64% and 2.01%, with the panels' own power | 25 | met |
| Power, next release | 49.0 mW a panel, 430.0 mW the block, at TT | panel 52.55 mW, ECO panel 52.70 mW; block 491.5 mW, ECO block 493.7 mW (479.1 and 481.5 mW at release 1.0) | 25 | missed, listed |
| DRC and LVS | no class of error beyond a stock block's | both pass at every level of both designs, the deck on 560 windows at each top | 25 | met |
| Scan | every chain shifts | 35 of 35 chains at the top and 4 of 4 in the panel, routed netlists of both designs | 25 | met |
| No unknown control output after reset | four-state simulation | RTL, and the ECO's routed netlists of both levels: 12 controls known in 3,297 samples | 25 | met |
| Kit update ECO | zero banned cells, pins kept | 0 banned at both levels (7,149 in the frozen ones); 270 panel pins as frozen; the ECO top meets timing at sign-off | 25 | met |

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
routed levels, `make eco-checks` runs the project's checks on the ECO
levels, and `make eco-rc-cost` times the frozen levels with the raised
capacitance alone. The ECO levels are judged by `signoff/det_panel_eco.toml`
and `signoff/maradi_det_eco.toml`, which `make eco-configs` writes from the
frozen levels' configurations.

## Open items

`signoff/pending` lists every item that a sign-off check of release 1.0.2
fails, each with its figure and cause. What the project still misses or has
not settled, and what was not run, is listed here and in the closing
section of run 25:

- each top's whole run fails `levels`, which read its panel's report of
  run 24, made before this release's RTL change; run alone after the
  panels' runs of run 25, `levels` reads open at both tops, and no whole
  top run was made after them (about 2.2 hours a top);
- the next release's power goals, held in the pending list;
- the kit update ECO's flat timing across both levels misses by 10.4 ps of
  setup on `rst_core_n` into `u_panel_0`'s reset synchronizer and by
  6.0 ps of hold at SS on `dec_prior_valid` into `det_prior`'s byte buffer
  (`eco-flat-timing`), where the ECO top's own sign-off passes both; a
  repair needs another ECO of the top and its whole sign-off run;
- the bench's run time, 47 s at the ECO top and 45 s and 44 s in the
  panels' configurations in run 25, against the 40 s aimed at; the
  sign-off command notes it and fails no check on it;
- the survivors 23 and 104 of the top's mutant check at release 1.0, which
  no test catches and no proof settled (run 22, section 6; run 23,
  section 6); run 25 leaves the same two;
- the register-reset trials of `+test=rst_reg` reach their window through
  a table of the block's latencies, so a later RTL change can make them
  miss it and still pass (run 24, section 3); the bench's cycle counts did
  not change in run 25;
- `make signoff` has not been run in one pass from a clean checkout: the
  clean checkout of c517d30 rebuilt the layouts and was compared with the
  working build, whose sign-off runs are reported above.
