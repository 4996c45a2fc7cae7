Kit-update ECO runs
===================

The ECO of ``eco/`` was shaken out on a copy of the final database of run 3 (``final.odb``, 90,728 standard cells without fill), which stands in for the next frozen run. Each run was started with ``make -f eco/eco.mk eco`` on 4 threads, from a copy of the commit named below, with a local flow configuration that points ``$libs`` at the OpenROAD platform's Liberty, as ``flow/config.tcl`` will. Every run found 2,232 banned cells, all ``sg13g2_dlygate4sd3_1``, and no banned AOI or OAI cell, and replaced them all. The limit is 9,072 changed instances.

Before the ECO, the frozen database extracted with the updated rules missed setup by 0.958 ns at the slow corner (519 clk_pix endpoints) with the flow's constraints, where sign-off of run 3 on the installed rules had read -0.402 ns.

First run
---------

The first run (commit ``e227cdf``) swapped every delay cell for ``sg13g2_buf_1`` and left hold to ``repair_timing``, after slew, capacitance and setup. It met hold at every corner and the change limit, and routed without violation, but setup at the slow corner fell to -1.304 ns once the result was routed and extracted, where the repair view had shown -0.601 ns.

The worst routed path runs from ``u_poly_r.g_line[3].hcoef_local[3]`` to ``u_poly_r.hcarry[77]`` with no inserted cell on it. Its nets carried 10 to 25% more capacitance than in the frozen extraction, and the output net of ``rebuffer35804``, which setup repair had upsized, was rerouted with 124 fF instead of 42 fF. Over the whole design, 2,589 nets came out of the router with 20% or more capacitance than before. Setup repair had also upsized 34 registers, so their clock nets went back to the router. The second run keeps every register, latch and clock gate on its master, chains the hold buffers at the former delay cells, and adds a setup pass that only sizes cells up after hold.

Second run
----------

The second run (commit ``76210b1``) repaired to -0.313 ns in its own view, with 4,094 buffers chained after 1,158 of the former delay cells and 49 more from ``repair_timing``. Routed and extracted, it read -1.417 ns. Its worst path ends at ``u_poly_r.hsum[75]``. The net ``_045619_`` on it had carried 32 fF in the frozen database with 153 um of wire. Setup repair upsized its load ``_105045_``, legalization moved that cell 15 um north, and the router gave the net 480 um of wire on Metal4 and Metal5, for 109 fF. The loss is therefore in the routing of the changed nets rather than in the hold buffers. The third run sizes cells once more on the routed, extracted result and routes their nets again.

Third run
---------

The third run (commit ``d5575b9``) is the second with a round of setup repair on the routed, extracted result. That round sized 91 cells up, swapped the inputs of 104 gates, added 7 hold buffers and rerouted 354 nets. It brought the failing clk_pix endpoints at the slow corner from 265 to 35 and their total from -48.3 ns to -11.2 ns, but not the worst path, which still ends at ``u_poly_r.hsum[75]`` through ``_045619_``. There ``_105043_`` (``sg13g2_nor2_2``, the largest NOR2) drives 126 fF at a slew of 0.82 ns, and sizing alone cannot do more. The setup misses at the slow corner are the open item of the ECO: buffering on the routed result, or routing the changed nets without the detours, is the next step.

Results
-------

Slack comes from the ECO's own sessions, in ns, with ``constraints/crg_flow.sdc`` and the updated extraction scaled as sign-off scales each corner. "Before" is the frozen database with the updated rules. The repair view estimates the changed nets, and the routed figures come from extracting the final database with one corner a session.

::

                                           before     run 1     run 2     run 3
   commit                                       -   e227cdf   76210b1   d5575b9
   banned cells left                        2,232         0         0         0
   instances added                              -     4,225     4,264     4,273
   instances resized                            -     2,464     2,466     2,549
   instances removed                            -         0         0         0
   changed, of at most 9,072                    -     6,689     6,730     6,822
   instances moved (not counted)                -        12         0         0
   nets rerouted                                -     8,912     8,926     9,280
   router violations, antenna nets              -      0, 0      0, 0      0, 0
   slow clk_pix setup WNS, repair view     -0.958    -0.601    -0.313    -0.313
   slow clk_pix setup WNS, routed               -    -1.304    -1.417    -1.452
   slow clk_pix failing, routed               519       298       265        35
   slow clk_pix setup TNS, routed          -124.7     -55.6     -48.3     -11.2
   slow recovery WNS, routed               -1.159    +0.019    -0.060    +0.214
   hold WNS, slow                          -0.051    +0.110    +0.099    +0.099
   hold WNS, typ                           -0.063    +0.094    +0.086    +0.086
   hold WNS, fast                          -0.062    +0.026    +0.025    +0.048
   setup WNS, typ                          +0.383    +0.392    +0.387    +0.385
   setup WNS, fast                         +0.514    +0.524    +0.522    +0.519
   run time (min)                               -        94        73        92

In run 3 the added instances are 4,202 ``sg13g2_buf_1``, 3 ``sg13g2_buf_2`` and 2 ``sg13g2_buf_4`` from repair and 66 antenna diodes. The resized ones are the 2,232 former delay cells and 317 cells sized for setup. ``eco/check_changes.py`` printed::

   PASS  changed instances: 6822 of at most 9072 (7.52% of 90728 frozen standard cells)

Detailed routing of the 9,000 changed nets took 30 to 40 minutes, and each round of antenna repair, like the second route of run 3, another 14. The final database has 95,001 standard cells, 1,659,853 um2 of cell area (58.9% of the core) and no delay cell.

