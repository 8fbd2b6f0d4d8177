Flow bring-up through global placement
======================================

The block was taken from RTL to a globally placed database with the CI part
of the flow (``make -f flow/Makefile ci``), first on the full RTL at
LANES = 4 and then on the RTL at LANES = 2 of commit e9e8c85. Every run used
8 threads (NUM_CORES = 8) on one machine that bench builds also used, so
the times below vary by about 10%.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - LANES = 4
     - LANES = 2
   * - cells after synthesis (scan swap and scan enable tree included)
     - 146,751
     - 96,598
   * - flops (scan flops)
     - 17,686 (17,682)
     - 12,609 (12,605)
   * - cell area after synthesis (um2)
     - 18,741.0
     - 12,561.0
   * - cells after global placement (taps and macros aside)
     - 144,274
     - 95,035
   * - taps
     - 5,837
     - 4,579
   * - die (um)
     - 109.566 x 438.210
     - 94.824 x 379.350
   * - core (um), margins 1.08 um
     - 107.406 x 436.050
     - 92.664 x 377.190
   * - starting utilization
     - 52.01%
     - 52.01%
   * - utilization after global placement (cells, taps, macros)
     - 52.09%
     - 52.15%
   * - SLVT share after global placement
     - 7.4%
     - 7.8%
   * - setup WNS, SS, flow constraints, placed
     - +79.7 ps
     - -74.2 ps
   * - setup TNS
     - 0 ps
     - -6,989 ps (147 endpoints)
   * - hold worst slack, SS, ideal clocks
     - +9.2 ps
     - +9.0 ps

The starting utilization counts the synthesized cells and 8 x 702.24 um2 of
macros over the core (12,561.0 + 5,617.9 over 34,951.9 um2 at LANES = 2).
Even at LANES = 2 the block holds twice the 48,000 cells that the
specification plans as placed, and the outline grew from the planned
76 x 305 um to 94.8 x 379.4 um.

Synthesis
---------

ABC took most of the synthesis time. Three settings were compared on the
RTL at LANES = 4:

.. list-table::
   :header-rows: 1

   * - ABC script
     - Vt in mapping
     - Yosys
     - ABC
     - cells
     - area with macros (um2)
     - SLVT
   * - speed
     - LVT, RVT, SLVT
     - 8:43
     - 414 s
     - 139,701
     - 22,740.6
     - 12.9% (RVT 73.6%)
   * - speed
     - LVT, SLVT
     - 8:23
     - 401 s
     - 139,470
     - 22,721.3
     - 10.7%
   * - area
     - LVT, SLVT
     - 3:59
     - 128 s
     - 148,769
     - 23,115.6
     - 11.7%

With RVT in the mapping, ABC took RVT for three cells in four. The flow now
maps to LVT and SLVT only, with ABC's area script (ABC_AREA = 1), at 2% more
area. The RVT library stays loaded because the constraints name
BUFx2_ASAP7_75t_R as the port driver, and the kit copy bars its cells.

Scan enable
-----------

The first placement at LANES = 4 stalled in the timing-driven repair of
global placement. The resizer sat at its first report line for 16 minutes and was
stopped::

    [INFO GPL-0101]    Iter: 227, overflow: 0.632, keep resizer changes at: 1, HPWL: 656005065
    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |    140499

A plain repair_design on the same design stopped at 116,000 of 140,499 nets
for over four minutes. After the scan swap, scan_en was one net of 17,693
pins. flow/scan.tcl now splits it into 19 branch and 443 leaf inverters (at
most 24 and 40 loads), grouped by instance name, and global placement then
ran through.

Placement time
--------------

The global placement step took, at LANES = 4:

.. list-table::
   :header-rows: 1

   * - Global placement settings
     - Time of the step
   * - routability-driven, two timing rounds
     - 14:29
   * - two timing rounds
     - 10:31
   * - one timing round at 30% overflow
     - 6:51

The floorplan stage fell from 2:45 to 1:04 once the pre-placement sizing
(REMOVE_ABC_BUFFERS = 1) and the per-stage metrics reports
(SKIP_REPORT_METRICS = 1) were left out. Before the scan enable tree, that
sizing saw only the unbuffered scan enable (a 66 ns path) and changed
nothing in 20 passes.

