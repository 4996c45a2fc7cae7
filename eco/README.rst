Kit-update ECO
==============

The kit update announced in the requirements arrives after the freeze. It bans every delay cell and every drive-1 AOI or OAI cell with four or more inputs, and it raises the capacitance per unit length of Metal1 to Metal5 by 12%. The ECO in this folder takes the update on the frozen final database of ``crg`` without running the flow again. It replaces the banned cells, repairs timing on wires extracted with the updated rules, reroutes only the nets it changed and writes new final views. The RTL and the flow scripts stay as they were frozen.

At most 10% of the frozen design's standard cells without fill may change. Added, removed and resized instances count against that limit. Cells that legalization moves are listed too, but they do not count, and neither do gates whose commutative inputs setup repair swapped, since their master and place stay the same.

Running the ECO
---------------

The make fragment ``eco/eco.mk`` holds the targets. Once the top Makefile includes it, run ``make eco`` from the project's root. Until then, run ``make -f eco/eco.mk eco``. Note that ``flow/post.mk`` still names the flow's own timing ECO stage ``eco`` as well, and make would then run both, so include the fragment after that stage has its new name. The ECO takes about an hour and a half on four threads, most of it in detailed routing and antenna repair, so start it in the background.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``FROZEN_ODB``
     - ``build/crg/final.odb``
     - frozen, filled final database, which is only read
   * - ``ECO_BUILD``
     - ``build/crg_eco``
     - folder of the level: the ECO writes its files in ``run/`` below it, and the hold stage (below) the level's final views
   * - ``ECO_THREADS``
     - 8
     - threads of each OpenROAD session
   * - ``ECO_CHANGE_FRACTION``
     - 0.10
     - share of the frozen standard cells that may change
   * - ``FLOW_CONFIG``
     - ``flow/config.tcl``
     - flow configuration, which names the kit files, the Liberty of each corner and the constraints

Make hashes ``FROZEN_ODB`` into a content stamp instead of naming it as a prerequisite, so it never rebuilds the frozen database. The ECO runs again when the database, the scripts, the configuration, the constraints or the settings change.

A hold stage follows the ECO (``eco/hold.tcl``). The ECO repairs hold in its rounds with the three corners loaded, where the port budgets of ``clk_fab`` at fast count from another register than the one that sign-off takes, and its electrical steps then buffer nets with no timing check. On run 21 a capacitance buffer of the first electrical step sped up a fabric input, and sign-off read hold at -0.103 ns at fast. The stage reads the ECO's database with the fast corner alone, extracted with the updated rules, repairs hold with buffers as the frozen flow's hold stage does (``flow/hold.tcl``), routes them in with the frozen flow's rerouting procedures (``flow/reroute.tcl``), fills the rows again and writes ``final.odb``, ``final.def``, ``final.gds``, ``final.v``, ``final_pg.v`` and ``changes.csv`` in ``ECO_BUILD``. The change list is the ECO's, with the stage's own added, resized and moved cells merged in, so that it still describes the level against the frozen block. It then times the result at every corner, one corner a session, writes ``eco_hold.rpt`` and fails if the router, the antenna check or the placement check found anything or if any corner misses hold. The stage has its own content stamp, so a change to it does not run the ECO again.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``eco``
     - runs the ECO, then checks ``changes.csv`` against the limit
   * - ``eco-rules``
     - writes the updated extraction rules
   * - ``eco-rules-check``
     - checks the updated rules term by term and on extracted nets
   * - ``eco-rules-bad``
     - shows that both rules checks reject bad rules
   * - ``eco-changes-check``
     - checks ``changes.csv`` against the limit
   * - ``eco-changes-bad``
     - shows that the limit check rejects bad change lists
   * - ``eco-banned-check``
     - replaces one cell of each banned class in a test netlist and compares the functions

Steps of the ECO
----------------

``eco/eco.tcl`` runs in one OpenROAD session and starts child sessions for extraction and the final timing.

