Floorplan and CI checks on damaged databases
============================================

Both checks that the flow adds were run on the globally placed database of
the bring-up run at LANES = 4 (runs/flow_bringup.rst), where they pass, and
on damaged copies, where they must fail. ``make -f flow/Makefile test_checks`` makes
the copies with the scripts in tests/cases/ and fails unless each check
fails with the expected items.

Floorplan check
---------------

tests/cases/damage_floorplan.tcl turns u_rb1.u_macro from MY to R0 and
moves in_data[5] to the north edge on M5::

    PASS starting utilization (52.01% of 46834.4 um2)
    PASS aspect ratio (109.566 x 438.210 um, 3.9995)
    FAIL macro orientation and columns
         u_rb1.u_macro is R0, not MY
         u_rb1.u_macro is not against the west core edge
    FAIL keep-outs and halos
         ROW_803_3 lies within the halo of u_rb1.u_macro
         u_rb1.u_macro has 0.000 um of hold buffer room at its pins, needs 1.036
    FAIL pin sides and layers
         in_data[5] is on the north edge, not west
         in_data[5] is on M5, not M6
    PASS routing layers and reserved tracks
    PASS padding (cells not legalized yet, so spacing not judged)
    PASS scan flops (17682 of 17686 flops)
    PASS threshold voltages (SLVT 10731 of 144274 cells, 7.4%)

Turning the macro in place also moves its outline off the core edge, and its
pins now face the edge, away from the soft blockage, so three items fail for
two faults.

The padding item met a real fault too. With the detailed placement
optimizer on, the legalizer's own check refused the result::

    Violation in _166760_
    [INFO DPL-0312] Found 1 edge spacing violations and 1 padding violations.
    [ERROR DPL-0033] detailed placement checks failed.

The floorplan check, run on the refused database
(3_5_place_dp-failed.odb), first passed it, because it asked for one free
site between neighbours. The legalizer keeps each padded cell's site to
itself, so two padded neighbours need two. With that rule::

    FAIL padding
         _166760_ and _166643_ have a gap of 1, need 2 sites

The optimizer is now left out (ENABLE_DPO = 0), and the database of the
detailed placement that follows passes every item, padding judged on legal
rows.

CI checks
---------

tests/cases/damage_ci.tcl opens the SI pin of one scan flop, moves
u_pg0.u_macro onto u_pg1.u_macro, takes VSS off one buffer and adds a load
on a port that does not exist to a copy of the constraints::

    FAIL constraints match the design: 1 problems
      [WARNING STA-0366] port 'no_such_port' not found.
    FAIL every endpoint constrained: 2 problems
      Warning: There is 1 unconstrained endpoint.
    FAIL macros legal (8): 1 problems
      u_pg0.u_macro overlaps u_pg1.u_macro
    FAIL supplies connected: 1 problems
      place4904/VSS is on no net
    [ERROR FLW-0960] CI checks failed: constraints match the design, every endpoint constrained, macros legal (8), supplies connected

The whole test took 2 minutes 18 seconds. It is not part of ``make ci``.
