Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - LANES
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Std-cell area (um2)
     - Record
   * - first synthesis
     - ``b744834``
     - 4
     - synthesis
     -
     -
     -
     -
     -
     - 17,888
     - ``sizing.rst``
   * - first synthesis
     - ``b744834``
     - 2
     - synthesis
     -
     -
     -
     -
     -
     - 11,830
     - ``sizing.rst``
   * - bring-up
     - ``b744834``
     - 4
     - global placement
     - +79.7
     - 0
     - +9.2
     - not run
     - not run
     - 18,741
     - ``flow_bringup.rst``
   * - bring-up
     - ``e9e8c85``
     - 2
     - global placement
     - -74.2
     - -6,989
     - +9.0
     - not run
     - not run
     - 12,550
     - ``flow_bringup.rst``
   * - run1
     - ``4c21637``
     - 2
     - detailed placement
     - 0 (+96.2)
     - 0
     - +8.8
     - not run
     - not run
     - 12,550
     - ``placed_lanes2.rst``
   * - run2
     - ``0395795``
     - 2
     - global routing (detailed routing stopped)
     - +2.0
     - 0
     - repaired
     - 0
     - not run
     - not measured
     - ``clock_tree.rst``
   * - run3
     - ``e3fde7b``
     - 2
     - GDS, sign-off
     - +26.1
     - 0
     - -163.9 (shift), -0.2 (func)
     - 0
     - 6 (router)
     - 13,202
     - ``run3.rst``
   * - run4
     - ``8e9e2c9``
     - 2
     - floorplan with power grid (trial of the macro gaps and the grid)
     -
     -
     -
     -
     - 0 V6 (DRC deck on the grid)
     -
     - ``closure_fixes.rst``
   * - run5
     - ``bb615b6``
     - 2
     - GDS, sign-off (``make signoff`` from a clean checkout)
     - +41.9
     - 0
     - +2.9
     - 0
     - 0
     - 13,499
     - ``run5.rst``
   * - run6
     - ``5e0115a``
     - 2
     - GDS, ECO, SIGNOFF PASS (``make signoff`` from a clean checkout)
     - +44.1
     - 0
     - +3.1
     - 0
     - 0
     - 13,619
     - ``run6.rst``
   * - run7
     - ``b93e728``
     - 2
     - GDS, ECO, SIGNOFF PASS (``make signoff`` from a clean checkout; scan shift PASS, clock report and rule check FAIL)
     - +44.1
     - 0
     - +3.1
     - 0
     - 0
     - 13,619
     - ``run7.rst``
   * - run8
     - ``4d0d457``
     - 2
     - GDS, ECO (``make signoff`` from a clean checkout, stopped in sign-off to free memory for the pre-route studies; flow and ECO figures equal run7's)
     - +48.9 (ECO's own)
     - 0
     - +3.1
     - 0
     - 0
     -
     - ``run10.rst``
   * - run10
     - ``3962672``, ``436693a``
     - 2
     - detailed routing with the clock trunk pre-route (resumed from the run's own global routing after two script faults), GDS; ECO stopped at the session end, no sign-off
     - +57.4 (ECO's own, before)
     - 0
     - +1.5
     - 0
     - 0
     -
     - ``run10.rst``
   * - run12
     - ``88d21a0``
     - 2
     - GDS, ECO, sign-off (``make signoff`` from a clean checkout): SIGNOFF PASS; clock report (trunk share) and rule check (24 trunk pieces) fail
     - +51.6
     - 0
     - +2.0
     - 0
     - 0
     - 13,619
     - ``run12.rst``
   * - run14
     - ``0504af7``
     - 2
     - GDS, ECO (``make signoff`` from a clean checkout); the machine was replaced during sign-off, no verdict; 12 trunk pieces on the routed database before the ECO
     - +50.5 (ECO's own, before)
     - 0
     - +3.2 (ECO's own, after)
     - 0
     - 0
     -
     - ``run14.rst``
   * - run15
     - ``b36d7c0``
     - 2
     - GDS, ECO, sign-off (``make signoff`` from a clean checkout): SIGNOFF FAIL on one M2 corner-spacing marker, 27 checks pass; clock report (trunk and gate shares) and rule check (6 trunk pieces) fail
     - +51.1
     - 0
     - +4.0
     - 0
     - 1 (routing)
     - 13,609
     - ``run15.rst``
   * - run16
     - ``b36d7c0`` (run15's stages), ``085bde9`` (route repair round)
     - 2
     - run15's ECO database through the ECO's route repair round (1 marker found, 1 net rerouted, 0 left), GDS, sign-off: SIGNOFF PASS, 29 checks; clock report (trunk and gate shares) and rule check (6 trunk pieces) fail as in run15; not a clean ``make signoff``
     - +51.1
     - 0
     - +4.0
     - 0
     - 0
     - 13,609
     - ``run16.rst``
   * - run17
     - ``74d791b``
     - 2
     - GDS, ECO, sign-off (``make signoff`` from a clean checkout, RTL repaired after the freeze): SIGNOFF PASS, 28 checks; clock report (trunk and branch shares) and rule check (5 trunk pieces) fail
     - +20.2
     - 0
     - +1.8
     - 0
     - 0
     - 13,423
     - ``run17.rst``
   * - run18
     - ``09def35`` (run17's RTL and flow, die held at the freeze outline)
     - 2
     - GDS, ECO, sign-off (``make signoff`` from a clean checkout): SIGNOFF PASS, 28 checks; floorplan check fails on 51.42% starting utilization, so the outline change was not taken; clock report (trunk) and rule check (3 trunk pieces) fail
     - +32.1
     - 0
     - +2.4
     - 0
     - 0
     - 13,421
     - ``run18.rst``
   * - run19
     - ``1bcaf9c`` (sign-off repeated at ``9c6aa0c``, bench only)
     - 2
     - GDS, ECO, sign-off (``make signoff`` from a clean checkout, register port repair): SIGNOFF PASS, 28 checks; clock report (trunk) and rule check (4 trunk pieces) fail
     - +38.5
     - 0
     - +5.1
     - 0
     - 0
     - 13,383
     - ``run19.rst``

Hold is with ideal clocks up to run1. run2's figures are the flow's own
after global routing, with estimated wires. run3's, run5's, run6's, run7's, run12's, run15's, run16's, run17's, run18's and run19's are sign-off's,
with extracted parasitics, and their areas count cells as placed without
taps, fill and macros. Every setup figure is at the SS corner in
functional mode with the specification's uncertainty and 5% derates.
