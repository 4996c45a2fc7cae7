Power of crg on the sign-off workload
=====================================

This record breaks the block's power on the sign-off workload down by phase, group, unit and register group, first on the final databases of release 1.1 (commit ``24b2cd8``, run 13, the release run) and then on the databases of release 1.2. The figures come from sign-off's ``power`` check: the workload (``+test=workload``, 37,146 ``clk_pix`` cycles) runs on the final netlist in Verilator, each net's toggles and high time are counted, every pin of the routed database is annotated with them, and OpenSTA reports the power at the typical corner on the extracted parasitics. ``power/README.rst`` gives the method of the scripts, and the commands are listed at the end.

Phase windows
-------------

The probe (``power/probe.sv``) replays the workload on the RTL beside the locked bench and cuts it into windows from the pixel transfers at the input and the output. The bench has two subframes, no line blanking and a short wait between the subframes. Both valid signals are high for 57.8905% of the run on the RTL, and the activity file of run 13's sign-off gives 57.8899% for the netlist, so the netlist's run and the RTL's run have the same timeline.

.. list-table::
   :header-rows: 1

   * - Window
     - Phase
     - From (ns)
     - To (ns)
     - Cycles
   * - load
     - register load
     - 0
     - 48,083.671
     - 5,529
   * - fill1, fill2
     - fill
     - 48,083.671, 186,037.015
     - 83,650.311, 221,603.655
     - 4,090 each
   * - full1, full2
     - full
     - 83,650.311, 221,603.655
     - 141,583.063, 279,536.407
     - 6,662 each
   * - tail1, tail2
     - tail
     - 141,583.063, 279,536.407
     - 183,106.463, 321,059.807
     - 4,775 each
   * - idle1, idle2
     - idle
     - 183,106.463, 321,059.807
     - 186,037.015, 323,024.854
     - 337 and 226

The product-weighted power is 0.75 of the full phase's power, 0.24 of the idle phase's and 0.01 of fill and tail's together. A phase's power is the energy of its windows over their time.

Release 1.1
-----------

.. list-table:: Sign-off power by phase, release 1.1 (mW)
   :header-rows: 1

   * - Phase
     - Frozen block
     - Kit-update ECO
   * - register load
     - 55.17
     - 56.09
   * - fill and tail
     - 80.37
     - 82.00
   * - full
     - 105.75
     - 108.03
   * - idle
     - 55.86
     - 56.80
   * - **product-weighted**
     - **93.52**
     - **95.47**
   * - whole run, windows added
     - 85.35
     - 87.10
   * - whole run, sign-off ``power_mw`` (run 13)
     - 82.62
     - 84.37

The windows added give 2.7 mW more than one run over the whole workload. Clock and combinational power agree to 0.05 mW, and the difference is in the registers (+1.30 mW) and the macros (+1.39 mW), whose Liberty power depends on the state of other pins. OpenSTA takes that state from each pin's duty as if the pins were independent, so the figure depends on the span over which the duties are averaged. The target is judged on the windows, which is the method for release 1.1 and every later run.

.. list-table:: Groups, frozen block, release 1.1 (mW)
   :header-rows: 1

   * - Group
     - Full
     - Idle
     - Product-weighted
   * - register clock pins
     - 24.06
     - 21.58
     - 23.45
   * - clock tree buffers and inverters
     - 18.01
     - 14.89
     - 17.24
   * - clock wires and clock pins (switching)
     - 12.02
     - 10.12
     - 11.55
   * - combinational logic
     - 14.43
     - 0.00
     - 10.90
   * - data buffers (repair, hold, ports)
     - 12.21
     - 3.48
     - 10.07
   * - SRAM macros (analysis)
     - 12.03
     - 0.00
     - 9.07
   * - register data
     - 8.25
     - 1.53
     - 6.60
   * - clock slew repair buffers
     - 2.10
     - 1.95
     - 2.07
   * - ``sg13g2_buf_16`` trunk repeaters
     - 2.04
     - 2.02
     - 2.03
   * - clock gates
     - 0.33
     - 0.25
     - 0.31
   * - ``sg13g2_buf_8`` against drive-1 clock drivers
     - 0.24
     - 0.01
     - 0.18
   * - leakage
     - 0.03
     - 0.03
     - 0.03

