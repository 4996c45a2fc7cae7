Mutant survivors
================

The mutation check of ``signoff`` was run on the frozen RTL (``4d51fef``) with the bench of commit ``e396942``, at three threads:

.. code-block:: sh

   signoff run signoff/crg.toml --only lock,design,mutants --out build/signoff-mutants -j 3

It caught 27 of the 30 mutants drawn over all modules and 20 of the 20 drawn in control logic, against bars of 26 and 14. Mutant 19 was proved equivalent and replaced. The three survivors were reported as follows::

   PASS  mutants      2 of 2 items passed, 492 s
         note: survivor 7 (all): rtl/crg_ctl_port.sv:106: u_ctl.ctl_state[1] stuck at 1 in 'if (!req_fall) begin', in the logic of u_ctl.request (Yosys's $eq, pin A, bit 1 of 3)
         note: survivor 13 (all): rtl/crg_lockup_latch.sv:10: u_fab.g_beat_latch[0].u_latch.clk stuck at 0 at pin GATE_N of u_fab.g_beat_latch[65].u_latch.u_cell
         note: survivor 26 (all): rtl/crg_fetch.sv:381: u_front.u_fetch_g.tap_used[0] inverted in 'tap_used[b] != tap_used[b + 3]', in the logic of u_front.u_fetch_g.grant_upper

None of the three can be caught by a check that the interface specification supports, so the bench is unchanged. The search for mutant 26 found a throughput miss of the frozen RTL itself, which is described below and kept as the ``crossing`` case.

The line-head wait of ``runs/crossing.rst`` (``effdfe6``, merged as ``613a0d6``) added a fourth survivor. The same command on that RTL and bench reports it next to the three above::

   PASS  mutants      2 of 2 items passed, 446 s
         note: survivor 22 (all): rtl/crg_fetch.sv:289: bit 2 of 'tap_used[head_tap_slot[k]] = 1'b1' stuck at 0, in the logic of u_front.u_fetch_b.tap_used (Yosys's $demux, pin Y, bit 2 of 8)

It cannot be caught at the ports either, so the bench is still unchanged.

Mutant 7
--------

The compare that selects ``CTL_ACK`` for the ``request`` flop sees state bit 1 as 1, so the flop also clears in ``CTL_WAIT`` when the sampled ``ctl_req`` is low. In ``CTL_WAIT`` a transfer has started and the control side waits for the pixel side. ``ctl_req`` can only be low there when the host lowers it before ``ctl_ack`` rises, which step 1 of the handshake in ``interface.rst`` (Register port) forbids. The specification defines no result for a withdrawn request. The only specified way to end a transfer early is ``rst_ctl_n``, and it clears the state machine, ``request`` and the sampled request from the same reset, so it never leaves ``CTL_WAIT`` with the request low.

Even outside the handshake the mutant is hard to see. A temporary bench withdrew 40 writes to ``SHARPEN`` 2 to 5 cycles after raising them. With and without the mutant the port gave 31 late acknowledges and no hung transfer, because the pixel side had finished a register access before the withdrawal reached it. Reading the RTL, only an access that the pixel side holds longer than one ``clk_ctl`` cycle (a grid access that waits for the interpolator) would leave the mutant waiting in ``CTL_WAIT``. That case was not run.

Mutant 13
---------

``GATE_N`` of fabric beat latch 65 is held at 0, so the latch stays transparent. In a simulation without delays the second fabric stage still samples, at each rising edge of ``clk_fab``, the value that the first stage held before that edge, so every fabric output is unchanged. The latch only gives the middle segment its half period of hold margin (design review, case R3), and that margin is judged by the routed ``clk_fab`` hold report at the fast and slow corners, not by a bench.

Mutant 22
---------

Yosys builds ``tap_used`` from four ``$demux`` cells, one for each tap line, and ORs their outputs. The mutant holds output 2 of the cell for tap line 1 at 0 in the blue fetch. Tap line 1 is line ``iy``, the second of the four. Slot 2 thus drops out of ``tap_used`` only while it holds tap line 1 and no other tap line, which needs ``1 <= iy <= last - 1`` so that the clamp puts no second tap line there. In that state the issue check does not wait for the words of slot 2, and bank 2 no longer serves slot 2 ahead of slot 5. A line head still waits for slot 2, because it now waits for every active line. On the frozen RTL a head waited only for its tap lines, and ``+test=reset_pix`` caught the mutant there.

