# Ashburton-CRG

Ashburton-CRG is the chroma-registration corrector of a three-panel LCoS e-shift projector. One instance processes a 672-pixel stripe (640 columns plus 32 of overlap) of 1920 x 1080 panels at 120 subframes per second: it resamples each colour at an offset interpolated from a measured misconvergence grid plus the subframe's half-pixel shift, with separable 4-tap polyphase filters, and adds cored and limited luma detail to all three colours. It also carries the DDR write channel between the input processor and the memory controller through two register stages. The block is one flat level, top module `crg`, on IHP SG13G2 with ten SRAM macros, at 115 MHz.

![Routed layout](runs/layout.png)

The picture is the frozen layout of run 21, the candidate of release 1.2 (`38076dc`), drawn with the recipe of `make final_image`. The red and green banks form the strip across the middle, the blue banks stand along the south edge and the grid memory at the top left; the rows are shown filled. Release 1.1's picture is `runs/layout.png` at `24b2cd8`.

## Status

**Release 1.2 is in progress.** It repairs three faults of release 1.1's RTL and carries the clock gates and clock-tree sizing of a power recovery whose target was set aside until the repairs were signed off (see Open items). Its candidate is run 21 (`38076dc`; the figures below come from commit `3210b6b`, whose flow files equal `38076dc`'s). Its frozen block gives **SIGNOFF OPEN crg**: 28 checks pass, and the only open row is the mutant draw, a `tool:` row in `signoff/pending` (below), so this is the best verdict that any layout of release 1.2 can have while that row stands. Its kit-update ECO level, the ECO on run 21 followed by the ECO's new hold stage (`c2204b0`, `eco/hold.tcl`), gives **SIGNOFF OPEN crg_eco** with the same single open row (29 checks pass): setup +0.050 ns at slow, hold +0.051 ns at fast. The ECO alone had missed hold by 0.103 ns at fast on two fabric input paths, which the hold stage repaired with the fast corner loaded alone, as sign-off times it (`runs/kit_update_eco.rst`, ECO on run 21). Both levels of release 1.2 therefore stand at the best verdict that the open `tool:` row allows, with every project check passing. Run 22 built run 21 again from an empty build folder on a replaced machine (`d399f2d`, `make` then `make signoff`) and gave the same figures at every stage, the same verdicts on both levels and an unchanged `runs/signoff.csv` (`runs/closure.rst`, Run 22).