The clock network and the registers' clock pins take 57.5 mW of the 93.5 mW. A free-running ``sg13g2_sdfrbpq_1`` costs 21.6 fJ a clock edge at its clock pin (the idle window's median), about 5.0 uW at 115 MHz, and 4,369 of the 9,807 registers and latches run free. The 511 leaf buffers of the free-running register trees are all ``sg13g2_buf_16``: the tree builder chose the strongest buffer of its list for the sinks (``Sink buffer is sg13g2_buf_16`` in the log of the clock stage), although a leaf drives at most eight clock pins. Over the whole run they take 12.16 mW, 8.51 mW of it internal. A ``sg13g2_buf_8`` has half the internal energy and half the input capacitance.

.. list-table:: Units, frozen block, release 1.1, with their clock trees (mW)
   :header-rows: 1

   * - Unit
     - Full
     - Idle
     - Product-weighted
   * - line-buffer banks (nine SRAM macros, analysis)
     - 15.39
     - 0.85
     - 11.82
   * - fetch schedulers, tap registers (three colours)
     - 12.75
     - 5.20
     - 10.91
   * - fabric stages
     - 9.53
     - 10.78
     - 9.83
   * - polyphase filters, red, green, blue
     - 8.70, 8.66, 8.17
     - 3.15, 3.00, 2.75
     - 7.34, 7.27, 6.85
   * - field interpolator and grid memory
     - 6.78
     - 6.77
     - 6.78
   * - input parser, packers and line sequencer
     - 6.94
     - 2.86
     - 5.94
   * - fetch schedulers, red, green, blue
     - 5.99, 5.91, 5.92
     - 4.18, 4.01, 4.13
     - 5.55, 5.44, 5.48
   * - sharpener
     - 3.14
     - 2.05
     - 2.88
   * - control port and register file
     - 2.04
     - 2.03
     - 2.04
   * - output FIFO and port register
     - 1.97
     - 0.79
     - 1.69
   * - coefficient tables
     - 1.64
     - 1.57
     - 1.62
   * - not attributed, scan ports, polyphase output registers, reset synchronizers
     - 2.20
     - 1.73
     - 2.08

The field interpolator draws the same 6.8 mW in every phase, and the filters keep half their full-phase power in the idle phase: their registers are clocked every cycle whether a pixel is present or not.

.. list-table:: Largest register groups, frozen block, release 1.1
   :header-rows: 1

   * - Register group
     - Registers
     - Clock gate
     - Loads in the full phase
     - Loads in the idle phase
     - Idle (mW)
   * - ``tap_pix`` (fetch, three colours)
     - 480
     - none
     - 0.94 (``ph_valid``)
     - 0
     - 2.41
   * - ``cap_data`` (fetch, per colour)
     - 3 x 180
     - none
     - 0.33 to 0.38 per colour, about 0.12 per bank (``mem_valid``)
     - 0
     - 2.70
   * - ``u_field.acc``
     - 132
     - none
     - 0.94 (``load``)
     - 0
     - 0.66
   * - ``u_coef.vcoef``
     - 120
     - none
     - 0.94 (``tap_valid``)
     - 0
     - 0.60
   * - ``u_field.delta``, ``v_last``
     - 198
     - none
     - 0.017 (``consume``)
     - 0
     - 0.99
   * - ``u_field.m_value``, ``word_low_row``
     - 156
     - none
     - 0.16 (engine busy)
     - 0
     - 0.78
   * - ``bank_addr`` (fetch, nine banks)
     - 81
     - none
     - about 0.12 per bank (access)
     - 0
     - 0.40
   * - filter pipelines (``hsum``, ``hcarry``, ``hround``, ``vcoef_local``, ``vsum``, ``vcarry``, ``filt_pix``)
     - 858
     - none
     - 0.94
     - 0
     - 4.29
   * - fabric beat latches
     - 159
     - none
     - every ``clk_fab`` cycle
     - every ``clk_fab`` cycle
     - 1.14
   * - fabric stages (``west_beat``, ``fab_out_data``, ``fab_out_ctl``)
     - 318
     - one per stage
     - with each beat (about 0.37 of ``clk_fab`` cycles)
     - with each beat
     - 2.66
   * - window words (fetch)
     - 3 x 1,080
     - one per word
     - 0.029 clock rate
     - 0
     - 0.00
   * - packers, output FIFO entries, coefficient rows and copies, settings
     - 1,880
     - yes
     - with their enables
     - 0
     - 0.00

