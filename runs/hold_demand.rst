Hold cells of run 3 and the kit-update forecast
===============================================

Run 3 (flow ``486f338``, RTL ``4d51fef``) ends with 2,232 delay cells in its final database. Every one is an ``sg13g2_dlygate4sd3_1`` named ``hold<N>``, and hold repair added no cell of any other master. Counted in the stage databases, the clock stage placed 1,868 of them (``3_cts.odb``) and the ECO 364. The announced kit update bans every delay cell, and the ECO that applies it may change at most 10% of the frozen standard cells. This record breaks the delay cells down by the paths they delay and forecasts that ECO.

Every figure comes from ``flow/hold_cells.tcl`` on run 3's ``final.odb``, read with the fast-corner SPEF of run 3's sign-off run, the OpenROAD platform's Liberty (standard cells 0.1.3, SRAM views at -55 C) and ``constraints/crg_func.sdc``, unless a table names another corner or mode.

Cause
-----

The clock stage frees the delay cells for its hold repair only, and the ECO keeps them free, so that their count shows what the kit update takes away. Both repairs work to a margin of 0.05 ns with ``crg_flow.sdc``. The clock stage repairs on placement parasitics, and no later stage removes a hold cell. After routing, 671 of the 1,827 chains are no longer needed for fast-corner hold with that margin.

Running the breakdown
---------------------

You run the script in OpenROAD on a finished database::

   THREADS=2 HOLD_DB=build/crg/final.odb HOLD_SPEF=<sign-off run>/parasitics/fast_1p32V_m40C.spef \
     openroad -no_init -exit -threads 2 flow/hold_cells.tcl

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``HOLD_DB``
     - ``build/crg/final.odb``
     - database to read
   * - ``HOLD_SPEF``
     - ``build/crg/clock_final.spef`` (written by ``make clock_report``)
     - parasitics of that database
   * - ``HOLD_CORNER``
     - ``fast_1p32V_m40C``
     - corner of the Liberty, the SPEF and the figures
   * - ``HOLD_MODE``
     - ``func``
     - constraints: ``func``, ``shift`` or ``flow``
   * - ``HOLD_MARGIN``
     - 0.05 ns
     - hold margin of the demand
   * - ``HOLD_REPORT``
     - ``build/crg/reports/hold_cells.rpt``
     - report; one line per chain goes to the ``.tsv`` beside it

The script takes its Liberty from ``$libs`` of ``flow/config.tcl``. That file still names the kit's ``libs.ref`` copy (0.1.4), so the runs below used a local configuration, passed with ``FLOW_CONFIG``, that sources ``flow/config.tcl`` and points ``$libs`` at ``$FLOW_HOME/platforms/ihp-sg13g2/lib``. One run takes about 3 minutes on 2 threads.

A chain is every hold cell reached from one head, a hold cell whose input is driven by something else. Its delay is the difference of the early arrivals (0.95 derate) from the head's input to its last output. The worst hold path through the head gives the chain's start, end and slack, and its class is the first rule in the table below that the path meets. Its demand is the delay that hold at this corner still needs with the chain taken out, which is the chain delay minus the slack plus the margin.

Path classes
------------

.. list-table:: Fast corner, functional mode
   :header-rows: 1

   * - Class
     - Rule on the worst path
     - Chains
     - Delay cells
     - Endpoints
     - Chain delay, median / max (ns)
     - Slack, worst / median (ns)
     - Demand (buf_1)
   * - SRAM inputs
     - ends at a macro pin
     - 33
     - 33
     - 33
     - 0.259 / 0.275
     - 0.341 / 0.398
     - 0
   * - scan path
     - ends at SCD or ``scan_out``
     - 1,001
     - 1,167
     - 1,448
     - 0.251 / 1.014
     - -0.042 / 0.303
     - 1,501
   * - control domain
     - captured by ``clk_ctl``
     - 172
     - 390
     - 128
     - 0.736 / 1.235
     - 0.133 / 0.333
     - 1,087
   * - fabric input ports
     - captured by ``clk_fab``, from a port
     - 164
     - 164
     - 226
     - 0.456 / 0.517
     - 0.268 / 0.461
     - 197
   * - fabric registers
     - captured by ``clk_fab``, from a register
     - 156
     - 175
     - 291
     - 0.262 / 0.500
     - 0.059 / 0.087
     - 751
   * - input skid
     - from ``pix_in_*`` or into ``skid_*``
     - 55
     - 57
     - 62
     - 0.246 / 0.491
     - 0.015 / 0.283
     - 106
   * - line windows
     - into a window word of ``u_fetch_*``
     - 161
     - 161
     - 553
     - 0.289 / 0.363
     - 0.233 / 0.341
     - 82
   * - same register bus
     - between two bits of one bus
     - 2
     - 2
     - 3
     - 0.259 / 0.283
     - 0.260 / 0.315
     - 1
   * - other register to register
     - any other
     - 83
     - 83
     - 259
     - 0.257 / 0.312
     - 0.075 / 0.333
     - 66
   * - total
     -
     - 1,827
     - 2,232
     - 3,003
     -
     -
     - 3,791

