Line-head pause in the crossing case
====================================

On the frozen RTL the ``crossing`` case took 674 cycles for output line 0, although its field is inside the throughput bounds. The output paused for two cycles after the first pixels of the line. Every output word matched the model.

Cause
-----

The first pixel of a line waited only for whole windows on its own tap lines. The other active lines of the window filled after them, from the far word, and they were served last because the bank arbiter gives a tap line priority. In ``crossing`` the green vertical offset is 29, 31 and 33 (in 1/32 line) at pixels 0, 1 and 2 of line 0. Pixels 0 and 1 read lines 0 to 2 (slots 0, 1 and 2, one on each bank), and pixel 2 moves on to line 3. Line 3 is held in slot 3, which shares bank 0 with slot 0. Its word 0 was the last word that bank 0 read, and a packer write to bank 0 pushed it one cycle further.

The trace below was taken from ``u_front.u_fetch_g`` with a scratch copy of ``crg_fetch`` that prints its state at every clock edge. Cycle 0 is the realign of line 0. The grant columns are per bank (bank 0 on the right), and ``slot 3 word`` is the word that slot 3 asks for.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Head pixel
     - ``ready``
     - ``grant``
     - ``grant_upper``
     - ``wr_bank``
     - slot 3 word
     - Event
   * - 0 to 2
     - 0
     - 0
     - 111
     - 000
     -
     -
     - words 2, 1 and 0 of slots 0, 1 and 2
   * - 3
     - 0
     - 0
     - 001
     - 001
     - 000
     - 2
     - slot 3 starts from the far word
   * - 4
     - 0
     - 0
     - 000
     - 001
     - 001
     - 1
     - packer write takes bank 0
   * - 5
     - 0
     - 1
     - 001
     - 001
     - 000
     - 1
     - pixel 0 issues
   * - 6
     - 1
     - 1
     - 001
     - 001
     - 000
     - 0
     - pixel 1 issues, word 0 of slot 3 is read
   * - 7, 8
     - 2
     - 0
     -
     -
     -
     -
     - pixel 2 waits for word 0 of slot 3
   * - 9
     - 2
     - 1
     -
     -
     -
     -
     - word 0 returns, pixel 2 issues

Fix
---

The first pixel of a line now waits until the window of every active line holds all three words, not only those of its tap lines (``rtl/crg_fetch.sv``, the issue check). The pixels after the head then find every line of the window complete, whichever lines they move on to. The fill order and the arbiter are unchanged. The head can start up to three cycles later, which only lengthens the gap between lines. The output values are unchanged, because a pixel is still issued only once its words are present.

A narrower change was tried first. Only the tap windows of a line head filled from the far word, and the other lines from the near word. It passed ``crossing`` at 672 cycles, but 2 of 249 generated fields still took 673 cycles. In the one that was traced, pixel 2 needed words 0 and 1 of the new line because the horizontal offset moved its span across a word boundary, and a packer write delayed word 1.

``crossing`` is now replayed at full rate in ``+test=throughput`` after ``bounds``, with the 672-cycle line check. It could not be a run of its own, because the ``design`` check allows at most 12 bench runs and ``design.json`` already lists 12. The ``throughput_crossing`` entry was removed from ``signoff/pending``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Case
     - Longest line, before
     - Longest line, after
     - Largest gap between lines, before
     - Largest gap between lines, after
   * - ``crossing``
     - 674
     - 672
     - 46
     - 48
   * - ``bounds``
     - 672
     - 672
     - 47
     - 48
   * - ``workload``
     - 672
     - 672
     - 48
     - 48

The generated fields were random one-subframe cases inside the bounds, replayed with ``+test=workload`` on the frozen RTL, on the narrower change and on the fix. The generator and the cases were scratch files under ``build/`` and are not kept.

.. list-table::
   :header-rows: 1

   * - Fields
     - Count
     - Over 672 cycles, frozen
     - Over 672 cycles, narrower change
     - Over 672 cycles, fix
   * - random steps, green alone or all colours
     - 156
     - 1
     - 0
     - 0
   * - steep vertical spreads (90 to 132 grid steps)
     - 343
     - 1
     - 0
     - 0
   * - green alone, vertical offset near a whole line at the line head
     - 249
     - 7
     - 2
     - 0

The largest gap between lines did not change in any of the 748 generated fields.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - Time
     - Result
   * - ``+test=workload +case=crossing``, by hand
     - 1
     - under 1 s
     - 672 cycles, ``BENCH PASS``
   * - ``signoff run signoff/crg.toml --only lock,design,bench --out build/signoff-bench -j 3``
     - 3
     - 58 s
     - 12 of 12 runs pass, ``bench_line_cycles`` = 672
   * - ``signoff run signoff/crg.toml --only lock,design,mutants --out build/signoff-mutants -j 3``
     - 3
     - 571 s (mutants), 9 min 32 s in all
     - 26 of 30 and 20 of 20 caught; survivors 7, 13, 22, 26
   * - generated fields, three builds
     - 1
     - about 12 min
     - table above

Mutant 22 now survives. It was caught on the frozen RTL by ``+test=reset_pix``. It holds one bit of ``tap_used`` in the blue fetch at 0, so the issue check can miss slot 2 as a tap line. On the frozen RTL a line head then issued before that window was full. The head now waits for every active window, which hides the mutant there, and no run sees it inside a line, where the refills of slot 2 stay ahead of need. The score fell from 27 to 26 of 30, which meets the bar of 26. A test that issues a pixel while a refill of its tap line is late, inside the bounds and away from a line head, would be needed to catch it again. That test has not been written. ``runs/mutants.rst`` (Mutant 22) explains why no run reaches the state that the mutant needs.

The ``lock`` check passed, because the locked limits equal the copies in this tree. Synthesis, timing and the latency measurement (``make latency``) were not run on the change. The added issue term is a single AND-OR per slot on a path that already ends at ``ready``. The frozen RTL was not run with the new ``throughput`` sequence, but its hand run of the same timed replay fails at 674 cycles.