SRAM accesses by kind
~~~~~~~~~~~~~~~~~~~~~

The probe counts each bank's clock edges by the state of ``A_MEN``, ``A_WEN`` and ``A_REN``. The macro Liberty gives 68.90 pJ for a read, 80.02 pJ for a write and nothing with ``A_MEN`` low on ``A_CLK`` at the typical corner.

.. list-table:: Line-buffer banks, release 1.1
   :header-rows: 1

   * - Phase
     - Reads
     - Writes
     - Idle edges
     - By counts (mW)
     - Analysis (mW)
   * - register load
     - 0
     - 0
     - 49,761
     - 0.00
     - 0.01
   * - fill
     - 92
     - 4,086
     - 69,442
     - 4.61
     - 3.78
   * - full
     - 34,291
     - 6,660
     - 78,965
     - 24.99
     - 12.03
   * - tail
     - 23,248
     - 6
     - 62,696
     - 19.30
     - 5.55
   * - idle
     - 0
     - 0
     - 5,067
     - 0.00
     - 0.00
   * - whole run
     - 57,631
     - 10,752
     - 265,931
     - 14.96
     - 6.58
   * - product-weighted
     - 
     - 
     - 
     - 18.87
     - 9.07

The analysis gives 44% of the count's energy over the run (35% against the one-run figure of 5.19 mW), because it multiplies the duties of ``A_MEN`` and ``A_REN`` where the two rise together. With the banks taken by counts, release 1.1's product-weighted power is 103.31 mW for the frozen block and 105.26 mW for the ECO. SRAM savings are judged on the counts. A bank is read about 0.9 times per output pixel per colour in the full phase, for four tap lines out of six window lines; the macros' chip select is already low in the idle phase and during the register load.

Causes, largest first
~~~~~~~~~~~~~~~~~~~~~

#. Registers clocked every cycle that load in a fraction of them: the capture registers load in the cycle after a read (about one cycle in eight for each bank), the field's column-step registers in 1.7% of the full phase and its engine registers in 16%, the bank addresses with an access, and every pipeline register of the fetch and the filters in none of the idle cycles.
#. Leaf buffers sized beyond their need: 547 ``sg13g2_buf_16`` leaves on the free-running trees, and ``sg13g2_buf_16`` at every tree level, with the clock slew repair adding 664 ``sg13g2_buf_8``.
#. The SRAM reads of the window lines that no tap line of the pixel uses (about a third of the reads by the count above). Restricting reads to the tap lines would delay the refill of a line that the vertical offset moves onto inside a line, which the throughput of 672 cycles a line does not allow (``doc/plan.rst``, Line buffers and fetch), so it is not changed.
#. Data activity in the filters and the fetch, which the pixels need, and the data buffers of repair and of the ports.

Release 1.2 changes
-------------------

``doc/plan.rst`` (Changes after freeze) lists the RTL changes and the lines of the breakdown that called for them. The clock tree changes were judged on release 1.1's placement at the clock stage, and every change with the stage estimate below.

Clock tree
~~~~~~~~~~

The clock stage (``flow/cts.tcl``) was run on run 13's placement with the tree builder's sink buffer and tree buffer set in turn. Figures are from ``make clock_report`` at the clock stage (placement estimate of the wires).

