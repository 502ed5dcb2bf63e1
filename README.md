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

**Status: not signed off.** Two designs are built at both levels: the
frozen design, from the RTL frozen at 924f854, and the kit update ECO made
from it (specification, section 10). Their sign-off stands as follows:

| Configuration | Verdict | Run, commit |
|---|---|---|
| `det_panel` | `SIGNOFF PASS det_panel: 28 passed` | 20, 4d31fe1 |
| `det_panel_eco` | `SIGNOFF PASS det_panel_eco: 29 passed` | 21, fbe67aa (inputs equal at ea75cc2) |
| `maradi_det` | `SIGNOFF FAIL maradi_det: 28 passed; failed: slack` (setup -4.5 ps at SS on 4 decoder-input endpoints) | 21, ea75cc2 |
| `maradi_det_eco` | no whole run; a run of eleven checks (frozen, equiv, crossings, LVS, electrical, slack, routing and others) passed them all, setup +9.4 ps at SS, hold +3.0 ps at FF | 21, 312218a |

The top's whole run of run 20's layout failed its static drop check (3.28%
on VSS against 2.5%) once the panels counted with their own power, so the
top's M8 straps were rebuilt (run 21). The rebuilt top passes the drop check
(1.63% VDD, 2.00% VSS). Its whole run (commit ea75cc2) passed 28 checks, the deck on all 560
windows, LVS, the exception audit, power (479 mW) and the gate-level runs
among them, and failed only slack. The decoder inputs' hold buffers were
then given a cheaper cell where setup is short (commit 312218a): on that
layout the sign-off command's slack check passes (`42 of 42`, setup +0.5 ps
at SS, hold +4.5 ps at FF) and flat timing meets, but no whole run of it
has been made. The ECO top is built on that layout and passes the project's
checks and eleven checks of the sign-off command; its whole sign-off has not
run. The project's own checks pass on both designs.

## Targets and results

The table below sets the targets of the specification against the figures
measured so far. Run numbers refer to the records in `runs/`. Runs 18 to 21
use the RTL frozen at commit 924f854. Run 21's top figures come from the
layout of commit 312218a unless they name ea75cc2, whose layout differs
from it only in the decoder inputs' hold buffers. Figures on paths through
the SRAMs, and power and IR drop, rest on the SRAMs' typical-only views
with a 10% derate, and the top's figures on the panel's abstract and timing
views, so they are estimates in that sense.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, panel | 909 ps at SS, hold at FF, both modes, extracted | sign-off: setup +7.9 ps at SS, hold +7.1 ps at FF; ECO panel +11.5 ps and +9.1 ps | 20, 21 | met |
| Core clock, top | 909 ps at SS, hold at FF, both modes, extracted | sign-off slack check: setup +0.5 ps at SS, hold +4.5 ps at FF (42 of 42 items); the whole run of ea75cc2 missed setup by 4.5 ps on 4 decoder-input endpoints | 21 | met in the slack check, whole run open |
| Flat timing across the levels | no violation | setup +12.5 ps (func) and +48.1 ps (shift) at SS; hold +5.9 ps (SS), +0.5 ps (FF); ECO levels +4.7 ps setup, +8.9 ps (SS) and +8.7 ps (FF) hold | 21 | met |
| Core skew | 100 ps through the hierarchy | 66.8 ps at SS, 39.0 ps at FF over 131,851 register clock pins, flat | 21 | met |
| Throughput, `pass_cycles_per_rb` | at most 600 in every pass | 577 in the workload, 595 at 256-QAM | 18 | met |
| Real time, 3-pass batch | 39,285 cycles a symbol | 38,153 for the 3-pass batch of the workload on 7a8f4a3; not measured again on 924f854, whose workload figure moved from 81,468 to 81,466 cycles | 04, 18 | met |
| Testbench on RTL | every run passes | 12 of 12 runs in Verilator at each level; the new runs also in the four-state simulator | 18 | met |
| Bench time | all runs under 40 s | 62 s at the top, 43 s in the panel's configuration | 18 | missed, listed |
| Coverage | 90% of lines and branches | top 99.1% and 98.4%, panel 99.5% and 99.1% | 18 | met |
| Mutants | 26 of 30, and 14 of 20 in control | both bars met; survivors 23 and 104 listed in run 18 | 18 | met |
| Gate-level runs | every run on both netlists | panel 24 of 24 (20); top gatesim passed in the whole run of ea75cc2 | 20, 21 | met |
| Equivalence | proved | both levels: final netlist to synthesized netlist and register check against the RTL; ECO panel to the frozen panel | 20, 21 | met |
| Panel utilization | 54% routed, 53 to 55% | 54.4% routed, frozen and ECO | 20, 21 | met |
| Die | 7:1 within 1%; at most 27,000 um2 (panel) and 280,000 um2 (top) | 7.000:1; 26,769 and 276,427 um2 | 20, 21 | met |
| Top channels | 4 to 12 um | 5.136 to 5.208 um | 21 | met |
| SLVT share | at most 35% at each level | frozen panel 9.5%, top 7.7%; ECO panel 5.1%, top 8.4%, routed | 20, 21 | met |
| Cells, panel | 45,000 planned, 90,000 allowed | 45,595 after synthesis, 54,598 routed | 20 | met |
| Cells, top logic | 121,500 planned, 243,000 allowed | 121,350 after synthesis | 20 | met |
| Layers | panel M1 to M5, top M1 to M7, power M8 and M9 | as specified; checked on both routed DEFs of both designs | 21 | met |
| Static IR drop | 3% (0.5% panel, 2.5% top) | panel within its 0.5% (sign-off ir pass), ECO panel 0.29%; top 1.63% (VDD) and 2.00% (VSS) on the ea75cc2 layout | 20, 21 | met |
| DRC and LVS | no class of error beyond a stock block's | panel and ECO panel: both pass; top (ea75cc2): both pass, the deck on all 560 windows | 20, 21 | met |
| Scan | every chain shifts | 35 of 35 chains at the top and 4 of 4 in the panel, routed netlists of both designs | 21 | met |
| No unknown control output after reset | four-state simulation | RTL, and the ECO's routed netlists of both levels: 12 controls known in 3,297 samples | 21 | met |
| Kit update ECO | zero banned cells, pins kept | 0 banned at both levels (2,515 and 5,315 in the frozen ones); 270 panel pins as frozen; ECO panel signed off; ECO top: sign-off slack check +9.4 ps setup at SS, +3.0 ps hold at FF, not signed off whole | 21 | panel met, top open |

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
panel's pins). `make handoff` writes GDS, LEF, Liberty at three corners,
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

Every check of the sign-off command that a finished run failed is listed
in `signoff/pending` with its reason and figure: the top's slack row of the
ea75cc2 run. A configuration that has not run has no rows there. What
remains open is listed here and in the closing section of run 21:

- the top's whole sign-off of the layout of commit 312218a, whose slack
  check passes; the whole run of ea75cc2 failed slack by 4.5 ps, which `signoff/pending` lists;
- the ECO top's sign-off (`make signoff-top-eco`), and then release 1.0:
  a whole top run takes about three hours, most of it the exception audit,
  so the four configurations do not fit one session together;
- the bench's run time, 62 s against 40 s, from the batch-start reset sweep;
- the survivors 23 and 104 of the mutant check (run 18).

A clean checkout rebuilt the panel with files equal to the working build's
(run 21); the top was not rebuilt from a clean checkout after its grid
changed, and `make signoff` has not been run whole from one.
