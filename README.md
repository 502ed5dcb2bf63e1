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

The picture is the placed top level of run 07, drawn by `make maradi_det-place`.

**Status: not signed off.** Both levels are placed with the real clock and
stitched scan. Clock trees, routing, GDS and the whole sign-off run are not
done yet, and every open check stands in `signoff/pending` with its reason.

## Targets and results

The table below sets the targets of the specification against the figures
measured so far. Run numbers refer to the records in `runs/`, and commits to
the RTL that the run used.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, placed WNS at SS, panel | 909 ps, within 45 ps before routing | -16.9 ps (TNS -48 ps) | 07, e750c68 | met for placement |
| Core clock, placed WNS at SS, top | 909 ps, within 45 ps before routing | -325 ps register to register (`u_recip`), -956 ps on the raw reset to the far panels | 07, e750c68 | open |
| Throughput, `pass_cycles_per_rb` | at most 600 in every pass | 566 in the first pass, 716 in later passes (figure 716) | sign-off bench, e750c68 | open |
| Real time, 3-pass batch | 39,285 cycles a symbol | 42,417 for the 3-pass batch of the workload, with two 4,000-cycle decoder turnarounds | 06, e750c68 | open (follows the later-pass throughput) |
| Testbench on RTL | every run passes | 12 of 12 runs, Verilator and the four-state simulator | 06, e750c68 | met |
| Mutants | 26 of 30, and 14 of 20 in control | see `runs/runs.rst` | sign-off, e750c68 | see pending |
| Equivalence, placed panel to RTL | proved | proved (scan_en at 0) | `make det_panel-eqcheck`, dd9f2d1 | met |
| Panel utilization | at most 54% | 45.8% | 07 | met |
| Top channels | at most 12 um | 5.208 um widest | 07 | met |
| SLVT share | at most 35% at each level | panel 5.5%, top 7.2% | 07 | met |
| Cells, panel | 48,000 planned, 72,000 allowed | 44,388 after synthesis | 07 | met |
| Cells, top logic | 34,000 planned, 51,000 allowed | 116,943 after synthesis | 07 | open |
| Layers | panel M1 to M5, top M1 to M7, power M8 and M9 | as set in the flow, held by the floorplan check | 07 | set, not routed |
| Core skew | 100 ps through the hierarchy | no clock tree yet | none | not run |
| Static IR drop | 3% (0.5% panel, 2.5% top) | not run | none | not run |
| Setup and hold at SS and FF, both modes, extracted | no violation | not run | none | not run |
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
