Closure fixes on run3
=====================

Run3 reached SIGNOFF FAIL with misses in hold (both modes), slew on one
scan-enable branch, unbuffered scan outputs, M4 spacing at the macro joints,
V6 spacing in the grid, clock trunk pieces below M6 and the clock budget
split (``run3.rst``). Each was traced to its cause on run3's databases, and
each fix was tried on a copy of the stage it changes before the closing
run. The figures below come from those trials. The closing run itself is
recorded in ``run5.rst``.

Macro joints
------------

The top pin of ``fakeram_256x64`` lies 0.31 um below the macro's upper
edge, and with the macros abutted its M4 access came within spacing of the
next macro's obstruction, once at each joint. ``flow/floorplan.tcl`` now
stands neighbours six M4 tracks (0.288 um) apart with each column still
centred, and ``flow/check_floorplan.tcl`` checks that gap in place of the
abutment. The soft blockages for hold buffers span the taller column. The
floorplan of the frozen RTL (run4, commit ``8e9e2c9``, through the power
grid) passed with it.

Grid via stacks
---------------

pdngen put the V5 and V6 cuts of each M5-to-M8 stack 34 nm apart, and the
deck wants 45 nm. ``flow/pdn.tcl`` gives that connection a cut pitch of
80 nm. Counted on run3's floorplan with the old and the new setting:

.. list-table::
   :header-rows: 1

   * - Setting
     - V5 cuts
     - V6 cuts
     - Closest V6 cuts
   * - pdngen's default
     - 9,520
     - 9,520
     - 34 nm
   * - ``-cut_pitch {0.08 0.08}``
     - 2,380
     - 2,380
     - 1.34 um (one cut per crossing)