Note that the mutant is narrower than a ``tap_used[2]`` held at 0. That wider fault was applied to a scratch copy of ``crg_fetch`` and fails ``+test=throughput`` in ``steep``, where slot 2 is late as tap line 0 or 3::

   error: 856031000 ps, clk_pix cycle 98439: case steep: output word 957 (line 1 of its subframe run, x 285) is 29288632, expected 29188229

Why no run sees it
~~~~~~~~~~~~~~~~~~

A blue pixel comes out wrong only if tap line 1 lacks a word that the pixel reads while tap lines 0, 2 and 3 hold theirs. When the vertical offset crosses a line, only the outermost window reloads (``plan.rst``, Line buffers and fetch). A line is loaded two crossings before it becomes tap line 1 when the offset falls, and three when it rises. On the way it is tap line 0, or tap lines 3 and 2, and the issue check waits there for the words that the pixel reads. Tap line 1 can therefore only lack the third word of its window, which the next slide makes the second word of a pixel's span.

In a window that was in place before the last slide, that word is requested at the slide. It is read by the fifth pixel after the slide at the earliest, because the steepest horizontal offset that the grid can give (a 10-bit range over the 64-pixel pitch) moves the tap columns by at most three columns in two pixels. A read counts as present three cycles after its grant, one cycle later when the other window of the bank goes first, and one more for a packer write. The word thus arrives by the fifth cycle, in time for the fifth pixel. While the mutant acts, bank 1 serves tap lines 0 and 3, so the mutant's bank 2 is no slower than bank 1 apart from a packer write, and bank 1 is still checked. The margin is zero cycles in the worst case.

In a window loaded at one of the last crossings of a falling offset, the third word is the last word of the load. It races the load of the window that has just become tap line 0, which started at least one crossing later in another bank. The margin of that race was not derived, and the search below measured it instead.

Search
~~~~~~

Blue fields were generated with the model as one-subframe cases, with no offset in red and green, and replayed at full output rate (``+test=stall +case=NAME``) on a scratch build. The build carried the mutant in a copy of ``crg_fetch`` and a monitor that printed every cycle in which the mutated issue check let a pixel go that the original check would hold. Some runs added random input gaps (``+gap`` of 5 to 30) to move the packer writes. The generator, the cases and the copy were scratch files under ``build/`` and are not kept.

.. list-table::
   :header-rows: 1

   * - Blue field
     - Cases
     - Runs
   * - steepest horizontal zigzag (-512 and 511), constant vertical offset at eight levels, four origins
     - 32
     - 32
   * - random horizontal and vertical zigzags, random origin and row step
     - 60
     - 60
   * - vertical zigzags at full slope (the offset sweeps its clamp range in about 14 pixels), both directions, with flat, steep or random horizontal offsets
     - 2,550
     - 5,200
   * - the same with ``FRAME_LINES`` = 64, so that packer writes run through more output lines
     - 60
     - 60

.. list-table::
   :header-rows: 1

   * - Result
     - Count
   * - runs in which the mutant issued a pixel that the original check held
     - 0
   * - output errors with the mutant
     - 0
   * - pixels held inside a line at the steepest horizontal zigzag with a constant vertical offset
     - 0
   * - cycles in which tap line 1 held a pixel (1,650 runs that counted it)
     - 532, none with tap line 1 late alone
   * - cycles in which slot 2 as tap line 1 held a pixel
     - 135, each with another tap line late as well

In 130 of the 135 cycles the missing word of slot 2 had already been granted, so the bank order could not change it. In the other five, slot 5 wanted no word.