.. list-table:: Clock stage on release 1.1's placement
   :header-rows: 1

   * - Trial
     - Leaf buffer
     - Tree buffer
     - Slew repair buffers
     - Worst clock pin, slow
     - clk_pix mean / skew, slow
     - clk_ctl mean / skew, slow
   * - run 13 (release 1.1)
     - buf_16 (chosen by the builder)
     - buf_16
     - 664
     - 0.116 ns
     - 2.675 / 0.810 ns
     - 1.178 / 0.304 ns
   * - T1
     - buf_4
     - buf_16
     - 1,013
     - 0.115 ns
     - 2.699 / 0.941 ns
     - 1.185 / 0.304 ns
   * - T2
     - buf_8
     - buf_16
     - 636
     - 0.113 ns
     - 2.668 / 0.670 ns
     - 1.185 / 0.304 ns
   * - T3
     - buf_8
     - buf_8
     - 570
     - 0.113 ns
     - 2.680 / 0.750 ns
     - 1.208 / 0.171 ns

A buf_4 at every leaf needs 349 more slew repair buffers, each a buf_8 on a free-running net, which costs about as much as the leaves save. A buf_8 at the leaves and in the tree meets the same slew with fewer repair buffers and less skew.

Stage estimates
~~~~~~~~~~~~~~~

``power/stage.sh`` estimates the clock stage's power with the workload's activity on the stage's own netlist and the placement estimate of the wires. On release 1.1's clock-stage database it gives, beside the routed sign-off figures of the same windows:

.. list-table:: Stage estimate against sign-off, release 1.1 (mW)
   :header-rows: 1

   * - Window
     - Clock stage estimate
     - Routed sign-off
   * - fill1
     - 64.6
     - 65.7
   * - full1
     - 103.4
     - 105.5
   * - tail1
     - 92.3
     - 94.1
   * - idle1
     - 56.6
     - 58.0
   * - product-weighted from these windows
     - 91.9
     - 93.9

The stage estimate reads 2.1% low, so candidates' stage estimates are scaled by 1.021. Its groups agree with the routed ones to about 0.3 mW (register clock pins 23.79 against 24.06 mW in full1, tree buffers 17.92 against 18.01 mW).

.. list-table:: Stage estimates of the candidates, clock stage (mW)
   :header-rows: 1

   * - Database
     - full1
     - idle1
     - fill1, tail1
     - Product-weighted, scaled
     - Against release 1.1 (93.52)
   * - release 1.1 (run 13)
     - 103.4
     - 56.6
     - 64.6, 92.3
     - 93.9
     - 
   * - clock gates and T3 (first start of run 14)
     - 95.6
     - 32.9
     - 40.8, 84.2
     - 82.0
     - -12.4%
   * - run 14's third start: clock gates, T3 with the control clock's tree at buf_16, 183 leaves at buf_4, the soft blockage
     - 94.6
     - 31.4
     - 38.8, 83.7
     - 80.8
     - -13.6%
   * - the same with ``repair_timing -recover_power 100`` after the clock stage's repairs (trial, not in the flow)
     - 94.2
     - 31.1
     - 
     - 80.4
     - -14.0%

The clock gates take the idle phase from 56.6 to 32.9 mW, but the full phase only from 103.4 to 95.6 mW, because the gated pipelines load in 94% of its cycles. In full1 the register clock pins fall from 23.8 to 20.1 mW and the tree buffers from 17.9 to 13.2 mW; the slew repair buffers rise from 2.1 to 3.5 mW, since the new gated subtrees are built and repaired apart.

The stage estimate of run 14's flow is 1.3 mW short of the 15% (79.49 mW). Traced from the clock port or clock gate above each clock cell, the clock network of its full1 window costs 12.1 mW on the free-running pixel tree (760 cells), 4.9 mW under the three filter pipeline gates (378 cells for 858 registers), 2.3 mW under the tap gates and 1.8 mW under the packer gates. Each copy of a pipeline gate drives its own subtree: the builder hangs 16 leaves of about four registers on one root buffer with long wires, and the slew repair then puts a buf_8 in front of every leaf. A register under such a gate costs more clock power in the full phase than on the free-running tree (4.9 mW for the 858 pipeline registers, against about 3.8 mW by their share of the free-running tree), which takes back part of what the gate saves in the idle phase. What is left:

