Ashburton-CRG design plan
=========================

Ashburton-CRG corrects the chroma registration of one stripe of a three-panel LCoS e-shift projector. Each of the three instances in the projector processor owns 640 columns of the 1920 x 1080 panels plus 32 columns of overlap, so a stripe line has 672 pixels, at 120 subframes per second. Every colour is resampled at its own offset, which is interpolated bilinearly from a measured misconvergence grid and includes the half-pixel shift of the current subframe. A sharpener then adds cored and limited luma detail to all three colours. The block also carries the DDR write channel from the input processor to the memory controller through two register stages on the fabric clock.

The block is one flat level, top module ``crg``, on IHP SG13G2 with the kit's standard cells and single-port SRAM macros. The ports and registers are specified in ``interface.rst``, and the findings of the design review are in ``design_review.rst``.

Data flow
---------

.. code-block:: text

   pix_in -> input skid -> stream parser -> packers (x3) -> line-buffer banks (9) -> fetch (x3) -> polyphase (x3) -> sharpener -> output skid -> pix_out
                             field interpolator (grid SRAM) -> offsets -> fetch
                             fetch -> phases -> coefficient tables (6 lookups) -> polyphase
   ctl_* -> control port (clk_ctl) -> handshake crossing -> register file (clk_pix) -> settings, coefficient tables, grid SRAM
   fab_in -> stage 1 -> latch -> stage 2 -> fab_out ;  fab_credit_in -> stage A -> latch -> stage B -> fab_credit_out   (clk_fab)

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Front end
     - ``crg_linebuf``
     - input skid and stream parser, line and subframe sequencing, packers, nine SRAM banks, three fetch schedulers
   * - Fetch scheduler
     - ``crg_fetch`` (x3)
     - six line windows per colour, refills, offset select of the sixteen tap pixels
   * - Field interpolator
     - ``crg_field``
     - grid SRAM, vertical interpolation per column and line, horizontal per pixel, e-shift, clamp
   * - Coefficient tables
     - ``crg_coef``
     - horizontal and vertical flop tables of PHASES x 4 taps x 10 bits, six lookups per clock
   * - Polyphase filter
     - ``crg_polyphase`` (x3)
     - 4-tap horizontal filter on four lines, 4-tap vertical filter, rounding and clamp
   * - Sharpener
     - ``crg_sharpen``
     - luma, 3-tap high-pass, coring, gain, limit, added to each colour
   * - Output skid
     - ``crg_out_skid``
     - output register with a bypass and a 32-entry FIFO, issue credit
   * - Register port
     - ``crg_ctl_port``, ``crg_regfile``
     - four-phase port on clk_ctl, crossing, register map
   * - Fabric channel
     - ``crg_fabric``
     - two stages of 160 bits forward and 4 credit bits back, lockup latches between the stages
   * - Wrappers
     - ``crg_sram_512x64``, ``crg_sram_256x64``, ``crg_clock_gate``, ``crg_lockup_latch``, ``crg_sync``, ``crg_reset_sync``
     - kit macros and cells behind fixed ports

Line buffers and fetch
----------------------

Line L of a subframe is stored in bank ``L mod 3`` of its colour, in slot ``(L div 3) mod 4``, at word addresses ``slot * 128`` to ``slot * 128 + 111``. A word holds six pixels of one colour, column ``6w + i`` in bits ``[10i+9:10i]``. Twelve lines of each colour are stored: the ten that output line y uses (y - 4 to y + 5), the line being written and one line of slack.

Input line L may be written once ``L <= 11 + max(0, out_done - 4)``, where ``out_done`` counts the output lines whose pixels have all been fetched, because line L replaces line L - 12, and the oldest line still needed by output line ``out_done`` is ``out_done - 4``. Output line y starts once input line ``y + 5`` is complete. A frame start is accepted at its transfer on the port, where ``FRAME_LINES`` and ``PARITY`` are taken and carried with it in the input buffer, but its subframe begins only when the previous subframe has been fetched completely, so two subframes never share the buffers.

Each fetch scheduler keeps six line windows. Slot s holds the line congruent to s modulo 6 among ``iy - 2`` to ``iy + 3``, and each window holds three consecutive words, enough for the four tap columns and the next word. The four tap lines ``iy - 1`` to ``iy + 2`` are always among the six, so when the vertical offset crosses a line only the outermost slot reloads, and it is not yet a tap line. A window slides by one word as the horizontal position moves on. Each bank serves two windows and the packer's writes, which take priority; refills need ``2 * (1 + g) / 6`` reads per clock for a horizontal gradient g, plus ``1 / 6`` writes, so a bank is at most about 60% busy within the throughput bounds of ``interface.rst``.

