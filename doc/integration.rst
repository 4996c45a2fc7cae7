Ashburton-CRG integration
=========================

Ashburton-CRG is delivered to the chip as a hard block, top cell ``crg``, with ten SRAM macros inside. The outline of run 3 (flow ``486f338``) is 2923.20 x 1837.08 um with a core of 2903.04 x 1814.40 um. Signals are routed on Metal1 to Metal5, the supply pins are vertical TopMetal1 straps, and TopMetal2 is left to you. The ports and registers are specified in ``interface.rst`` and the design in ``plan.rst``.

The frozen block of run 13, the release run of release 1.1 (``make release-run`` from a clean checkout of ``24b2cd8``, RTL ``613a0d6``), passes ``signoff run signoff/crg.toml --release`` (SIGNOFF PASS), and every project check, the clock-pin slew check at every corner included; its figures equal those of run 12, the candidate. It is release 1.1 (commit ``24b2cd8``), which replaces release 1.0 (``fc4e3a0``, run 9), whose clock-pin slew check failed. The block keeps run 3's outline, pins and straps, has a buffer at every switching port and no delay cell. The pin table and the port budgets below date from run 3 and hold for every later run, whose pins did not move; the IR drop below was measured on run 13, and ``runs/handoff_crg.rst`` holds the hand-off timing and IR excerpt of run 13. Take the final views from the release run (``make handoff``).

This document describes release 1.1. Release 1.2, with the RTL repairs of ``84e78b5``, is not yet signed off on both levels; its candidate layout (run 21) keeps the same outline, pins, straps and port budgets, and its figures are in ``runs/closure.rst`` (Run 21) and ``runs/kit_update_eco.rst`` (ECO on run 21).

Outline and pins
----------------

Every signal pin sits on the die edge that the data flow gives it. The north and south pins are Metal2 shapes of 0.20 x 0.72 um at a pitch of 0.96 um. The west and east pins are Metal5 shapes of 0.60 x 0.24 um at a pitch of 0.84 um. In the table below, positions run from west to east on the north and south edges and from south to north on the west and east edges, measured from the lower left corner of the die. A range such as ``ctl_addr[11:0]`` lists the bits in that order.

.. include:: pins.rst

The table is generated into ``pins.rst`` by ``flow/pin_table.tcl`` from the database of run 3.

The fabric pins have one order on both edges, so ``fab_in_data[i]`` and ``fab_out_data[i]`` stand at the same height, as do ``fab_in_ctl[i]`` and ``fab_out_ctl[i]``, and ``fab_credit_out[j]`` and ``fab_credit_in[j]``. ``clk_fab`` takes the slot between bits 63 and 64 on the west edge, and the east edge leaves that slot empty. Place the input processor on the west and the memory controller on the east so that the bus runs straight across on Metal5 without crossing itself.

Clocks and resets
-----------------

The three clocks are asynchronous to one another, and every crossing inside the block is synchronized. The insertion delay below is the mean clock arrival at the block's registers, measured from the clock pin in func mode on the extracted layout of run 13, the release run of release 1.1 (``make clock_report``; sign-off's ``clocks`` check gives the same means, and run 12 gave the same figures). The SRAM clock pins are left out of the mean, because they hang on their own branch 1.0 to 1.4 ns ahead at the slow corner (1.186 to 1.278 ns on run 13). Every clock tree stays on one side of the SRAM strip and crosses it only inside the gaps between the banks, so each tree pin stays under 150 ps of slew at every corner (0.134 ns at worst, at slow). The control port's registers that capture on the falling edge of ``clk_ctl`` are clocked at the clock stage as late as its latest rising-edge register, and on the final layout they are its latest registers (up to 1.433 ns at slow, 0.21 ns after the mean).

.. list-table::
   :header-rows: 1

   * - Clock
     - func period (ns)
     - shift period (ns)
     - Insertion, slow (ns)
     - Insertion, typical (ns)
     - Insertion, fast (ns)
   * - ``clk_pix``
     - 8.695
     - 40
     - 2.786
     - 1.764
     - 1.208
   * - ``clk_fab``
     - 7.518
     - 40
     - 2.717
     - 1.745
     - 1.204
   * - ``clk_ctl``
     - 40
     - 40
     - 1.222
     - 0.778
     - 0.532

Balance your clock tree so that the registers that talk to the block are clocked about as late as the block's own registers, that is, one insertion delay after the block's clock pin. The port budgets below then apply as they are written. The Liberty models carry the insertion delay in their arcs, so a chip-level timing run with them shows any imbalance directly.