A pitch of 78 nm also left one cut per crossing, because the crossing of
two 0.12 um straps holds only one cut with its enclosure. The grid of run4's
floorplan was streamed to GDS (KLayout's ``def2stream.py``) and checked by
``signoff run --only drc`` with a scratch configuration pointing at it::

    fail pending/rule/V6.S.1-2-3: nothing fails under the pending row
      tynset:drc:rule/V6.S.1-2-3: remove the row
    note: the deck ran on 78 of the die's 390 windows

The other failures of that run belong to the scratch stream and not to the
grid: the stream lost the single V5 cuts (``gds/wires``), because the
layout technology was read from another folder, the unplaced cells differ
(``gds/cells``), and one NSELECT and one WELL marker sit at tap cells of the
unplaced design.

Shift hold
----------

The flow's constraints put no hold check on ``rst_n`` and ``reg_rst_n``,
which in the functional mode enter only the synchronizers. Shift bypasses
the synchronizers and times both pins as tester inputs from the mean clock
arrival. ``reg_rst_n``, referenced to ``reg_clk`` at about 80 ps, reaches the
core's copy of the register reset, clocked at about 330 ps, so run3 missed
by 163.9 ps.

``flow/shift_repair.tcl`` repairs hold under ``constraints/tynset_shift.sdc``
in a session of its own after the tree and after global routing, and
``flow/func_check.tcl`` then fails the flow if functional setup fell below
zero or below its figure before the repair. The first trial buffered
``out_ready`` (shift hold 9.7 ps against the 10 ps margin) and took
functional setup from +0.03 to -20.9 ps. Nets on functional paths within
50 ps of failing are now left alone by the shift repair
(``flow/func_slack.tcl`` lists them at the end of each stage). The flow's
constraints also hold ``scan_mode`` low as the functional mode does, since
with it free the bypass put ``rst_n`` on every register's reset path. On a
copy of run3's global-route database:

.. list-table::
   :header-rows: 1

   * - Trial
     - Shift hold before
     - Buffers
     - Shift hold after
     - Functional setup after
   * - first repair
     - -185.2 ps
     - 60
     - +10.0 ps
     - -20.9 ps (from +0.03)
   * - with functional nets left alone
     - -185.2 ps
     - 60
     - +10.0 ps
     - +0.03 ps

Scan-enable slew
----------------

``place5016`` (BUFx5, LVT) drove eleven SE pins over 120 um. The global-route
estimate read 312.1 ps at the farthest pin, under the 320 ps limit, so
repair left it, and extraction read 329.1 ps. Repair now overfixes slew by
15% and capacitance by 10% (``SLEW_MARGIN``, ``CAP_MARGIN``).

Slew after run5
---------------

Run5 left 40 to 50 pins over the 320 ps limit, on two nets. Both were read
again on run5's global-route database with the estimate of the flow
(``estimate_parasitics -global_routing``) and compared with sign-off's SS
extraction:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver and loads
     - Wire capacitance, estimate / extracted
     - Worst slew, estimate / extracted
   * - ``_070949_`` (reset bypass)
     - NAND2x1, 7 loads over 170 um
     - 36.9 / 35.1 fF
     - 622.2 / 611.9 ps
   * - ``_021618_``
     - INVx8, 68 loads
     - 22.2 / 21.9 fF
     - about 267 / 370 ps

The estimate saw the first net's miss, but repair never touched it: with
``scan_mode`` held low the net is constant, and the resizer skips constant
nets while the slew check does not. The shift repair (``flow/shift_repair.tcl``),
in which ``scan_mode`` is high, now also repairs slew and capacitance. On
the second net the capacitance agrees within 2%, and the gap is in the
resistance: the routed net has 8.6 kOhm in 254 segments, with a via stack
at each of its 68 pins. Repair now overfixes slew by 40%, which covers the
largest gap that run5 showed (63%).

Hold at the macro inputs
------------------------

Hold slack at all 592 macro inputs was read twice: from run3's global-route
database with its estimate (both corners) and from the final database with
sign-off's fast-corner extraction. Extraction read them a median 2.3 ps and
at most 19.7 ps worse (``u_pg1.u_macro/wd_in[38]``), which the flow's 10 ps
hold margin did not cover. ``constraints/tynset_impl.sdc``, which the flow
reads in place of ``constraints/tynset_flow.sdc``, raises the hold
uncertainty at the eight macro clock pins from 8 to 23 ps. Sign-off still
reads the modes' own files.

Clock trunk layers
------------------

Of the 109 pieces that the rule check found below M6, 15 are via landings
(a via below and above, 0.004 to 0.044 um apart) and 94 carry the net
sideways, 0.068 to 64.96 um. The rule check now admits the landings
(``flow/rule_check.tcl``) and still fails on the rest. Of those, 31 follow
the net's own M4 or M5 global-route guide: the stock 25% capacity reduction
on M6 and M7 left some edges full. Global routing alone on run3's tree
database:

.. list-table::
   :header-rows: 1

   * - Setting
     - Trunk nets with guides on M2 to M5
     - Guide length
     - Overflow
   * - as in run3
     - 3
     - 100.9 um
     - 0
   * - M6 and M7 adjustment 0
     - 1
     - 10.8 um
     - 0

``flow/global_route.tcl`` sets that adjustment. The rest were the detailed
router's own detours: 8 dives under the grid's via stacks, 13 steps between
M6 tracks and 42 jogs near pins. No router setting holds one net to a layer
range, so these are left to the closing run's rule check.

A third look, on run7's global-routed database (``make -f flow/Makefile
clock_route_study``, ``run7.rst``): with every net removed but the clock
nets and the supplies, the detailed router still left 195 trunk pieces away
from their pins (189 with every net). Congestion is therefore not the
cause, and the pieces stay listed in ``signoff/pending``.

A fourth look changed how the trunk nets are routed (``flow/clock_preroute.tcl``,
run before the signal route of the detailed routing stage). The trunk nets
are routed in detail on their own, with every other net set aside, M2 to M5
blocked outside a window at each trunk pin, and the result stored as fixed
wires that the signal route keeps. Two versions were run alone on run8's
``5_1_grt.odb`` (``make -f flow/Makefile clock_route_study
STUDY_MODE=preroute``, 14 and 8 threads):

.. list-table::
   :header-rows: 1

   * - Version (commit)
     - Blockage on M2 to M5
     - Router violations by round
     - Trunk pieces away from pins
   * - frames (``e65b3d8``)
     - a 0.1 um frame around each window, open where it crosses another
       window
     - 445, 17, 3, 0
     - 46 (``clock_preroute_frames_rule_check.rpt``)
   * - everywhere but the windows, windows of one net cut apart
       (``3962672``)
     - the die less the windows
     - 529, 68, 38, 27, 27, 27 (stopped in the sixth round)
     - not measured alone

