# Ashburton-CRG

Ashburton-CRG is the chroma-registration corrector of a three-panel LCoS e-shift projector. One instance processes a 672-pixel stripe (640 columns plus 32 of overlap) of 1920 x 1080 panels at 120 subframes per second: it resamples each colour at an offset interpolated from a measured misconvergence grid plus the subframe's half-pixel shift, with separable 4-tap polyphase filters, and adds cored and limited luma detail to all three colours. It also carries the DDR write channel between the input processor and the memory controller through two register stages. The block is one flat level, top module `crg`, on IHP SG13G2 with ten SRAM macros, at 115 MHz.

![Routed layout](runs/layout.png)

The picture is the final layout of run 6 (RTL freeze `4d51fef`, flow `465d17f`): the red and green banks form the strip across the middle, the blue banks stand along the south edge and the grid memory at the top left; the rows are shown filled.

## Status

The design is **not signed off**, and release 1.0 has not been made. RTL freeze is declared at commit `4d51fef`; later RTL changes need a reason from a report, a review or a failing test. The outline is frozen at 2923.20 x 1837.08 um (`doc/plan.rst`, Floorplan).

The block has been taken to a routed, filled GDS in runs 5 and 6 on the frozen RTL, and `signoff run signoff/crg.toml` has run in full on both. Run 6 (flow `465d17f`) is the best layout so far: sign-off found it **OPEN** on `slack`, `electrical` and `clocks`, every miss listed in `signoff/pending`, and the other 26 checks passed, DRC, LVS, antenna, IR drop and the netlist-to-RTL comparison among them. Run 5 (flow `6de433e`) was signed through `make signoff`; `runs/signoff.csv` now holds run 6's figures, recorded by `signoff run --record` outside `make`. The project's own checks ran on run 6's final layout through their make targets, not as one `make signoff`, because the flow had changed after run 5 and `make` would have rebuilt the layout. The kit-update ECO has not been run on either database.

| Target | Limit | Measured, run 6 (flow `465d17f`) | Source |
|---|---|---|---|
| Pixel clock, setup, slow corner | 8.695 ns | WNS -1.505 ns, 14 endpoints (fetch tap selects into `tap_pix`, and `out_done` into `u_front.mode`); run 5 -3.306 ns | sign-off `slack`, `runs/closure.rst` |
| Fabric and control clocks, setup | 7.518 ns, 40 ns | clk_fab -0.068 ns (1 endpoint), clk_ctl +0.143 ns | `make handoff` timing, `runs/closure.rst` |
| Hold, every corner and mode | >= 0 | -0.114 ns at fast (186 endpoints, fabric stages), -0.153 ns on `scan_out[9]`, -0.021 ns at typical | sign-off `slack` |
| Slew, fanout, port buffers | kit limits | pass | sign-off `electrical` |
| Capacitance | 300 fF | 56 pins over at slow, worst 387.7 fF | sign-off `electrical` |
| Clock slew, sign-off (typical) | 150 ps | 1 pin at 198.5 ps (`sharp_coring[3]`) | sign-off `clocks` |
| Clock slew, project (every corner) | 150 ps | 50 clk_pix pins over at slow (worst 0.402 ns), 2 clk_fab | `make clock_report` |
| Port register skew | 0.5 ns | 0.551 ns on clk_fab (`fab_credit_out[1]`, 5 of 328 registers) | sign-off `clocks` |
| SRAM clock lead, slow corner | 1.0 to 1.4 ns | 1.271 to 1.393 ns | `make clock_report` |
| DRC, LVS, antenna | clean | DRC, LVS and antenna pass | sign-off `drc`, `lvs`, `antenna` |
| Static IR drop | 3% per rail | 0.27% on VDD, 0.34% on VSS (static, supplies ideal at the TopMetal1 pins) | sign-off `ir` |
| Throughput, cycles per output line | <= 672 | 672 on the bench's cases; 674 on `tests/cases/crossing`, replayed by hand | sign-off `bench`, `runs/mutants.rst` |
| Latency, line-buffer read to output | <= 12 cycles | 12 | `make latency` |
| Mutants caught, coverage | 85%, 90% | 27 of 30 (90%); coverage passes | sign-off `mutants`, `coverage` |
| Outline and utilization | 1.6:1, 52%, die at most 5,370,200 um2 | 2923.20 x 1837.08 um (5,370,150 um2), 52.0% at the floorplan, 58.1% final | `make floorplan_check`, sign-off `goals` |
| Pin sides, fabric pin order, fabric stages | as planned | all pins on their edges, 164 of 164 fabric pairs level; `u_fab.east_valid` stands outside gap E | `make floorplan_check` |
| Cells | about 33,000 (estimate) | 65,998 logic cells at PHASES = 8, the planned size since the first synthesis | `runs/synthesis.rst`, `doc/plan.rst` |
| Hold buffers | under 8% of cell area | 2.31% | `make final-checks` |
| TopMetal2 | no shape | none | `make final-checks` |
| Scan shift and four-state reset | pass | both pass on run 6 | `make scan-sim`, `make four-state` |
| Kit update: banned cells in the frozen layout | - | none: hold is repaired with buffers only, so the update's ECO has no delay cell to replace (run 3 had 2,232) | `runs/hold_demand.rst` |
| Power, workload | - | 86.1 mW | sign-off `power` |