Pipeline and latency
--------------------

Latency is counted from the clock edge at which a bank samples a read address to the edge that sets ``pix_out_tdata``. The bound is 12 cycles without contention, and the pipeline uses all 12.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 1
     - bank read data, captured at the macro pins
   * - 2
     - tap-line windows (bank select), pixel issue (``ph_valid``, ``ph_p``, ``ph_q``)
   * - 3
     - sixteen tap pixels of each colour (offset select), horizontal coefficients (one copy per tap line in each filter)
   * - 4, 5
     - horizontal products; horizontal sums rounded to ``Hr``
   * - 6, 7
     - vertical products; vertical sum rounded and clamped
   * - 8, 9
     - luma; luma of the next pixel
   * - 10
     - detail, cored and multiplied by the gain in carry-save form
   * - 11
     - detail, resolved and limited
   * - 12
     - detail added to the three colours and clamped, ``pix_out_tdata``

A pixel is issued at the edge that writes the last word it reads into its window, because the issue check counts a word from the cycle in which it returns from the bank. The select stage reads the windows only in the next cycle.

The first pixel of a line waits until the window of every active line holds all three words, which keeps the refills of the following pixels ahead of need and lets the line stream at one pixel per clock. The windows of lines that are not its tap lines count too, because a pixel a few places after the head can move onto one of them when its vertical offset crosses a whole line. The windows fill from the far word, so the words that the first pixel reads are the last ones read in their own windows. A bank shared with a window that is not a tap line can delay the first pixel by up to three more edges, which only lengthens the gap before the line.

No cycle is spare. If you add a stage, you must take a cycle back elsewhere, because the panel formatter's line timing sets the bound. Long paths are shortened with carry-save and Booth forms rather than with extra stages. ``make latency`` measures the figure on the RTL in the workload case, over the pixels issued soonest after their reads, and fails above 12.

Number formats
--------------

Widths follow the guard-bit count and interval bounds of the Static Analysis Guide, sections 1 and 2. A sum of N terms needs ``ceil(log2(N))`` guard bits, and the interval of each result is taken over the full range of its operands.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Operands
     - Interval
     - Width
   * - horizontal product
     - pixel [0, 1023] x coefficient [-512, 511]
     - [-523776, 522753]
     - 20 bits signed
   * - ``Hsum``
     - four products, 2 guard bits
     - [-2095104, 2091012]
     - 22 bits signed
   * - ``Hr = (Hsum + 128) >>> 8``
     -
     - [-8184, 8168]
     - 14 bits signed
   * - vertical product
     - ``Hr`` x coefficient [-512, 511]
     - [-4182024, 4190208]
     - 23 bits signed
   * - ``Vsum``
     - four products, 2 guard bits
     - [-16728096, 16760832]
     - 25 bits signed
   * - ``V_j`` (field, vertical)
     - convex sum of two offsets [-512, 511]
     - [-32768, 32704]
     - 16 bits signed
   * - field, horizontal
     - convex sum of two ``V_j``
     - [-2097152, 2093056]
     - 22 bits signed
   * - offset with e-shift
     - [-512, 511] + [-128, 127]
     - [-640, 638]
     - 11 bits signed
   * - detail ``d``
     - ``2Y - Y - Y``, Y in [0, 1023]
     - [-2046, 2046]
     - 12 bits signed
   * - ``cored * GAIN``
     - [-2046, 2046] x [0, 255]
     - [-521730, 521730]
     - 20 bits signed

Nothing wraps or saturates inside the filters. Each colour is clamped once at the end of the vertical filter and once after the detail is added.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Uncertainty, hold / setup
     - Sinks
   * - ``clk_pix``
     - 8.695 ns
     - 40 ns
     - 0.05 / 0.26 ns
     - pixel domain and the ten SRAMs
   * - ``clk_fab``
     - 7.518 ns
     - 40 ns
     - 0.225 / 0.225 ns
     - fabric stages in the two gaps
   * - ``clk_ctl``
     - 40 ns
     - 40 ns
     - 1.2 / 1.2 ns
     - control port only

The SRAM clock pins hang on their own branch of the ``clk_pix`` tree, 1.0 to 1.4 ns ahead of the mean register arrival at the slow corner. Read data leaves a macro 6.4 to 6.7 ns after its clock, so the early branch gives the read path its margin, and it covers the macros' input hold (1.03 ns on A_DIN and 0.89 ns on A_ADDR at slow) without delay cells. The input setup side keeps over 5 ns.

The control port captures its inputs on the falling edge of ``clk_ctl``, which leaves 0.8 ns of the 18 ns budget for setup and makes the 1.2 ns hold uncertainty harmless. ``ctl_rdata`` is loaded a cycle before ``ctl_ack`` rises and held while it is high, so both outputs take a hold multicycle, and the testbench asserts the stability that justifies it.