1. The banned masters are found in the slow-corner Liberty of the configuration. A delay cell is a cell whose name contains ``dly`` and whose function is a plain copy of its single input. An AOI or OAI cell has an inverted two-level function (``!((A1*A2)+B1)`` or its dual), and it is banned when it has four or more inputs and drive 1, the number after the last underscore of its name. With the present kit this gives ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1``, ``sg13g2_a22oi_1`` and ``sg13g2_a221oi_1``.
2. The layer RC of the platform's ``setRC.tcl`` is written to ``layer_rc_update.tcl`` with the capacitance of Metal1 to Metal5 and of the average signal and clock wires raised by 12%. It serves the estimates of the nets that repair changes.
3. The frozen database is extracted with the updated rules in a session of its own. The SPEF is then written once for each corner with its capacitance unit scaled as sign-off scales it: 1.12 at the slow corner, 1.0 at the typical corner and 0.88 at the fast corner.
4. The design is read at all three corners, the constraints of ``constraints/crg_flow.sdc`` are read before and again after the SPEF, and the fill is removed. Where a Liberty file gives a capacitance limit in farads in a library whose unit is 1 pF, as the platform's SRAM views do (``"6.4e-14"``), a run-time copy in ``liberty/`` gives it in pF (0.064).
5. The incremental global route starts with the routing stage's layers and TopMetal1 as a top layer of no capacity, as in ``flow/closure.tcl``, with congestion allowed because the global router counts some places of a detailed-routed block as over capacity (GRT-0232). Repair estimates the nets it changes from their global routes, and every other net keeps its SPEF.
6. Each delay cell becomes the smallest buffer that is not banned (``sg13g2_buf_1``) in its own place. An AOI or OAI cell takes its drive-2 twin where the kit has one. Otherwise two usable cells that give the same function take its place. The pair with the least area is found by comparing truth tables, and for the present kit it is ``sg13g2_and2_1`` into ``sg13g2_a21oi_1`` for ``sg13g2_a22oi_1`` and ``sg13g2_a21o_1`` into ``sg13g2_a21oi_1`` for ``sg13g2_a221oi_1``.
7. Slew and capacitance are repaired with 10% margin, then setup, then hold. The banned masters, the flow's own excluded cells and every register, latch and clock gate are set dont_use, so no register changes size and no clock net has to be routed again. Hold is first repaired at the former delay cells. Buffers are chained after each of them, one a round, while the worst hold slack through it misses the margin of 0.05 ns and its setup slack stays above 0.1 ns. One chain serves every endpoint behind the cell and adds load to no other net. Hold repair then takes the misses left, walking each failing path from its start and inserting a buffer in front of a driver's failing loads. A setup pass that only sizes cells up and swaps the inputs of commutative gates follows, and hold is checked once more. Every hold buffer counts against the room left under the change limit.
8. The fabric stage registers and latches (``u_fab.*``) and the SRAMs keep their masters and places. If repair resizes one of them, it gets its frozen master back after that step.
9. Unchanged cells are locked while the new and resized cells are legalized. If a new cell still overlaps, the other cells are freed for a second pass, with the fabric registers, latches and SRAMs still locked.
10. The wires of every net whose pins changed or moved are destroyed. The incremental global route then ends, which routes those nets again, and they are routed in detail with the database's signal layers. Antennas are repaired and routed again up to three times, and the nets of any cell that a diode pushes aside are routed again with them.
11. The routed result is written, extracted with the updated rules and read back at every corner. Rounds on the extraction follow, at most two (``ECO_ROUNDS``): the drivers of pins over their slew or capacitance limit at any corner get the next stronger cell of their function, cells are sized up for setup with a margin of 0.25 ns, hold is repaired within the change limit, the nets of the changed cells are routed again as in step 10, and the result is extracted once more. The rounds stop when the extraction shows no miss, or when the only misses left are ones that sizing cannot mend. The margin answers the 0.15 to 0.2 ns of setup that each route of resized cells' nets cost at slow (``runs/kit_update_eco.rst``).
12. A last step, repeated once if needed, buffers with ``sg13g2_buf_8`` next to the driver the loads of each pin that sizing left over its capacitance limit, of each net whose pin stays over its slew limit, of each signal net within 2% of its driver's capacitance limit in the slow Liberty, and of each SRAM output over 60 fF. The 2% margin keeps nets near the limit clear of the last step's own reroutes, after which no step follows. No timing repair follows it, because after ``insert_buffer`` the resizer times new nets by wire load models (EST-0027). The nets are routed and extracted again, and the misses left are counted in ``eco.rpt``.
13. The rows are filled again with the frozen design's fill masters, and the database, DEF, netlists and GDS are written. The GDS is streamed from the DEF with the kit's cell and SRAM layouts, as ``flow/finish.tcl`` does.
14. The new database is extracted with the updated rules and timed at each corner in a session of its own.