Endpoints are those each chain feeds, counted once per class. No chain fell to the rule for other input ports.

* The scan path holds half of the delay cells, mostly one cell per hop from one flop to the SCD pin of the next. Hops between the fetch windows' words, their capture registers and ``tap_pix`` are the largest groups. The worst chain is the sign-off miss, ``u_front.skid_spare[6]`` to ``u_front.skid_head[6]/SCD`` at -0.042 ns, which already carries one delay cell.
* In the control domain, 286 of the 390 cells sit on the enable loops of ``ctl_rdata``, ``u_ctl.held_wdata`` and ``u_ctl.held_addr``, which face the 1.2 ns hold uncertainty of ``clk_ctl``. Its longest chains, five cells each, follow the acknowledge synchronizer and the first reset stage.
* The fabric registers are the tightest class. 173 of their 175 cells sit between a beat's stage register ``d`` and its lockup latch ``u_cell``.
* The line-window words take their worst path from the read capture registers ``cap_data``, not from another word of the window.
* The SRAM inputs (26 on ``u_field.u_grid`` from ``grid_wdata``, 7 on the banks from the packers) need no delay at any corner that was run with the 0.05 ns margin.

Forecast
--------

The replacement count was measured from the Liberty at the median input slew (0.0368 ns) and output load (0.0063 pF) of the delay cells in this layout. There ``sg13g2_buf_1`` takes 0.0516 ns and ``sg13g2_dlygate4sd3_1`` 0.2627 ns, so each delay cell takes six buffers. A buffer that drives only the next buffer (0.0024 pF) takes 0.0446 ns, which still gives six. The design has no other banned cell. The frozen count is 90,728 standard cells, which includes 515 antenna diodes and leaves out the 10 SRAMs and 181,920 fill cells, so the ECO may change 9,072 cells.

.. list-table::
   :header-rows: 1

   * - Replacement
     - Added
     - Removed
     - Resized
     - Changes
     - Share of the limit
   * - each delay cell removed, six buffers added
     - 13,392
     - 2,232
     - 0
     - 15,624
     - 172%
   * - each delay cell resized to a buffer, five added
     - 11,160
     - 0
     - 2,232
     - 13,392
     - 148%
   * - each chain replaced by the buffers of its demand, margin 0.05 ns
     - 3,791
     - 2,232
     - 0
     - 6,023
     - 66%
   * - the same with a margin of 0.10 ns
     - 5,394
     - 2,232
     - 0
     - 7,626
     - 84%

Replacing the delay cells like for like does not fit, by 6,552 changes or by 4,320 if each cell is resized in place. Only a repair sized to each chain's remaining demand fits, with 3,049 changes to spare at 0.05 ns and 1,446 at 0.10 ns. The scan path and the control domain make up 2,588 of its 3,791 buffers. The 671 chains with no demand are removed without replacement in that figure.

The demand was also taken at the other corners and modes:

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Demand (buf_1)
     - Worst slack (ns)
   * - fast, ``func``
     - 3,791
     - -0.042
   * - fast, ``shift``
     - 3,778
     - -0.042
   * - fast, ``flow``
     - 3,791
     - -0.042
   * - typical, ``func``
     - 1,514
     - -0.033
   * - slow, ``func``
     - 703
     - -0.003

In shift mode the two chains on the control reset's release have no hold check, which accounts for the 13 fewer buffers. The largest demand of each chain over the fast, typical and slow runs adds up to 3,791, taken from the chain tables with::

   awk -F'\t' 'FNR > 2 {if ($10 > m[$1]) m[$1] = $10} END {for (h in m) s += m[h]; print s}' <fast.tsv> <typ.tsv> <slow.tsv>

so the fast corner sets the demand of every chain.

The demand depends on the Liberty revision. With the kit's ``libs.ref`` copy (0.1.4), which ``flow/config.tcl`` names today, the same fast-corner run finds a worst slack of -0.074 ns and a demand of 4,945 buffers (7,177 changes, 79% of the limit). The like-for-like rows do not change.

What was not checked
--------------------

* No ECO was run. The forecast assumes that buffers add delay as the Liberty gives it at the typical point, and leaves out the wires, placement and legalization of the new cells, and their effect on setup.
* The demand rests on run 3's parasitics. A new frozen run will place and route differently.
* The kit update's own Liberty was not available, so its buffer delays were not checked.
* The hold-buffer share of area and the electrical limits after a replacement were not checked.
* The breakdown attributes each chain to its worst path only. A chain that also feeds paths of other classes is counted once.
* Sign-off was not rerun.