The fabric's registers that capture from a port are clocked early and those that launch to a port late, within 500 ps of the mean. A lockup latch, transparent while the clock is low, sits between the two stages of each direction, so the middle segment has half a period of hold margin whatever the skew.

Each reset is released through a two-stage synchronizer in its own domain. ``rst_ctl_n`` is asserted asynchronously, while in the pixel domain the assertion is also synchronized: the flops that drive the SRAM enables are cleared synchronously first, and the rest of the domain two cycles later, so no address or data flop of a macro changes while its enable is still active. Only the port handshake flops clear at once, so no transfer is accepted during a reset. ``clk_pix`` must therefore run while ``rst_pix_n`` is low. The fabric domain has no reset.

Size
----

The first synthesis corrected the planned size. At PHASES = 8 the block has 65,998 logic cells (no buffers or ties), 9,517 flops and 1.16 mm2 of cells, against the estimate of about 33,000 cells, and the RTL of the present freeze has 66,177. The planned size is now the measured count, about 66,000 logic cells at PHASES = 8, and the estimate of 33,000 stands as missed. PHASES moves the count by only about 5,000 cells between 8 and 16, so it is set to 8, the value nearest the estimate. The kit has no full-adder cell, so each adder bit takes three or more cells, and the three fetch schedulers keep 3,240 window flops. The figures and the choice are recorded in ``runs/synthesis.rst``.

The sign-off configuration gives ``cells = 66000``. That figure is the sign-off's size reference, against which the synthesized netlist may hold at most 1.5 times as many logic cells, and it is not a planned count.

Floorplan
---------

The outline was derived once and is now frozen, so that pins and macros keep their places through every later run and through the kit-update ECO. It is a rectangle 1.6 times as wide as it is tall, sized so that the synthesized cells with their scan flops (1.16 mm2) and the macros (1.44 mm2) fill 52% of the core. That gives a core of 2903.04 x 1814.40 um on the site and row grid, and with margins of 21 sites and 3 rows a die of 2923.20 x 1837.08 um (5,370,200 um2). ``flow/floorplan.tcl`` sets these figures directly and prints the utilization that the current netlist gives in them. The red and green banks stand back to back as one strip across the block, the blue banks along the south edge, and the grid memory at the top left. Every macro turns its pin edge toward a logic street, and no pin edge faces another macro.

.. code-block:: text

    north: pix_in_*, ctl_*, clk_pix, clk_ctl, resets, scan_en, test_mode, scan_in
   +--------------------------------------------------------------------------+
   | [grid, pins down]    street N: input, red fetch and filters, control,     |
   |                      register file, field interpolator                    |
   | [ red0  MX ]    gap W    [ red1  MX ]    gap E    [ red2  MX ]            |
   W [ grn0  R0 ]  stage 1    [ grn1  R0 ]  stage 2    [ grn2  R0 ]            E
   | street M: green and blue fetch and filters, coefficient tables and        |
   |           sharpener at the centre, output skid                            |
   | [ blu0  MX ]    gap      [ blu1  MX ]    gap      [ blu2  MX ]            |
   +--------------------------------------------------------------------------+
    south: pix_out_*, scan_out (in the gaps of the blue row)

The north street is 435 um and the middle street 790 um tall, from the logic that each holds. The outer banks stand 30 um inside the core's west and east edges, because the global router found no capacity over banks flush with the core's edge, so the two gaps are about 230 um wide.

The fabric bus crosses the strip west to east on Metal5, in a band kept free of power straps, with stage 1 in gap W and stage 2 in gap E, so each of its three segments spans one macro. The gaps also carry the traffic between the streets. The fabric pins have one order on both edges: ``fab_in_data[i]`` lies at the same height as ``fab_out_data[i]``, and ``fab_credit_out[j]`` at the same height as ``fab_credit_in[j]``.

The power grid has Metal1 rails, horizontal Metal5 straps and vertical TopMetal1 straps, which are the block's supply pins. Metal5 straps cross the SRAMs' Metal4 supply pins, and one TopMetal1 strap runs down each gap because the gaps' Metal1 rails end at the macros. TopMetal2 is left to the chip, so the block draws no TopMetal2 shape. Signals route on Metal1 to Metal5.

Changes after freeze
--------------------

