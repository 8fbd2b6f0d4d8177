Clock tree: stock builder against the designed trunk
====================================================

Two trees were built on the same placed database. Run ``run2`` (commit
``0395795``) went from synthesis through placement, the clock tree and
global routing with the stock tree builder of OpenROAD-flow-scripts, set up
for the plan: SLVT buffers (BUFx4 to BUFx16f), the clock wire estimate of
M6 and M7, both corners loaded, the port budgets read again after the tree
and timing repaired then (``flow/clock_repair.tcl``). Run ``run3`` (commit
``e3fde7b``) took run2's placement (``3_place.odb``) and built the designed
trunk of ``flow/clock_trunk.tcl`` instead. Both were measured with
``make clock_report`` on ``4_cts.odb``, at the SS (WC) and FF (BC)
corners, with placement parasitics, derates and clock wires on M6 and M7.

The designed trunk runs SLVT BUFx16f repeaters from the south pin along
the centre line to mid-height, then splits in two at each level, north and
south, into eight bands of 47.4 um. Every tap is the same wire length from
the pin. Each clock gate is cloned into every band that holds 24 or more of
its registers (26 gates in place of 7), the free registers of a band hang
on a buffer of their own, and the tree builder grows the local trees below
these roots. Delay buffers then bring the early roots within about 20 ps of
the latest.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - run2, stock tree
     - run3, designed trunk
     - limit or budget
   * - ``clk`` insertion at SS, latest
     - 432.4
     - 343.1
     - 350
   * - ``clk`` skew at SS
     - 75.0
     - 34.5
     - 80
   * - ``clk`` insertion at FF, latest
     - 307.1
     - 238.6
     - 350
   * - ``clk`` skew at FF
     - 75.3
     - 25.6
     - 80
   * - macros at SS, latest
     - 404.9
     - 322.2
     - 350
   * - trunk, latest path at SS
     - 10.8
     - 152.5
     - 130
   * - branch
     - none
     - 35.2
     - 40
   * - clock gate
     - 23.3
     - 16.2
     - 35
   * - local tree
     - 398.3
     - 139.2
     - 110
   * - ``reg_clk`` insertion and skew at SS
     - 98.7 and 2.5
     - 98.7 and 2.5
     - 350 and 80
   * - hold endpoints after the tree
     - 2,738
     - 1,666
     -
   * - hold buffers inserted after the tree
     - 5,548
     - 2,292
     -

The stock tree grows one H-tree for each gated net and one for the free
registers, each from its own root, so the 1:4 outline gives it long,
unbalanced paths. It misses the insertion limit by 82 ps at SS and uses
almost all of the skew limit. The designed trunk meets both limits, with
7 ps to spare on insertion, and less than half the skew. With the smaller
skew, repair after the tree needed 3,256 fewer hold buffers, most of them
on scan paths between flops of different gated trees.

Open
----

The trunk takes 152.5 ps against its 130 ps budget and the local tree
139.2 ps against 110, so the 35 ps margin of the plan is used up. The
trunk has five buffer levels between the pin and a band root (two
repeaters, two split levels and the tap), and most of its delay is the
buffers' own. Fewer split levels (four bands) would shorten
the trunk but deepen the local trees, and parallel M7 wires on the root run
were not tried. run2 was stopped in the first iteration of detailed
routing (90% done after 30 minutes, 28.6 GB), because run3 needed the
memory, so the stock tree was never routed.
