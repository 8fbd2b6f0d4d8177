run15: make signoff from a clean clone of b36d7c0
=================================================

``make signoff JOBS=12`` in a fresh clone of commit ``b36d7c0`` with an
empty build folder, started at 04:40. It is the first complete run with
the trunk and its taps on BUFx12f (``5662dea``), the pre-route windows
widened where an M5 strap crosses them (``44e2af5``), the cut between
windows of different trunk nets (``0504af7``) and the 0.072 um kept around
each pin in that cut (``b36d7c0``). The RTL is the frozen RTL of commit
``97418b8``.

The run went on a machine that took about 2.1 times run12's time for the
same stages (flow 11,199 s against 5,288 s; synthesis to detailed
placement 14 min against 8), so its stage times are not comparable with
earlier runs'.

Verdicts (``build/signoff/own``): flow PASS (11,199 s), eco PASS
(3,944 s), signoff FAIL (1,822 s), scan-shift PASS, four-state PASS,
clock-tree FAIL (the trunk's and the gate's shares), floorplan PASS,
rule-check FAIL (clock trunks only). ``make signoff`` ended with
``signoff: 3 failed: signoff clock-tree rule-check`` at 09:30, after
4 h 50 min.

Sign-off failed on one routing marker: a corner spacing on M2 between the
signal net ``_003513_`` and the trunk net ``clk_free_5_13_net`` at
(56.763, 278.001) um, which the detailed router's own last check (0
violations) and the ECO's incremental route (0) did not report. Every other
check of the command passed, timing in both modes at SS, TT and FF
included.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to detailed placement
     - 14 min
     -
   * - clock tree, repair, shift repair
     - 11 min
     -
   * - global routing, repair, shift repair
     - 14 min
     - no overflow (18.4% of M1 to M7 resources used)
   * - clock trunk pre-route
     - 2,613 s (43.5 min, of which the router 42.0 min)
     - 1,776 pin windows (430 widened beside an M5 strap, 716 cuts between
       windows of different nets), 47,504 blockages on M2 to M5 (68 strips
       beside the M5 straps); violations by round 525, 37, 15, 2, 2, 0;
       all 258 trunk nets fixed, none left to the signal route (run12:
       3 left with 15 violations; run14: 16 left with 52), peak 23.7 GB
   * - detailed routing
     - 96.8 min (router 93.4 min)
     - 20,044 violations after the first iteration, then 1,501, 662, 8, 1,
       1, 0; peak 33.2 GB at 12 threads, 516,853 um, 955,932 vias
   * - fill, final report, GDS
     - 6 min
     -
   * - ECO stage
     - 3,944 s
     - see below
   * - sign-off
     - 1,822 s (the routing check the last to finish, at 1,809 s)
     - SIGNOFF FAIL, 27 checks passed, routing failed on one marker
   * - own checks
     - 8 min
     - scan shift, four-state and floorplan pass; clock report and rule
       check fail

ECO stage
---------

::

    eco func WC before: setup 54.5 ps, hold 25.9 ps
    eco func BC before: setup 289.7 ps, hold 0.7 ps
    eco func: 0 buffers on hold leftovers
    eco func: 4 cells added or resized
    eco func: 4 cells changed or moved, 8 nets to reroute
    eco func WC after: setup 54.5 ps, hold 25.9 ps
    eco func BC after: setup 289.7 ps, hold 3.0 ps
    eco shift WC before: setup 850.1 ps, hold 26.6 ps
    eco shift BC before: setup 972.5 ps, hold 2.2 ps
    eco shift: 0 cells added or resized
    eco func WC before: setup 54.5 ps, hold 25.9 ps
    eco func BC before: setup 289.7 ps, hold 3.0 ps
    eco func: 0 cells added or resized

Hold at FF came out of the route 1.3 ps under the ECO's 2 ps margin, so the
functional round resized or added four cells and rerouted eight nets; its
incremental route swept the whole die (violations by iteration 42, 4, 3,
3, 0) in 47 minutes of the stage's 66, at a peak of 35.1 GB.

Sign-off
--------

``signoff run signoff/tynset.toml -D variant=eco --record -j 12``::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    FAIL  routing      4 of 5 items passed, 1809 s
            fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt:
            _003513_ and clk_free_5_13_net at 56.763 278.001 um
    PASS  drc          3 of 3 items passed
    PASS  lvs
    PASS  ir           2 of 2 items passed
    SIGNOFF FAIL tynset (not signed off): 27 passed; failed: routing;
          not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst setup (ps)
     - Path
     - Worst hold (ps)
   * - func SS
     - +51.1
     - ``out_ready`` to ``u_egress.out_data[14]``
     - +25.9 (``u_scalar.stats0[38]`` to ``u_scalar.variance3[4]``, SI)
   * - func TT
     - +204.2
     - ``out_ready`` to ``u_egress.out_data[14]``
     - +11.9
   * - func FF
     - +285.0
     - ``out_ready`` to ``u_egress.out_data[56]``
     - +4.0 (``u_egress.buffer_data[0][72]`` to
       ``u_egress.buffer_data[4][82]``, SI)
   * - shift SS
     - +850.1
     - ``u_core_link.stat_data[96]`` to ``u_regs.reg_rdata[1]``
     - +25.9
   * - shift TT
     - +930.2
     - the same
     - +11.9
   * - shift FF
     - +972.5
     - the same
     - +4.0

