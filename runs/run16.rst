run16: the ECO's route repair round on run15's ECO database
===========================================================

run16 is not a clean ``make signoff``. It restarts from the stage that
changed: run15's ECO database (``eco/6_1_fill.odb`` of ``run15.rst``, flow
of commit ``b36d7c0``, frozen RTL of commit ``97418b8``) went through the
ECO's new last round, ``flow/route_repair.tcl`` (commit ``085bde9``), then
the ECO's final report and GDS, then ``signoff run signoff/tynset.toml -D
variant=eco -j 12`` and the project's own checks, in a copy of the working
tree of that commit on the same machine as run15. Every stage before the
ECO's last round is run15's, unchanged. The stage ran with the checker's
report reader still inside ``flow/route_repair.tcl``; the committed reader
(``flow/drc_markers.tcl``) adds format checks, and read all 27 of the
stage's reports (2,585 markers) afterwards with the same result.

The clock tree change of commit ``456ca05`` (free-sink root buffers) is not
in this run: its placement and tree are run15's.

Route repair
------------

``make -f flow/Makefile eco_route REPAIR_INPUT=<run15's eco/6_1_fill.odb>
ECO_CORES=12``, 4,929 s at 12 threads, peak 35.8 GB in the reroute:

::

    route_repair: checker grids of 570, 673, 799 by 570, 673, 799 dbu
    route_repair before_grid1: 1196 markers
    route_repair before_grid2: 427 markers
    route_repair before_grid3: 525 markers
    route_repair before: 1 markers on all three grids
    route_repair: rerouting 1 nets under 1 obstructions: _003513_
    route_repair after_grid1: 172 markers
    route_repair after: 0 markers on all three grids
    route_repair: 1 markers before, 0 after (0 at the same place)
    route_repair func WC max: 54.5 ps
    route_repair func WC min: 25.9 ps
    route_repair func BC max: 289.7 ps
    route_repair func BC min: 3.0 ps

The one marker kept is run15's sign-off marker: Corner Spacing on M2
between ``_003513_`` and ``clk_free_5_13_net``, bbox (56.759, 277.992) to
(56.767, 278.010) um. The signal net's end-of-route patch on M2 (a
rectangle 14 to 32 nm east of its via to M1) ended 8 nm in x and 18 nm in
y from the M2 enclosure of a via on the fixed trunk wire, 19.7 nm corner
to corner against the technology LEF's 20 nm corner spacing. The
router's own count was 0 in the main route and in the ECO's reroute. A
first version of the stage, with a second grid of 0.9 times the step,
kept 8 markers, since lines of steps 570 and 513 dbu meet every 5.13 um;
the three grids now have steps that share no factor.

Times: the three checks of the die, 8 strips of 48 um each, 18 min
(12:10:57 to 12:29:02 by the reports' times, about 45 s a strip; a single
52 um strip took 17 GB at 12 threads in a trial); the detailed router
54.8 min, of which its first two iterations swept the whole die (28.2 and
26.0 min) for the one net, with 3 eolKeepOut markers on M2 after each of
its first three iterations and 0 after the fourth; the check after the
reroute, on the one strip that the net's cells span, 2.5 min.

Sign-off
--------

The first sign-off of the repaired database (1,452 s) passed 28 checks
and failed only on the routing check's pending item: every routing item
(rules, opens, shorts, inside, top layer) passed, and the command asked
for the ``tynset:routing`` row of ``signoff/pending`` to be removed,
since nothing failed under it::

    FAIL  routing      5 of 6 items passed, 1436 s
            fail pending/*: nothing fails under the pending row tynset:routing: remove the row
    SIGNOFF FAIL tynset (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults

With the row removed, the same command ran again on the same database:

::

    PASS  routing      5 of 5 items passed, 1920 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tynset: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It ran beside CI and took 1,920 s (the routing check the last to finish).
Every other check's verdict and item count was as in the first run (of
whose log the lines from ``size`` on were kept), timing in both modes at
SS, TT and FF included.

Figures of the sign-off (the same in both runs): func setup +51.1 ps at
SS (``setup_slack_ns=0.051138``), hold +4.0 ps (``hold_slack_ns=0.003953``),
wire 516,870 um, power 64.646 mW, cell area 13,609 um2; the record check
passed 20 of 20 against ``runs/signoff.csv`` of the clone, which the run
did not rewrite.

Own checks on the repaired database
-----------------------------------

- scan shift: 8 chains, 0 mismatches (PASS)
- four-state simulation: PASS
- floorplan check: PASS (SLVT 9,440 of 102,991 cells, 9.2%)
- clock report: FAIL, as in run15 (the reroute touched no clock net):
  insertion 282.2 ps and skew 33.9 ps at SS, trunk 148.4 ps against 130,
  gate 37.2 ps against 35, branch 37.8, local 58.8
- rule check: FAIL, as in run15: 6 pieces of clock trunk nets below M6
  away from their pins (``run15_rule_check.rpt`` stands for this database
  too)

The picture of run15 (``run15_routed.png``) stands for this database; the
reroute moved one net.