ECO on run 7
------------

Run 7 has no delay cell, so its ECO answers only the 12% of added capacitance on Metal1 to Metal5. It ran first on run 7a's final database with 4 threads, and then on run 7b's (one closure step before run 7's final layout) with 8 threads, both with ``eco/eco.tcl`` as of commit ``e6d59df``. Both are ``make eco`` with the committed configuration; the ECO's incremental route now allows congestion, as the closure rounds do, and the ECO's own capacitance factor is named apart from the flow's per-corner table, which had stopped the first start.

::

                                           run 7a    run 7b
   frozen standard cells                   94,152    94,159
   banned cells found, left                  0, 0      0, 0
   instances added                            121       117
   instances resized                           46        44
   changed, of at most 9,415                  167       161
   nets rerouted                              300       292
   router violations, antenna nets           0, 0      0, 0
   slow setup WNS, repair view             +0.006    +0.003
   slow setup WNS, first route             -2.281    -2.281
   slow setup WNS, final                   -0.136    -0.163
   hold WNS, slow / typ / fast             +0.179 / +0.096 / +0.054 (both)
   run time (min)                              87        53

As on run 3, the first route of the changed nets loses setup (to -2.281 ns), and sizing on the extraction wins most of it back. ``signoff run signoff/crg_eco.toml --record`` on run 7b's ECO, which times every corner with both the kit's and the updated rules, passed every check it had finished when this record was written (``slack``, ``clocks``, ``frozen``, ``routing``, ``ir`` and ``gatesim`` among them) except ``electrical``: 4 pins over the slew limit at slow (worst ``place23802/A`` at 3.019 ns against 2.507 ns) and 3 over 300 fF (worst ``wire42491/X`` at 463.4 fF), all on buffers that the ECO's repair had placed on the global route's estimate. It was stopped before DRC, LVS, the RTL comparison and mutants had ended, to give its cores to the sign-off of the ECO on run 7. The ECO's project checks on that database: no banned cell, 161 changed instances, SRAMs, fabric registers and pins in place, hold-buffer share 2.68%, no TopMetal2, floorplan and pins, and scan shift pass; the clock report fails with 24 clk_pix pins over 150 ps at slow (worst 0.305 ns); and ``tests/eco/change_check.tcl``, once it skipped the generator's title line of ``changes.csv`` (it had failed on it), found 24 cells that the ECO moved and its list does not name.

The ECO now also sizes the drivers of pins over their slew or capacitance limit on the extraction of its first route (commit ``5d8ccb5``). It ran so on run 7's final database (``make eco``, 8 threads, 3,579 s): 109 instances added and 42 resized, 151 changed of at most 9,416 (0.16%), 285 nets rerouted, no router violation or antenna net, hold met at every corner (+0.050 ns at fast) and setup at slow -2.245 ns after the first route and -0.158 ns at the end in its own timing. Its electrical pass found no driver over a limit on the extraction of the first route. ``signoff run signoff/crg_eco.toml --record -j 10`` on it had, when this record was written, passed ``slack`` (setup +0.178 ns at slow, hold +0.037 ns at fast, with the updated rules), ``clocks``, ``frozen``, ``sdc``, ``constrained``, ``equiv``, ``antenna`` and the other checks it had finished, and failed ``electrical`` as on run 7b: 4 pins over the slew limit at slow (worst ``place23802/A`` at 3.031 ns) and 2 over 300 fF (worst ``wire42500/X`` at 464.6 fF). This record first concluded that the misses appear after the second route; they were on the first route's extraction already, where the electrical pass could not read them (ECO rounds on the extraction, below). It went on to pass LVS, ``ir``, ``rtl`` and ``mutants`` and was stopped during DRC. That ``slack`` pass is optimistic. ``signoff/crg_eco.toml`` gives every corner the one file ``build/crg_eco/rcx_update.rules``, and sign-off notes that it takes the project's own rules as given, so the slow and fast corners were timed without the 1.12 and 0.88 capacitance spread that sign-off applies to the kit's nominal rules. The hand-off timing of the same database, which applies the spread (``runs/handoff_crg_eco.rst``), reads -0.158 ns of setup at slow, as the ECO's own timing did, and +0.050 ns of hold at fast. ``eco/eco.mk`` now writes a copy of the updated rules with the spread on every layer for the slow (1.12) and fast (0.88) corners, and ``signoff/crg_eco.toml`` names them. ``signoff run signoff/crg_eco.toml --record -j 14`` with them on the same database gave, by the time this record was written::

   FAIL  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.15785 ns (at least 0), u_front.out_done[5]$_DFFE_PN0P_/Q to u_front.bank_addr[39]$_DFF_P_/D; 8 of 20182 endpoints miss, by 0.6102 ns in all
   OPEN  electrical   11 of 19 items passed
         fail slew/func/slow_1p08V_125C: 15 pins over; worst place23802/A 3.389 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 34 pins over; worst wire42500/X 519.7 fF (at most 300)

Hold is met at every corner (+0.050 ns at fast), and ``clocks``, ``frozen``, ``ir``, ``gatesim``, ``mutants``, ``routing``, ``rtl``, LVS and DRC (3,127 s) pass. The run ended with::

   SIGNOFF FAIL crg_eco (not signed off): 28 passed; failed: slack; open: electrical; not applicable: rebuilt, levels, faults, record

and its figures are recorded in ``runs/signoff.csv``. The setup figure equals the hand-off timing's and the ECO's own on this database. The electrical misses at slow are the same class as before, now with the corner's spread. The ECO's project checks on run 7's database give the same results as on run 7b: 151 changed instances, no banned cell, SRAMs, fabric stages and pins in place, hold-buffer share 2.68%, no TopMetal2, floorplan and scan shift pass, the clock report fails (24 clk_pix pins over 150 ps at slow, worst 0.305 ns), and the change check finds the 22 moved cells missing from ``changes.csv``.

ECO rounds on the extraction
----------------------------

The electrical misses of the ECO on run 7 did not appear in its second route: they were on the first route's extraction already, and its electrical pass could not see them. ``size_electrical_drivers`` called ``with_output_to_variable report {report_check_types $check -violators}``; that command evaluates its body in a scope of its own, where ``$check`` is unset, and catches the error, so the report was empty. A session on the ECO's ``routed.odb`` with the slow corner's SPEF listed 59 misses with ``report_check_types -max_capacitance -max_slew -violators``, the same after ``set_layer_rc``, after ``global_route -start_incremental`` and with all three corners loaded. The worst, ``wire42500`` (``sg13g2_buf_1``, added by the ECO's ``repair_design``), drives 520 fF at a slew of 3.27 ns, and the first route's worst setup path (-2.245 ns, to ``u_fab.u_gate_east.u_cell/SCE``) runs through it.