The frames left two kinds of piece. Short M5 pieces (0.26 to 0.77 um) away
from every window are the router stepping down from M6 between tracks,
which only a blockage outside the windows prevents. Pieces of about 1.2 um
on M2 and M3 join two pins of one net whose windows overlapped, and no
window of 1 um holds them, so the windows of one net are cut apart. With the
whole die blocked, the rounds after the fourth removed none of the last 27
violations, so the flow stops after five rounds and leaves the nets with
violations as ordinary wires for the signal route. The router needed 21 to
24 GB for the pre-route and 4.5 to 6 min of wall time for its first round
at 14 threads. Its own pin access is skipped (``-no_pin_access``), since on
the cells that repair added after global routing it crashed while writing
the access points back for pins of the set-aside nets.

In run10 (``run10.rst``) the pre-route ran as a flow step of its own and
the signal route kept its fixed wires: the rule check found 31 trunk pieces
away from their pins on the routed database, against 189 in run7. Most join
two pins of one net whose windows touched at a row edge without
overlapping, and were therefore not cut apart. The cut now applies to
touching windows too.

Two full runs followed, each with the fixes that the one before showed:

.. list-table::
   :header-rows: 1

   * - Run (commit)
     - Pre-route changes
     - Pre-route result
     - Trunk pieces on the routed database
   * - run10 (``436693a``)
     - windows of one net cut apart where they overlap
     - 253 of 257 nets fixed, 5 violations on 4 nets
     - 31
   * - run12 (``88d21a0``)
     - also where they touch; gap 0.024 um; a 0.024 um strip 0.024 um off
       each side of every M5 strap
     - 254 of 257 fixed, 15 violations on 3 nets
     - 24 (after the ECO)
   * - run14 (``0504af7``)
     - windows that an M5 strap crosses 0.8 um wide on each side; windows
       of different nets cut apart up to their pins; trunk on BUFx12f
     - 242 of 258 fixed, 52 violations on 16 nets
     - 12 (before the ECO)
   * - run15 (``b36d7c0``)
     - the cut between nets keeps 0.072 um around each pin
     - 258 of 258 fixed, 0 violations
     - 6 (before and after the ECO)

In run12 the three nets left all had pins between a VSS and a VDD strap,
which leave no M5 track between them. Most of run12's 24 pieces lay in
fixed nets, at run10's places: two pins of one net 1.2 to 1.6 um apart
joined through the window of another trunk net's pin between them (such as
the input and output of one buffer), so the windows of different nets are
now cut apart as well. That removed those joins, but with the cut reaching
up to the pins, the router in run14 left 20 shorts and 32 spacing and
end-of-line faults against blockage edges next to pins and against pins
of set-aside nets, and 16 nets went to the signal route. The 12 pieces
left in run14 are mostly short M5 steps (0.13 to 0.62 um) and pieces of
those 16 nets (``clknet_0_reg_clk`` the longest, 2.4 um on M5). The cut
between nets now keeps 0.072 um around each pin (``b36d7c0``). run14's
figures were read while it ran; the machine was replaced during its
sign-off, and its reports were lost (``run14.rst``).

In run15 (``run15.rst``) the pre-route fixed every trunk net with no
violation, and the signal route added no trunk piece: the six left are
0.1 to 1.3 um long, on M4 and M5 (and one on M2), 2.4 to 4.4 um from their
own nets' pins where measured. They are the pre-route router's own steps
in places that no blockage covered; which window left them open was not
read, so no further change is made.

Clock tree insertion
--------------------

The routed insertion of run3 was 342.7 ps at SS against the 350 ps cap.
Trials of ``flow/clock_trunk.tcl`` on run3's placement, with the estimate of
the tree stage (which came within 1 ps of the routed figure in run3):

