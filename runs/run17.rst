run17: make signoff from a clean clone of 74d791b
=================================================

``make signoff JOBS=12`` in a fresh clone of commit ``74d791b`` with an
empty build folder, started at 22:53. It is the first layout of the RTL
repaired after the freeze (commits ``4009305``, ``089b34a`` and
``74d791b``: the register side's wait after its reset, no header in the
cycle after a configuration is applied, and the header accepted in its
first cycle with the hold and output buffer sized by the lane count), and
the first routed run of the clock tree change of commit ``456ca05``
(free-sink root buffers put back). The bench runs ``reset_both``,
``mode_edge`` and ``rate8`` were merged after this commit, so its bench
check ran the eleven runs before them.

The machine was about 2.3 times as fast as run15's (flow 4,985 s against
11,199 s).

Verdicts (``build/signoff/own``): flow PASS (4,985 s), eco PASS (2,598 s),
signoff PASS (841 s), scan-shift PASS, four-state PASS, clock-tree FAIL
(the trunk's and the branch's shares), floorplan PASS, rule-check FAIL
(clock trunks only). ``make signoff`` ended with
``signoff: 2 failed: clock-tree rule-check`` at 01:21, after 2 h 28 min.

::

    SIGNOFF PASS tynset: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to detailed placement
     - 5 min
     - 95,032 cells synthesized, die 94.554 x 378.270 um from the
       synthesized area (``flow/outline.tcl``)
   * - clock tree, repair, shift repair
     - 5 min
     - 45 free-sink root buffers put back and 2 taken out; balance target
       300.8 ps with 88, 17 and 2 delay buffers in three rounds; func setup
       +1.6 ps after the tree
   * - global routing, repair, shift repair
     - 6 min
     - no overflow (18.34% of M1 to M7 resources used); func setup +3.1 ps
   * - clock trunk pre-route
     - 18.5 min
     - 372 trunk nets (run15: 258, the put-back root buffers add nets
       above the leaf level), 1,983 pin windows, 55,120 blockages;
       violations by round 400, 36, 28, 17, 17, 4; 370 nets fixed, 2 left
       to the signal route; peak 26.3 GB
   * - detailed routing
     - 44.2 min
     - 21,847 violations after the first iteration, then 1,468, 746, 11,
       2, 2, 0; peak 34.1 GB at 12 threads, 510,397 um, 941,075 vias
   * - fill, final report, GDS
     - 4 min
     -
   * - ECO stage
     - 2,598 s
     - see below
   * - sign-off
     - 841 s
     - SIGNOFF PASS, 28 checks
   * - own checks
     - 3 min
     - scan shift, four-state and floorplan pass; clock report and rule
       check fail

ECO stage
---------

::

    eco func WC before: setup 18.8 ps, hold 24.9 ps
    eco func BC before: setup 180.7 ps, hold 1.8 ps
    eco func: 0 cells added or resized
    eco shift BC before: setup 963.9 ps, hold -4.9 ps
    eco shift: 12 cells added or resized
    eco shift: 12 cells changed or moved, 24 nets to reroute
    eco shift BC after: setup 963.9 ps, hold 2.1 ps
    eco func: 0 cells added or resized
    route_repair before_grid1: 1153 markers
    route_repair before_grid2: 370 markers
    route_repair before_grid3: 397 markers
    route_repair before: 0 markers on all three grids
    route_repair: nothing to repair

The shift round's incremental route of 24 nets took 25 min, and the route
repair round's three checks of the die 10.5 min.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - run16
     - run17
   * - func setup, SS
     - +51.1 ps
     - +20.2 ps (``u_core_reset_sync.stage2_q`` to ``fault_valid``), +22.2
       ps inside (``out_ready`` to ``u_egress.out_data[86]``)
   * - hold, FF
     - +4.0 ps
     - +1.8 ps (``u_scalar.parity7`` to ``u_scalar.carry[625]``)
   * - worst slew, capacitance
     - 266.7 ps, 15.0 fF
     - 262.1 ps at SS, 15.0 fF at FF
   * - static IR drop
     - 1.47% VDD, 1.30% VSS
     - 1.47% VDD, 1.30% VSS
   * - power, workload at TT
     - 64.6 mW
     - 64.45 mW
   * - wire
     - 516,870 um
     - 510,460 um
   * - cell area
     - 13,609 um2
     - 13,423 um2
   * - cells as placed (floorplan check)
     - 102,991
     - 100,964 (SLVT 9,432, 9.3%)
   * - die
     - 95.094 x 380.430 um
     - 94.554 x 378.270 um (35,767 um2)

The worst setup paths are now port paths. The clock insertion rose by
30 ps (below), and the port budgets count from the mean clock arrival;
the paths themselves were not read further.

Own checks
----------

- scan shift: 8 chains, 0 mismatches (PASS)
- four-state simulation: PASS
- floorplan check: PASS (starting utilization 52.02% of 34,750.3 um2)
- clock report: FAIL

  ::

      clk WC insertion latest                          312.6  limit  350  PASS
      clk WC skew (12386 registers)                     44.0  limit   80  PASS
      clk WC trunk                                     161.6  limit  130  FAIL
        trunk                                      cells 89.5, wires 62.5, port 9.7
      clk WC branch                                     43.5  limit   40  FAIL
      clk WC gate                                       26.3  limit   35  PASS
      clk WC local                                      81.1  limit  110  PASS

- rule check: FAIL on 5 clock trunk pieces below M6 away from their pins
  (run15: 6), 0.256 to 1.235 um long, and 423.506 um in 2,563 pieces below
  M6 within 1 um of their pins, which the check admits
  (``run17_rule_check.rpt``)

Before and after the free-sink root change
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure at SS (clock report)
     - run15/16
     - run17
   * - insertion, latest
     - 282.2 ps
     - 312.6 ps
   * - skew
     - 33.9 ps
     - 44.0 ps
   * - trunk
     - 148.4 ps (cells 87.1, wires 51.7)
     - 161.6 ps (cells 89.5, wires 62.5)
   * - branch
     - 37.8 ps
     - 43.5 ps
   * - gate
     - 37.2 ps
     - 26.3 ps
   * - local
     - 58.8 ps
     - 81.1 ps

The change took the gate level within its share, as intended, but the
latest path now ends in a lane (``g_lane[1].u_lane.scale5[4]``), and the
trunk, branch and local levels all grew, with 114 more nets above the leaf
level. The tree stage's own figures on run15's placement (286.0 ps
insertion, 28.9 ps skew, 10 delay buffers) did not predict this: on this
placement the balance target was 300.8 ps and 107 delay buffers were
added. Which of the put-back buffers set that target, and why the trunk's
wires grew, was not read.

Not checked
-----------

The bench check of this run is the eleven runs of commit ``74d791b``;
``reset_both``, ``mode_edge`` and ``rate8`` came after it and ran only
under ``make bench``, ``make function`` and ``make bench-lanes8`` on the
merged head. ``make views`` was not run.
