run19: make signoff of the register port repair
==============================================

``make signoff JOBS=12`` in a fresh clone of commit ``1bcaf9c`` with an
empty build folder, started at 04:24. It is the layout of the register
port repair. Before it, the register side acknowledged a configuration
write at once when its view of the core's reset was high, and that view
lags a core reset of four ``clk`` cycles by two ``reg_clk`` edges. A
transfer in flight at such a reset reached the core after it had left
reset, the core applied those older values, and headers accepted after
``reg_ack`` used them until the next transfer. Commit ``1bcaf9c``
completes a write only on a transfer that started after the register
update, and the core acknowledges without applying a request that is
already high when it leaves reset. The flow scripts, constraints and
limits are those of run17 (``74d791b``), and the die is the same.

The bench sweeps that catch the fault (commit ``f7b170a``) came after
``1bcaf9c``, so the sign-off of the clone ran the bench of ``1bcaf9c``.
The clone was then moved to commit ``9c6aa0c``, which differs from
``1bcaf9c`` only in the bench, the vectors and the documents, and
``signoff run signoff/tynset.toml -D variant=eco --record -j 12`` was run
again on the same ECO database (``build/signoff/head``). It gave SIGNOFF
PASS with 28 checks in 1,302 s, beside ``make views``, with the same
figures as the first, which ``runs/signoff.csv`` records. Its mutant draw
caught 28 of 30 and 18 of 20, with survivors 14, 21, 106 and 107.