.. list-table::
   :header-rows: 1

   * - Trial
     - Insertion SS / skew (ps)
     - Split trunk / branch / gate / local (ps)
     - Hold buffers
   * - run3's script
     - 343.1 / 34.5
     - 152.5 / 35.2 / 16.2 / 139.2
     - 2,292
   * - groups over 300 sinks split, BUFx16f free-sink roots
     - 333.8 / 39.4
     - 152.2 / 38.7 / 23.5 / 119.4
     - 2,700
   * - and a root for each macro clock pin, groups over 170 split
     - 338.2 / 71.0
     - 152.5 / 47.0 / 25.8 / 112.9
     - 4,507
   * - and delay buffers ahead of the free-sink roots
     - 298.4 / 29.6
     - 152.5 / 41.3 / 40.8 / 63.9
     - 3,479
   * - and two taps per band (installed)
     - 291.8 / 27.8
     - 155.4 / 36.9 / 24.9 / 74.7
     - 3,335

The latest groups in run3 were the large free-sink groups (up to 1,857
sinks) with three tree levels, and every root that also drove a macro clock
pin got an extra level. A delay buffer behind a free-sink root drove the
whole first level and took 70 ps. The trunk itself is unchanged and stays
about 25 ps over its 130 ps plan. The cost is about 1,000 more hold buffers
and a worst clock slew of 54.1 ps at SS at ``u_pg0.u_macro/clk``.

Clock trunk cells
-----------------

The clock report now tells each part of the split as the cells' own delay
and the wires' (``flow/clock_report.tcl``). On run10's routed database
(before its ECO, with its extraction) the trunk's 151.3 ps at SS were
95.6 ps in its four BUFx16f, 46.3 ps of wire and 9.4 ps at the port. The
trunk buffers drive 12 to 21 fF each, so the cell's own delay, not the
load, sets their share. ``make -f flow/Makefile trunk_cell_study`` swaps
the masters of the trunk (and taps) on that database, with placement and
wires unchanged, and runs the clock report (figures at SS, ps):

.. list-table::
   :header-rows: 1

   * - Trunk (and taps)
     - Trunk: cells / wires / port
     - Branch
     - Insertion, skew
   * - BUFx16f (as routed)
     - 151.3: 95.6 / 46.3 / 9.4
     - 37.2
     - 289.1, 38.3
   * - BUFx12f
     - 142.3: 86.0 / 47.0 / 9.4
     - 37.4
     - 280.3, 38.4
   * - BUFx12f, taps BUFx12f
     - 142.3: 85.9 / 47.0 / 9.4
     - 35.6
     - 278.6, 37.7
   * - BUFx12f, taps BUFx12f, first BUFx6f
     - 141.4: 88.9 / 47.5 / 5.0
     - 35.6
     - 277.7, 37.7
   * - BUFx6f
     - 147.6: 99.7 / 42.9 / 5.0
     - 38.8
     - 286.9, 38.9
   * - BUFx6f, taps BUFx6f
     - 142.9: 98.3 / 39.6 / 5.0
     - 43.8 (over 40)
     - 288.0, 39.8
   * - BUFx10, BUFx12, BUFx24
     - 154.4, 161.2, 169.8
     - 37.8, 37.7, 37.0
     - 292.8, 299.5, 307.4
   * - BUFx8, BUFx5, BUFx4f
     - 167.9, 177.4, 170.4
     - 38.3, 39.6, 40.1 (over 40)
     - 306.8, 317.6, 311.5
   * - INVx13
     - 168.3: 62.2 / 78.5 / 27.6
     - 39.4
     - 308.3, 39.3
   * - CKINVDCx16, CKINVDCx20
     - 186.1, 210.0
     - 39.2, 39.3
     - 325.9, 349.9

Inverters halve the cells' delay, but their input load slows every wire
and the port's driver, so each is slower than the buffers. Of the buffers,
BUFx12f is the fastest, and the flow now builds the trunk and the taps
from it (``flow/clock_trunk.tcl``). A smaller first stage gains 0.9 ps and
was left out. With no wire delay at all the trunk would still take about
95 ps, so the 130 ps share asks for a trunk whose wires cost under 35 ps;
parallel minimum-width M7 wires halve the resistance but double the wire's
own capacitance (9.6 fF of wire against 4.7 fF of pins on the second
segment), which by the Elmore estimate gains about a quarter of that
segment's 11 ps and adds the same load to its driver (reasoned, not run).
Wider M7 would cover reserved tracks. The trunk stays over its share, at
about 142 ps in the what-if.