Outputs
-------

.. list-table::
   :header-rows: 1

   * - File in ``ECO_BUILD``
     - Content
   * - ``final.odb``, ``final.def``
     - ECO database and DEF, filled
   * - ``final.gds``
     - layout
   * - ``final.v``, ``final_pg.v``
     - netlist without fill cells, plain and with supply pins
   * - ``changes.csv``
     - one line for each change: instance, master before, master after and one of ``added``, ``removed``, ``resized``, ``moved``; a resized cell that legalization also moved has a ``resized`` and a ``moved`` line
   * - ``eco.rpt``
     - banned cells found and replaced, the change counts against the limit, the rounds and last steps run and the electrical misses left, router and antenna results, and the worst setup and hold slack at each corner in the repair view, after the first route and in the final database
   * - ``reports/``
     - stage reports before the ECO, after repair, after the first route and of the final database (one for each corner), and the router's reports
   * - ``rcx_update.rules``, ``layer_rc_update.tcl``
     - updated extraction rules and layer RC
   * - ``frozen_update*.spef``, ``routed_update*.spef``, ``roundN_update*.spef``, ``electricalN_update*.spef``, ``final_update*.spef``
     - extraction of the frozen database, of the first route (``routed.odb``), of each round and last step (``roundN.odb``, ``electricalN.odb``) and of the new database with the updated rules, and the copies for each corner

The first line of ``changes.csv`` is a comment that names the generator and gives the number of frozen standard cells without fill, from which the limit is computed.

Updated extraction rules
------------------------

``eco/scale_rules.py`` writes ``rcx_update.rules`` from the installed OpenRCX rules. In those rules each pattern block belongs to the layer of the wire being measured, and each data line gives spacing, coupling, fringe and resistance per um. The fringe column holds the area term as well. The script scales the coupling and fringe columns of every ``OVER``, ``UNDER``, ``OVERUNDER`` and ``DIAGUNDER`` block of a Metal1 to Metal5 wire by 1.12, whatever layer lies over or under it. Blocks of TopMetal1 and TopMetal2 wires stay as they are, even over Metal5, and so do the ``RESOVER`` blocks, which give only resistance. The layer numbers of the rules are named from the routing layers of the technology LEF. The title line names the generator.

``make eco-rules-check`` runs two checks, and each must print PASS:

* ``eco/check_rules_terms.py`` compares every data line of both files. The coupling and fringe of layers 1 to 5 must be 1.12 times the installed value and every other number must be equal, within a relative 1e-5.
* ``eco/check_rules_extract.tcl`` picks from the frozen database the longest net routed on Metal2 and Metal3 only and the longest net that also uses Metal4 or Metal5, and it draws a 200 um TopMetal1 probe between two supply stripes near the core's centre. It drops every other signal wire in a scratch copy and extracts the copy once with each rules file. The total capacitance must rise by 1.12 on both nets and stay the same on the probe, each within 0.005.

On the run-3 database the first check found 1,001 lines scaled and 626 unchanged. The second gave ratios of 1.1200 on ``net37928`` (1,547 um of Metal2 and Metal3), 1.1200 on ``net24593`` (2,649 um up to Metal5) and 1.0000 on the probe.

``make eco-rules-bad`` writes three bad rules files with ``scale_rules.py`` from the arguments in ``tests/cases/eco_rules`` and runs both checks on each, and on a missing file. It passes only if every check fails with the expected lines.

.. list-table::
   :header-rows: 1

   * - Case
     - Rules
     - Expected failures
   * - ``unscaled``
     - capacitance left as installed
     - every scaled term, and the Metal2 and Metal3 net at a ratio of 1.0000
   * - ``topmetal``
     - TopMetal1 scaled too
     - the layer 6 terms, and the probe at 1.1200
   * - ``lower_only``
     - Metal2 and Metal3 scaled only
     - the layer 1, 4 and 5 terms, and the net up to Metal5
   * - ``missing``
     - no file
     - both checks, on the missing input

Change limit
------------

