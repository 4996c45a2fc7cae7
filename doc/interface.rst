Ashburton-CRG interface
=======================

Ashburton-CRG resamples each colour of one 672-pixel stripe at its own offset and adds a shared luma detail term. This page states what you see at the ports and in the registers, fully enough to build a testbench or a driver. The number formats and derivations are in the plan (``plan.rst``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_pix``
     - in
     - 1
     -
     - pixel clock, 115 MHz
   * - ``rst_pix_n``
     - in
     - 1
     - async
     - pixel-domain reset, active low
   * - ``pix_in_tdata``
     - in
     - 32
     - clk_pix
     - input pixel: [31] frame start, [30] line end, [29:20] red, [19:10] green, [9:0] blue
   * - ``pix_in_tvalid``, ``pix_in_tready``
     - in, out
     - 1, 1
     - clk_pix
     - AXI4-Stream handshake of the input
   * - ``pix_out_tdata``
     - out
     - 32
     - clk_pix
     - output pixel, same layout as the input
   * - ``pix_out_tvalid``, ``pix_out_tready``
     - out, in
     - 1, 1
     - clk_pix
     - AXI4-Stream handshake of the output
   * - ``clk_ctl``
     - in
     - 1
     -
     - control clock, 25 MHz
   * - ``rst_ctl_n``
     - in
     - 1
     - async
     - control-domain reset, active low
   * - ``ctl_req``, ``ctl_we``
     - in
     - 1, 1
     - clk_ctl
     - request and write enable of the register port
   * - ``ctl_addr``, ``ctl_wdata``
     - in
     - 12, 32
     - clk_ctl
     - word address and write data
   * - ``ctl_ack``, ``ctl_rdata``
     - out
     - 1, 32
     - clk_ctl
     - acknowledge and read data
   * - ``clk_fab``
     - in
     - 1
     -
     - fabric clock, 133 MHz; the fabric channel has no reset
   * - ``fab_in_data``, ``fab_in_ctl``
     - in
     - 128, 32
     - clk_fab
     - DDR write channel from the input processor
   * - ``fab_out_data``, ``fab_out_ctl``
     - out
     - 128, 32
     - clk_fab
     - the same channel towards the memory controller
   * - ``fab_credit_in``
     - in
     - 4
     - clk_fab
     - credits from the memory controller
   * - ``fab_credit_out``
     - out
     - 4
     - clk_fab
     - credits towards the input processor
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable and test mode; both must be 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10, 10
     -
     - scan chains 0 to 7 on clk_pix, 8 on clk_fab, 9 on clk_ctl

The three clocks are asynchronous to one another. Each clock may run at any frequency up to its rated one; the transfer times hold at the rated clocks.

Pixel stream
------------

Normal operation
~~~~~~~~~~~~~~~~

A line has 672 pixels. The first pixel of a subframe carries the frame-start flag (bit 31) and the last pixel of every line carries the line-end flag (bit 30). A subframe has ``FRAME_LINES`` lines (1080 after reset). Transfers follow AXI4-Stream: a pixel moves on a rising edge of ``clk_pix`` where ``tvalid`` and ``tready`` are both high.

For each input subframe the block sends one output subframe of ``FRAME_LINES`` lines of 672 pixels, with the flags in the same positions. Output pixel (x, y) of colour c is computed as follows.

#. The offset of colour c at (x, y) is interpolated from the grid (see `Offset field`_). Its horizontal part ``dx`` and vertical part ``dy`` are in 1/32 pixel.
#. ``ix = x + (dx >>> 5)``, ``px = dx & 31``, ``iy = y + (dy >>> 5)``, ``py = dy & 31``. The horizontal phase is ``p = px >> S`` and the vertical phase ``q = py >> S``, where ``S = 5 - log2(PHASES)``.
#. For each tap line k = 0 to 3, with line ``t_k = clamp(iy - 1 + k, 0, last)``:
   ``Hsum_k = sum over j = 0..3 of HCOEF[p][j] * P(t_k, clamp(ix - 1 + j, 0, 671))`` and
   ``Hr_k = (Hsum_k + 128) >>> 8``. ``P(t, x)`` is the input colour c of line t, column x, and ``last`` is the last line of the subframe (``FRAME_LINES - 1``, or the last complete line when a frame start arrived early).
#. ``Vsum = sum over k = 0..3 of VCOEF[q][k] * Hr_k`` and ``F_c = clamp((Vsum + 128) >>> 8, 0, 1023)``.
#. The luma of the pixel is ``Y(x) = (77 * F_red + 150 * F_green + 29 * F_blue + 128) >> 8``.
#. The detail is ``d = 2 * Y(x) - Y(x - 1) - Y(x + 1)``, with ``Y(-1) = Y(0)`` and ``Y(672) = Y(671)``.
#. The cored detail is ``d - T`` where ``d > T``, ``d + T`` where ``d < -T``, and 0 otherwise, with ``T`` the coring threshold.
#. ``g = (cored * GAIN + 8) >>> 4`` and ``lim = clamp(g, -LIMIT, LIMIT)``.
#. The output colour is ``clamp(F_c + lim, 0, 1023)``.

``>>>`` is an arithmetic shift (it rounds towards minus infinity), and ``clamp(v, lo, hi)`` is v limited to [lo, hi]. All arithmetic is exact; nothing wraps. With the registers at their reset values the sharpener adds 0.

The coefficients are signed 10-bit values with 8 fractional bits. Tap j of the horizontal filter weights column ``ix - 1 + j`` and tap k of the vertical filter weights line ``iy - 1 + k``. Coefficients that sum to 256 give unit gain.

Throughput and line timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The block accepts and delivers one pixel per clock. Output line y is started once input line ``y + 5`` is complete (or the input of the subframe has ended), and uses input lines ``y - 4`` to ``y + 5``. The input is held off (``pix_in_tready`` low) while the next line would overwrite a line that an unfinished output line still needs. The input buffer takes up to two pixels after a hold-off begins. Twelve lines of each colour are stored. After the last input line of a subframe the remaining output lines are produced without further input.

With ``pix_out_tready`` always high, every output line leaves in 672 consecutive cycles, provided the offset field meets both of these bounds for each colour:

* the horizontal offset changes by at most 1/4 pixel from one pixel to the next, and
* the vertical offset spreads (largest minus smallest) by less than one pixel over any 16 consecutive pixels of a line.

Both bounds apply to the offsets after the e-shift and the clamp.

Beyond these bounds the block can pause inside a line (``pix_out_tvalid`` low), and the output values stay as computed above. Between lines there is a gap of at most 100 cycles.

A frame start is accepted when it is transferred at the port, and ``FRAME_LINES`` and ``PARITY`` are taken for its subframe there. Its subframe begins once the output of the previous subframe is complete. Until then the input buffer takes at most one pixel after the frame start and the input is held off, for about 3,500 cycles after a full subframe. A source with at least six lines of vertical blanking never sees this. An early frame start in mid-subframe is accepted in the same way.

Errors in the input stream
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each error sets a sticky bit in ``STATUS``.

.. list-table::
   :header-rows: 1

   * - Case
     - Behaviour
     - Bit
   * - Short line: a line end before the 672nd pixel
     - the line is completed with copies of its last pixel while the input is held off
     - SHORT_LINE
   * - Long line: no line end on the 672nd pixel
     - the line ends at the 672nd pixel, and the pixels after it are discarded up to and including the next pixel with a line end (or up to a frame start); the bit is set by the 672nd pixel
     - LONG_LINE
   * - Early frame start: a frame start before ``FRAME_LINES`` lines are complete
     - a partial line is discarded; the old subframe ends with its complete lines, and its output still has ``FRAME_LINES`` lines, with missing lines replicated from its last complete line; a subframe with no complete line produces no output
     - EARLY_FRAME
   * - Late frame start: a pixel without frame start after ``FRAME_LINES`` complete lines
     - the pixel is discarded, as are all others up to the next frame start
     - LATE_FRAME

After a pixel reset, every pixel before the first frame start is accepted and discarded, and no bit is set. A frame start in mid-line counts as an early frame start and ends the line. A pixel with both flags is a one-pixel short line. The tail of a long last line counts only as LONG_LINE, and LATE_FRAME starts after its line end. A pixel with both flags ends a tail or a run of late pixels as a frame start.

Offset field
------------

The misconvergence grid has 13 columns and 18 rows at a pitch of 64 pixels. Grid point n = ``row * 13 + col`` holds six signed 10-bit offsets in 1/32 pixel: red, green and blue, each horizontal and vertical. Column 0 lies ``GRID_ORIGIN`` pixels before the first pixel of the stripe.

For output pixel (x, y), with ``r = y >> 6``, ``fy = y & 63``, ``u = x + GRID_ORIGIN``, ``col = u >> 6`` and ``fx = u & 63``, each of the six components is

* ``V_j = G[r][j] * (64 - fy) + G[r + 1][j] * fy`` for the columns j = col and col + 1,
* ``off = (V_col * (64 - fx) + V_col+1 * fx + 2048) >>> 12``,
* plus ``ESHIFT_H`` (horizontal) or ``ESHIFT_V`` (vertical) in a subframe of parity 1,
* clamped to [-448, 447] horizontally and [-96, 127] vertically, which is -14 to just under +14 pixels and -3 to just under +4 lines. A clamp in any component of any pixel sets OFFSET_RANGE.

Subframe parity
~~~~~~~~~~~~~~~

The stream carries no parity, so the block counts it. Each accepted frame start gives the new subframe the parity held in ``PARITY`` and then inverts ``PARITY``. A pixel reset sets ``PARITY`` to 0. After an early or late frame start, write ``PARITY`` again to realign the shift.

Register port
-------------

Handshake
~~~~~~~~~

The port uses a four-phase handshake on ``clk_ctl``.

#. Drive ``ctl_we``, ``ctl_addr`` and ``ctl_wdata`` and raise ``ctl_req``. Hold them until ``ctl_ack`` is high.
#. The block performs the access in the pixel domain and raises ``ctl_ack``. For a read, ``ctl_rdata`` is valid from one cycle before ``ctl_ack`` rises until ``ctl_ack`` falls. After a write its value is not specified.
#. Lower ``ctl_req``. The block lowers ``ctl_ack``.
#. Raise ``ctl_req`` for the next transfer only after ``ctl_ack`` is low.

Inputs are sampled on the falling edge of ``clk_ctl``. At the rated clocks ``ctl_ack`` rises within 10 ``clk_ctl`` cycles of ``ctl_req``, and a grid access can wait up to 64 ``clk_pix`` cycles more. Every address is acknowledged; unmapped addresses read 0 and ignore writes. ``ctl_ack`` and ``ctl_rdata`` are 0 from a control reset until the next transfer.

Register map
~~~~~~~~~~~~

Addresses are word addresses on ``ctl_addr``. Signed fields are two's complement.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Description
   * - 0x000
     - ID
     - [31:0] RO
     - 0x43524701
     - block identifier
   * - 0x001
     - STATUS
     - [4:0] W1C, [8] RO
     - 0
     - sticky bits: [0] OFFSET_RANGE, [1] EARLY_FRAME, [2] LATE_FRAME, [3] SHORT_LINE, [4] LONG_LINE; [8] parity of the last accepted subframe (0 after reset)
   * - 0x002
     - FRAME_LINES
     - [10:0]
     - 1080
     - lines per subframe; a write stores bits [10:0], raised to 16 if below and lowered to 1080 if above
   * - 0x003
     - GRID_ORIGIN
     - [5:0]
     - 0
     - pixels from grid column 0 to the first pixel of the stripe
   * - 0x004
     - ESHIFT
     - [7:0], [15:8]
     - 0
     - signed horizontal and vertical e-shift in 1/32 pixel, added in subframes of parity 1
   * - 0x005
     - PARITY
     - [0]
     - 0
     - parity of the next subframe
   * - 0x006
     - SHARPEN
     - [7:0], [15:8], [25:16]
     - 0
     - unsigned GAIN in 1/16, unsigned coring threshold T, unsigned LIMIT
   * - 0x100 + 4p + j
     - HCOEF[p][j]
     - [9:0]
     - 0
     - horizontal coefficient of phase p (p < PHASES), tap j
   * - 0x200 + 4q + k
     - VCOEF[q][k]
     - [9:0]
     - 0
     - vertical coefficient of phase q, tap k
   * - 0x400 + 2n
     - GRID_LO[n]
     - [29:0]
     - none
     - grid point n < 234: [9:0] red horizontal, [19:10] red vertical, [29:20] green horizontal
   * - 0x401 + 2n
     - GRID_HI[n]
     - [29:0]
     - none
     - grid point n: [9:0] green vertical, [19:10] blue horizontal, [29:20] blue vertical

Unused bits read 0. A write to GRID_LO only loads a staging register; a write to GRID_HI of point n stores point n with the staging register as its low word. Write GRID_LO of a point, then its GRID_HI. Neither reads nor resets change the staging register. Reads of either word return the stored point. The grid is not cleared by any reset. Grid addresses of points 234 and above (0x5D4 to 0x7FF) and coefficient addresses at or above PHASES read 0 and ignore writes.

Concurrent use
~~~~~~~~~~~~~~

* A grid write or read waits for a cycle in which the interpolator does not read the grid. Lines interpolated after the write use the new point. The change can take effect inside a line, at a grid column boundary. Which line of the current subframe is the first to do so is not specified, so change the grid during vertical blanking, or accept one mixed subframe.
* A coefficient write takes effect from one pixel onwards; which pixel is not specified. The same holds for ``SHARPEN``, and every pixel is computed with one ``SHARPEN`` value. At most 16 pixels that leave after ``ctl_ack`` rises still use the old value.
* ``GRID_ORIGIN`` and ``ESHIFT`` are sampled at the start of each output line. A write applies at the latest from the second output line that begins after ``ctl_ack`` rises.
* ``FRAME_LINES`` and ``PARITY`` are sampled at each accepted frame start. A ``FRAME_LINES`` or ``PARITY`` write acknowledged before a frame start is accepted applies to its subframe, one whose ``ctl_req`` rises after it applies to the next, and one in between to either, the same for the whole subframe and for ``STATUS[8]``.
* A write to STATUS clears the bits written as 1. A sticky event in the same cycle wins, so the bit stays set.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_pix_n``
     - 8 rising edges of ``clk_pix``, which must run
     - clears the pixel pipeline, the line-buffer bookkeeping (stored lines are marked empty), the interpolator, all registers but the grid, and both coefficient tables. ``pix_in_tready`` and ``pix_out_tvalid`` are low from the assertion until a few cycles after the release. A control transfer is acknowledged only once the pixel domain is out of reset. An access that the pixel domain completed before it entered reset can still be acknowledged up to four ``clk_pix`` and five ``clk_ctl`` cycles after ``rst_pix_n`` falls; a read then returns the value from before the reset. If the pixel reset falls between the rise of ``ctl_ack`` and the fall of ``ctl_req``, the pixel domain sees the request again after the release and performs the write once more, without a second acknowledge, so the register then holds the written value rather than its reset value. This holds while ``ctl_req`` stays high until the pixel domain is out of reset; if it falls while the pixel domain is still in reset, the write is not performed again and the register keeps its reset value.
   * - ``rst_ctl_n``
     - 4 cycles of ``clk_ctl``
     - ends a transfer in progress and clears ``ctl_ack`` and ``ctl_rdata``. A write that the pixel domain had already taken is completed there; otherwise it is not performed. The next transfer starts only once both sides are idle.

The two resets are independent and may overlap in any way. Neither touches the fabric channel or the grid contents. Memory enables are held inactive before any other pixel-domain register is cleared, so a reset during a grid write never writes another grid point. A grid write that is interrupted by ``rst_pix_n`` either completes or leaves the point unchanged.

With ``test_mode`` high, both resets act directly, without their synchronizers.

Fabric channel
--------------

The channel runs on ``clk_fab`` and has no reset. ``fab_in_ctl[31]`` is the valid bit of a beat, ``[30:15]`` its byte strobes and ``[14:0]`` its address. ``fab_out_ctl[31]`` repeats ``fab_in_ctl[31]`` two cycles later, and in every cycle in which it is high the other bits of ``fab_out_ctl`` and ``fab_out_data`` repeat those of the beat. While it is low they hold the last beat. ``fab_credit_out`` repeats ``fab_credit_in`` two cycles later. The block neither drops nor creates a beat or a credit. The channel is flushed within two cycles by the idle values at its ends, and the pixel and control resets leave it untouched.

Scan
----

In scan shift (``test_mode`` and ``scan_en`` high, all clocks at 25 MHz), each ``scan_in[i]`` shifts through chain i to ``scan_out[i]``. Chains 0 to 7 hold the pixel-domain registers, chain 8 the fabric registers and chain 9 the control-domain registers. Every clock gate passes its clock while ``scan_en`` is high. In functional operation ``scan_out`` is not defined.