CI time
-------

.. list-table::
   :header-rows: 1

   * - Step
     - LANES = 4
     - LANES = 2
   * - synthesis with the scan swap
     - 285 s
     - 186 s
   * - floorplan, macros, taps and power grid
     - 64 s
     - 74 s
   * - global placement
     - 411 s
     - 293 s
   * - flow/ci.tcl
     - 59 s
     - 39 s
   * - flow/check_floorplan.tcl
     - 67 s
     - 42 s
   * - signoff run --early
     - 193 s
     - 110 s
   * - total
     - 1,079 s (18.0 min)
     - 744 s (12.4 min)

At LANES = 2, synthesis and placement took 9.2 minutes. The last
``make -f flow/Makefile ci`` from an empty build folder took 14 minutes 13
seconds and passed, while bench runs used the machine too. Both early sign-off
runs gave SIGNOFF PARTIAL with lock, placement, constrained, exceptions and
sdc passed (51,950 timed endpoints, 16 exceptions and a longest bound of
1.111 ns at LANES = 2).

Worst paths
-----------

At LANES = 2, 147 endpoints miss setup after global placement, 135 of them
inside the ingress (flow/report_paths.tcl). All start at the header beat
register and end in the row configuration register, which the header decode
loads in the same cycle:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Cells
     - From
     - To
   * - -74.2
     - 20
     - u_ingress.beat_data[16]
     - u_ingress.row_config[18]
   * - -72.7
     - 20
     - u_ingress.beat_data[16]
     - u_ingress.row_config[3]
   * - -71.7
     - 20
     - u_ingress.beat_data[16]
     - u_ingress.row_config[10]

The paths are 20 cells deep, mostly NOR2, AND3 and NAND2, and 10 more end in
the sequencer and 2 in the core link. The placed timing may miss by at most
55 ps, so these paths need about 20 ps, for example from a register between
the header decode and the row configuration.

Commit 4c21637 then decodes a header for one cycle before accepting it.
With it, global placement (95,070 cells, 52.11% utilization) met setup at
every endpoint, WNS +99.0 ps and TNS 0 ps, and the nearest paths run from
out_ready to the egress output register (+99.0 ps, 10 cells) and to its
buffer count (+103.8 ps, 13 cells). Hold stood at +9.0 ps.

At LANES = 4 every endpoint met setup as well. The nearest were out_ready to
the egress output buffer count (+79.7 ps, 13 cells) and the ingress header
beat to the row queue and the illegal-header counter (+84 to +88 ps, 23 to
27 cells).

Placement of the units
----------------------

No placement guidance was given. At LANES = 2 the placer put the ingress at
mid-height (median register at y = 184 um of 379), the egress and the
reduction north of it (251 and 283 um), the sequencer, scalar unit and
checker south of it (109, 86 and 49 um), lane 0 at mid-height and lane 1 in
the north (180 and 317 um), and the register port and core link in the south
band. The worst endpoint in each lane met setup by 117 ps or more, in the
reduction by 150 ps and in the scalar unit by 217 ps, so a region fence
for the hub would not pay yet. The misses lie inside the ingress.

``make -f flow/Makefile place`` then repaired and legalized the design in
1:57 (resize 1:13, detailed placement 0:35) with no placement violation,
and the floorplan check passed on the legal rows, padding included.

Scan pins and the structure check
---------------------------------

Until the chains are stitched, flow/scan.tcl connects each scan flop's SI to
the flop's own D net, so that no scan pin is open. signoff's structure check
(``--only structure``) on the detail-placed database at commit 4c21637
passed latch, loop, undriven and drivers with that netlist, and failed two
items that do not come from the flow::

    fail constant_output: 8 constant outputs not listed under [[allow]] what = "constant_output": scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[24], reg_wdata[25], reg_wdata[26], reg_wdata[27], reg_wdata[28] and 11 more

scan_out is tied low in the RTL and scan_in drives nothing until the chains
are stitched, and the register port leaves reg_wdata[31:24] unread.

Not checked yet
---------------

Clock tree, routing, hold repair and the rule check on the routed database
follow with the clock and routing stages. The placed timing rests on ideal
clocks and on the macros' typical view, so it is an estimate. The scan
chains are not stitched, so each SI still takes its flop's D net.