``rst_ctl_n`` is asserted asynchronously. ``clk_pix`` must run for at least 8 rising edges while ``rst_pix_n`` is low, because the pixel domain enters reset on the fourth of them; only ``pix_in_tready`` and ``pix_out_tvalid`` clear at once. Both resets are released through synchronizers inside the block. Their minimum lengths are given in ``interface.rst``. The fabric channel has no reset and is flushed by the idle values at its ends.

Port timing
-----------

The budgets in the block's SDC count from the mean clock arrival at the block's registers. The minimum delays are 0 on every port. The constraints assume an ``sg13g2_buf_4`` driver on every input and a load of 10 fF on every output, 20 fF on the fabric outputs.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Direction
     - Budget (ns)
   * - ``pix_in_tdata``, ``pix_in_tvalid``
     - ``clk_pix``
     - in
     - 3.5
   * - ``pix_in_tready``
     - ``clk_pix``
     - out
     - 3.5
   * - ``pix_out_tdata``, ``pix_out_tvalid``
     - ``clk_pix``
     - out
     - 4.35
   * - ``pix_out_tready``
     - ``clk_pix``
     - in
     - 4.35
   * - ``fab_in_data``, ``fab_in_ctl``, ``fab_credit_in``
     - ``clk_fab``
     - in
     - 3.75
   * - ``fab_out_data``, ``fab_out_ctl``, ``fab_credit_out``
     - ``clk_fab``
     - out
     - 3.75
   * - ``ctl_req``, ``ctl_we``, ``ctl_addr``, ``ctl_wdata``
     - ``clk_ctl``
     - in
     - 18.0
   * - ``ctl_ack``, ``ctl_rdata``
     - ``clk_ctl``
     - out
     - 18.0
   * - ``scan_in[0:7]``, ``scan_out[0:7]``
     - ``clk_pix``
     - in, out
     - 3.478
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``clk_fab``
     - in, out
     - 3.007
   * - ``scan_in[9]``, ``scan_out[9]``
     - ``clk_ctl``
     - in, out
     - 16.0

Seen from the block's clock pin, each budget moves by the insertion delay L of its clock. An input with budget B may reach its pin up to L + B after the clock edge at the clock pin. An output with budget B is valid at its pin by L + T - B after the edge that launched it, where T is the period. In both directions the data must not change earlier than L after an edge, because the minimum delays are 0. The table gives these times for func mode.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input arrives by, or output valid by, slow (ns)
     - Same at fast (ns)
     - Held until, slow / fast (ns)
   * - ``pix_in_tdata``, ``pix_in_tvalid``
     - 6.774
     - 4.952
     - 3.274 / 1.452
   * - ``pix_in_tready``
     - 8.469
     - 6.647
     - 3.274 / 1.452
   * - ``pix_out_tdata``, ``pix_out_tvalid``
     - 7.619
     - 5.797
     - 3.274 / 1.452
   * - ``pix_out_tready``
     - 7.624
     - 5.802
     - 3.274 / 1.452
   * - fabric inputs
     - 6.576
     - 4.953
     - 2.826 / 1.203
   * - fabric outputs
     - 6.594
     - 4.971
     - 2.826 / 1.203
   * - control inputs
     - 20.071
     - 18.902
     - 2.071 / 0.902
   * - control outputs
     - 24.071
     - 22.902
     - may change a cycle early

The control port samples its inputs on the falling edge of ``clk_ctl``, 20 ns after the rising edge, which leaves 0.8 ns of setup after its 18 ns budget. ``ctl_rdata`` is loaded a cycle before ``ctl_ack`` rises, so the control outputs carry a hold multicycle of 1 and may change a cycle early. Read ``ctl_rdata`` only after you have seen ``ctl_ack`` high, as the handshake in ``interface.rst`` requires.

Run 3 had no port buffers, so its Liberty pin capacitances include the block's own wires from the pin to the first cell. At the slow corner they reach 371 fF on ``fab_in_ctl`` and 340 fF on ``fab_in_data``, whose first stage stands in the west gap between the SRAM columns, and 315 fF on ``scan_in``. From run 5 on, every switching port has a buffer (``sg13g2_buf_4``) inserted at the floorplan, so the pin load is that buffer's input and the wire to it. Size your drivers for the loads of the views that you take, and read the exact value of each pin from their Liberty model.

Power
-----

The block's supply pins are its TopMetal1 straps. They come in 29 pairs, one ``VSS`` strap west of one ``VDD`` strap in each pair, and run from y = 11.12 um to y = 1825.96 um.

.. list-table::
   :header-rows: 1

   * - Strap
     - Value
   * - Layer and direction
     - TopMetal1, vertical
   * - Width
     - 2.2 um
   * - Space between ``VSS`` and ``VDD`` of a pair
     - 2.0 um
   * - Pitch of the pairs
     - 102.90 um
   * - First ``VSS`` strap, left edge
     - x = 16.72 um
   * - First ``VDD`` strap, left edge
     - x = 20.92 um

