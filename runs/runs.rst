Run table
=========

Figures are at the slow corner (1.08 V, 125 C) with 5% derates unless a column says otherwise. Each row names its record.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - clk_pix WNS / TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth PHASES 16, area script
     - ``5c8131d``
     - synthesis
     - +1.49 (no wires)
     -
     -
     -
     - 1,228,692
     - ``synthesis.rst``
   * - synth PHASES 8, delay script
     - ``e9686ee``
     - synthesis
     - +0.84 (no wires)
     -
     -
     -
     - 1,118,979
     - ``synthesis.rst``
   * - place, banks flush with the core
     - ``abcafd8``
     - placement, global-route estimate
     - -0.737 / -6.2
     -
     - 12,265
     -
     - 1,359,519
     - ``fabric_congestion.rst``
   * - global route of the fabric nets alone
     - ``abcafd8``
     - experiment
     -
     -
     - 8,276 flush, 145 inset 30 um
     -
     -
     - ``fabric_congestion.rst``
   * - place, banks inset, chains stitched
     - ``c04f0ac``
     - placement
     - -1.006 / -192.1
     -
     -
     -
     - 1,392,008
     - ``placement.rst``
   * - clock tree, first attempt
     - ``c04f0ac``
     - clock tree (database removed by the make rule when the tree report failed)
     - -0.607 / -153.4
     - -1.358 (slow), -0.778 (clk_ctl, fast)
     -
     -
     - 1,626,303
     - this table
   * - clock tree and global route
     - ``c04f0ac``
     - global route (stopped on overflow)
     - -0.607 / -153.4
     - -1.358 (slow), -0.778 (clk_ctl, fast)
     - 6,227
     -
     - 1,626,303
     - ``clock_and_route.rst``
   * - run 1: place, clock tree, route, final views without ECO, full sign-off
     - ``58e2d0f`` (RTL ``4e0ad7f``)
     - GDS, ``signoff run`` in full (FAIL: antenna, electrical, slack)
     - -0.197 placed; -0.286 after the tree; -0.956 / -38.05 at sign-off
     - +0.053 after the tree; -0.109 (fast) at sign-off
     - 0
     - 0 (router), DRC pass
     - 1,646,891
     - ``first_pass.rst``
   * - run 2: frozen RTL, ECO stage, full sign-off
     - ``f6cc5b0`` (RTL ``4d51fef``)
     - GDS, ``signoff run`` in full (FAIL: electrical, slack, clocks)
     - -0.513 placed; -0.631 after the tree; -1.184 / -21.04 at sign-off
     - met at every corner at sign-off
     - 0
     - 0 (router), DRC pass
     - 1,646,189
     - ``routed.rst``
   * - run 3: frozen RTL, strip-crossing registers pulled, ECO stage, full sign-off
     - ``486f338`` (RTL ``4d51fef``)
     - GDS, ``signoff run`` in full (FAIL: slack, electrical, clocks)
     - -0.509 placed; -0.647 after the tree; -0.402 / -7.73 at sign-off
     - -0.042 (fast, 3 endpoints) at sign-off
     - 0
     - 0 (router), DRC pass
     - 1,647,541
     - ``routed.rst``
   * - mutant survivors and field search
     - ``e396942`` (RTL ``4d51fef``)
     - RTL simulation (``signoff run --only lock,design,mutants`` and ``bench``)
     -
     -
     -
     -
     -
     - ``mutants.rst``
   * - run 4, closure flow
     - ``c9e9a3b``
     - routed; routed repair stopped (GRT-0232)
     - -0.262 placed; -1.279 / -138.0 routed, extracted
     - -0.094 / -0.078 routed
     - 871 at the stock reductions, 0 at 0.5 / 0.4 / 0.05 / 0.1
     - 0 router violations
     - 1,596,567
     - ``closure.rst``
   * - run 5, run 4's tree routed again
     - ``6de433e``
     - final, sign-off (recorded)
     - -3.306 / 40 endpoints (sign-off)
     - -0.204 at fast (sign-off)
     - 0
     - DRC passes
     - 1,609,034
     - ``closure.rst``
   * - run 6, run 5's routing, new routed repair
     - ``465d17f``
     - final, sign-off
     - -1.505 / 14 endpoints (sign-off)
     - -0.114 at fast (sign-off)
     - 0
     - DRC passes
     - 1,615,654
     - ``closure.rst``
   * - kit-update ECO on the run-3 database, third shake-out
     - ``d5575b9``
     - ECO database, netlists and GDS (no ``signoff run``)
     - -1.452 / -11.24, the ECO's own extraction with the updated rules
     - +0.048 (fast)
     - -
     - 0 (router)
     - 1,659,853
     - ``kit_update_eco.rst``
   * - run 7a, RTL freeze ``613a0d6``, east stage in gap E, closure rounds
     - ``2273181``
     - final, sign-off stopped before DRC (``slack`` and ``clocks`` pass, ``electrical`` fails)
     - +0.064 (closure report)
     - +0.024 at fast (closure report)
     - 0
     - 0 (router)
     - 1,613,916
     - ``closure.rst``
   * - run 7b, run 7a with the last electrical steps
     - ``ee7d298``
     - final, sign-off stopped before DRC (all finished checks pass but ``electrical``, one SRAM output at 64.51 fF)
     - +0.073 (closure report)
     - +0.024 at fast (closure report)
     - 0
     - 0 (router)
     - 1,614,090
     - ``closure.rst``
   * - run 7, run 7b with SRAM outputs buffered above 60 fF
     - ``034f2b0``
     - final, sign-off (recorded): SIGNOFF PASS
     - +0.073 (sign-off)
     - +0.024 at fast (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 1,614,303
     - ``closure.rst``
   * - kit-update ECO on runs 7a and 7b
     - ``e6d59df``
     - ECO database, netlists and GDS; sign-off of run 7b's ECO
     - -0.163 (the ECO's own timing); met at sign-off
     - +0.054 (fast)
     - -
     - 0 (router)
     - -
     - ``kit_update_eco.rst``
   * - kit-update ECO on run 7
     - ``5d8ccb5``
     - ECO database, netlists, GDS and hand-off views; sign-off fails ``electrical``
     - -0.158 (hand-off timing with the corner spread)
     - +0.050 (fast, hand-off timing)
     - -
     - 0 (router)
     - -
     - ``kit_update_eco.rst``
   * - run 8: make signoff from a clean checkout
     - ``5f5687f`` (frozen flow)
     - final, sign-off (recorded): SIGNOFF PASS
     - +0.064 (sign-off)
     - +0.024 at fast (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 1,614,350
     - ``closure.rst``
   * - kit-update ECO on run 8, inside run 8's make signoff
     - ``c943805``
     - ECO database; sign-off (recorded): SIGNOFF FAIL, ``slack`` met under a stale pending row, 3 slew and 1 capacitance pin over at slow
     - met at sign-off; +0.147 (the ECO's own timing)
     - +0.038 (fast, the ECO's own timing)
     - -
     - 0 (router)
     - -
     - ``kit_update_eco.rst``
   * - kit-update ECO on run 8, outside make signoff
     - ``8dd95e9``
     - ECO database, netlists, GDS and hand-off views; sign-off (recorded): SIGNOFF PASS
     - +0.165 (sign-off)
     - +0.037 (fast, sign-off)
     - -
     - 0 (router)
     - -
     - ``kit_update_eco.rst``
   * - run 9: the release run, make signoff from a clean checkout
     - ``fc4e3a0``
     - final, sign-off (recorded, ``make signoff-frozen`` on the same build): SIGNOFF PASS
     - +0.065 (sign-off)
     - +0.024 at fast (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 1,614,350
     - ``closure.rst``
   * - kit-update ECO on run 9, inside the release run's make signoff
     - ``fc4e3a0``
     - ECO database, netlists, GDS and hand-off views; sign-off (recorded): SIGNOFF PASS, release bars passed
     - +0.146 (sign-off)
     - +0.037 (fast, sign-off)
     - -
     - 0 (sign-off DRC)
     - 1.6172e6 (sign-off figure)
     - ``kit_update_eco.rst``
   * - run 10: new clock trees, candidate of release 1.1 (make signoff, stopped after the frozen sign-off)
     - ``eeaed65``
     - final; clock report PASS; sign-off (recorded): SIGNOFF FAIL on ``slack`` alone (hold at fast on 56 fabric input paths)
     - +0.056 (closure report)
     - -0.080 at fast (sign-off)
     - 0
     - 0 (router)
     - 1,608,415
     - ``closure.rst``, ``clock_tree.rst``
   * - run 10b: run 10 with the hold stage
     - ``c599042``
     - final; clock report and every project check pass; sign-off (recorded): ``slack`` passes, ``electrical`` fails on one pin at 300.2 fF
     - met (sign-off ``slack``)
     - met at every corner (sign-off ``slack``); +0.053 at fast in the stage's report
     - 0
     - 0 (router)
     - 1,609,779
     - ``closure.rst``
   * - run 10c: run 10b with the electrical stage
     - ``73569c8``
     - final; clock report PASS; sign-off on electrical, slack and corners alone: all pass (SIGNOFF PARTIAL, full sign-off not run)
     - +0.055 (sign-off)
     - +0.053 at fast (sign-off)
     - 0
     - 0 (router)
     - 1,609,850
     - ``closure.rst``
   * - run 11: the frozen flow from one commit (make signoff, stopped by a machine restart in the electrical stage)
     - ``77fd480``
     - hold stage; routed repair byte-equal to run 10's; no final layout, no sign-off
     - +0.057 (closure report)
     - +0.053 at fast (closure report)
     - 0
     - 0 (router)
     - -
     - ``closure.rst``
   * - kit-update ECO on run 10c
     - ``889f280``
     - ECO database; sign-off on electrical, slack, corners and clocks alone: ``slack`` fails (one control input at -0.002 ns)
     - -0.002 (sign-off, clk_ctl); clk_pix met
     - +0.038 at fast (sign-off)
     - -
     - 0 (router)
     - -
     - ``kit_update_eco.rst``
   * - run 12: candidate of release 1.1 (make signoff from a clean checkout, 14 threads)
     - ``a6478ca``
     - final; SIGNOFF PASS crg (recorded); every project check passes, clock report included (worst tree pin 0.134 ns at slow)
     - +0.057 (sign-off)
     - +0.040 at fast (sign-off)
     - 0
     - 0 (sign-off)
     - 1,610,445
     - ``closure.rst``
   * - kit-update ECO on run 12 (``make signoff-eco``, third start)
     - ``d176520``
     - ECO database; SIGNOFF PASS crg_eco (recorded); 290 changes (0.31%); the ECO's checks and every project check pass, clock report included (worst tree pin 0.140 ns at slow)
     - +0.045 (sign-off)
     - +0.036 at fast (sign-off)
     - 0
     - 0 (sign-off)
     - 1,613,047
     - ``kit_update_eco.rst``
   * - run 13: the release run of release 1.1 (make release-run from a clean checkout, 14 threads)
     - ``24b2cd8``
     - final; SIGNOFF PASS crg with --release (30 checks, record compared); every project check passes, clock report included (worst tree pin 0.134 ns at slow); figures equal run 12's
     - +0.057 (sign-off)
     - +0.040 at fast (sign-off)
     - 0
     - 0 (sign-off)
     - 1,610,445
     - ``closure.rst``
   * - kit-update ECO on run 13 (inside the release run)
     - ``24b2cd8``
     - ECO database; SIGNOFF PASS crg_eco with --release (31 checks, record compared); 290 changes (0.31%), the change list of run 12's ECO; the ECO's checks and every project check pass (worst tree pin 0.140 ns at slow)
     - +0.045 (sign-off)
     - +0.036 at fast (sign-off)
     - -
     - 0 (sign-off)
     - 1,613,047
     - ``kit_update_eco.rst``
   * - run 14, first start: candidate of release 1.2 with clock gates and buf_8 tree buffers
     - ``9641287``
     - global route, stopped
     - +0.076 (clock stage)
     - +0.050 at fast (clock stage)
     - 439
     - -
     - 1,575,044 (clock stage)
     - ``closure.rst``
   * - run 14, second start: buf_16 tree levels
     - ``88d1a1d``
     - global route, stopped
     - -
     - -
     - 316
     - -
     - -
     - ``closure.rst``
   * - placement trials on the gated netlist, soft blockage east of the grid memory (7 threads)
     - scratch
     - global route
     - +0.047 (clock stage)
     - +0.048 at fast (clock stage)
     - 0
     - -
     - -
     - ``closure.rst``
   * - run 14, third start: soft blockage, buf_8 tree levels with the control clock's tree at buf_16, sized leaves
     - ``b92bbbb``
     - closure round 2, stopped when the machine was replaced
     - +0.058 (closure round 1)
     - met (closure round 1)
     - 0
     - -
     - -
     - ``closure.rst``
   * - run 15, first clock stage: dense gate copies, buffer sizing judged on stale estimates, power recovery
     - ``6132be2``
     - closure, stopped (21 clock pins over 150 ps at the clock stage)
     - +0.025 (clock stage)
     - +0.050 at fast (clock stage)
     - 0
     - -
     - 1,557,412 (clock stage)
     - ``closure.rst``
   * - run 15: candidate of release 1.2, third form
     - ``ad9b1a6``
     - final; frozen sign-off FAIL (electrical, rtl), mutants open; ECO not run to its end; 80.46 mW product-weighted
     - +0.053 (sign-off)
     - +0.043 at fast (sign-off)
     - 0
     - 0 (router)
     - 1,584,352
     - ``closure.rst``, ``power.rst``
   * - run 16: candidate of release 1.2, fourth form
     - ``b07a5fd``
     - closure, stopped (the routed repair left -4.820 ns on clk_pix and -15.752 ns on clk_ctl)
     - -8.180 (closure, before its rounds)
     - -0.890 at fast (routed repair)
     - 0
     - -
     - -
     - ``closure.rst``
   * - run 17: candidate of release 1.2 with the RTL repairs
     - ``f5478cb``
     - electrical stage reached; the closure left setup missed, so the frozen sign-off cannot pass slack; no power figure at the time of this record
     - -0.902 (closure)
     - +0.052 at fast (hold stage)
     - 0
     - 0 (router)
     - 1,585,856 (hold stage)
     - ``closure.rst``
   * - run 18: compact gate copies again (run 15's clock stage), on run 17's placement
     - ``f31027e``
     - detailed route, stopped (the global route's repair left the red filter's vertical sum failing)
     - -1.298 / -6.355 (global route)
     - +0.025 at slow, -0.035 at fast (global route, before the routed repair)
     - 0
     - -
     - 1,572,085 (global route)
     - ``closure.rst``
   * - run 19: strip pull limited to inputs with 3 ns of slack
     - ``158ec61``
     - clock stage, stopped (placement equal to run 17's in timing)
     - -1.519 / -6.731 (placement)
     - -
     - -
     - -
     - -
     - ``closure.rst``
   * - run 20: region over the north street for the red vertical dot product
     - ``a45f56b``
     - placement, failed legalization (DPL-0036)
     - -
     - -
     - -
     - -
     - -
     - ``closure.rst``
   * - run 21: the red filter's vsum and vcarry registers anchored north during global placement
     - ``38076dc``
     - final; frozen sign-off OPEN (mutants, ``tool:``), every other check passes; ECO sign-off FAIL (hold -0.103 ns at fast), then the ECO's hold stage: SIGNOFF OPEN crg_eco (mutants, ``tool:``) on its result, hold +0.051 ns at fast; 81.15 mW product-weighted
     - +0.068 placed; -0.374 / -1.749 at global route; -0.698 after the closure rounds; +0.052 (sign-off)
     - +0.052 at fast (sign-off)
     - 0
     - 0 (sign-off)
     - 1,595,843
     - ``closure.rst``, ``kit_update_eco.rst``, ``power.rst``
   * - run 22: run 21 repeated from an empty build folder on a replaced machine (AMD EPYC)
     - ``d399f2d``
     - final; both levels' sign-off and project checks as run 21's, with the same figures at every stage; 1 h 54 min from placement to the frozen layout (run 21: 4 h 8 min)
     - +0.068 placed; -0.374 / -1.749 at global route; -0.698 after the closure rounds; +0.052 (sign-off)
     - +0.052 at fast (sign-off)
     - 0
     - 0 (sign-off)
     - 1,595,843
     - ``closure.rst``, ``kit_update_eco.rst``, ``run22_record.rst``
