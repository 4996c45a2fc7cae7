Clock trees kept off the banks
==============================

Release 1.0 missed the 150 ps clock-pin slew limit on 17 clk_pix pins at slow (worst 0.273 ns extracted), all on tree and clock-gate leaf nets about 460 um long that crossed the SRAM strip over a bank (y = 1004 to 1387 um), where only Metal5 is free and no repeater can stand. The tree builder had been given every register of a clock at once, so its upper levels and the clock-gate copies served registers on both sides of the strip, and the routed repair's slew buffers and the closure's driver sizing could not reach the wire in the middle.

Method
------

The clock stage (``flow/cts.tcl``) now builds each tree from parts that stay on one side of the strip:

* Each clock gate gets a copy for every side of the strip that it serves, then a further copy for every 600 um of spread on that side, as before. No gate or gate copy serves registers on both sides.
* Every drive-1 clock driver gets an ``sg13g2_buf_8`` against its output: 143 of them, the ``sg13g2_slgcp_1`` gates with their copies and the inverters on the clock nets. Without it the gates' first wires stood at 0.15 to 0.16 ns.
* The pixel clock's registers and gates are sorted into three taps: north, south-west and south-east. The north tap stands below the port. Each south tap stands at the south mouth of a gap, at the end of a trunk of ``sg13g2_buf_16`` repeaters that runs along the north street and crosses the strip inside the gap, with a repeater at the strip's middle. The trunks and the SRAM branch have a repeater at least every 500 um.
* The fabric clock enters at the west edge inside the strip, and its stages stand in the two gaps. Its trunk runs down the edge column, along the middle street's top row and up into each gap, where a tap drives that gap's stage.
* ``clock_tree_synthesis`` then builds the trees below the taps. It skips the trunk nets, which have one load each, and balances the latency of each clock across its taps itself (``CTS-0033``), so the stage's own tap balancing added no buffer. The builder aims at 0.125 ns (``set_max_transition -clock_path``) and the stage's slew repair at 0.115 ns, which leaves room for the routed wires and for the kit update's 12% more capacitance on the kept tree.

This keeps every crossing in a gap, with its repeater in the gap, and each leaf group on one side. Building separate north and south trees by hand and joining them under a trunk was the alternative. The taps do the same with the builder's own latency balancing, which a list of separate nets (``-clk_nets``) would have lost for the gated branches.

Trials
------

Each trial ran a copy of ``flow/cts.tcl`` that stops before the constraints are read again, that is, before the stage's design, setup and hold repair, on the placement that the unchanged synthesis, floorplan and placement scripts give (``2_place.odb``, byte-equal at 8 and 14 threads), with 4 threads. It was then judged by a copy of ``flow/clock_report.tcl`` in which the extraction is replaced by a global route of the whole block and ``estimate_parasitics -global_routing`` with each corner's scaled layer RC. The figures are therefore global-route estimates, not extractions; the routed figures of the candidate run are in the table at the end. Trial A had the side split and the pixel clock's taps. Trial B added the buffers against the weak drivers and the lower targets. Trial C added the fabric clock's trunk, and 500 um repeater spacing followed it.