Commit ``0e0e3a8`` builds the report command as a list and stops on a ``VIOLATED`` line that it cannot read. After the first route the ECO now runs rounds on the extraction: it sizes the drivers of pins over their slew or capacitance limit, sizes cells for setup with a margin, repairs hold within the change limit, routes the changed nets again, extracts, and stops when the extraction shows no miss. A last step buffers, next to the pin, the loads of drivers that sizing cannot help (registers, latches, kept cells, the strongest cell of a function) and SRAM outputs over 60 fF, with no timing repair after it, as the frozen closure does. A resized cell that legalization also moved now gets a ``moved`` row as well as its ``resized`` row in ``changes.csv``, and ``eco/check_changes.py`` accepts a moved row with two masters only beside the matching resized row (``tests/cases/eco_changes/resized_and_moved.csv`` passes, ``wrong_kind.csv`` still fails).

Two trials ran on run 7's final database with 7 threads, from ``make eco`` in a worktree, and were stopped in their second round, the second to give its cores to the release run:

::

                                              0e0e3a8          c943805
   setup margin of the rounds (ns)               0.05             0.25
   round 1: electrical misses, sized          59, 14           59, 14
   round 1: cells sized for setup                  19               79
   round 1: slow setup, sized view (ns)        +0.058           +0.092
   round 1: slow setup, routed (ns)            -0.142           -0.059
   round 2: electrical misses, sized           27, 1            31, 1
   round 2: slow setup, sized view (ns)        -0.004           +0.198

Each route of the resized cells' nets cost 0.15 to 0.2 ns at slow on the paths that cross the SRAM strip (worst ``u_front.out_done[5]`` to ``u_front.bank_addr[39]``, through ``sg13g2_buf_1`` and ``sg13g2_buf_2`` drivers of 85 to 315 fF), which is why commit ``c943805`` sizes with a margin of 0.25 ns and runs at most two rounds. About 20 drivers over a limit cannot be sized (registers, fabric latches and cells already at their strongest) and are left to the last step. Neither trial reached its last step, so their final figures do not exist.

ECO on run 8, inside its make signoff
-------------------------------------

Run 8's ``make signoff`` (``runs/closure.rst``, Run 8) ran the ECO of commit ``c943805`` on run 8's final database with 8 threads (4,378 s) and then ``signoff run signoff/crg_eco.toml -j 7 --record`` on it. The ECO's report (``build/crg_eco/eco.rpt``)::

   banned cells found   0 ()
   frozen cells         94170 standard cells without fill
   instances added      197
   instances resized    130
   instances moved      80
   changed              327 of at most 9417 (0.35% of the frozen cells), moved cells apart
   closure rounds       2 of at most 2
   electrical steps     2
   electrical misses    3 on the ECO's last extraction
   rerouted nets        635
   router violations    0
   antenna nets         0
   corner                 setup      hold     setup      hold     setup      hold
                              repair view         first route               final
   slow_1p08V_125C        0.006     0.167    -2.337     0.179     0.147     0.177
   typ_1p20V_25C          0.426     0.087     0.426     0.096     0.392     0.094
   fast_1p32V_m40C        0.541     0.050     0.541     0.020     0.520     0.038