Figures come from run 6 (commit `465d17f`, RTL `4d51fef`) unless the table names another run; `runs/runs.rst` lists every run, and `runs/closure.rst` records runs 4 to 6.

## Tools

The project needs the tools of the `chip` machine: Yosys (with `read_slang`), OpenROAD with the OpenROAD flow's IHP SG13G2 platform in `$FLOW_HOME` (its Liberty is the one that sign-off reads), OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, and the installed sign-off command `signoff`, which is the project's sign-off. Only `SIGNOFF PASS` from it counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the CI checks (what `.ci/run` calls): model tests, case regeneration, bench, coverage and mutants under `signoff`, the four-state reset simulation and its bad input, the flow through placement, the floorplan check and its bad input, `signoff --early` on the placed design, the scan shift simulation and its bad input |
| `make synth` | synthesis to `build/crg/synth.v` and its cell count |
| `make place` | floorplan with port buffers, power grid, scan replacement and stitching, placement |
| `make finish` | clock trees, global routing with setup repair, detailed routing, the routed repair (sizing, hold, clock fanout and slew) with a second full route, fill and the final database, netlist and GDS |
| `make bench` | `signoff run signoff/crg.toml --only lock,design,bench` |
| `make signoff` | rebuilds what changed, then the full sign-off run on the final database and GDS (recorded in `runs/signoff.csv`), the clock report, the final-layout checks (hold-buffer share, TopMetal2), the floorplan check, the scan shift simulation on the final netlist, the four-state simulation and the latency measurement |
| `make handoff` | hand-off views of the final database in `build/handoff/crg` (`doc/integration.rst`) |
| `make eco` | the kit-update ECO on `build/crg/final.odb` into `build/crg_eco` (`eco/README.rst`), with the updated extraction rules generated into the build folder |
| `make eco-checks` | the kit-update ECO's own checks on `build/crg_eco` against the frozen database |
| `make -f Makefile.cases cases` | regenerate the test cases and their expected output from the model |

Every stage from synthesis to finish depends on a content stamp of its inputs, so a fresh checkout redoes only the stages whose inputs changed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench (`tb/README.rst`) |
| `model/` | the bit-exact reference model and its tests |
| `tests/cases/` | test cases written by `tests/cases/make_cases.py`, and bad inputs of the project's checks |
| `tests/` | the project's own checks |
| `constraints/` | SDC for the func and shift modes, and the flow's SDC |
| `flow/` | the Tcl flow, stage by stage, and the hand-off views |
| `eco/` | the kit-update ECO on the frozen database, its rule scaling and its checks |
| `signoff/` | sign-off configurations of the frozen block and of the kit-update ECO, locked limits and the pending list |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review (`design_review.rst`), integration notes (`integration.rst`, `pins.rst`) |
| `runs/` | run table and records, the sign-off record `signoff.csv` and the layout picture |

## Open items

* Setup misses by 1.50 ns on 14 clk_pix endpoints (run 6). The routed repair can only size cells on the extraction; the buffers that it adds are judged on placement estimates, and the global route's estimate was 0.56 ns more optimistic than the extraction on the fetch tap-select paths.
* Hold misses at fast on 186 endpoints, most on the fabric stages, by up to 0.114 ns. The routed repair judges hold on placement estimates at nominal capacitance, where sign-off reads 0.88 times the extraction.
* 56 nets exceed 300 fF at slow; the clock tree leaves 50 clk_pix pins over 150 ps at slow after routing, and `sharp_coring[3]` at 198 ps at typical; the late fabric registers reach 0.551 ns from the mean.
* `u_fab.east_valid` reaches its pin through a buffer from synthesis, so the floorplan did not place it in gap E with the rest of the east stage.
* The frozen RTL takes 674 cycles for line 0 of `tests/cases/crossing`, a field inside the throughput bounds (`signoff/pending`, row `throughput_crossing`). An RTL change that waits at a line head for the window of every active line, not only the tap lines, brings it to 672 in a trial outside the main line, and lets mutant 22 survive; it is not in the frozen RTL.
* The kit-update ECO (`eco/`, `signoff/crg_eco.toml`, `make eco`, `make eco-checks`) has not been run on run 5 or run 6. Its trial on run 3's database (`runs/kit_update_eco.rst`) replaced all 2,232 delay cells within the limit (6,822 changed instances, 7.52% against 10%) and met hold at every corner, but missed setup at slow by 1.452 ns on 35 endpoints in its own timing, where rerouted nets came back with detours; `signoff run` was not run on it. No hand-off views or release have been made from a signed-off database.
* `make signoff` has not run end to end from a clean checkout.
* The cell count is about twice the estimate of 33,000 (`signoff/pending`, row `planned_cells`); the plan takes the measured count as its size.