The existing runs also pass on the scratch build (``+test=workload``, ``throughput``, ``reset_pix +seed=1``, ``steep``, ``stall``, ``bounds``, ``range`` and ``origin``), and so does ``+test=steep`` on the mutation check's own build with ``+signoff_mutant=22``.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - Time
     - Result
   * - ``signoff run signoff/crg.toml --only lock,design,bench --out build/signoff-bench -j 3``
     - 3
     - 36 s (35 s bench)
     - 12 of 12 runs pass, ``bench_line_cycles`` = 672
   * - ``signoff run signoff/crg.toml --only lock,design,mutants --out build/signoff-mutants -j 3``
     - 3
     - 446 s (mutants), 7 min 27 s in all
     - 26 of 30 and 20 of 20 caught, survivors 7, 13, 22, 26
   * - field search on the scratch build
     - 3
     - about 25 min
     - tables above

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL (``4d51fef``)
     - Line-head wait (``613a0d6``)
   * - mutants caught, all modules
     - 27 of 30
     - 26 of 30
   * - mutants caught, control logic
     - 20 of 20
     - 20 of 20
   * - survivors with a written reason
     - 7, 13, 26
     - 7, 13, 22, 26

Both sign-off runs were made on this bench, which is the bench of ``613a0d6``, and the ``lock`` check passed in both. The margins above rest on the count of cycles and on the search, not on a proof, and the mutation check's own proof does not decide the mutant. A change to the fill order, the bank arbitration or the read latency can open the margin. A blue field with full-slope vertical sweeps and steep horizontal ramps, replayed at full output rate, is then the first test to try. Coverage and gate-level simulation were not run.

Mutant 26
---------

Each bank of a fetch scheduler serves a low and an upper window slot. When both want a word, the original grants the slot that holds a tap line, and alternates when both or neither do. The mutant inverts ``tap_used[0]`` in that compare for bank 0 of the green scheduler. It alternates between a tap and a non-tap slot and always grants the upper slot when both or neither hold a tap line. Pixel values are not affected, because a pixel is issued only once its words are present.

The specification fixes one figure for this timing. With ``pix_out_tready`` high and the field inside the throughput bounds, every output line leaves in 672 consecutive cycles (``interface.rst``, Throughput and line timing). The gap between lines is given only as a few tens of cycles, and the latency bound of 12 cycles (``plan.rst``, Pipeline and latency) is counted inside the block, where the bench can't look. A field inside the bounds on which the mutant pauses within a line would kill it, so one was searched for.

The search generated random one-subframe cases with the model (16 lines, ``GRID_ORIGIN`` from 0 to 63, horizontal steps of up to 8/32 pixel per pixel and vertical spreads of up to 31/32 line over 16 pixels, in green alone or in all colours). Each case inside the bounds was replayed at full rate with ``+test=workload +case=NAME`` on the mutation build, with and without the mutant. The cases and the script were scratch files under ``build/`` and are not kept.

.. list-table::
   :header-rows: 1

   * - Result
     - Fields
   * - generated, inside the bounds
     - 1,660 (237 more fell outside and were not run)
   * - a line over 672 cycles with mutant 26
     - 0
   * - a line over 672 cycles without a mutant (673 or 674)
     - 20
   * - largest gap between lines longer with the mutant (1 or 2 cycles)
     - 1,008
   * - the same gap, or 1 cycle shorter
     - 652

The mutant never made a line longer than 672 cycles, and its only effect at the ports was a line start up to two cycles later. No check that the specification supports can see that, so mutant 26 stays a survivor.

Throughput miss inside the bounds
---------------------------------

On 20 of the fields the frozen RTL took 673 or 674 cycles for a line, while mutant 26 took 672 on each of them. A temporary monitor put the pause after the first pixel of line 0 in three of them and of line 14 in a fourth, where the tap lines are clamped to the subframe. The ``crossing`` case reproduces it with a plain field. The vertical offset of green zigzags with a spread of 31/32 line over 16 pixels. With ``GRID_ORIGIN`` = 35 it is 29, 31 and 33 (in 1/32 line) at pixels 0, 1 and 2 of every line. The other colours have no offset, and ``model/check_bounds.py`` puts the field inside the bounds (green spread 31, horizontal step 0). The bench on the frozen RTL::

   case crossing: 16 lines, longest 674 cycles, largest gap between lines 46 cycles
   error: 184352000 ps, clk_pix cycle 21199: case crossing: an output line took 674 cycles, more than 672
   BENCH FAIL: 1 errors in test workload