Verdicts (``build/signoff/own``): flow PASS (5,735 s), eco PASS (1,110 s),
signoff PASS (654 s, 28 checks), scan-shift PASS, four-state PASS,
clock-tree FAIL (the trunk's share only), floorplan PASS, rule-check FAIL
(clock trunks only). ``make signoff`` ended with
``signoff: 2 failed: clock-tree rule-check`` at 06:33, after 2 h 9 min.
The flow ran beside ``make function`` at three threads and a CI run, which
slowed detailed routing (52 min against run17's 44).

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
     - 7 min
     - 95,169 cells synthesized, die 94.554 x 378.270 um at 51.99%
       (``flow/outline.tcl``), as run17
   * - clock tree, repair, shift repair
     - 5 min
     - 45 free-sink root buffers put back and 2 taken out; balance target
       296.5 ps with 62, 17 and 2 delay buffers; func setup +49.2 ps
   * - global routing, repair, shift repair
     - 7 min
     - no overflow; func setup +39.5 ps
   * - clock trunk pre-route
     - 19 min
     - 336 trunk nets, 1,885 pin windows, 50,744 blockages; violations by
       round 402, 32, 23, 14, 14, 1; 335 nets fixed, 1 left to the signal
       route
   * - detailed routing
     - 52 min
     - 22,317 violations after the first iteration, then 1,614, 765, 17,
       0; peak 33.2 GB at 12 threads, 508,816 um, 938,256 vias
   * - fill, final report, GDS
     - 5 min
     -
   * - ECO stage
     - 1,110 s
     - no cell changed (below)
   * - sign-off
     - 654 s
     - SIGNOFF PASS, 28 checks
   * - own checks
     - 3 min
     - scan shift, four-state and floorplan pass; clock report and rule
       check fail

ECO stage
---------

::

    eco func WC before: setup 34.6 ps, hold 27.0 ps
    eco func BC before: setup 292.0 ps, hold 5.1 ps
    eco func: 0 cells added or resized
    eco shift BC before: setup 978.1 ps, hold 6.4 ps
    eco shift: 0 cells added or resized
    route_repair before: 0 markers on all three grids
    route_repair: nothing to repair

With no hold repair in shift mode, the ECO stage skipped the incremental
route, so it took 18.5 min against run17's 43.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - run17
     - run19
   * - func setup, SS
     - +20.2 ps
     - +38.5 ps (``out_ready`` to ``u_egress.out_data[110]``), ports +208.3
       ps (``in_ready``)
   * - hold, FF
     - +1.8 ps
     - +5.1 ps (``u_pg1.address_q[0]`` to ``u_pg0.write_data_q[59]``, a
       scan path)
   * - worst slew, capacitance
     - 262.1 ps at SS, 15.0 fF
     - 238.3 ps at SS, 13.2 fF at FF
   * - static IR drop
     - 1.47% VDD, 1.30% VSS
     - 1.47% VDD, 1.30% VSS
   * - power, workload at TT
     - 64.45 mW
     - 64.07 mW
   * - wire
     - 510,460 um
     - 508,816 um
   * - cell area
     - 13,423 um2
     - 13,383 um2
   * - cells as placed (floorplan check)
     - 100,964 (SLVT 9,432, 9.3%)
     - 100,950 (SLVT 8,020, 7.9%)
   * - die
     - 94.554 x 378.270 um (35,767 um2)
     - 94.554 x 378.270 um (35,767 um2)

The bench of the second sign-off passed its 16 items with the new sweeps,
and gate simulation passed all twelve runs on the synthesized and the
final netlist from three random starts and from all ones. ``reset_both``,
now 101,926 cycles, took 10.4 to 13.0 s on the final netlist.

Own checks
----------

- scan shift: 8 chains, 0 mismatches (PASS)
- four-state simulation: PASS
- floorplan check: PASS (starting utilization 51.99% of 34,750.3 um2)
- clock report: FAIL on the trunk's share alone

  ::

      clk WC insertion latest                          283.3  limit  350  PASS
      clk WC skew (12389 registers)                     35.1  limit   80  PASS
      clk WC trunk                                     135.9  limit  130  FAIL
        trunk                                      cells 84.2, wires 41.9, port 9.7
      clk WC branch                                     35.7  limit   40  PASS
      clk WC gate                                       18.9  limit   35  PASS
      clk WC local                                      92.8  limit  110  PASS

- rule check: FAIL on 4 clock trunk pieces below M6 away from their pins,
  0.128 to 0.256 um long, all on M5, and 404.046 um in 2,456 pieces below
  M6 within 1 um of their pins, which the check admits
  (``run19_rule_check.rpt``)

The clock tree is built by the same scripts as run17's, and the RTL
change adds three flops to the core link, yet the balance target fell from
300.8 to 296.5 ps, with 81 delay buffers against 107, and the trunk's wire
delay from 62.5 to 41.9 ps. The placement of the netlist decides these
figures, as run18 showed already (153.4 ps of trunk on run17's netlist).
Which placement change shortened the trunk's wires was not read.

Hand-off views
--------------

``make views VIEWS_VARIANT=eco`` was run on the ECO database after
sign-off, each corner in a session of its own, and its read-back
(``flow/views_check.tcl``) passed every item: netlist (358 ports, 100,958
instances), abstract (360 pins, 1,478 M6 and 370 M7 tracks open), both
SPEF files, both SDC files, the three timing models and the GDS. The
clock-to-output delay of ``out_valid`` at the smallest load is 529.4 ps in
the SS model, 340.7 ps in the FF model and 406.8 ps in the TT model, so
the fast model carries fast delays. The views are built in
``build/views`` and are not committed.

Not checked
-----------

The core link's part of commit ``1bcaf9c`` (a request already high after
the core's reset is acknowledged without being applied) has no bench run
that fails without it. The bench of commit ``dcc202d``, built with the
core link of ``3208ae9`` and the register side of ``1bcaf9c``, passes all
twelve runs at ``+period_ns`` 1.111 and 5.95, and ``reset_both``,
``core_reset``, ``reg_reset``, ``config`` and ``regs`` at 1.6 to 3.0 ns in
steps of 0.1 ns (the mended RTL passes the same runs). At 0.2778 only
``reset_both`` stops, at its own precondition. The message of commit
``1bcaf9c`` gives, as the reason for that part, an abandoned transfer
applied after a short core reset whose acknowledge is seen only after the
next transfer has started. A count of edges made afterwards finds no such
case within the interface's limits. A core reset of four cycles ends
before the register side abandons the transfer only if ``reg_clk`` is
slower than half of ``clk``, and the late acknowledge then rises within two
``clk`` cycles of the abandon, before the register side's next two edges,
so it holds off the next transfer instead of completing it. The part stays
in the layout as a guard that the first configuration applied after a core
reset was requested after it, and the missing failing run is listed in the
README.

