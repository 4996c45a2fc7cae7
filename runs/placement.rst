Placed timing of the trial netlist
==================================

``make place`` at commit ``c04f0ac``, on its netlist (63,580 logic cells, PHASES = 8) with the scan chains stitched, slow corner, placement parasitics and 5% derates (``build/crg/reports/place_timing.rpt``)::

   clock        WNS (ns)     TNS (ns)    failing
   clk_pix     -1.005735     -192.064        561
   clk_fab      1.701863        0.000          0
   clk_ctl      0.364871        0.000          0

The target was about -0.43 ns for clk_pix (5% of the period), so it is missed. The worst paths fall into two groups::

   hcoef[39]  -> u_poly_r.hcarry[13]          -1.006
   hcoef[103] -> u_poly_b.hcarry[57]          -0.776
   u_sharp.scaled_sum[3] -> pix_out_tdata[27]  -0.772

* The horizontal coefficients are registered at the tables in the middle street and each bit fans out, after Booth encoding, to the sixteen products of a filter; the red filter also sits across the memory strip. The vertical coefficients had the same fault one run earlier (-0.737 ns) and were fixed by looking them up a cycle earlier and registering them at each filter. The horizontal ones cannot take that fix, because the front end gives their phase only one cycle ahead of the pixels. The planned fix is a register copy of each filter's horizontal coefficients for every tap line, placed at the filter, fed one cycle ahead from a phase that the front end issues two cycles early.
* The sharpener's last stage resolves the carry-save gain product, limits it, adds it to three colours, clamps them and passes the output FIFO's bypass in one cycle. The spare cycle of the latency budget (11 of 12 used) is the planned fix: register the limited detail before the sum.

Neither fix is in this run. The fabric and control clocks meet their periods. Utilization is 54.5% after placement (north street 40.9%, middle street 41.8%, gap W 21.3%, gap E 14.0%).