The output pauses for two cycles after the first pixel of line 0, and every output word still matches the model. With mutant 26 in place the same run passes at 672 cycles with a gap of 47. The order in which the tap-first arbiter fills the windows at a line head is therefore a likely cause, but the RTL was not changed or analysed further. The case is replayed by hand (``tb/README.rst``) and is not in the sign-off runs, because the mutation check needs every run to pass with no mutant in place.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - Time
     - Result
   * - ``--only lock,design,mutants``, before
     - 3
     - 492 s (mutants), 8 min 12 s in all
     - 27 of 30 and 20 of 20 caught; survivors 7, 13, 26
   * - ``--only lock,design,bench``, with the ``crossing`` case added
     - 3
     - 39 s (25.4 s of simulation)
     - 12 of 12 runs pass, ``bench_line_cycles`` = 672
   * - ``--only lock,design,mutants``, after
     - 3
     - 468 s (mutants), 7 min 48 s in all
     - the same verdict for every mutant; survivors 7, 13, 26
   * - field search, 1,897 cases with and without mutant 26
     - 3
     - about 25 min
     - table above
   * - ``+test=workload +case=crossing``, RTL build
     - 1
     - under 1 s
     - 674 cycles, ``BENCH FAIL``

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - mutants caught, all modules
     - 27 of 30
     - 27 of 30
   * - mutants caught, control logic
     - 20 of 20
     - 20 of 20
   * - survivors with a written reason
     - none
     - 7, 13, 26
   * - cases inside the throughput bounds
     - ``workload``, ``bounds``
     - ``workload``, ``bounds``, ``crossing`` (674 cycles, a miss)

The ``lock`` check failed in every run, because ``signoff/crg.limits.toml`` and ``signoff/crg_eco.limits.toml`` differ from their locked copies. The other checks ran regardless. Coverage was not run.

Release 1.2
-----------