Release 1.2 recovers power with the pins, outline, SRAM places and fabric stages of release 1.1, and repairs three faults of its RTL. Each change keeps every bench case passing bit for bit, 672 cycles a line and the 12-cycle latency. Each power change below is called for by a line of the breakdown in ``runs/power.rst`` (release 1.1, frozen block).

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Register groups and enable
     - Breakdown line that called for it
   * - Capture registers of each bank behind their own clock gate
     - ``cap_data`` of each fetch scheduler, 60 bits a bank, loaded only in the cycle after a read of that bank (``mem_valid``)
     - ``cap_data``: 3 x 180 registers, no clock gate, loads about 0.12 per bank in the full phase, 2.70 mW in the idle phase
   * - Bank addresses behind a clock gate per bank
     - ``bank_addr``, loaded with a write or a granted read of the bank, so the macro address also holds while the bank is idle
     - ``bank_addr``: 81 registers, no clock gate, about 0.12 per bank in the full phase
   * - Tap registers behind a clock gate per colour
     - ``tap_pix``, loaded only with an issued pixel (``ph_valid``, new input ``sel_valid`` of ``crg_fetch``)
     - ``tap_pix``: 480 registers, no clock gate, 0.94 in the full phase, none in the idle phase, 2.41 mW idle
   * - Filter pipeline behind one clock gate per colour
     - every data register of ``crg_polyphase`` but the coefficient copies and the flags, clocked while a pixel is in any stage (``in_valid`` or the first three valid flags)
     - filter pipelines: 858 registers, no clock gate, 4.29 mW in the idle phase
   * - Field engine and column-step registers behind two clock gates
     - ``m_value`` and ``word_low_row`` while the grid engine is in steps 3 to 9, ``delta`` and ``v_last`` with ``consume``; ``crg_field`` gains a ``scan_en`` input for its gates
     - ``u_field.delta``, ``v_last``: 198 registers, loads 0.017 in the full phase; ``m_value``, ``word_low_row``: 156 registers, 0.16
   * - Leaf and tree buffers of the register trees at ``sg13g2_buf_8`` (``flow/cts.tcl``)
     - the tree builder's sink and tree buffer, in place of ``sg13g2_buf_16``
     - clock tree buffers: 17.24 mW product-weighted, of which the 511 ``sg13g2_buf_16`` leaves of the free-running trees take 12.16 mW over the run
   * - Each filter keeps its own ``flags`` and each fetch scheduler its own ``bank_wen`` (``(* keep *)`` on their blocks)
     - the three filters' equal valid flags and the three colours' equal bank write enables, which synthesis merged into one copy each; 24 more registers than the merged netlist (9,541 against 9,517 at synthesis)
     - not a power line: sign-off's ``rtl`` check on run 15 found no partner for the merged copies that the new pipeline and capture gates' enables read (``fail registers: 572 of 9752 registers' next states differ from the RTL``, ``runs/closure.rst``, Run 15); with the keeps it passes on the placed database

The repairs each come with a bench test that fails on release 1.1's RTL and passes on release 1.2's.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Fault of release 1.1
     - Repair
     - Bench test
   * - A pixel reset between the GRID_LO and GRID_HI transfers, or across a GRID_HI transfer that is performed again after the release, stored the point with a zero low word
     - ``grid_low`` in ``crg_regfile`` has no reset, like the port's held transfer
     - ``grid_reset``, and ``reset_pix`` and ``reset_ctl`` now require the point whole
   * - A SHARPEN write between the sharpener's stages gave a pixel T, GAIN and LIMIT from two settings
     - GAIN and LIMIT are registered with T at the detail stage and carried with the pixel (28 registers, no stage added)
     - ``sharpen_write``
   * - The input skid took a frame start and one more pixel at once, while FRAME_LINES and PARITY were taken only when the previous subframe's output was complete, so a write in between landed in the wrong subframe
     - each skid entry carries FRAME_LINES and PARITY from its transfer at the port, where PARITY toggles and STATUS[8] changes (25 registers)
     - ``frame_settings``

Every new gate is a ``crg_clock_gate`` (``sg13g2_slgcp_1``) with its test enable on ``scan_en``, so it passes the clock while ``scan_en`` is high and its registers stay on the scan chains. A register behind a gate that loads only when its content is used holds a stale value in the other cycles, and no output reads it there: the capture word is taken into a window only with ``cap_valid``, the tap pixels only with ``tap_valid``, and every filter stage carries its valid flag beside its data.

Test
----

Chains 0 to 7 are on ``clk_pix``, chain 8 on ``clk_fab`` and chain 9 on ``clk_ctl``. They never mix clock domains, are stitched by location after global placement, and never end on a synchronizer's first stage. Chain 9 meets shift hold with lockup flops, each clocked on the edge opposite to the flop ahead of it, so both hops have half a period of margin and no shift cycle is added. Every flop except these lockups is a scan flop. With ``test_mode`` high the reset synchronizers pass their reset port straight through, and every clock gate passes its clock while ``scan_en`` is high.