.. list-table:: Clock stage trials at slow (1.08 V, 125 C) unless marked, global-route estimates
   :header-rows: 1

   * - Figure
     - Release 1.0 stage
     - Trial A
     - Trial B
     - Trial C
   * - Tree nets over a bank
     - 30
     - 0
     - 0
     - 0
   * - Worst clk_pix pin, slow / typ / fast (ns)
     - 0.370 / 0.318 / 0.276
     - 0.164 / 0.113 / 0.102
     - 0.134 / 0.099 / 0.087
     - 0.132 / 0.113 / 0.102
   * - Worst clk_fab pin, slow (ns)
     - 0.158
     - 0.156
     - 0.172
     - 0.112
   * - Worst clk_ctl pin, slow (ns)
     - 0.153
     - 0.159
     - 0.123
     - 0.123
   * - clk_pix insertion, mean (ns)
     - 2.691
     - 3.122
     - 2.653
     - 2.684
   * - clk_pix skew, slow / fast (ns)
     - 0.810 / 0.459
     - 0.853 / 0.428
     - 0.577 / 0.262
     - 0.744 / 0.335
   * - clk_fab insertion, mean (ns)
     - 2.457
     - 2.469
     - 2.586
     - 2.756
   * - SRAM lead (ns)
     - 1.236 to 1.482
     - 1.121 to 1.382
     - 1.154 to 1.403
     - 1.143 to 1.280
   * - Port registers from the mean, clk_pix (ns)
     - -0.143 to +0.267
     - -0.231 to +0.265
     - -0.226 to +0.064
     - -0.260 to +0.031
   * - Port registers from the mean, clk_fab (ns)
     - -0.219 to +0.399
     - -0.255 to +0.388
     - -0.269 to +0.418
     - -0.288 to +0.346
   * - Hold before repair, clk_pix at fast (ns, endpoints)
     - -0.179, 191
     - -0.138, 163
     - -0.182, 57
     - -0.199, 92
   * - Hold before repair, clk_fab at fast (ns, endpoints)
     - -0.339, 350
     - -0.328, 344
     - -0.338, 256
     - -0.282, 342

The release 1.0 column is the committed clock stage on the same placement, measured the same way. Its 0.370 ns pin is a slew buffer's input on a net over bank 1. Trial A removed every crossing, and what remained over 150 ps were the outputs of the drive-1 clock gates. In trial B the fabric clock's worst pin was a repair buffer on a net that the builder had led from a buffer below bank 0 into gap W, across the bank's corner. Port-register skew stayed within 0.5 ns at every corner in all trials, and the clk_ctl port registers within 0.11 ns.

Setup before repair read -3.381 ns at slow in trial C against -2.326 ns for the release 1.0 stage. The worst path is the enable of the green packer's gate copies, which a drive-1 inverter reaches over 0.95 pF of unbuffered wire, since the copies now stand on both sides of the strip. The stage's ``repair_design`` buffers such nets before setup repair. On placement estimates the same database met setup on every clk_pix path but that class (-2.950 ns), which is the repair's work.

Hold demand before repair fell at fast for clk_pix (92 endpoints against 191) and stayed about the same for clk_fab, whose port registers are set apart by design (early and late groups).

The trials themselves have no routed clock nets, so their judgement on routed wires comes from the candidate run.

Routed result
-------------

Run 10 (``runs/closure.rst``) built these trees with 14 threads and routed them. ``make clock_report`` on its final layout, extracted with the project's rules, passed in both modes, and so did the same report on run 10b, whose hold stage adds no clock cell:

.. list-table:: Clock report of run 10b, func mode, extracted
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 9)
     - Run 10b
   * - Worst clock pin at slow (ns)
     - 0.273
     - 0.129
   * - Pins over 150 ps, slow / typ / fast
     - 17 / 13 / 11
     - 0 / 0 / 0
   * - Worst clock pin, typ / fast (ns)
     - not recorded
     - 0.094 / 0.076
   * - clk_pix insertion, slow / typ / fast (ns)
     - 2.719 / 1.742 / 1.195 (run 8)
     - 2.780 / 1.760 / 1.205
   * - clk_pix skew at slow (ns)
     - not recorded
     - 0.905
   * - clk_fab insertion, slow (ns)
     - 2.467 (run 8)
     - 2.690
   * - clk_ctl insertion, slow (ns)
     - 1.263 (run 8)
     - 1.193
   * - SRAM lead at slow (ns)
     - 1.252 to 1.316
     - 1.186 to 1.289
   * - Fabric port registers from the mean at slow (ns)
     - within 0.5 (sign-off)
     - -0.327 to +0.286

The routed repair's clock slew buffers and the closure's clock-driver sizing acted on no pin in run 10, so both were retired. The kit-update ECO keeps the tree and adds 12% capacitance on Metal1 to Metal5, which raised the worst pin of release 1.0 by about 10%. From 0.129 ns that gives about 0.142 ns, which the ECO's own clock report must confirm.
