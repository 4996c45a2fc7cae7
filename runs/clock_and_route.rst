Clock tree and global route of the trial netlist
================================================

``make finish`` at commit ``c04f0ac`` with 8 threads (``build/crg/reports/cts.rpt``, ``build/crg/logs/5_route.log``). The clock stage ran twice with the same result, which shows the run repeats at a fixed thread count; the first database was removed by the make rule when its tree report failed, and the rule now keeps it.

Clock tree
----------

::

   group        corner              setup WNS  setup TNS failing   hold WNS   hold TNS failing
   clk_pix      slow_1p08V_125C        -0.607   -153.410     583     -1.358    -11.810      31
   clk_fab      slow_1p08V_125C         0.660      0.000       0      0.485      0.000       0
   clk_ctl      slow_1p08V_125C         0.179      0.000       0     -0.200     -0.963      14
   clk_pix      fast_1p32V_m40C         2.260      0.000       0     -0.689    -12.789      86
   clk_fab      fast_1p32V_m40C         2.153      0.000       0      0.022      0.000       0
   clk_ctl      fast_1p32V_m40C         0.522      0.000       0     -0.778    -45.323     133
   SRAM lead at slow_1p08V_125C      1.067 to 1.203 ns (registers at 3.440 ns, SRAMs at 2.237 to 2.373 ns)
   fabric offsets at slow_1p08V_125C early -0.189 ns, late +0.307 ns from the mean 2.626 ns

The SRAM branch leads the registers by 1.07 to 1.20 ns at slow, inside the planned 1.0 to 1.4 ns, and the fabric's port registers sit within 0.31 ns of their mean. Setup repair took clk_pix from -1.006 to -0.607 ns. Hold repair stopped with RSZ-0064 (unable to repair all hold checks within margin) after 34 buffers. The clk_ctl misses at fast are chain 9's lockup latches: a latch that is open while the clock is low still has a same-edge hold check against the flop before it, so it carries the 1.2 ns uncertainty. The tree has 2,514 delay cells (the forecast of the kit update's banned classes); 103 lie on the SRAM branch and 157 on the fabric offsets, and the rest came from the stage's repair steps, which were not broken down further. Their area, summed from ``3_cts.odb`` with a one-off query, is 41,053 um2, 2.5% of the 1,626,303 um2 of cells, inside the 8% limit on hold buffers.

``flow/clock_report.tcl`` found six clk_pix pins over 150 ps at slow, the worst 0.474 ns at the input of a slew buffer behind the green packer's clock gate.

Global route
------------

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          350516        173848           49.60%             1 / 11 / 1819
   Metal3          597512        345817           57.88%            71 /  1 / 1543
   Metal4          844803        213312           25.25%             1 / 28 / 1583
   Metal5         1021611        363881           35.62%            30 /  1 / 1282
   Total          2814442       1096858           38.97%            103 / 41 / 6227
   route: FAIL, global routing left overflow ({other nets} 4267 {fabric nets} 1960)

The channel to the core's edge removed most of the fabric overflow over the outer banks (11,193 before). What remains lies around gap W and along the strip's halo: the gaps carry the fabric stages and every signal between the two streets, and at 235 um they are too narrow for both. The next run widens the gaps, or moves street traffic onto Metal5 over the banks outside the fabric band, before any detailed route. Detailed routing, the GDS and the full sign-off run were not reached.
