run12: make signoff from a clean clone of 88d21a0
=================================================

``make signoff JOBS=12`` in a fresh clone of commit ``88d21a0`` with an
empty build folder, from 23:47 to 02:04 (136 min 48 s). It is the first
full ``make signoff`` with the clock trunk pre-route, and its pre-route has
the cut between touching windows of one net (``ae1fa27``), the strips
beside the M5 straps and the 0.024 um gap (``88d21a0``). The RTL is the
frozen RTL of commit ``97418b8``.

Verdicts (``build/signoff/own``): flow PASS (5,288 s), eco PASS (1,946 s),
signoff PASS (758 s), scan-shift PASS, four-state PASS, clock-tree FAIL
(the trunk's share only), floorplan PASS, rule-check FAIL (clock trunks
only). ``make signoff`` therefore ended with ``signoff: 2 failed:
clock-tree rule-check``.

A clock report was also run by hand on the run's ``4_cts.odb`` while the
flow went on (to compare the tree stage with another build); it wrote
``clock_report.log`` into the run's log folder, so the flow's time summary
printed one line "No elapsed time found" for it. It changed no result.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to detailed placement
     - 8 min
     -
   * - clock tree, repair, shift repair
     - 6 min
     -
   * - global routing, repair, shift repair
     - 8 min
     - no overflow
   * - clock trunk pre-route
     - 1,019 s
     - 1,774 pin windows, 35,500 blockages on M2 to M5 (68 strips beside
       the M5 straps); 254 of 257 trunk nets fixed, 3 left to the signal
       route with 15 violations, all at pins that lie between a VSS and a
       VDD strap (lane 1's ``out_clk``, ``out_clk_band3_0`` and
       ``out_clk_band6_3``; run10: 4 nets, 5 violations)
   * - detailed routing
     - 43.5 min
     - 20,855 violations after the first iteration, 0 at the end, peak
       32.9 GB at 12 threads, 516,864 um, 955,715 vias
   * - fill, final report, GDS
     - 5 min
     -
   * - ECO stage
     - 1,946 s
     - see below
   * - sign-off
     - 758 s
     - SIGNOFF PASS, 28 checks
   * - own checks
     - 4 min
     - scan shift, four-state and floorplan pass; clock report and rule
       check fail

ECO stage
---------

::

    eco func WC before: setup 57.8 ps, hold 25.4 ps
    eco func BC before: setup 291.6 ps, hold 1.3 ps
    eco func: 2 cells added or resized
    eco func: 2 cells changed or moved, 4 nets to reroute
    eco shift WC before: setup 850.4 ps, hold 31.1 ps
    eco shift BC before: setup 972.5 ps, hold 5.7 ps
    eco shift: 0 cells added or resized
    eco func WC after: setup 57.8 ps, hold 25.4 ps
    eco func BC after: setup 291.6 ps, hold 2.0 ps

Hold at FF came out of the route 0.7 ps under the ECO's 2 ps margin, so
the functional round resized two cells and its incremental route took
about 24 minutes over the whole die.

Sign-off
--------

``signoff run signoff/tynset.toml -D variant=eco --record -j 12``::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS tynset: 28 passed; not applicable: frozen, antenna,
          rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst setup (ps)
     - Path
     - Worst hold (ps)
   * - func SS
     - +51.6
     - ``out_ready`` to ``u_egress.out_data[9]``
     - +25.4
   * - func TT
     - +202.6
     - ``out_ready`` to ``u_egress.out_data[9]``
     - +13.3
   * - func FF
     - +286.8
     - ``out_ready`` to ``u_egress.out_data[9]``
     - +2.0 (``u_scalar.carry[571]`` to ``u_scalar.carry[622]``)
   * - shift SS
     - +850.4
     - ``u_core_link.stat_data[96]`` to ``u_regs.reg_rdata[1]``
     - +25.4
   * - shift TT
     - +930.3
     - the same
     - +13.3
   * - shift FF
     - +972.5
     - the same
     - +2.0

Worst slew 243.5 ps at SS (``_148688_/A``) against 320, capacitance
14.9 fF against 23.0, static IR drop 1.47% on VDD (10.3 mV) and 1.30% on
VSS, power 64.7 mW over the workload at TT, clock slew 28.7 ps, port skew
12.6 ps, 0 router violations, 516,894 um of wire, 103,095 cells as placed,
13,619.0 um2.

Own checks
----------

- scan shift PASS (8 chains, 0 mismatches; chain 7: 218 flops, 282 bits)
- four-state PASS (391 ``clk`` and 76 ``reg_clk`` samples)
- clock report FAIL on the trunk only: insertion 289.7 ps and skew 38.8 ps
  at SS, 200.2 and 28.7 ps at FF; trunk 151.3 ps against 130, branch 36.9,
  gate 24.2, local tree 77.3
- floorplan PASS (SLVT 9,440 of 103,095 cells)
- rule check: reserved tracks PASS, padding PASS, clock trunks FAIL with
  24 pieces below M6 away from their pins (``run12_rule_check.rpt``;
  run10: 31, run7: 189)

Most of the 24 pieces lie in nets that the pre-route fixed, at the same
places as in run10, so the cut between touching windows of one net did
not reach them. Reading the pins around them showed the cause: the two
pins of the net are 1.2 to 1.6 um apart and their own windows are apart,
but the window of another trunk net's pin lies between them and overlaps
both, so the open area runs through. For example
``u_scalar.u_gate.gated_clk_band1_5`` runs 1.223 um on M2 from the input
of ``clkbuf_0_...gated_clk_band1_5`` to the clock gate's output, through
the windows of that buffer's output and of the gate's clock input. The
cut between windows of different nets (``0504af7``) is the fix, first run
in run14. The rest belong to the three nets that the pre-route left to the
signal route; widening the windows that an M5 strap crosses (``44e2af5``)
is the fix for those.