Worst slew 266.7 ps at FF and 259.7 ps at SS (``_146584_/A2``) against
320, capacitance 15.0 fF against 23.0, clock slew 29.0 ps, port skew
15.4 ps, static IR drop 1.47% on VDD (10.3 mV) and 1.30% on VSS, power
64.6 mW over the workload at TT (clock 15.4 mW, macros 29.1 mW), 516,866 um
of wire, 955,966 vias, 102,991 cells as placed, 13,609.3 um2. The mutant
check passed with the five survivors that ``doc/verification.rst`` lists.

Own checks
----------

- scan shift PASS (8 chains, 0 mismatches; chain 7: 218 flops, 282 bits)
- four-state PASS (391 ``clk`` and 76 ``reg_clk`` samples)
- clock report FAIL on the trunk's and the gate's shares (figures below,
  equal to those of the flow's database)
- floorplan PASS (SLVT 9,440 of 102,991 cells, 9.2%)
- rule check: reserved tracks PASS, padding PASS, clock trunks FAIL with
  6 pieces below M6 away from their pins (``run15_rule_check.rpt``; run12:
  24, run7: 189)

Clock report and rule check on the flow's routed database
---------------------------------------------------------

Run by hand on a copy of the flow's ``6_final.odb`` and ``6_final.spef``
(before the ECO), outside the run's folder, while the ECO stage ran
(``make -f flow/Makefile clock_report`` and ``rule_check``)::

    clk WC insertion latest                          282.2  limit  350  PASS
    clk WC skew (12387 registers)                     33.9  limit   80  PASS
    clk BC insertion latest                          192.7  limit  350  PASS
    clk BC skew (12387 registers)                     27.9  limit   80  PASS
    latest clk sink at WC: u_egress.buffer_data[2][11]$_DFFE_PP_/CLK
    clk WC trunk                                     148.4  limit  130  FAIL
      trunk                                      cells 87.1, wires 51.7, port 9.6
    clk WC branch                                     37.8  limit   40  PASS
      branch                                     cells 25.4, wires 12.4
    clk WC gate                                       37.2  limit   35  FAIL
      gate                                       cells 28.8, wires 8.4
    clk WC local                                      58.8  limit  110  PASS
      local                                      cells 57.3, wires 1.4
    reg_clk WC insertion latest                       93.3  limit  350  PASS
    reg_clk WC skew (220 registers)                    4.2  limit   80  PASS

    PASS reserved tracks (1486 M6 and 372 M7 tracks reserved, ...)
    FAIL clock trunks: 6 violations (258 trunk and 1261 leaf nets,
         6263.800 um on M6 and M7, 3545 via landings below M6, 394.963 um in
         2394 other pieces below M6 at pins, ...)
    PASS padding (45570 padded cells in 1401 rows, 0 padded pairs one site apart, ...)

The six trunk pieces (``run15_rule_check.rpt``, from the run's own rule
check on the ECO's database, which found the same six) are
0.096 to 1.259 um long: three on M5 and two on M4, on two free-sink
nets, a tap net and two lanes' band nets, and one on M2 of ``net6706``,
0.68 um from the clock gate output that it joins. The pieces of the
free-sink and tap nets lie 2.4 to 4.4 um from the nearest pin of their own
net (measured on the pin boxes); the band nets' were not measured. The same six
stand on the pre-route's own database (checked by hand on a copy of its
``5_1_grt.odb``), so the signal route added none. Why the router found
open M4 and M5 there was not read: the pre-route's blockages are removed
from the database once the trunk nets are fixed, and the windows were not
rebuilt to compare.

The trunk on BUFx12f took 148.4 ps against 151.3 in run12: its cells
87.1 ps against 95.6 on BUFx16f (run10's database), its wires 51.7 ps
against 46.3. The latest sink is now behind a free-sink root (a
``clk_free_*`` buffer, which the report counts as the gate level), and
that root took 37.2 ps against the gate's 35 ps share, a share that run12's
latest path (through a clock gate) met with 24.2. The insertion fell from
289.7 to 282.2 ps and the skew from 38.8 to 33.9 ps.

Against run12
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - run12 (``88d21a0``)
     - run15 (``b36d7c0``)
   * - sign-off
     - PASS, 28 checks
     - FAIL, 27 checks (routing: 1 marker)
   * - func setup SS / hold FF (ps)
     - +51.6 / +2.0
     - +51.1 / +4.0
   * - clk insertion / skew at SS (ps)
     - 289.7 / 38.8
     - 282.2 / 33.9
   * - trunk / branch / gate / local (ps)
     - 151.3 / 36.9 / 24.2 / 77.3
     - 148.4 / 37.8 / 37.2 / 58.8
   * - trunk pieces below M6
     - 24
     - 6
   * - trunk nets left to the signal route
     - 3
     - 0
   * - power at TT (mW)
     - 64.7
     - 64.6

Open after this run
-------------------

- The routing marker. The signal net ``_003513_`` passes a corner of a
  fixed trunk wire of ``clk_free_5_13_net`` on M2 closer than the rule
  allows. The fix is a scripted ECO round on the routed database that
  removes that signal net's wire and routes it again against the fixed
  wire, then sign-off again; it was not written or run in this session,
  as an incremental route takes about 47 minutes on this machine and
  sign-off another 30.
- The trunk's share (148.4 against 130 ps) and now the gate's (37.2
  against 35 ps on this run's latest path, whose gate level is a
  free-sink root).
- The six trunk pieces.