run15 (``run15.rst``) is the first full run on BUFx12f. On its routed
database the trunk took 148.4 ps: 87.1 ps of cells (85.9 in the what-if),
51.7 ps of wire (47.0 in the what-if, on run10's placement and routes) and
9.6 ps at the port. The wires took back most of what the smaller cells
gained; this run's placement, tree and trunk routes differ from run10's,
and which of them lengthened the wires was not read. After this third
attempt on its share (four bands, two taps a band, the trunk's cells) the
trunk stays over it and listed.

Free-sink roots
---------------

In run15 the latest path at SS ran through a free-sink root
(``clk_free_4_6``), and the clock report put 37.2 ps of it in the gate
level, against 35 ps: 28.8 ps of cell and 8.4 ps of wire. The tree
builder puts a root buffer behind every root, and ``flow/clock_trunk.tcl``
took it out behind each free buffer, so that the free buffer (BUFx16f)
drove the next level itself: 8 tree buffers for groups of about 96 to 110
registers, 16 for groups of about 128. On the latest path it drove
42.2 fF.

The script now measures each free buffer after taking its root buffer
out, from its input to its latest load at SS with placement estimates, and
puts the root buffer back where that exceeds 32 ps (the gate's 35 ps less
3 ps for routing). On run15's placement (``make -f flow/Makefile cts``
from run15's ``3_place.odb``, at commit ``b36d7c0`` plus this change, and
the clock report on the tree's database, figures at SS in ps):

.. list-table::
   :header-rows: 1

   * - Tree
     - Root buffers taken out
     - Delay buffers
     - Insertion, skew
     - Latest path: trunk, branch, gate, local
   * - run15 (all taken out)
     - 47
     - 58
     - 284.8, 31.2
     - 147.7, 46.1, 25.9, 65.0
   * - taken out where the free buffer stays within 32 ps
     - 2 (45 put back, at 33.4 to 47.7 ps)
     - 10
     - 286.0, 28.9
     - 147.6, 40.2, 25.4, 72.7

With the root buffers back, the free groups need fewer delay buffers to
meet the balance target (285.6 ps in both), so the tree has 3 cells fewer
and the same insertion within 1.2 ps. The latest path at this stage runs
through a gated group in both trees, and its branch share moves with it
(run15's routed branch was 37.8 ps). Func setup after the tree's repair
was +13.88 ps against +13.84 ps. Not yet routed: the next full run shows
whether the gate level of the routed latest path stays within 35 ps.

ECO stage
---------

``flow/eco.tcl`` ran on run3's routed database with sign-off's parasitics
(``make eco``, 4 threads). The functional round found 4 slew misses and 343
hold endpoints under the flow's 10 ps margin (worst -1.3 ps at FF), inserted
349 buffers and rerouted 693 nets. Detailed routing swept the whole block
again: its first iteration took 67 minutes at 31 GB and left 1,275
violations, and the run was stopped in the second iteration to free memory
for the closing run. The ECO stage of ``make signoff`` now repairs hold to
2 ps only, so that a round changes just what extraction shows failing, and
runs at the sign-off thread count. The ECO has not yet finished a round on
a routed database (``run5.rst``).

Routing markers after the route
-------------------------------

run15's sign-off found one corner-spacing marker on M2 (19.7 nm against
20 nm) between a signal net's end-of-route patch and a via enclosure on a
fixed trunk wire, which the detailed router's own count (0) had missed in
the main route and in the ECO's reroute. The ECO now ends with a route
repair round (``flow/route_repair.tcl``): the router's checker runs over
the die in strips on three checker grids whose steps share no factor, the
markers found on all three are kept (the checker also reports false markers
along its workers' edges), and each signal net that a kept marker names is
rerouted with a routing obstruction over the marker's gap. On run15's ECO
database it kept exactly that marker, rerouted one net, and the sign-off of
the result passed (``run16.rst``). Why the router's count missed the patch
was not read.