* the subtrees of the gates that load in most cycles, built as the free-running tree is, or those registers kept on it;
* the leaves of the gated subtrees and the slew repair buffers in front of register pins, sized as the free-running leaves are (a trial on the clock-stage database swapped 440 more buf_8 for buf_4 within 0.100 ns and took full1 from 94.6 to 94.0 mW, the product-weighted estimate by 0.45 mW);
* the fabric's 164 beat latches, clocked every ``clk_fab`` cycle (0.93 mW in full1);
* the free-running registers that load only with a pixel (``u_field.acc``, ``u_coef.vcoef``, the sharpener's stages, the input skid), about 3 mW in the idle phase;
* downsizing by ``repair_timing -recover_power`` after the closure, which the trial above puts at 0.4 mW.

Third form (run 15)
~~~~~~~~~~~~~~~~~~~

Commits ``6132be2`` and ``ad9b1a6`` take up three of the causes above in the clock stage (``flow/cts.tcl``, ``flow/leaf_size.tcl``); the RTL is that of run 14.

* The filter pipeline gates and the tap gates get a copy for every compact group of at most 32 registers, cut at the median across the wider axis, so that each copy stands among its registers and the free-running tree carries the clock to the copies. Run 15's clock stage placed 98 gate copies in all.
* After the last slew repair, every buf_8 in front of pixel clock registers, and every leaf that the first sizing made a buf_4, is judged as a buf_4 on a fresh placement estimate, and those over 0.100 ns at slow on any pin that they drive, or one level further down, go back to buf_8: 1,534 stayed at buf_4 and 252 at buf_8. The registers' mean insertion at slow rose from 2.768 to 2.827 ns, and the SRAM lead came out at 1.089 to 1.339 ns (limit 1.0 to 1.4 ns).
* ``repair_timing -recover_power 100 -setup_margin 0.05`` after the setup repair resized 1,659 cells (-0.3% of cell area); it took the worst setup slack on the estimate from +0.053 to +0.027 ns, so the margin argument does not hold it.

The stage estimate of this clock stage was not made: the Verilator build of the replay on the clock-stage netlist had compiled 76 of its 246 objects after 50 minutes at two jobs beside the candidate and was stopped, so the third form is judged on run 15's routed sign-off figures below.

Run 15's frozen database (``6132be2`` and ``ad9b1a6``, final at 01:16) measured as release 1.1 was, sign-off's ``power`` check once per window (``make power-phases``, ``make power-report``, ``make power-breakdown``):

.. list-table:: Sign-off power by phase, run 15 frozen block, against release 1.1 (mW)
   :header-rows: 1

   * - Phase
     - Release 1.1
     - Run 15
   * - register load
     - 55.17
     - 29.10
   * - fill and tail
     - 80.37
     - 63.56
   * - full
     - 105.75
     - 96.94
   * - idle
     - 55.86
     - 29.66
   * - **product-weighted**
     - **93.52**
     - **80.46 (-13.97%)**
   * - whole run, windows added
     - 85.35
     - 69.89

The product-weighted power is 0.97 mW above the target of 79.49 mW, so the target is not met on the frozen level, and the ECO level was not measured (its run was stopped, ``runs/closure.rst``, Run 15). By group in the full phase, against release 1.1: register clock pins 20.16 against 24.06 mW, tree buffers and inverters 15.36 against 18.01, clock wires and pins 10.93 against 12.02, combinational logic 14.43 against 14.43, data buffers 11.40 against 12.21, SRAM macros 12.02 against 12.03, register data 8.67 against 8.25, clock slew repair buffers 1.45 against 2.10, clock gates 0.63 against 0.33. The idle phase falls to 29.66 mW, with the register clock pins at 10.06 mW; the fabric stages (9.46 mW in the idle phase, 8.32 in the full) are now the largest unit outside the filters and banks.

The routed tree buffers of the full phase (15.36 mW) stand above the clock-stage estimate of the second form (13.2 mW, about 13.5 mW scaled), so the third form's gate copies and buffer sizing did not take the full phase below the second form's estimate (94.6 mW, 96.6 mW scaled, against 96.67 mW routed for full1). With no clock-stage estimate of the third form, the share of each of its three changes is not known. The 98 gate copies each got a buf_8 against their drive-1 output (233 weak drivers buffered in all, against 143 in release 1.1), and each copy stands at the root of a subtree of its own, which the full phase clocks in 94% of its cycles.

Traced from the clock port or clock gate above each clock cell (``power/clock_roots.py`` on run 15's final netlist and the full1 window's ``power/instances.tsv``), the full1 window's clock cells cost:

.. list-table:: Clock cells of full1 by the port or gate above them (mW)
   :header-rows: 1

   * - Root
     - Run 14, third start (clock-stage estimate)
     - Run 15 (routed)
   * - ``clk_pix`` free-running tree
     - 12.1 (760 cells)
     - 9.99 (734 cells)
   * - filter pipeline gates
     - 4.9 (378 cells)
     - 6.15 (462 cells)
   * - tap gates
     - 2.3
     - 2.85 (170 cells)
   * - packer gates
     - 1.8
     - 1.36 (67 cells)

The buffers in front of the registers at buf_4 took the free-running tree down by about 2.1 mW, and the compact gate copies took the pipeline and tap subtrees up by about 1.8 mW, since every copy brings its own drive buffer and subtree root. The clock stage therefore splits those gates by side and spread again, as before run 15, and keeps the sizing and the power recovery; by these figures that is worth about 1.35 mW product-weighted, which would put the frozen block near 79.1 mW against the target of 79.49 mW. No run has measured it.

Run 21
------

Run 21 (``38076dc``, the candidate of release 1.2 with the RTL repairs, ``closure.rst``, Run 21) gives the filter pipeline and tap gates compact copies again, as run 15 did, for timing, so the split of those gates that the paragraph above weighs is not in it. Its frozen database was measured with the repaired RTL's own probe (``make power-probe``, ``make power-phases LEVEL=crg PHASE_JOBS=3 PHASE_CORES=2``, ``make power-report``, ``make power-breakdown LEVEL=crg``, each window's sign-off run 469 to 510 s beside the ECO):