The pitch is chosen so that one pair runs down the middle of each gap between the SRAM columns, because the gaps' Metal1 rails end at the macros. The block draws no TopMetal2 shape (``make final-checks`` on run 3). Run your TopMetal2 straps across the block and connect them to the TopMetal1 straps with TopVia2. Note that the LEF abstract blocks Metal1 to TopMetal1 over the whole outline, so TopMetal2 is the only layer on which you can route over the block.

The block takes 3% of the supply on each rail as its share of the static IR drop (``ir_drop_pct`` in ``signoff/crg.limits.toml``). The share is measured from the TopMetal1 pins to the cells, with the supplies held ideal at the pins, so the drop of your own grid up to the pins comes on top of it. The sign-off run of run 13 measured the following at the typical corner (1.20 V) with the workload's 82.6 mW, which is about 69 mA.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop (mV)
     - Of supply
     - Limit
   * - ``VDD``
     - 2.04
     - 0.17%
     - 3%
   * - ``VSS``
     - 1.98
     - 0.165%
     - 3%

``make handoff`` also writes an IR report (``reports/ir.rpt``), but with vectorless power at OpenSTA's default activity, because the hand-off has no workload activity. On run 13 this gives 614 mW and a worst drop of 91.5 mV on ``VDD`` (7.62%) and 68.2 mV on ``VSS`` (5.68%) (``runs/handoff_crg.rst``), against 92.0 mV and 68.9 mV on run 8 and 683 mW and 165 mV on run 3. Use that report to find the weak points of the grid, not as the block's drop.

Test
----

Ten scan chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 7 shift on ``clk_pix``, chain 8 on ``clk_fab`` and chain 9 on ``clk_ctl``. Chain 9 contains lockup flops, each clocked on the edge opposite to the flop ahead of it, which add no shift cycle. Hold ``test_mode`` and ``scan_en`` at 0 in functional operation. In shift, run all three clocks at 25 MHz. Change ``scan_en`` and ``test_mode`` only while the clocks are stopped, because their paths have no hold check. The shift mode's port budgets are 16 ns of the 40 ns period on every port.

Kit-update ECO
--------------

The late kit update bans the drive-1 AOI and OAI cells with four or more inputs, and every delay cell, and raises the capacitance of Metal1 to Metal5 by 12%. The ECO works on the routed database and writes ``build/crg_eco/``. It changes the block as follows.

* Banned cells are replaced. ``sg13g2_a22oi_1`` and ``sg13g2_a221oi_1`` have been kept out since the first synthesis, and the frozen hold repair uses buffers only, so the frozen blocks of runs 8 to 13 have no banned cell.
* The extraction rules carry 12% more capacitance on Metal1 to Metal5 (``build/crg_eco/rcx_update.rules``). The ECO's SPEF and Liberty views are extracted with them.
* Hold is repaired without delay cells, and slew, capacitance and setup are repaired for the added capacitance.
* At most 10% of the standard cells change. The SRAMs, the fabric stage registers and latches, the pins, the outline and the clock tree keep their places.

Expect new Liberty, SPEF, netlists and GDS from the ECO. For the pins, write the ECO's table with ``make pin-table HANDOFF_DB=build/crg_eco/final.odb PIN_TABLE=build/handoff/crg_eco/pins.rst RUN_LABEL='...'`` and compare it with ``pins.rst``.

The ECO of the release is the one of run 13, the release run (``make release-run`` from a clean checkout of ``24b2cd8``; ``runs/kit_update_eco.rst``, ECO on run 13). ``signoff run signoff/crg_eco.toml --release`` on it gives SIGNOFF PASS crg_eco (31 checks, setup +0.045 ns at slow, hold +0.036 ns at fast, 0 DRC violations), and the ECO's checks and the ECO level's project checks pass, the clock report with the updated rules included (worst tree pin 0.140 ns at slow). Its change list is ``runs/eco_changes.csv``, equal row for row to that of the ECO on run 12, and its hand-off excerpt is ``runs/handoff_crg_eco.rst``. Release 1.0's ECO, on run 9, is in ``git show fc4e3a0:doc/integration.rst``.