``eco/check_changes.py`` reads ``changes.csv``, checks that each line is one valid change of its kind and compares added plus removed plus resized instances with ``ECO_CHANGE_FRACTION`` of the frozen cell count, rounded down. ``make eco`` runs it after the ECO, and ``make eco-changes-check`` runs it alone. ``make eco-changes-bad`` runs it on the hand-written lists in ``tests/cases/eco_changes``: ``at_limit.csv`` (10 changes of 100 cells) must pass, while ``over_limit.csv`` (11 of 100), ``wrong_kind.csv`` (a master change marked as a move), ``no_comment.csv`` (no cell count) and a missing file must fail.

Banned-cell replacement
-----------------------

The run-3 database has delay cells only, so the AOI and OAI replacement is checked on a test netlist. ``make eco-banned-check`` reads ``tests/cases/eco_banned/banned.v``, which holds one ``sg13g2_a22oi_1``, one ``sg13g2_a221oi_1`` and one ``sg13g2_dlygate4sd3_1``, replaces them as the ECO does and then sets every one of the 32 input vectors by case analysis. The value at each replaced cell's load must equal the function written by hand in ``expected.tcl``. The same run with ``wrong.tcl``, whose AOI function pairs the wrong inputs, must fail on the ``sg13g2_a22oi_1`` output.

Capacitance check
-----------------

The ECO lists the pins over their capacitance limit with ``report_check_types -max_capacitance`` without ``-violators``. With that option OpenSTA counts a slack within 1e-15 of zero as met, so a pin less than 1 fF over its limit is left out, as ``u_front.g_pack[2].pack_q[7]`` was at 300.38 fF (``runs/kit_update_eco.rst``). The case in ``tests/cases/eco_capacitance`` checks the list on three registers whose nets read 300.38 fF, 330.22 fF and 299.50 fF at slow. It takes ``corner_spefs`` and ``electrical_violators`` from ``eco/eco.tcl`` and loads the three corners as the ECO does. To run it, enter the following from the project's root::

   openroad -no_init -exit -threads 2 tests/cases/eco_capacitance/check.tcl

It prints each net's capacitance at every corner, one ``PASS`` or ``FAIL`` line for each register and a last line with its verdict, and it exits non-zero on any ``FAIL``. The first two registers must be listed and the third must not. Set ``ECO_SCRIPT`` to check another copy of the ECO script, and ``ECO_CASE_DIR`` to move the scaled SPEFs out of ``build/eco_capacitance``. With the script of commit ``97c78cf``, which read the report with ``-violators``, the case fails with ``FAIL  drv_near_over/Q not listed, expected listed``.

Notes
-----

* The fabric registers are not marked dont_touch, because hold repair then stopped with RSZ-3009 on a net whose every load was kept.
* Hold is repaired after setup, as in the flow. When hold buffers were inserted first, repair_design stopped with RSZ-0074 on a net whose global route then reached one of its three pins.
* Hold buffers that repair_timing places on a shared driver load the setup paths through that driver too. The chains at the former delay cells come first to keep that load off other nets.
* The electrical passes build the ``report_check_types`` command as a list. ``with_output_to_variable`` evaluates its body in a scope of its own and catches errors, so a braced body that named ``$check`` read an empty report, and the ECO on run 7 saw none of its 59 misses.
* Setup at the slow corner reads worse after routing than in the repair view, partly because some of the rerouted nets take long detours. On the run-3 database one net to an upsized cell went from 153 um to 480 um of wire. The sizing round on the routed result takes back most of the failing endpoints but not the worst path, and the misses are recorded in ``runs/kit_update_eco.rst``.
* The frozen database's global routes miss pins on many nets (EST-0026 warnings), so the estimates of the nets that repair changes can be short of wire. The final timing is done on the new extraction.
* The ECO is not exactly repeatable at a fixed thread count. On byte-equal copies of run 8's database two runs agreed in every slack of the repair view and the first route, and ended round 2 at 276 and 275 changes. The drivers that the rounds size are taken in the order of their names, and the likeliest source of the spread left is the ECO's own routing (``runs/kit_update_eco.rst``).
* The final timing uses ``constraints/crg_flow.sdc``, which leaves ``scan_en`` and ``test_mode`` free. Sign-off times the functional and shift modes separately and is the judge of timing.
