# Ashburton-CRG

Ashburton-CRG is the chroma-registration corrector of a three-panel LCoS e-shift projector. One instance processes a 672-pixel stripe (640 columns plus 32 of overlap) of 1920 x 1080 panels at 120 subframes per second: it resamples each colour at an offset interpolated from a measured misconvergence grid plus the subframe's half-pixel shift, with separable 4-tap polyphase filters, and adds cored and limited luma detail to all three colours. It also carries the DDR write channel between the input processor and the memory controller through two register stages. The block is one flat level, top module `crg`, on IHP SG13G2 with ten SRAM macros, at 115 MHz.

![Routed layout](runs/layout.png)

The picture is the final layout of run 8, the frozen block rebuilt by `make signoff` from a clean checkout (RTL freeze `613a0d6`, frozen flow as of `5f5687f`): the red and green banks form the strip across the middle, the blue banks stand along the south edge and the grid memory at the top left; the rows are shown filled.

## Status

**Frozen block: SIGNOFF PASS.** Run 8 rebuilt the frozen block from a fresh clone with an empty build folder, and `signoff run signoff/crg.toml --record` inside that `make signoff` gave **SIGNOFF PASS crg** (29 checks passed, recorded in `runs/signoff.csv`; `runs/closure.rst`, Run 8). Setup, hold, slew, capacitance, fanout, port buffers, clock-pin slew at typical and port skew pass at every corner and in both modes, as do DRC, LVS, antenna, IR drop, equivalence, the RTL comparison, gate-level simulation, bench, coverage and mutants. Of the project's own checks, the hold-buffer share, TopMetal2, floorplan and pins, scan shift, four-state and latency pass; the clock-pin slew check over every tree pin at every corner fails (17 clk_pix pins over 150 ps at slow, worst 0.274 ns, on clock nets that cross the SRAM strip), after three attempts (`signoff/pending`, row `clock_pin_slew`).

ECO_STATUS_PARAGRAPH

**The design is not signed off as a whole, and release 1.0 has not been made**: the project's clock-pin slew check fails on the frozen block and on the ECO, and `signoff run --release` has not been run on either configuration. The outline is frozen at 2923.20 x 1837.08 um (`doc/plan.rst`, Floorplan).

ECO_TABLE

## Tools

The project needs the tools of the `chip` machine: Yosys (with `read_slang`), OpenROAD with the OpenROAD flow's IHP SG13G2 platform in `$FLOW_HOME` (its Liberty is the one that sign-off reads), OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, and the installed sign-off command `signoff`, which is the project's sign-off. Only `SIGNOFF PASS` from it counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the CI checks (what `.ci/run` calls): model tests, case regeneration, bench, coverage and mutants under `signoff`, the four-state reset simulation and its bad input, the flow through placement, the floorplan check and its bad input, `signoff --early` on the placed design, the scan shift simulation and its bad input |
| `make synth` | synthesis to `build/crg/synth.v` and its cell count |
| `make place` | floorplan with port buffers, power grid, scan replacement and stitching, placement |
| `make finish` | clock trees, global routing with setup repair, detailed routing, the routed repair (sizing, hold, clock fanout and slew) with a second full route, the closure rounds on the extraction (`make closure`), fill and the final database, netlist and GDS |
| `make bench` | `signoff run signoff/crg.toml --only lock,design,bench` |
| `make signoff` | rebuilds what changed, then signs off the frozen block and the kit-update ECO side by side: for each, the full `signoff run` (recorded in `runs/signoff.csv`), the clock report, the final-layout checks (hold-buffer share, TopMetal2), the floorplan check and the scan shift simulation on the final netlist; the ECO's own checks; the four-state simulation and the latency measurement on the RTL, which the ECO leaves as it is |
| `make handoff` | hand-off views of the final database in `build/handoff/crg` (`doc/integration.rst`) |
| `make eco` | the kit-update ECO on `build/crg/final.odb` into `build/crg_eco` (`eco/README.rst`), with the updated extraction rules generated into the build folder |
| `make eco-checks` | the kit-update ECO's own checks on `build/crg_eco` against the frozen database |
| `make handoff-eco`, `make eco-clock-report`, `make eco-final-checks` | the hand-off views, the clock report (updated rules) and the final-layout checks of the ECO's database |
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

* The project's clock-pin slew check (`make clock_report`), which takes every pin of the trees at every corner, fails on 17 clk_pix pins at slow (worst 0.274 ns), 13 at typical and 11 at fast. All are inputs of the routed repair's clock slew buffers, whose drivers are already `sg13g2_buf_16`, so the wire is what is slow. A fix needs the tree built to 150 ps on the routed wires in the clock stage; splitting those wires after routing moved the clock arrivals that hold repair had seen (`runs/closure.rst`).
* The last closure steps of run 7 were run by hand on the database of the step before; `make` from a clean build folder runs them in one stage with the final margins from the start, and that rebuild, like one `make signoff` from a clean checkout, has not run.
* The ECO's first sign-off gave the updated rules to every corner as one file, which sign-off takes as given, so it timed the slow and fast corners without their capacitance spread and passed `slack`. `signoff/crg_eco.toml` now names a spread copy for each (`eco/eco.mk`), and with it the ECO misses setup at slow by 0.158 ns.
* The kit-update ECO is not signed off. On run 7's database its sign-off fails `slack` (-0.158 ns at slow, in the routes of its changed nets) and `electrical` on repair buffers that the ECO placed on the global route's estimate (15 pins over the slew limit, 34 over 300 fF at slow). The ECO's pass that sizes such drivers on the extraction of its first route found none there; the misses appear after its second route, in which 22 cells were moved. The ECO's change list does not name those moved cells, which the project's change check reports (`tests/eco/change_check.tcl`). Its clock report fails as the frozen block's does, with 24 clk_pix pins over 150 ps at slow. `signoff run --release` has not run, and no release has been made; the hand-off views of the frozen block and the ECO were built from run 7 (`runs/handoff_crg.rst`).
* The cell count is about twice the estimate of 33,000 (`signoff/pending`, row `planned_cells`); the plan takes the measured count as its size.
* Mutants 7, 22 and 26 survive with their reasons in `runs/mutants.rst`, and mutant 13 is seen only in timing.
