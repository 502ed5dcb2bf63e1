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

![Placed top level: panels 0 to 3 mirrored, the top logic, panels 4 to 7](doc/images/maradi_det_place.png)

The picture is the placed top level of run 09, drawn by `make maradi_det-place`.

**Status: not signed off.** Both levels are placed with the real clock and
stitched scan, and the panel is routed to GDS. The routed panel passed
sign-off's layout, decks, equivalence and clock checks in a partial run
(run 10) and misses one shift-mode hold path on scan_en. The top's clock
trees and routing and a whole sign-off run of either level are not done yet,
and every open check stands in `signoff/pending` with its reason.

## Targets and results

The table below sets the targets of the specification against the figures
measured so far. Run numbers refer to the records in `runs/`, and commits to
the RTL that the run used.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, panel at SS | 909 ps; within 45 ps after placement | +6.9 ps after placement (run 09); routed +15.9 ps setup at SS, +9.1 ps hold at FF, no router violation (run 08) | 09, 08 | met in the flow |
| Core clock, top at SS after placement | 909 ps; within 45 ps after placement | -716 ps on the raw reset nets, -367 ps register to register in the factorization accumulator | 09, 6f57604 | open |
| Throughput, `pass_cycles_per_rb` | at most 600 in every pass | 566 in the first pass, 577 in later passes, 595 at 256-QAM (figure 577) | workload and allmod runs, af9d860 | met |
| Real time, 3-pass batch | 39,285 cycles a symbol | 38,153 for the 3-pass batch of the workload, with two 4,000-cycle decoder turnarounds | workload run, af9d860 | met |
| Testbench on RTL | every run passes | 12 of 12 runs in Verilator and in the four-state simulator | 06, 42ef691 | met |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, and 19 of 20 in control | sign-off, 1ca0388 | met |
| Equivalence, placed panel to RTL | proved | proved (scan_en at 0) | `make det_panel-equiv`, dd9f2d1 | met |
| Panel utilization | at most 54% | 46.5% placed, 48% routed | 09, 08 | met |
| Top channels | at most 12 um | 5.208 um widest | 09 | met |
| SLVT share | at most 35% at each level | panel 5.1%, top 6.9% | 09 | met |
| Cells, panel | 48,000 planned, 72,000 allowed | 45,240 after synthesis, 54,041 routed | 09, 08 | met |
| Cells, top logic | 34,000 planned, 51,000 allowed | 121,136 after synthesis | 09 | open |
| Layers | panel M1 to M5, top M1 to M7, power M8 and M9 | panel routed on M1 to M5; top set in the flow and held by the floorplan check | 08, 09 | panel met, top not routed |
| Core skew | 100 ps through the hierarchy | panel alone 68.6 ps spread at its registers after routing; no top tree yet | 08 | open |
| Static IR drop | 3% (0.5% panel, 2.5% top) | panel 0.28% at 52.2 mW; top not run | 10 | panel met, top not run |
| Setup and hold at SS and FF, both modes, extracted | no violation | panel: functional mode met (setup +21.2 ps at SS, hold +8.9 ps at FF); shift-mode hold -48 ps on scan_en; top not run | 10, 19bc837 | open |
| Kit update ECO | zero banned cells, pins kept | not started | none | not run |

The die is 1,529.328 x 196.56 um (7.8:1) and the panel 158.976 x 187.92 um,
sized from the first synthesis (run 01), against the plan's estimate of
about 1,085 x 155 um.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and `rtl/models/` with the project's own models of the two memories and the clock gate |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-accurate reference model, its float check and the case generator |
| `tests/cases/` | generated test cases and the bad inputs of the project's checks |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, scan and abstract scripts, ORFS settings per level |
| `scripts/` | floorplan check, threshold-mix check, placement pictures, bump sources |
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

It runs the model's tests, the testbench and mutants under the sign-off
command, the panel through global placement with its floorplan and
equivalence checks, the rejection of the checks' bad inputs, and the early
constraint check of both levels. Stages of the flow are separate targets
(`make det_panel-place`, `make maradi_det-place` and others, listed in the
layout flow document in `flow/`). Results go to `build/`, which may be a
link to a cache folder.

## Open items

Every failing or unrun check of the sign-off command is listed in
`signoff/pending` with its reason. The main open items are the top logic's
size and placed timing, the later-pass throughput, and everything from the
clock tree onwards.
