ECO checks
==========

The late kit update bans two cell classes and raises the Metal1 to Metal5 capacitance, and it is taken by an ECO on the frozen final database ``build/crg/final.odb``. The ECO writes ``build/crg_eco/final.odb`` with its GDS, netlist, extraction rules and the list of its changes ``build/crg_eco/changes.csv``. The sign-off command judges the ECO layout through ``signoff/crg_eco.toml``. Three targets of the requirements are not measured there, and the scripts in this folder check them.

.. list-table::
   :header-rows: 1

   * - Check
     - Script
     - Measured on
     - Limit
   * - banned cells
     - ``banned_check.tcl``
     - every instance of the ECO database
     - no cell of a banned class
   * - changed cells
     - ``change_check.tcl``
     - instances added, removed or resized between the frozen and the ECO database, fill left out
     - at most 10% of the frozen standard cells without fill
   * - changes.csv
     - ``change_check.tcl``
     - the rows of ``changes.csv`` against the changes found in the databases
     - every change listed once, with the right masters, and nothing else
   * - SRAMs, fabric registers, pins
     - ``place_check.tcl``
     - the ten SRAMs, every register and latch under ``u_fab``, and the shapes of every pin
     - the same place and orientation (the same shapes for pins) as in the frozen database

Running the checks
------------------

Include ``tests/eco/eco_checks.mk`` in the Makefile, then run ``make eco-checks`` once the ECO has written its views. It runs all three checks, even when one fails, and fails if any does. ``make eco-banned``, ``make eco-changes`` and ``make eco-places`` run one check each. The databases and the change list are set by three variables.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``FROZEN_ODB``
     - ``build/crg/final.odb``
   * - ``ECO_ODB``
     - ``build/crg_eco/final.odb``
   * - ``ECO_CHANGES``
     - ``build/crg_eco/changes.csv``

The targets have no prerequisites, so they never start the flow. Each check prints its progress, one line per finding marked PASS, FAIL or INFO, and a last line with its verdict, and it exits non-zero on any FAIL. A check that cannot measure fails as well. This covers a missing or unreadable database, a database without SRAMs, fabric registers, pins or standard cells, an unreadable Liberty, a Liberty from which no banned class can be derived, a master without a Liberty cell, and a ``changes.csv`` that is missing or has a line that can't be read.

The Liberty is the slow corner's ``$libs($slow_corner)`` from ``flow/config.tcl``, so the checks follow that file when it moves to the OpenROAD platform's Liberty. To read another configuration, set ``FLOW_CONFIG``.

Banned classes
--------------

The classes are derived from the Liberty in ``flow/banned_cells.tcl``, which ``flow/count_cells.tcl`` uses as well. A cell is banned if it is one of the following:

* a delay cell, that is a buffer by function (one input, an output function equal to that input and no three-state enable) whose ``cell_footprint`` begins with ``DLY``.
* a drive-1 cell (name ending in ``_1``) with four or more input pins whose function is an inverted sum of products (AOI) or an inverted product of sums (OAI), in which every input appears once and uninverted and at least one inner group has two inputs.

Buffers and delay cells share the same function, so the footprint is the only attribute in the Liberty that separates them. NAND and NOR gates have no inner group of two and are never taken. With the present kit the rule finds ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1``, ``sg13g2_a22oi_1`` and ``sg13g2_a221oi_1``, both in the kit's Liberty and in the platform's. The kit has no OAI cell with four inputs, but the rule is tested on one in ``tests/cases/eco/banned_rule.lib``.

Changed cells
-------------

Instances are matched by name. An instance only in the ECO database is added, one only in the frozen database is removed, and one whose master differs is resized. An instance whose origin or orientation differs is moved. Moved cells are reported beside the share but not counted in it, and an instance can be both resized and moved. Fill is every master of LEF class ``CORE SPACER`` (the fill and decap cells) or ``CORE WELLTAP``, because the fill step re-creates it. SRAM changes are counted among the changes, although the limit is taken on standard cells only.

Run 3 has 90,728 standard cells without fill, so its ECO may change at most 9,072 of them.

``changes.csv`` must have a header line with the columns below, in any order. Header names are compared without case, and an underscore counts as a space. Fields may be quoted.

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``instance``
     - the instance name as the database holds it (with ``\[`` and ``\]``)
   * - ``master before``
     - the frozen master, empty for an added cell
   * - ``master after``
     - the ECO master, empty for a removed cell
   * - ``change``
     - ``added``, ``removed``, ``resized`` or ``moved``

Write one row for each instance and kind of change, so a cell that is resized and then moved by legalization needs two rows. Rows on fill masters are counted and left out. The check fails on a change found but not listed, a row with no such change in the databases, a row whose masters differ from the databases, and a row listed twice.

Fixed places
------------

