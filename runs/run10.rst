run10: clock trunk pre-route in the flow
========================================

``make signoff JOBS=12`` in a fresh clone of commit ``3962672`` with an
empty build folder, the first run with the clock trunk pre-route
(``flow/clock_preroute.tcl``, ``runs/closure_fixes.rst``, Clock trunk
layers). The flow up to global routing gave run8's database (run8 was a
``make signoff`` of commit ``4d0d457``, stopped in sign-off to free memory
for the pre-route studies; its flow and ECO figures equalled run7's).

Detailed routing stopped twice on faults of the pre-route script, and both
were fixed before the run went on from the run's own ``5_1_grt.odb``:

- As a hook of the detailed routing session, the script is sourced inside
  a procedure, and one procedure read globals that were never set
  (``can't read "::row_base"``). Fixed in ``c6c7ab2``.
- The pre-route then ran to its end (below), but the signal route in the
  same session still read the nets that had been set aside as special
  (``Complete 100000 snets``) and stopped on more than 1,000 ``DRT-0218
  Guide is not connected to design``. The detailed router keeps its design
  between two calls in one session. The pre-route is now a flow step of its
  own that rewrites ``5_1_grt.odb`` (``436693a``).

The run went on at commit ``436693a`` with ``flow/signoff.sh`` less its
first line, which empties the flow folder, so that the stages before
detailed routing, whose inputs did not change, were kept. This is not the
clean ``make signoff`` that closes the rule check; that run is still to
come.

Pre-route
---------

The step ``5_1_grt_preroute`` took about 18 min at 12 threads (the router
16 min 38 s, peak 23.3 GB). It found 257 trunk nets, opened 1,774 pin
windows and placed 34,840 blockages on M2 to M5. The router's violations by
round were 453, 37, 20, 11, 11 and 5 (``5_1_grt_preroute_drc.rpt``):

::

  Metal Spacing  net:VSS net:clknet_0_g_lane\[1\].u_lane.out_clk        M5
  Metal Spacing  obstruction (5) net:clknet_0_u_scalar.u_gate.gated_clk_band1_4  M4
  Metal Spacing  net:clknet_0_g_lane\[1\].u_lane.out_clk_band3_0 net:VSS  M5 (2)
  Metal Spacing  net:clknet_0_g_lane\[1\].u_lane.out_clk_band6_3 net:VSS  M5

So 253 trunk nets were stored as fixed wires and 4 were left as ordinary
wires to the signal route. Four of the five are M5 pieces of a window
beside an M5 strap of the grid, and one is an M4 piece against a blockage
edge.

Detailed routing
----------------

The signal route kept the fixed trunk wires and ended with 0 violations
after seven rounds (20,869, 1,394, 653, 22, 2, 2, 0) in 2,490 s at 12
threads, peak 33.2 GB, against run8's 2,016 s. Wire length is 516,840 um
(run8: 517,953 um).

The rule check on ``5_2_route.odb`` (``run10_rule_check.rpt``) passes the
reserved tracks and padding and fails the clock trunks with 31 pieces away
from their pins, against 189 in run7:

::

  FAIL clock trunks: 31 violations (257 trunk and 1261 leaf nets,
    6166.620 um on M6 and M7, 3250 via landings below M6, 437.825 um in
    2398 other pieces below M6 at pins, ...)
  clk_free_4_0_net: 1.179 um on M3 from (23.508, 194.040) to (23.526, 195.237)

Most of the 31 are M2 and M3 pieces of 1.1 to 1.9 um between two pins of
one net in neighbouring rows. ``clk_free_4_0_net`` drives four BUFx16f in
a square, whose A pins lie 1.13 um apart vertically. After rounding to the
row edges the two windows touched without overlapping, so they were not cut
apart, and no blockage lay between them. Pieces on M4 and M5 (0.8 to
1.5 um) belong to nets left to the signal route (``out_clk_band6_3``,
``out_clk_band3_0``), which was free to use any layer for them.
The cut now also applies to windows that touch (commit ``ae1fa27``, not
yet run).

Sign-off and own checks
-----------------------

The flow step passed (``PASS flow (3782 s)`` for the part from the
pre-route to GDS). The ECO stage's own extraction of the flow's database
read, before any change::

  eco func WC before: setup 57.4 ps, hold 25.4 ps
  eco func BC before: setup 291.1 ps, hold 1.5 ps
  eco func: 2 cells added or resized
  eco func: 2 cells changed or moved, 4 nets to reroute

against 48.9 and 3.1 ps in run7 and run8, where the ECO changed nothing.
Its incremental detailed route ran a whole optimization round over the die
at 34 GB (22 violations at the start of the round), and the rounds gave::

  eco func WC after: setup 57.6 ps, hold 25.4 ps
  eco func BC after: setup 291.4 ps, hold 2.1 ps
  eco shift: 0 cells added or resized

The run was stopped at the session end in the ECO's last functional round,
so sign-off, the scan shift, the four-state simulation, the clock report,
the floorplan check and the rule check on the final database were not run,
and run10 has no sign-off verdict.