.. list-table:: ECO of run 13
   :header-rows: 1

   * - Figure
     - Frozen block, run 13
     - ECO on run 13
   * - Instances changed, of at most 9,381
     - (reference)
     - 290 (127 added, 163 resized), and 92 moved cells listed beside them
   * - Banned cells
     - 0
     - 0
   * - Setup WNS, func, slow (ns)
     - +0.057 (sign-off)
     - +0.045 with the updated rules and the corner spread (sign-off)
   * - Hold WNS, fast (ns)
     - +0.040 (sign-off)
     - +0.036 (sign-off)
   * - Slew and capacitance
     - pass (sign-off)
     - pass (sign-off)
   * - Clock-pin slew, worst tree pin, slow (ns)
     - 0.134
     - 0.140 (the tree is the frozen one, with 12% more wire capacitance)
   * - Insertion delay, clk_pix / clk_fab / clk_ctl, slow (ns)
     - 2.786 / 2.717 / 1.222
     - 2.842 / 2.757 / 1.245 (``make eco-clock-report``)
   * - SRAMs, fabric stages, pins
     - as in ``pins.rst``
     - same places and orientations (``make eco-checks``)

Rebuilding the views
--------------------

``make handoff`` writes every view of ``build/crg/final.odb`` into ``build/handoff/crg/``. Each Liberty model and each timing report comes from its own OpenROAD session with only its corner loaded, because with several corners loaded ``write_timing_model`` gave the fast view the slow corner's clock-to-output. Only the SDC sessions load all three corners. None of the views is committed.

.. list-table::
   :header-rows: 1

   * - File in ``build/handoff/crg/``
     - Contents
   * - ``crg.gds``
     - copy of the final GDS
   * - ``crg.lef``
     - abstract from ``write_abstract_lef -bloat_occupied_layers``, with every pin and Metal1 to TopMetal1 blocked over the outline
   * - ``crg.v``, ``crg_pg.v``
     - gate-level netlist without fill cells, and the same with ``VDD`` and ``VSS`` pins
   * - ``spef/crg_CORNER.spef``
     - wires extracted with OpenRCX as sign-off does, with capacitance scaled by 1.12 at slow, 1.00 at typical and 0.88 at fast, the spread that sign-off applied in run 3
   * - ``lib/crg_CORNER.lib``
     - timing model of func mode from ``write_timing_model``, written from ``constraints/crg_func.sdc`` without its ``set_driving_cell`` line
   * - ``sdc/crg_func.sdc``, ``sdc/crg_shift.sdc``
     - the constraints of each mode as read on the layout at all three corners, written by ``write_sdc``
   * - ``reports/timing_MODE_CORNER.rpt``
     - setup and hold of every path group, and the insertion delay of each clock, with the SPEF read before the constraints
   * - ``reports/ir.rpt``
     - static drop on both rails at the typical corner, fed at the TopMetal1 pins, with the worst node of each

The written SDC names register clock pins of the final netlist as reference pins, so use it only with ``crg.v`` of the same run. The Liberty models cover func mode only. For shift mode, time the netlist with the SPEF and ``sdc/crg_shift.sdc``.

These targets build and record the views.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make -j3 handoff``
     - all views of ``build/crg/final.odb`` into ``build/handoff/crg/``
   * - ``make -j3 handoff-eco``
     - all views of ``build/crg_eco/final.odb``, extracted with ``build/crg_eco/rcx_update.rules``, into ``build/handoff/crg_eco/``
   * - ``make handoff-excerpt RUN_LABEL='run 3, flow 486f338'``
     - ``runs/handoff_crg.rst``, a short excerpt of the timing and IR reports, labelled with the run that made the database
   * - ``make pin-table RUN_LABEL='run 3, flow 486f338'``
     - ``doc/pins.rst`` from the database
   * - ``make handoff-bad``
     - shows that the excerpt, view and pin-table scripts fail on bad inputs, from a copy of the reports of ``make handoff``

``HANDOFF_DB``, ``HANDOFF_DIR`` and ``RCX_RULES`` select the database, the output folder and the extraction rules, so the same targets serve any database. For the ECO's excerpt, for example, run ``make handoff-excerpt HANDOFF_DB=build/crg_eco/final.odb HANDOFF_DIR=build/handoff/crg_eco RCX_RULES=build/crg_eco/rcx_update.rules RUN_LABEL='...'``, which writes ``runs/handoff_crg_eco.rst``. The Liberty files are those of ``$libs($corner)`` in ``flow/config.tcl``, and each timing report lists the files it read.

When the top Makefile includes ``flow/handoff.mk``, the views depend on the final database, so the flow first brings that database up to date through its content stamps. To write the views of a database as it stands, for example a copied one, call the fragment alone with ``make -f flow/handoff.mk -j3 handoff``. Each session runs on ``HANDOFF_THREADS`` threads (1 by default), so ``-j3`` uses three. On run 3 the whole set took 5 min 43 s this way. The IR report is the longest step at about 3 minutes, and extraction takes about 25 s.