The SRAMs are the block masters of the frozen database. The fabric registers and latches are the cells that ``all_registers`` returns under ``u_fab`` (329 in run 3, 165 flip-flops and 164 latches). Each must be found in the ECO database at the same origin and orientation, whatever its master. A pin is compared by the layer and rectangle of every shape, and a pin added or removed by the ECO fails too.

Sign-off configuration
----------------------

``signoff/crg_eco.toml`` includes the locked ``signoff/crg_eco.limits.toml`` and repeats the macros, modes, crossings, inserted scan ports, allowed items and power workload of ``signoff/crg.toml``. Its ``[files]`` point at the ECO database and GDS and at the synthesis netlist of the frozen RTL. The ``[frozen]`` table compares the ECO layout with ``build/crg/final.odb`` and keeps ``logic``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree``. Each locked corner has a second ``[[corner]]`` entry that gives it the ECO's extraction rules ``build/crg_eco/rcx_update.rules``.

``except`` is left empty. The frozen check was run on a trial database in which every delay cell of run 3 was swapped for ``sg13g2_buf_1``, five were replaced by new buffers and five were removed with their nets joined. All five kept items passed (2,222 resized, 5 added, 10 removed). Moving two clock buffers by one site failed ``clock_tree`` with both names. Add a name to ``except``, with a ``reason``, only if the ECO has to change a kept item on purpose.

Cases
-----

Run ``make eco-checks-cases`` to confirm that the checks pass their good cases and fail their bad ones. It builds the case databases from a copy of ``ECO_CASE_SOURCE`` (``FROZEN_ODB`` by default) with ``tests/cases/eco/make_eco_case.tcl`` and writes every file of the run under ``ECO_CASE_DIR`` (``build/eco_checks``), which is cleared at the start. A case passes only if the exit status and every expected line are as listed. No case depends on what the source holds, so any database of the flow from placement on will do. The whole run takes about two minutes on run 3's final database.

Run 3's final database itself is a bad input for the banned-cell check, which reports ``FAIL  banned cells  2232 remain (sg13g2_dlygate4sd3_1 2232)`` on it.

.. list-table::
   :header-rows: 1

   * - Case
     - Input
     - Expected
   * - ``banned_rule``
     - ``banned_rule.lib``, 14 cells on both sides of the banned classes
     - pass, five banned cells found
   * - ``count_cells_banned``
     - ``flow/count_cells.tcl`` on ``banned_netlist.v``, with one delay cell and one ``sg13g2_a221oi_1``
     - ``count_cells: FAIL 2 cells of banned classes``
   * - ``banned_clean``
     - the source with every delay cell swapped for ``sg13g2_buf_1`` (``clean``)
     - ``PASS  banned cells``
   * - ``banned_added``
     - the source with one unplaced ``sg13g2_dlygate4sd3_1`` and one unplaced ``sg13g2_a221oi_1`` added (``banned``)
     - ``FAIL  banned cells`` and ``sg13g2_a221oi_1 1``
   * - ``banned_missing``
     - a database path that does not exist
     - ``FAIL  database``
   * - ``changes_same``
     - the source against itself, with ``changes_none.csv``
     - ``PASS  changed cells``, ``PASS  changes.csv``
   * - ``changes_clean``
     - ``clean`` with its generated list of resized cells
     - ``PASS  changed cells``, ``PASS  changes.csv``
   * - ``changes_buffers``
     - the source with unplaced buffers of 11% of its standard cells, with its generated list
     - ``FAIL  changed cells``, ``PASS  changes.csv``
   * - ``changes_unlisted``
     - ``banned`` with ``changes_none.csv``
     - ``PASS  changed cells`` and ``2 changes found but not listed``
   * - ``changes_not_made``
     - the source against itself, with ``changes_disagree.csv`` (a resize that was not made and a fill row)
     - ``1 on fill left out`` and ``1 changes listed but not found``
   * - ``changes_wrong_master``
     - the buffers case with the master after of its first row changed to ``sg13g2_buf_2``
     - ``changes with other masters``
   * - ``changes_bad_header``
     - ``changes_bad_header.csv``
     - ``the header has no column``
   * - ``changes_short_row``
     - ``changes_short_row.csv``, with three fields on line 2
     - ``line 2 can't be read``
   * - ``changes_missing_csv``
     - a ``changes.csv`` path that does not exist
     - ``FAIL  changes.csv`` and ``is missing``
   * - ``places_same``, ``places_clean``
     - the source against itself, and ``clean``
     - ``PASS`` for SRAMs, fabric registers and pins
   * - ``places_moved``
     - the source with one SRAM moved by 20 sites, one fabric latch by one site and the pin ``clk_ctl`` by two tracks (``moved``)
     - ``FAIL`` for SRAMs, fabric registers and pins
   * - ``places_missing``
     - an ECO database path that does not exist
     - ``FAIL  ECO database``