The repairs (`84e78b5`, `doc/plan.rst`, Changes after freeze) are these. A pixel reset no longer clears the GRID_LO staging register, so a grid point is always stored whole. SHARPEN's GAIN and LIMIT travel with the pixel from the stage that takes T, so every pixel is computed with one SHARPEN value. FRAME_LINES and PARITY are taken where the frame start is transferred at the port and travel with it in the input buffer, and STATUS[8] changes there. Each repair has a bench test that fails on release 1.1's RTL and passes now (`grid_reset`, `sharpen_write`, `frame_settings`, run inside the `reset_pix`, `regs` and `parity` entries, `tb/README.rst`). `doc/interface.rst` gives the bounds that it left open (transfer time, the pixels that still use an old setting, the gap between lines, the pixel reset's need for a running `clk_pix`). Sign-off's bench, coverage and mutant checks on the repaired RTL give the same results as before the repairs (`runs/mutants.rst`, Release 1.2). The repairs went into a new layout, not into an ECO of release 1.1's, so no functional ECO script or metal patch exists for them; the kit-update ECO (`eco/`) runs on the new frozen block as on the old.

Run 17, the first layout of the repaired RTL, missed setup by 0.908 ns in the red filter's vertical sum: the global placer had put the last levels of the red vertical dot product and its vsum and vcarry registers south of the memory strip, so the dot product crossed the strip inside its cycle. The flow now gives the filter pipeline and tap gates compact copies (`f31027e`), pulls a register across the strip only when its input has 3 ns of slack (`158ec61`), and holds the 40 vsum and vcarry registers north of the strip during global placement (`38076dc`, `flow/place.tcl`). On run 21 the placement then had clk_pix at +0.068 ns at slow (run 17: -1.519 ns). Its closure rounds left one driver, an `sg13g2_o21ai_1` with no stronger size, on a 457 um wire across the strip (-0.698 ns on 74 endpoints); the electrical stage buffered it as designed, and the frozen layout signs off at +0.052 ns (`runs/closure.rst`, Run 21).

| Run 21, frozen block (`38076dc`) | Result | Source |
|---|---|---|
| Sign-off | **SIGNOFF OPEN crg** (28 passed; open: mutants, `tool:`): setup +0.052 ns at slow, hold +0.052 ns at fast, DRC (with the kit's extra rule sets; density not checked), LVS, antenna, IR, electrical, clocks and every other check pass; workload power 68.70 mW (release 1.1: 82.62 mW) | `signoff run signoff/crg.toml -j 7 --record` inside `make signoff`, figures in `runs/signoff.csv` |
| Project checks | pass: clock report (0 of 17,626 clk_pix tree pins over 150 ps, worst 0.132 ns at slow; SRAM lead 1.134 to 1.256 ns at slow), hold buffers 2.68% of cell area, no TopMetal2, floorplan and pins (57.7% utilization, 502 of 502 pins on their edges, 164 of 164 fabric pairs level), scan shift through all 10 chains, four-state reset, latency 12 cycles | `flow/signoff_level.sh frozen` inside `make signoff` |
| Mutants | 25 of 30 caught (83.3%, at least 85%), every control mutant caught; mutant 20 is equivalent, which sign-off's proof does not decide in its 20 s limit and `tests/mutant_proof` proves | sign-off `mutants`, `runs/mutants.rst` |
| Kit-update ECO on run 21 | the ECO alone **failed sign-off `slack`** (hold -0.103 ns at fast, -0.032 ns at typical, `fab_in_ctl[0]` into the first fabric stage; 2 endpoints): a capacitance buffer of the ECO's first electrical step sped the path up, and the ECO repairs hold only in its rounds, with all three corners loaded. The hold stage added 14 buffers (603 changes in all, 0.64%, at most 10%): hold +0.051 ns at fast, +0.126 ns at typical, setup +0.050 ns at slow by its own timing, one corner a session. Sign-off of the result: **SIGNOFF OPEN crg_eco** (29 passed; open: mutants, `tool:`), setup +0.050 ns at slow, hold +0.051 ns at fast, DRC with the kit's extra rule sets passes; the level's project checks pass (ECO checks with 766 listed changes agreeing with both databases, clock report with 0 pins over 150 ps and the worst at 0.143 ns at slow, SRAM lead 1.167 to 1.288 ns, hold buffers 2.69%, TopMetal2, floorplan and pins, scan shift through 10 chains) | `runs/kit_update_eco.rst`, ECO on run 21 and The hold stage of the ECO |
| Release run | not made: release 1.2 has no release run from a clean checkout yet | - |

Until release 1.2 has its release run, release 1.1 is the release, and you build it from a checkout of `24b2cd8`. `doc/integration.rst` describes release 1.1's layout.

**Release 1.1 is commit `24b2cd8`, signed off on both levels by run 13, the release run.** Run 13 is `make release-run` in a fresh clone of `24b2cd8` with an empty build folder, on the 15-core, 47 GB machine with nothing else running. It ran from 11:42:43 to 16:27:25 (4 h 45 min) and gave every verdict itself: sign-off of both levels with `--release` (each compared with the candidate's record in `runs/signoff.csv`), every project check on both levels and the ECO's own checks. Release 1.1 rebuilds the clock trees so that no tree net crosses the SRAM strip over a bank (`runs/clock_tree.rst`), repairs hold once more at the fast corner alone as sign-off times it, and makes the release run one command of its own. Commits from `24b2cd8` to `f7dfeb0` change records and documents only; later commits are the work on release 1.2.

| Item | Result | Source |
|---|---|---|
| Frozen block, sign-off | **SIGNOFF PASS crg** with `--release` (30 checks; the record check finds every figure equal to the candidate's): setup +0.057 ns at slow, hold +0.040 ns at fast, 0 DRC violations, IR drop 0.17% / 0.165%, 82.62 mW | `signoff run signoff/crg.toml --release` in run 13 |
| Clock-pin slew, every tree pin, every corner and mode, frozen block | **closed**: 0 pins over 150 ps; worst 0.134 ns at slow, 0.097 ns at typical, 0.077 ns at fast (release 1.0: 17, 13 and 11 pins over, worst 0.273 ns) | `make clock_report` in run 13 |
| Project checks, frozen block | pass: clock report, hold-buffer share 2.53%, TopMetal2, floorplan and pins, scan shift through all 10 chains, four-state reset, latency 12 cycles | run 13 (`flow/signoff_level.sh frozen`) |
| Kit-update ECO | **SIGNOFF PASS crg_eco** with `--release` (31 checks, record compared): setup +0.045 ns at slow, hold +0.036 ns at fast, 0 DRC violations, IR drop 0.171% / 0.174%, 84.37 mW. The ECO changed 290 instances (0.31%, 92 moved cells listed), the same change list as the candidate's ECO; its checks (no banned cell, SRAMs, fabric stages and pins unmoved), the clock report with the updated rules (0 pins over, worst 0.140 ns at slow), hold-buffer share 2.53%, TopMetal2, the floorplan check and scan shift pass | run 13 (`flow/signoff_level.sh eco`), `runs/kit_update_eco.rst`, ECO on run 13 |
| Release run, inside six hours | **closed**: 4 h 45 min. Frozen layout at 2 h 49 min; the frozen sign-off (21 min) and project checks ran beside the ECO (5,831 s, 14.6 GB peak), whose sign-off (18 min) and project checks ended the run. Every step's start, minutes, peak memory and exit status, and both verdict lines, are in `runs/run_record.rst` | `runs/closure.rst`, Run 13 |

**Release 1.0 is commit `fc4e3a0`** (run 9): both levels gave SIGNOFF PASS, but the project's clock-pin slew check failed on both, so it was not signed off as a whole. Release 1.1 replaces it.

| Target | Limit | Frozen block, run 13 (release run, `24b2cd8`) | Kit-update ECO, run 13 | Source |
|---|---|---|---|---|
| Pixel clock, setup, slow corner | 8.695 ns | +0.057 ns | +0.045 ns | sign-off `slack` |
| Fabric and control clocks, setup | 7.518 ns, 40 ns | met (clk_fab +0.217 ns, clk_ctl +0.200 ns in the electrical stage's report) | met (clk_fab +0.258 ns, clk_ctl +0.201 ns in the ECO's final timing) | sign-off `slack`, `runs/closure.rst`, `runs/kit_update_eco.rst` |
| Hold, every corner and mode | >= 0 | +0.040 ns at fast, +0.140 ns at typical, +0.254 ns at slow | +0.036 ns at fast, +0.141 ns at typical, +0.247 ns at slow | sign-off `slack` |
| Slew, capacitance, fanout, port buffers | Liberty's limits | pass (worst 298.8 fF of 300 fF; worst SRAM input slew 0.579 ns of 0.595 ns) | pass (worst SRAM input slew 0.561 ns of 0.595 ns, worst SRAM output 59.0 fF of 64 fF) | sign-off `electrical` |
| Clock slew, sign-off (typical, register pins) | 150 ps | pass (67.9 ps) | pass (71.0 ps) | sign-off `clocks` |
| Clock slew, project (every corner, every tree pin) | 150 ps | pass: 0 pins over; worst 0.134 ns at slow | pass: 0 pins over; worst 0.140 ns at slow | `make clock_report`, `make eco-clock-report` |
| Port register skew | 0.5 ns | pass (worst 0.474 ns, clk_pix at slow) | pass (worst 0.482 ns, clk_pix at slow) | sign-off `clocks` |
| SRAM clock lead, slow corner | 1.0 to 1.4 ns | 1.186 to 1.278 ns | 1.202 to 1.296 ns | `make clock_report`, `make eco-clock-report` |
| DRC, LVS, antenna | clean | pass (0 DRC violations) | pass (0 DRC violations) | sign-off `drc`, `lvs`, `antenna` |
| Static IR drop | 3% per rail | pass (0.17% on VDD, 0.165% on VSS, supplies ideal at the TopMetal1 pins) | pass (0.171% on VDD, 0.174% on VSS) | sign-off `ir` |
| Throughput, cycles per output line | <= 672 | 672 on every bench case, `tests/cases/crossing` included | 672 (the RTL is the frozen one) | sign-off `bench` |
| Latency, line-buffer read to output | <= 12 cycles | 12 | 12 (on the RTL, which the ECO keeps) | `make latency` |
| Mutants caught, coverage | 85%, 90% | 26 of 30 (86.7%) and 20 of 20 control mutants; lines 99.7%, branches 99.6% | pass (the RTL is the frozen one) | sign-off `mutants`, `coverage` |
| Outline and utilization | 1.6:1, 52%, die at most 5,370,200 um2 | 2923.20 x 1837.08 um (5,370,150 um2), 52.0% at the floorplan, 58.0% final | same outline, 58.0% final | `make floorplan_check`, sign-off `goals` |
| Pin sides, fabric pin order, fabric stages | as planned | all 502 pins on their edges, 164 of 164 fabric pairs level, both fabric stages in their gaps | pass; the 10 SRAMs, 329 fabric registers and latches and 504 pins keep their places | `make floorplan_check`, `make eco-checks` |
| Cells | about 33,000 (estimate) | 66,177 logic cells at PHASES = 8, the planned size since the first synthesis | - | `runs/synthesis.rst`, `doc/plan.rst` |
| Hold buffers | under 8% of cell area | 2.53% | 2.53% | `make final-checks`, `make eco-final-checks` |
| TopMetal2 | no shape | none | none | `make final-checks` |
| Scan shift and four-state reset | pass | both pass | scan shift passes on the ECO's netlist (10 chains); four-state runs on the RTL, which the ECO keeps | `make scan-sim`, `make four-state` |
| Kit update: banned cells, changed instances | none, at most 10% | none in the frozen layout (hold is repaired with buffers only) | none left; 290 changed (0.31%), 92 moved cells listed | `make eco`, `make eco-checks` |
| Power, workload | - | 82.62 mW | 84.37 mW | sign-off `power` |
| Power, product-weighted over the workload's phases | - | 93.52 mW | 95.47 mW | sign-off `power` once per phase window on run 13's final databases (`runs/power.rst`) |

The figures of this table come from run 13, the release run of release 1.1 (`runs/closure.rst`, Run 13, and `runs/kit_update_eco.rst`, ECO on run 13), which compared both levels with the candidate's record (run 12, ECO level at `d176520`) and found them equal. `runs/signoff.csv` now holds run 21's frozen figures in its `crg` rows, written by its recorded sign-off; its `crg_eco` rows those of run 21's ECO with its hold stage, written by that level's recorded sign-off. With `--release`, sign-off leaves the kit's extra DRC rules out on a block of over 10,000 cells; run 12's recorded runs ran them, on layouts whose every sign-off figure equals run 13's, and passed. `runs/runs.rst` lists every run, `runs/closure.rst` records runs 4 to 22 and `runs/kit_update_eco.rst` the ECO runs.

## Tools

The project needs the tools of the `chip` machine: Yosys (with `read_slang`), OpenROAD with the OpenROAD flow's IHP SG13G2 platform in `$FLOW_HOME` (its Liberty is the one that sign-off reads), OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, GNU time (`/usr/bin/time`, Debian package `time`), the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, and the installed sign-off command `signoff`, which is the project's sign-off. Only `SIGNOFF PASS` from it counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the CI checks (what `.ci/run` calls): model tests, case regeneration, bench, coverage and mutants under `signoff`, the four-state reset simulation and its bad input, the flow through placement, the floorplan check and its bad input, `signoff --early` on the placed design, the scan shift simulation and its bad input, the run table's bad inputs, the ECO's capacitance list on the case in `tests/cases/eco_capacitance` |
| `make synth` | synthesis to `build/crg/synth.v` and its cell count |
| `make place` | floorplan with port buffers, power grid, scan replacement and stitching, placement |
| `make finish` | clock trees, global routing with setup repair, detailed routing, the routed repair (sizing, hold and clock fanout) with a second full route, the closure rounds on the extraction (`make closure`), a hold repair at the fast corner alone as sign-off times it (`make hold`), fill and the final database, netlist and GDS |
| `make bench` | `signoff run signoff/crg.toml --only lock,design,bench` |
| `make signoff` | the candidate run. It rebuilds what changed, then signs off the frozen block and the kit-update ECO side by side with `flow/signoff_level.sh`. For each level you get the full `signoff run --record`, whose figures go to `runs/signoff.csv` for you to commit, and beside it the clock report, the final-layout checks (hold-buffer share, TopMetal2), the floorplan check and the scan shift simulation on the final netlist. The ECO level adds the ECO's own checks, and the frozen level the four-state simulation and the latency measurement on the RTL, which the ECO leaves as it is. Every step runs, and the target fails if any step failed |
| `make release-run` | the release run, which you start in a clean checkout of the release commit once its `runs/signoff.csv` is committed. It builds and checks as `make signoff` does, but both sign-off runs take `--release` alone and compare with the committed record, because signoff refuses `--record` together with `--release`. It gives every verdict of the release by itself |
| `make -k release-bars` | only `signoff run --release` on both levels' built layouts, each in its own folder under `build/signoff-release` |
| `make -n signoff`, `make -n release-run` | safe. Make prints the commands and starts none of them, and the same holds for `signoff-frozen`, `signoff-eco` and `release-bars` |
| `make handoff` | hand-off views of the final database in `build/handoff/crg` (`doc/integration.rst`) |
| `make eco` | the kit-update ECO on `build/crg/final.odb` into `build/crg_eco/run`, then its hold stage, which writes the level's final views into `build/crg_eco` (`eco/README.rst`), with the updated extraction rules generated into the build folder |
| `make eco-checks` | the kit-update ECO's own checks on `build/crg_eco` against the frozen database |
| `make handoff-eco`, `make eco-clock-report`, `make eco-final-checks` | the hand-off views, the clock report (updated rules) and the final-layout checks of the ECO's database |
| `make power-probe`, `make power-phases LEVEL=crg`, `make power-breakdown LEVEL=crg`, `make power-report` | the power breakdown of `runs/power.rst`: the workload's phase windows from a probe run on the RTL, sign-off's `power` check once per window on a scratch copy of the level's configuration, groups, units and register groups, and the product-weighted power (`power/README.rst`); `POWER_BUILD` names another build's databases |
| `make power-stage STAGE_ODB=... STAGE_OUT=...` | the stage estimate: the workload's inputs replayed on a stage database's netlist, with the placement's wire estimates |
| `make mutant-proof` | the formal proof that the tap registers' reset mutant changes no output, with its bad inputs (`tests/mutant_proof/README.rst`, about 32 minutes) |
| `make run-table` | the table of `build/run_record.tsv` in `runs/run_record.rst`, with each stage's start, end, minutes, peak memory and status (set `RUN_TABLE` to write another file) |
| `make -f Makefile.cases cases` | regenerate the test cases and their expected output from the model |

Every stage from synthesis to finish depends on a content stamp of its inputs, so a fresh checkout redoes only the stages whose inputs changed.

Each make command that you start adds a line with its date, commit and thread settings to `build/run_record.tsv`. GNU time then adds a line for every tool command of a stage, a sign-off run or a project check, with its start, elapsed seconds, peak resident memory and exit status, and each sign-off run adds its verdict line. Set `RUN_TIME=` to run the tools without it.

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
| `power/` | the power breakdown by phase, group and unit, and the stage estimate (`power/README.rst`) |
| `runs/` | run table and records, the sign-off record `signoff.csv`, the power breakdown (`power.rst`) and the layout picture |

## Open items

* tool: sign-off's power analysis gives the nine line-buffer banks 6.58 mW over the workload's windows (5.19 mW in one run over the whole workload), while their accesses counted by kind, times the macro Liberty's `A_CLK` energy for each kind, give 14.96 mW. The analysis takes the state of `A_MEN`, `A_WEN` and `A_REN` at a clock edge from each pin's duty as if they were independent, so it sees about a third of the reads. `runs/power.rst` gives both figures phase by phase, and savings in the banks are judged on the counts.
* The kit-update ECO on run 21 missed hold (see Status): its electrical steps buffer nets without a timing check, and its rounds judge hold with three corners loaded, where the fabric input budgets at fast differ from sign-off's. The hold stage (`eco/hold.tcl`) mends it after the fact with the fast corner loaded alone; the ECO's own rounds still judge hold with three corners loaded. Its sign-off of the stage's result gives SIGNOFF OPEN with only the `tool:` mutant row open.
* Release 1.2 has no release run. Its candidate, run 21, gives SIGNOFF OPEN on the frozen block with only the `tool:` mutant row open (see Status); a release run from a clean checkout, which compares both levels with `runs/signoff.csv`, has not been made.
* The product-weighted power target of release 1.2 (79.49 mW frozen, 81.15 mW after the ECO, 15% below release 1.1) was set aside until the repairs were signed off, and stands unmet in `signoff/pending` (row `product_weighted_power`). Best routed figure: run 15's frozen block, 80.46 mW (-13.97%); run 21, the candidate with the repairs, gives 81.15 mW (-13.23%, `runs/power.rst`, Run 21); the ECO level has no routed figure. What limits it (`runs/power.rst`, Third form): the full phase, weighted 0.75, fell only from 105.75 to 96.94 mW, because the gated filter pipelines and tap registers load in 94% of its cycles and their gated subtrees cost as much clock power as the free-running tree; the tree buffers of the full phase are 15.36 mW routed. The attempts were the clock gates with buf_8 trees (run 14's first start, clock-stage estimate -12.4%), the same with the control clock's tree at buf_16 and sized leaves (run 14's third start, estimate -13.6%), run 15 (routed, -13.97%) and run 17 (the gates split by side and spread, about 1.35 mW less by the clock-root trace, but setup missed). Runs 18 and later give the filter pipeline and tap gates compact copies again, as run 15 did, for timing.
* Sign-off's `rtl` check failed on run 15's netlist (572 registers and 6 SRAM write enables behind the new clock gates, whose enables read registers that synthesis merged across the three colours; `runs/closure.rst`, Run 15). Commit `01c582e` keeps those registers apart, and run 17's frozen sign-off passed `rtl` (7 of 7).
* The electrical stage of `1cebb05` buffers the drivers that sizing leaves over the slew limit (run 15's one net at 2.742 ns); run 17's frozen sign-off passed `electrical` with it.
* Run 16's routed repair left clk_pix at -4.820 ns and clk_ctl at -15.752 ns; run 17, with the same clock stage, ended its routed repair at -0.641 ns, so the cause of run 16's miss is not traced. The repair now stops before its reroute on a miss of that size and prints the worst paths (`flow/repair.tcl`).
* Runs 17 to 21 ran on a machine with 15 cores of a 2.0 GHz Xeon, where run 21 took 4 h 8 min from placement to the frozen layout, its frozen sign-off with `--record` 2 h 28 min and its ECO 4 h 5 min. Run 22 repeated run 21 from an empty build folder on a machine with 15 cores of an AMD EPYC and gave the same figures at every stage, in 1 h 54 min from placement to the frozen layout, 1 h 6 min for the frozen sign-off and 1 h 40 min for the ECO (`runs/closure.rst`, Run 22; `runs/run22_record.rst`): the machine explains the longer stages. No release run of release 1.2 has been timed; from run 22's stages one would take about 4 h 15 min on such a machine, but it cannot pass while the `tool:` mutant row is open.
* The stage estimate (`power/stage.sh`) builds a Verilator model of the whole netlist; beside a candidate at two jobs it had built 76 of 246 objects after 50 minutes, so run 15's clock stage has no estimate.
* tool: `crg*:mutants` is pending (`signoff/pending`). The clock gates of release 1.2 redraw the mutants, and the check catches 25 of 30 against 26. The new survivor, the lost reset of the blue tap registers, changes no output, but sign-off's equivalence proof stops at its CPU limit on this block; `tests/mutant_proof/run.sh` stands in and proves it equivalent at every output, unbounded (`runs/mutants.rst`, Release 1.2). The row was last tried on `d399f2d` with signoff 1.6d, with the same draw and verdicts. While the row is open no run of release 1.2 can give SIGNOFF PASS.
* The release run's time, 4 h 45 min, is inside six hours with 1 h 15 min to spare. Where it goes (`runs/closure.rst`, Run 13): the frozen flow's route, routed repair, closure and hold stages take 2 h 06 min of the 2 h 49 min to the frozen layout, and the ECO 1 h 37 min, of which its 13 detailed routes take most; 8 of them are antenna rounds, which repairing antennas ahead of each detailed route might save, but that changes results and was not tried.
* The frozen flow's global routes now name one congestion report held in a session variable, as the ECO's do; on release 1.1's clocked database the route gives byte-identical guides either way (`runs/route_report.rst`).
* The ECO did not repeat exactly between runs 8 and 9 at a pinned thread count; the ECOs of runs 12 and 13 at the ECO script of `d176520` gave equal change lists. The evidence and what was pinned are in `runs/kit_update_eco.rst`.
* The cell count is about twice the estimate of 33,000 (`signoff/pending`, row `planned_cells`); the plan takes the measured count as its size.
* Mutants 7, 22 and 26 of release 1.1 (23 and 27 in the draw of release 1.2) survive with their reasons in `runs/mutants.rst`, and mutant 13 is seen only in timing.
