# Ashburton-CRG

Ashburton-CRG is the chroma-registration corrector of a three-panel LCoS e-shift projector. One instance processes a 672-pixel stripe (640 columns plus 32 of overlap) of 1920 x 1080 panels at 120 subframes per second: it resamples each colour at an offset interpolated from a measured misconvergence grid plus the subframe's half-pixel shift, with separable 4-tap polyphase filters, and adds cored and limited luma detail to all three colours. It also carries the DDR write channel between the input processor and the memory controller through two register stages. The block is one flat level, top module `crg`, on IHP SG13G2 with ten SRAM macros, at 115 MHz.

![Placed layout](runs/layout.png)

The picture is the placed design of commit `c04f0ac`: the red and green banks form the strip across the middle, the blue banks stand along the south edge and the grid memory at the top left.

## Status

The design is **not signed off**. The RTL, testbench, constraints and the flow through placement are complete and checked in CI. The placed design misses the pixel clock by 1.0 ns, the clock tree leaves hold misses, and global routing stops with an overflow of 6,227 around the memory strip's gaps, so no routed database, GDS or full sign-off run exists yet. Open items are listed in `signoff/pending` and below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Pixel clock, slow corner, setup | 8.695 ns, 0.26 ns uncertainty | WNS -1.006 ns after placement; -0.607 ns after the clock tree | `runs/placement.rst`, `runs/runs.rst` |
| Fabric clock | 7.518 ns | WNS +1.70 ns after placement | `runs/placement.rst` |
| Control clock | 40 ns | WNS +0.36 ns after placement | `runs/placement.rst` |
| Hold, slow and fast | >= 0 | -1.36 ns (clk_pix, slow) and -0.78 ns (clk_ctl, fast) after the clock tree | `runs/runs.rst` |
| Throughput, cycles per output line | <= 672 | 672 (`+test=workload`, `+test=throughput`) | `signoff run --only bench` |
| Latency, line-buffer read to output | <= 12 cycles | 14 at the least in the workload case; 12 structurally | `make latency` |
| Outline and utilization | 1.6:1, 52% | 1.600, 51.9% at the floorplan, 54.5% placed | `make floorplan_check` |
| Pin sides and fabric pin order | as planned | 502 of 502 pins on their edges, 164 of 164 fabric pairs level | `make floorplan_check` |
| Macro area | >= 1,444,000 um2 | 1,444,102 um2 | `build/crg/reports/floorplan.rpt` |
| Cells | about 33,000 | 63,580 logic cells at PHASES = 8 | `runs/synthesis.rst` |
| Hold buffers | under 8% of cell area | 2.5% after the clock tree (41,053 um2 of delay cells in 1,626,303 um2), read from `3_cts.odb`; no script yet | `runs/clock_and_route.rst` |
| Clock-pin slew | 150 ps at every corner and mode | 6 pins over at slow after the clock tree (worst 0.474 ns) | `flow/clock_report.tcl`, `runs/clock_and_route.rst` |
| Static IR drop, DRC, LVS | 3%, clean | not measured: no routed database yet | - |

Figures come from the runs of commit `c04f0ac` named in the table.

## Tools

The project needs the tools of the `chip` machine: Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, KLayout, Python 3 with pytest, the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, and the installed sign-off command `signoff`, which is the project's sign-off. Only `SIGNOFF PASS` from it counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the CI checks (what `.ci/run` calls): model tests, case regeneration, bench, coverage and mutants under `signoff`, the four-state reset simulation and its bad input, the flow through placement, the floorplan check and its bad input, `signoff --early` on the placed design, the scan shift simulation and its bad input |
| `make synth` | synthesis to `build/crg/synth.v` and its cell count |
| `make place` | floorplan, power grid, scan replacement and stitching, placement |
| `make finish` | clock trees, routing, fill and the final database, netlist and GDS |
| `make bench` | `signoff run signoff/crg.toml --only lock,design,bench` |
| `make signoff` | the full sign-off run on the final database and GDS |
| `make -f Makefile.cases cases` | regenerate the test cases and their expected output from the model |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench (`tb/README.rst`) |
| `model/` | the bit-exact reference model and its tests |
| `tests/cases/` | test cases written by `tests/cases/make_cases.py` |
| `constraints/` | SDC for the func and shift modes, and the flow's SDC |
| `flow/` | the Tcl flow, stage by stage |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review (`design_review.rst`) |
| `runs/` | run table and records |

## Open items

* The pixel clock misses by 1.0 ns after placement. The paths are the horizontal coefficients into the filters and the sharpener's last stage; `runs/placement.rst` gives the cause and the planned fixes.
* Hold misses remain after the clock tree. Chain 9's lockup latches do not meet shift hold under the 1.2 ns uncertainty of clk_ctl, because a latch open while the clock is low still has a same-edge hold check against the flop before it; opposite-edge elements are needed there.
* Global routing leaves an overflow of 6,227 around gap W and the strip's halo (`runs/clock_and_route.rst`); routing, the GDS, DRC, LVS, IR drop and the full sign-off run have not completed.
* 24 of 30 mutants are caught (26 needed); the survivors are described in `signoff/pending`.
* The cell count is about twice the planned 33,000; the plan records the corrected size.
* The read-to-output latency is 14 cycles against 12: the fetch issues a pixel three edges after the read that fills its window, one more than the plan, and words arrive ahead of need. The fix is to let the issue check see a word in the cycle it returns.
* The project's own scripts for hold-buffer area and TopMetal2 spacing are not written yet (the floorplan check counts TopMetal2 shapes, of which there are none). Clock-pin slew is measured by `flow/clock_report.tcl` at every corner and mode; the four-state reset simulation (`make four-state`) passes and runs in CI.