Round 1 found 60 electrical misses and sized 14 drivers; setup read +0.092 ns sized and -0.061 ns routed. Round 2 sized 1 more driver and 22 cells for setup (+0.190 ns in its view). The last step buffered 31 nets, and a second step 5. Sign-off agreed on setup (+0.147 ns at slow, from ``ctl_req`` to ``u_ctl.req_fall``) and hold (+0.038 ns at fast) and gave::

   OPEN  electrical   15 of 19 items passed
         fail slew/func/slow_1p08V_125C: 3 pins over; worst ev_short_line$_DFF_PN0_/D 2.561 ns (at most 2.507), _119124_/B1 2.556 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_front.g_pack[2].pack_q[7]$_DFF_P_/Q 300.4 fF (at most 300)
   FAIL  slack        39 of 40 items passed
         fail pending/*: nothing fails under the pending row crg_eco:slack: remove the row
   SIGNOFF FAIL crg_eco (not signed off): 28 passed; failed: slack; open: electrical; not applicable: rebuilt, levels, faults, record

so timing passed, and ``slack`` failed only on the pending row left from the ECO on run 7. DRC (3,486 s), LVS, IR (0.27% on VDD, 0.30% on VSS), ``frozen``, ``clocks``, ``rtl``, ``gatesim`` and ``mutants`` passed, with 88.6 mW on the workload. The slew misses are on one net, driven by ``_118132_`` (``sg13g2_nor3_2``, the strongest NOR3), which the sizing pass could not help and the last step did not buffer; the ECO's own extraction showed the same three pins. The capacitance miss is 0.4 fF over: the ECO's extraction gave the net 300.38 fF, but its ``report_check_types`` did not list it. The ECO's project checks in the same run: no banned cell, 327 changed instances of at most 9,417 with the 80 moved cells listed (``changes.csv`` agrees with the databases on all 407 changes), SRAMs, fabric registers and pins in place, hold-buffer share 2.69%, no TopMetal2, floorplan and pins, and scan shift on the ECO's netlist pass; the clock report fails with 21 clk_pix pins over 150 ps at slow (worst 0.304 ns), 1 clk_fab and 2 clk_ctl pins, on the frozen tree's strip crossings.

Commit ``650f76c`` lets the last step buffer, next to its driver, a net whose pin stays over the slew limit, and ``8dd95e9`` buffers every signal net within 2% of its driver's Liberty capacitance limit at slow (nine nets on this database, ``u_front.g_pack[2].pack_q[7]`` among them).

ECO of 8dd95e9 on run 8
-----------------------

The ECO of commit ``8dd95e9`` ran with ``make eco`` (8 threads, 5,010 s) in a worktree of its own, on a copy of run 8's final database (``final.odb``, ``final.gds``, ``final.v`` and ``synth.v`` of run 8, copied byte for byte), outside run 8's ``make signoff``. Its rounds took the same course as the ECO inside ``make signoff`` (round 2 ended at 276 changes there against 275). Its last step buffered 43 nets: the capacitance misses that sizing left, the slew net of ``_118132_`` and the nets within 2% of their driver's capacitance limit, ``u_front.g_pack[2].pack_q[7]`` among them; a second step buffered 4 more. The report::

   instances added      203
   instances resized    130
   instances moved      80
   changed              333 of at most 9417 (0.35% of the frozen cells), moved cells apart
   closure rounds       2 of at most 2
   electrical steps     2
   electrical misses    0 on the ECO's last extraction
   rerouted nets        657
   router violations    0
   antenna nets         0
   corner                 setup      hold     setup      hold     setup      hold
                              repair view         first route               final
   slow_1p08V_125C        0.006     0.167    -2.337     0.179     0.165     0.184
   typ_1p20V_25C          0.426     0.087     0.426     0.096     0.405     0.100
   fast_1p32V_m40C        0.541     0.050     0.541     0.020     0.530     0.037

``signoff run signoff/crg_eco.toml --record -j 11`` on it (3,691 s of DRC) gave::

   PASS  electrical   19 of 19 items passed (worst slew u_front.u_bank_b1.u_macro/A_DIN[24] 0.5863 ns of 0.5952, worst SRAM output 59.41 fF of 64)
   PASS  slack        39 of 39 items passed (setup +0.1654 ns at slow, ctl_wdata[17] to u_ctl.wdata_fall[17]; hold +0.037493 ns at fast)
   PASS  drc          3 of 3 items passed, 3691 s
   SIGNOFF PASS crg_eco: 30 passed; not applicable: rebuilt, levels, faults, record

with IR drop 0.27% on VDD and 0.30% on VSS and 88.59 mW on the workload, and its figures replaced the ECO's rows in ``runs/signoff.csv``. Its change list was kept as ``runs/eco_changes.csv`` (``git show 58d120c:runs/eco_changes.csv``). The ECO's project checks on this database: no banned cell; 333 changed instances of at most 9,417, and ``changes.csv`` agrees with the databases on all 413 changes (80 moved); SRAMs, 329 fabric registers and latches and 504 pins in place; hold-buffer share 2.69%; no TopMetal2; floorplan and pins; scan shift on the ECO's netlist (10 chains) pass. The clock report fails with 21 clk_pix pins over 150 ps at slow (worst ``clk_slew_buf40397/A`` at 0.299 ns), 14 at typical and 13 at fast, 1 clk_fab and 2 clk_ctl pins at slow. Hand-off views were built (``make handoff-eco``), with setup +0.165 ns at slow and hold +0.037 ns at fast (``runs/handoff_crg_eco.rst``).

``signoff run signoff/crg_eco.toml --release -j 7`` (without ``--record``, into its own folder) on the same database at commit ``fc4e3a0`` gave::

   PASS  drc          3 of 3 items passed, 1488 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS crg_eco: 31 passed; not applicable: rebuilt, levels, faults

with setup +0.1654 ns and hold +0.037493 ns as above.

ECO of run 9, the release run
-----------------------------

Run 9's ``make signoff`` (``runs/closure.rst``, Run 9; clean checkout of ``fc4e3a0``, whose ``eco/`` scripts are those of ``8dd95e9``) started the ECO on run 9's final database at 04:41, beside the frozen block's sign-off. That first ECO ended with make's ``Error 137`` about 50 minutes in, during the route of its first round: the kernel's out-of-memory killer had stopped OpenROAD (10.1 GB) while two further sign-off runs of the frozen block (``--record`` and ``--release``, about 8 and 7 GB each with their DRC jobs) shared the 47 GB machine. The same ``make signoff`` then went on to ``make eco-checks``, which failed for want of the ECO's database, and ``make eco-clock-report``, whose prerequisite started the ECO again at 05:34 with the same inputs; it ended at 07:34 (7,174 s, 8 threads). Its report (``build/crg_eco/eco.rpt``)::

   banned cells found   0
   instances added      200
   instances removed    0
   instances resized    131
   instances moved      79
   changed              331 of at most 9417 (0.35% of the frozen cells), moved cells apart
   closure rounds       2 of at most 2
   electrical steps     2
   electrical misses    0 on the ECO's last extraction
   rerouted nets        634
   router violations    0
   antenna nets         0
   corner                 setup      hold     setup      hold     setup      hold
                              repair view         first route               final
   slow_1p08V_125C        0.006     0.167    -2.328     0.189     0.146     0.189
   typ_1p20V_25C          0.426     0.087     0.426     0.105     0.393     0.106
   fast_1p32V_m40C        0.541     0.050     0.541     0.020     0.522     0.037

The sign-off runs of that ``make signoff`` had stopped at once on ``--record`` with ``--release`` (SIGNOFF ERROR), so ``signoff run signoff/crg_eco.toml --record -j 7`` and ``signoff run signoff/crg_eco.toml --release -j 4`` (into ``build/signoff-release/crg_eco``) were started on the same build folder at 07:35.

The release run gave::

   PASS  slack        setup/func/slow_1p08V_125C: 0.14623 ns, ctl_wdata[17] to u_ctl.wdata_fall[17]$_DFF_N_/D
                      hold/func/fast_1p32V_m40C: 0.037227 ns, fab_out_ctl[5]$_DFF_P_/Q to fab_out_data[106]$_DFF_P_/SCD
   PASS  electrical   slew/func/slow_1p08V_125C: 0 pins over; worst u_front.u_bank_b1.u_macro/A_DIN[24] 0.5845 ns (at most 0.5952)
                      capacitance/func/slow_1p08V_125C: 0 pins over; worst u_front.u_bank_g1.u_macro/A_DOUT[2] 59.97 fF (at most 64)
   PASS  ir           drop/VDD 0.27133 %, drop/VSS 0.29942 % (at most 3)
   PASS  drc          3 of 3 items passed, 1776 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS crg_eco: 31 passed; not applicable: rebuilt, levels, faults

with 88.59 mW on the workload. The ECO's project checks on this database: ``make eco-checks`` (run again once the database existed) passes: no banned cell in 280,733 instances, 331 changed of 94,170 (0.35%) with 79 moved cells listed, ``changes.csv`` agreeing with the databases on all 410 changes, 10 SRAMs, 329 fabric registers and latches and 504 pins in place. Inside the ``make signoff``: hold-buffer share 2.68%, no TopMetal2, floorplan and pins, and scan shift on the ECO's netlist (10 chains) pass; ``make eco-clock-report`` fails with 21 clk_pix pins over 150 ps at slow (worst ``clk_slew_buf40397/A`` at 0.300 ns), 14 at typical and 13 at fast, 1 clk_fab pin (0.151 ns) and 2 clk_ctl pins (worst 0.154 ns) at slow. The change list was ``runs/eco_changes.csv`` until run 12's replaced it (``git show 728f582:runs/eco_changes.csv``).

The recorded run (``--record``, with the kit's extra rules in DRC) ended at 08:50 and gave::

   PASS  slack        setup +0.146231 ns at slow, hold +0.037227 ns at fast
   PASS  electrical   worst slew u_front.u_bank_b1.u_macro/A_DIN[24] 0.5845 ns of 0.5952; worst SRAM output 59.97 fF of 64
   PASS  ir           drop/VDD 0.27133 %, drop/VSS 0.29942 %
   PASS  drc          3 of 3 items passed, 4460 s
   SIGNOFF PASS crg_eco: 30 passed; not applicable: rebuilt, levels, faults, record

with 88.59 mW on the workload; its figures are the ``crg_eco`` rows of ``runs/signoff.csv``.

ECO on run 10c, the new trees
-----------------------------

The ECO of ``889f280`` (the scripts of ``e4f5d7a``) ran with ``make eco`` (8 threads, 8,747 s) in a clone of its own, on run 10c's final database (``runs/closure.rst``, Run 10c), the first ECO on the new clock trees to reach its end. It changed 272 instances (0.29%): 107 added, 165 resized, with 110 moved cells listed; it ran 2 rounds and 2 electrical steps (50 and 3 capacitance buffers), rerouted 565 nets and left no router violation, no antenna net and no electrical miss on its last extraction. In its own timing setup at slow read -1.496 ns after the first route (at a clock gate's ``SCE``), the rounds sized it to +0.007 ns, and the electrical steps' buffers took it to -0.002 ns (clk_ctl) at the end; hold was +0.038 ns at fast. The stages took about 5 minutes for the repair view, 15 for the first route, 25 to 35 for each round and 30 and 11 for the two electrical steps.

Sign-off on the checks that the ECO changes, in a run of its own (``signoff run signoff/crg_eco.toml --only lock,design,parasitics,electrical,slack,corners,clocks --out build/signoff-ecotrial``), failed one check::

   FAIL  slack   setup/func/slow_1p08V_125C: -0.00176 ns, ctl_wdata[7] to u_ctl.wdata_fall[7]$_DFF_N_/D; 1 endpoint misses

``electrical``, ``corners`` and ``clocks`` passed, and hold was +0.038 ns at fast. The path is the control port's input class: the control inputs are captured on the falling edge of clk_ctl with an 18 ns budget that counts from the register nearest the clock's mean arrival (in run 10c's frozen sign-off ``scan_lockup_9_15``, 1.270 ns at slow), while the capture registers hang below the clock's inverter ``_092176_`` and its buffer ``_092176__drive`` and see their edge at 1.083 ns. The data path is only the input buffer and its wire (about 0.22 ns) and the setup time (0.341 ns), so the 0.187 ns of skew decides the class. On the frozen block the class had +0.055 ns (run 10c's sign-off, ``ctl_wdata[22]``), and the kit update's 12% more capacitance costs it about 57 ps; in release 1.0 the same class had +0.146 ns on the ECO. No sizing can mend it. At run 11's clock-stage estimate the 130 rising-edge clk_ctl registers stood at 1.196 ns on average (1.075 to 1.257 ns) and the 127 falling-edge ones at 1.098 ns. The fix is at the cause: the clock stage now delays the falling-edge control input registers to the latest rising-edge register (commit ``db04ba0``). Their hold is checked against the falling edge half a period away, and they launch into the rising-edge logic with 20 ns, so the later clock costs them nothing else.

The clock report, the ECO's own checks and the full sign-off were not run on this ECO, since its frozen database had to change.

ECO on run 12
-------------

The ECO runs on run 12's frozen database (``runs/closure.rst``, Run 12) with 8 threads. It stopped twice before the third start, each time on a fault of its own script that the ECO on run 10c had not met:

1. Inside run 12's ``make signoff`` (commit ``a6478ca``, 06:01): repair view and first route as planned (57 changes, 131 nets rerouted in 603 s), then ``[ERROR DRT-0352] Input route guides are congested`` in the first antenna round. The round called ``repair_antennas`` outside an incremental global route, so the guides of the 4 diodes' nets were marked congested and the detailed router refused them. The frozen flow's rounds (``flow/reroute.tcl``) already wrap ``repair_antennas`` in ``global_route -start_incremental`` and ``-end_incremental`` with ``-allow_congestion``; commit ``f9172de`` gives the ECO the same, with one iteration (the router warns, GRT-0121, that more are not meant for a detailed-routed source).
2. ``make signoff-eco`` at ``f9172de`` (06:34): both antenna rounds after the first route passed, round 1 sized 27 drivers for slew and capacitance and 165 changes in all, and its reroute and antenna rounds passed too. Round 2 stopped at 4,149 s on ``[ERROR ODB-0269] Unable to open ... to write markers``, with a garbled file name. The global router keeps the congestion report's name as a pointer to the Tcl string that it was given (``const char* congestion_file_name_`` in its ``GlobalRouter`` class) and reads it again in later routes, incremental ones included. A string given inline is freed when ``global_route`` returns, so every later route that finds congestion reads freed memory: two reports under garbled names had been written into the clone's root folder before the third one could not be opened. The congestion itself is one gcell at the west die edge, where ``fab_in_ctl[25]`` meets its pin (vertical capacity 0). Commit ``d176520`` keeps the name in a session variable and has every global route name it, so the pointer stays valid for the whole session.

The frozen flow's scripts call ``global_route`` the same way, with inline names and without any (``flow/reroute.tcl``). Run 12's frozen stages wrote no congestion report (none in the build folder's reports, no stray file in the clone before the ECO), so no route of theirs ended with congestion and none met the fault; they are left as they are, since any change to them would change the content stamps of the frozen stages that run 12 signed off.

The third start is ``make signoff-eco THREADS=14 SIGNOFF_THREADS=14`` at ``d176520`` (07:51). Its repair view, first route and round 1 made the same decisions as the second start (57 changes before the first route, 27 drivers sized and 165 changes after round 1, 44 nets rerouted in round 2), and it ran to its end in 7,138 s with 8 threads and 14.5 GB of peak memory::

   instances added      127   (54 antenna diodes, 61 capacitance buffers, 5 fanout and 5 wire buffers, 2 hold buffers)
   instances resized    163
   instances moved      92    (listed in the change list apart from the changes)
   changed              290 of at most 9381 (0.31% of the frozen cells)
   closure rounds       2 of at most 2; electrical steps 2 (56 and 5 capacitance buffers)
   electrical misses    0 on the ECO's last extraction
   rerouted nets        558; router violations 0; antenna nets 0

   corner                 setup      hold     setup      hold     setup      hold
                              repair view         first route               final
   slow_1p08V_125C        0.000     0.254    -1.491     0.253     0.045     0.247
   typ_1p20V_25C          0.445     0.143     0.444     0.142     0.434     0.140
   fast_1p32V_m40C        0.562     0.055     0.562     0.020     0.560     0.036

In the final timing clk_ctl has +0.201 ns of setup at slow: the falling-edge control inputs that missed by 0.002 ns on run 10c are now clocked late enough (``runs/closure.rst``, Run 12). Its change list is ``runs/eco_changes.csv``.

Where the time went, from the ECO's own log (seconds since its start)::

   step                                    end      minutes   detailed routes
   repair view and legalization             242       4.0       -
   first route, 2 antenna rounds, extraction 1,720   24.7       3
   round 1: 261 nets, 3 antenna rounds      3,623     31.7       4
   round 2: 44 nets                         4,218      9.9       1
   electrical step 1: 112 nets, 2 rounds    5,906     28.1       3
   electrical step 2: 10 nets, 1 round      6,989     18.1       2
   refill, views, three timing sessions     7,132      2.4       -

Each of the 13 detailed routes took 6 to 10 minutes whatever the number of nets, because every call computes pin access over the whole block (about 3 minutes) and sweeps the whole die in its first iterations; 8 of the 13 were antenna rounds. The extractions took under a minute each.

The ECO level's project checks in the same ``make signoff-eco`` passed: the ECO's checks (no banned cell; 290 changes, 0.31%, with the 92 moved cells listed; the SRAMs, fabric registers and latches and pins unmoved), the clock report with the updated rules in both modes (worst tree pin 0.140 ns at slow, 0.102 ns at typical, 0.081 ns at fast, all clk_pix; clk_fab 0.109 ns and clk_ctl 0.123 ns at slow; SRAM clock lead 1.202 to 1.296 ns at slow), the hold-buffer share (2.53%), TopMetal2, and the floorplan and pin check.

The ECO level's recorded sign-off, ``signoff run signoff/crg_eco.toml -j 14 --record`` in the same ``make signoff-eco`` (09:51 to 11:12), gave ``SIGNOFF PASS crg_eco: 30 passed; not applicable: rebuilt, levels, faults, record``. Its figures are in ``runs/signoff.csv``; from its summary and reports::

   setup_slack_ns   0.044918   slow; u_front.u_fetch_r.sel_pos_lo[0] to tap_pix[110]
   hold_slack_ns    0.036356   fast; fab_out_data[8] to the scan input (SCD) of fab_out_data[12]
   power_mw         84.368
   drc              3 of 3 items passed, 4903 s
   lvs              11 of 11 items passed, 1254 s
   ir               2 of 2 items passed (worst 0.174%)

Every other check of the run had ended by 1,254 s; the DRC alone took the remaining hour, as on the frozen level (4,770 s at ``-j 7``), so its time does not follow the thread count.

Capacitance misses under 1 fF
-----------------------------

Sign-off of the ECO inside run 8's ``make signoff`` read ``u_front.g_pack[2].pack_q[7]$_DFF_P_/Q`` at 300.4 fF against a limit of 300 fF. The ECO's own extraction gave the net 300.38 fF at slow, but its electrical pass did not list the pin. The cause is the ``-violators`` option of ``report_check_types``, not the corners or the Liberty. With that option OpenSTA keeps a capacitance check only when its slack is below zero by more than its float tolerance of 1e-15, which in farads is 1 fF, so a pin 0.38 fF over counts as met. Sign-off also writes the report without ``-violators``, where the pin is marked as violated.

The cause was found on the case ``tests/cases/eco_capacitance``. It has three ``sg13g2_dfrbpq_1`` registers, each driving four register inputs, and it is loaded as ``eco/eco.tcl`` loads the block. That means ``define_corners`` with the three corners, ``read_liberty -corner`` for each file that ``flow/config.tcl`` names for the corner, and one SPEF a corner written by the ECO's ``corner_spefs`` (``C_UNIT`` 1.12, 1 and 0.88 PF). Each corner is judged against its own Liberty's limit, which is 0.3 pF on the register's ``Q`` at all three corners, and the check reads each corner's scaled SPEF. The verbose report names the slow corner, and ``sta::Net_capacitance`` gives 300.380, 269.076 and 237.848 fF at slow, typical and fast. A session with the slow corner alone, as sign-off runs it, and one with ``set_load`` in place of the SPEF gave the same lists. Lines from the three-corner session::

   report_check_types -max_capacitance -violators -digits 4
   drv_far_over/Q                          0.3000    0.3302   -0.0302 (VIOLATED)

   report_check_types -max_capacitance -max_count 3 -digits 4
   drv_far_over/Q                          0.3000    0.3302   -0.0302 (VIOLATED)
   drv_near_over/Q                         0.3000    0.3004   -0.0004 (VIOLATED)
   drv_near_under/Q                        0.3000    0.2995    0.0005 (MET)

With the first net's load raised in steps, ``-violators`` still left the pin out at 300.90 fF and listed it at 301.10 fF. In OpenSTA's source (``search/CheckCapacitances.cc``) the ``-violators`` path keeps a pin only if ``fuzzyLess(slack, 0.0)``, and ``fuzzyEqual`` takes any value within 1e-15 of zero as zero. The slew check's ``-violators`` path compares the slack with zero directly, and in seconds the same tolerance would not matter.

``electrical_violators`` now reads the capacitance report with ``-max_count`` and without ``-violators``. It keeps the rows marked as violated and reads the report again with ten times the rows while every row is a miss. The case, with the script before and after the change:

.. list-table::
   :header-rows: 1

   * - Register output
     - Load at slow (fF)
     - Listed before
     - Listed after
   * - ``drv_near_over/Q``
     - 300.380
     - no
     - yes
   * - ``drv_far_over/Q``
     - 330.220
     - yes
     - yes
   * - ``drv_near_under/Q``
     - 299.500
     - no
     - no

The last step keeps its 2% margin. It was added for this one pin, which the rounds and the last step now see as a miss. Each last step reroutes the nets that it buffers, and that loads the nets beside them, while no step follows the second. On run 8 the second step buffered 4 more nets. The change has not run on the block, so its effect on the change count and on the sign-off figures is not known.

Repeatability of the ECO
------------------------

This finding comes from comparing the committed change lists and the run records and from reading ``eco/eco.tcl``. The ECO was not run again.

Two ECOs ran on byte-equal copies of run 8's database with 8 threads. One was the ECO inside run 8's ``make signoff`` (``c943805``) and the other the ECO of ``8dd95e9``, whose script differs only in the last step. Their reports agree at every corner in the repair view and after the first route, to the picosecond, yet round 2 ended at 276 changes in the first and at 275 in the second. The ECO is therefore not repeatable on a fixed input at a fixed thread count. The difference begins after the first route, in the rounds on the extracted wires, or inside the first route without moving its worst slacks.

Run 9's ECO (331 changes) against the ECO of ``8dd95e9`` on run 8 (333) is a weaker comparison. Run 9's frozen database has run 8's netlist and places, but the detailed router's wiring differs in a few nets (``runs/closure.rst``, Run 9), from the same flow scripts at 8 threads. The routing of the flow is therefore not repeatable either, and the two ECOs started from slightly different wires. Their change lists (``git show 58d120c:runs/eco_changes.csv`` and ``git show 728f582:runs/eco_changes.csv``) share 379 of their 413 and 410 rows. The name of an added cell tells the step that made it, and the counter in the name tells the order.

.. list-table::
   :header-rows: 1

   * - Step
     - Rows
     - Run 8
     - Run 9
   * - ``repair_design`` before the first route
     - ``fanout*`` and ``wire*``, 42490 to 42506, added
     - 17
     - 17
   * - hold repair before the first route
     - ``hold42507`` to ``hold42591``, added
     - 85
     - 85
   * - hold repair in the rounds
     - ``hold42592`` to ``hold42603``, added
     - 11
     - 0
   * - sizing in the rounds
     - resized
     - 130
     - 131
   * - antenna repair after each route
     - ``ANTENNA_365`` on, added
     - 43
     - 49
   * - last step
     - ``eco_capacitance_buf*``, added
     - 47
     - 49
   * - legalization
     - moved
     - 80
     - 79

The cells added before the first route have the same names and masters in both lists, except ``fanout42496`` and ``fanout42499``, which end one size apart (``sg13g2_buf_4`` and ``sg13g2_buf_2`` in run 8, ``sg13g2_buf_2`` and ``sg13g2_buf_1`` in run 9) and may have been sized in the rounds. The repair view's slacks are equal as well. Every other difference is of a kind made on the extracted routes. Run 8 has the 11 hold buffers of the rounds. Five resized cells are only in run 8 (``_093585_``, ``_098868_``, ``place27083``, ``place28150``, ``place28154``) and six only in run 9 (``_083634_``, ``_097371_``, ``_119031_``, ``place22776``, ``place25370``, ``place27087``), and ``input30`` and ``place26673`` end at different sizes. The antenna diodes and the last step's buffers differ in count. Later names shift with each earlier insertion (the last step's buffers start at 42604 in run 8 and at 42592 in run 9), so only kinds and counts compare.

The script was read for every source of spread:

* No command takes a random seed. ``detailed_route`` leaves ``-or_seed`` at -1, which does not shuffle the nets, and the global router perturbs nothing unless ``set_global_routing_random`` is called, which the script does not do. The clock is read only for the run time in the log.
* Every file read is written by the ECO itself or named by the configuration, and the order of reading is fixed.
* The loops walk the database's lists and Tcl dictionaries, whose orders are fixed for a given database, with one exception. ``size_electrical_drivers`` sorted the drivers as handles such as ``_98907856c7550000_p_odb__dbInst``, and so in the order of their memory addresses. Every driver goes one size up whatever the order, so the sort did not change which cells were sized, only the order in which the timer and the incremental router saw the swaps. Commit ``3889615`` sorts them by name.
* The names of added cells come from the resizer's counter, which follows the insertions made before them.
* The session and the extraction sessions run with 8 threads. ``detailed_route`` spreads its workers over them (on the test design below it used 2 min 11 s of processor time in 1 min 0 s), and the timer and the antenna check can use them as well.

The detailed routing of the changed nets takes most of the ECO's time (30 to 40 minutes with 4 threads for 9,000 nets on run 3, and 14 minutes for each antenna round), so running it on one thread is not cheap, and its only seed, ``-or_seed``, is already off. The flow's runs 8 and 9 show that routing at 8 threads gives slightly different wires from the same netlist and places. A different wire changes the extraction of its net and of the nets beside it, and a pin near its limit or a hold slack near its margin then decides differently in the rounds. The likeliest source of the ECO's spread is therefore its own routing, which the script cannot pin. Which command diverged first was not found.

A 1,636-cell test design of random logic in ``/tmp`` did not show the spread. Placement and global and detailed routing with 7 threads gave the same DEF file three times, twice run at once and once beside another OpenROAD job. Three sessions at 8 threads on its routed database gave equal SPEF files from ``extract_parasitics`` and resized 415 cells each with the size-up sequence of ``repair_timing``. Their incremental reroute stopped on a ``DRT-1010`` error of the test set-up, so that step was not compared. A test design this small says little about the block.

Not run or not checked
----------------------

* ``signoff run`` was not run on the ECO results of run 3. On run 7b's ECO it ran as recorded above.
* The timing figures above come from the ECO's own sessions with ``constraints/crg_flow.sdc``, one corner a session, and not from the functional and shift modes of sign-off.
* The replacement of banned AOI and OAI cells was checked only on the test netlist of ``tests/cases/eco_banned``, because the database has none.
* The run-3 shake-outs read the platform Liberty through a local configuration; the committed ``flow/config.tcl`` names it since, and the run-7 ECOs read it from there.
* The capacitance fix and the name order of the sized drivers have not run on the block. ``tests/cases/eco_capacitance`` passes with the present script and fails with the one of ``97c78cf``.
* The repeatability finding rests on the committed change lists and run records. No ECO was run twice for it, and the run logs of the compared ECOs are gone, so the round in which each difference arose is inferred from the names.