The clock gates of release 1.2 (``doc/plan.rst``, Changes after freeze) change the text of the gated registers, so the draw changes with them. The same check on the gated RTL catches 25 of the 30 mutants drawn over all modules and every mutant drawn in control logic, against bars of 26 and 14. Two new mutants were proved equivalent and replaced (a filter's first valid flag stuck at 0, and a bit of a Booth tree inverted). Mutants 7 and 13 survive as before, the release 1.1 survivors 22 and 26 are now numbered 23 and 27, and one survivor is new::

   FAIL  mutants      1 of 2 items passed, 286 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
         note: survivor 20 (all): rtl/crg_fetch.sv:681: u_front.u_fetch_b.tap_pix is never reset

Mutant 20
~~~~~~~~~

The mutant drops the asynchronous reset of the blue tap registers. They are now clocked only in a cycle in which the select stage holds an issued pixel (``sel_valid``, which is ``ph_valid``), and ``tap_valid``, which the filters need before they use the tap pixels, is ``ph_valid`` one cycle later and is reset itself. Every value that a filter takes from the tap registers was therefore loaded after the last reset, and the reset value never reaches a register that an output reads. No input sequence tells the mutant apart, so no bench test can catch it. Sign-off's proof of equivalence stopped at its CPU limit of 20 s on the whole block (``proofs/proof20.log`` is empty; ``patience`` multiplies other time-outs, and a run with ``patience = 5`` stopped the same way), and the mutant stays a survivor. The change stays, and ``crg*:mutants`` is listed in ``signoff/pending`` with a reason that starts with ``tool:``.

``tests/mutant_proof/run.sh`` stands in for the missing proof (``tests/mutant_proof/README.rst``). It builds a miter of the gated RTL against a copy whose blue tap registers have no reset, both read as synthesis reads them, with the clock gates as enables on the pixel clock and the SRAM outputs, fabric latches and registers of the other clocks as shared free inputs, which a fan-out check of ``tap_pix`` allows. ABC's signal correspondence folds the miter's output to the constant 0 from the reset state, so the mutant is equivalent at every output in every reachable state, not only to a depth. The same check finds a counterexample in cycle 1 when the output FIFO's ``level`` loses its reset, and leaves ``tap_valid`` without its reset unproven, so both bad inputs fail it. The run took 1,901 s (``runs/mutant_proof.log``):

.. code-block:: text

   mutant_proof:   tap_pix_hold    equivalent  expected equivalent      ok    the mutant of u_front.u_fetch_b.tap_pix
   mutant_proof:   tap_valid_hold  undecided   expected not-equivalent  ok    bad input: u_front.tap_valid never reset
   mutant_proof:   level_hold      different   expected different       ok    bad input: u_out.level never reset
   mutant_proof:   tap_pix_probe   different   expected different       ok    control: the same mutant with tap_pix compared too
   mutant_proof: PASS (u_front.u_fetch_b.tap_pix never reset is proven equivalent at every output of crg, unbounded; the controls differ or stay unproven)

The proof starts both copies in the same state apart from the mutated register, so the 16 unreset entries of the output FIFO start equal, and it checks PHASES = 8 only.

The run, on the working tree of the gated RTL:

.. code-block:: sh

   signoff run signoff/crg.toml --only coverage,mutants -j 6 --out build/signoff-mut

The check was run again with signoff 1.6d on commit ``4f3dc45`` (the same RTL), after sign-off's closing notes asked for every ``tool:`` row to be tried again:

.. code-block:: sh

   signoff run signoff/crg.toml --only lock,design,mutants --out build/signoff-mutants -j 3

It gave the same draw and verdicts in 580 s: 25 of 30 caught with 2 others proved equivalent, and survivors 7, 13, 20, 23 and 27. The proof of mutant 20 again ran under a CPU limit of 20 s (``proofs/proof20.log.cmd``: ``prlimit --cpu=20``) and left an empty log, so the ``tool:`` row stands.

The check was run once more on commit ``056e5db``, whose RTL carries the three repairs of release 1.2 (``grid_low`` without reset, GAIN and LIMIT carried with the pixel, FRAME_LINES and PARITY taken at the frame start's transfer) and whose bench holds their tests:

.. code-block:: sh

   signoff run signoff/crg.toml --only lock,design,bench,coverage,mutants -j 2 --out /var/cache/mut-main

Bench and coverage passed (the 12 bench runs took 49 s in all). The mutants gave the same draw and verdicts in 1,594 s: 25 of 30 caught with 2 others proved equivalent, and survivors 7, 13, 20, 23 and 27. Mutant 20's proof again ran under ``prlimit --cpu=20`` and left an empty log, so the ``tool:`` row stands. ``make mutant-proof`` on the same RTL passed in 2,026 s: mutant 20 is proven equivalent at every output of ``crg``, unbounded, and its controls differ or stay unproven, as on the RTL before the repairs.

The ``tool:`` row was tried twice more with signoff 1.6d on the same RTL (no file under ``rtl/`` has changed since ``056e5db``): once alone, with one job,

.. code-block:: sh

   signoff run signoff/crg.toml --only lock,design,mutants -j 1 --out build/signoff-mutants

(SIGNOFF PARTIAL for the three checks run, mutants open after 2,553 s), and once inside the frozen sign-off of run 21 (``signoff run signoff/crg.toml -j 7 --record``, mutants open after 3,096 s). Both gave the same draw and verdicts: 25 of 30 caught with 2 others proved equivalent, and survivors 7, 13, 20, 23 and 27. In both, mutant 20's proof ran under ``prlimit --cpu=20`` (``proofs/proof20.log.cmd``) and left an empty log, so the ``tool:`` row stands.

The row was tried again on a replaced machine (15 cores of an AMD EPYC), with signoff 1.6d on commit ``d399f2d`` (no file under ``rtl/`` or ``tb/`` changed since ``056e5db``), after sign-off's closing notes again asked for every ``tool:`` row to be tried:

.. code-block:: sh

   signoff run signoff/crg.toml --only lock,design,mutants --out build/signoff-mut -j 4

It gave SIGNOFF PARTIAL for the three checks run, mutants open after 403 s, with the same draw and verdicts: 25 of 30 caught with 2 others proved equivalent, and survivors 7, 13, 20, 23 and 27. Mutant 20's proof again ran under ``prlimit --cpu=20`` (``proofs/proof20.log.cmd``) and left an empty log, so the ``tool:`` row stands.