.. list-table:: Sign-off power by phase, run 21 frozen block (mW)
   :header-rows: 1

   * - Phase
     - Release 1.1
     - Run 15
     - Run 21
   * - register load
     - 55.17
     - 29.10
     - 29.68
   * - fill and tail
     - 80.37
     - 63.56
     - 64.22
   * - full
     - 105.75
     - 96.94
     - 97.66
   * - idle
     - 55.86
     - 29.66
     - 30.25
   * - **product-weighted**
     - **93.52**
     - **80.46 (-13.97%)**
     - **81.15 (-13.23%)**
   * - whole run, windows added
     - 85.35
     - 69.89
     - 70.56

The target of 79.49 mW is missed by 1.66 mW on the frozen level; the ECO level of run 21 was not measured. By group in full1: register clock pins 20.50 mW, tree buffers and inverters 15.32, combinational logic 14.24, SRAM macros 11.83, data buffers 11.68, clock wires and pins 10.93, the same split as run 15's within 0.35 mW a group. The full phase, weighted 0.75, still limits the figure for the reason given above.

Commands
--------

.. code-block:: sh

   make power-probe                          # probe run, build/power/windows.json
   make power-phases LEVEL=crg POWER_BUILD=/var/cache/crg-rel-build    # sign-off power once per window
   make power-phases LEVEL=crg_eco POWER_BUILD=/var/cache/crg-rel-build
   make power-breakdown LEVEL=crg POWER_BUILD=/var/cache/crg-rel-build
   make power-report
   python3 power/tables.py build/power/report.json build/power/windows.json crg=build/power/crg/breakdown.json

The release 1.1 figures above were made from a checkout of ``24b2cd8`` with its build folder of run 13, each window's sign-off run at ``-j 2``, three side by side, 200 to 220 s each.
