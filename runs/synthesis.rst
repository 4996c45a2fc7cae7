First synthesis and the choice of PHASES
========================================

The first synthesis of the full RTL (Yosys, slow corner, the two AOI cells that the announced kit update bans left out) was run at PHASES 16 and 8 with two ABC scripts. Timing is the slow corner in func mode with ideal clocks and no wires, after the high-fanout nets were buffered (``build/crg/synth_timing.txt``).

.. list-table::
   :header-rows: 1

   * - PHASES
     - ABC script
     - Logic cells
     - Buffers
     - Cell area (um2)
     - Flops
     - clk_pix WNS (ns)
   * - 16
     - area (dch, map)
     - 89,758
     - 12
     - 1,228,692
     - 10,182
     - +1.49
   * - 8
     - area (dch, map)
     - 84,303
     - 14
     - 1,153,443
     - 9,518
     - +1.49
   * - 8
     - Yosys delay script
     - 63,687
     - 4,346
     - 1,118,979
     - 9,002
     - +0.84

PHASES moves the count by only 5,000 cells, because the coefficient tables are a small part of the block. The count is far above the planned 33,000: the kit has no full-adder cell, the line windows of the three fetch schedulers hold 3,240 flops, and the three filters take about 26,000 cells. PHASES is set to 8, the value nearest the planned size, and the delay script is used, since it gives a quarter fewer cells for the same area. Function was neither cut nor padded. The banned-class count (the ECO forecast) is 0 after synthesis.

With the later RTL changes (output FIFO of 16 entries, vertical coefficients registered at each filter) the count is 63,580 logic cells.

The frozen RTL (commit ``4d51fef``: per-line horizontal coefficient copies in the filters, the sharpener's extra stage, the staging register's reset) synthesizes to 65,998 logic cells, 3,906 buffers, 9,517 flops and 1,158,523 um2 of cells, with clk_pix at +1.49 ns before placement and no cell of the banned classes (``build/crg/synth_cells.txt`` and ``synth_timing.txt`` of that run).

The RTL freeze moved to commit ``613a0d6``, whose only change is the line head of ``crg_fetch`` waiting for the window of every active line (``runs/crossing.rst``). It synthesizes to 66,177 logic cells, 3,907 buffers, 9,517 flops, 164 latches and 1,159,431 um2 of cells, with clk_pix at +1.49 ns before placement and no cell of the banned classes (run 7, ``build/crg/synth_cells.txt`` and ``synth_timing.txt``).
