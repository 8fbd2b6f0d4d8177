Tynset-NLU integration
======================

The chip top places ``tynset`` as a hard block. It is a flat ASAP7 block
with eight ``fakeram_256x64`` macros, built to GDS by OpenROAD-flow-scripts.
``make views`` writes the views that the top needs into ``build/views/``
from the final database (``6_final.odb``, of the ECO stage with
``VIEWS_VARIANT=eco``). The views are never committed, and the pin order
and the rule-check report are delivered with them. The figures below come
from run6 (``runs/run6.rst``), built by ``make signoff`` from commit
``5e0115a``, whose database passed sign-off and is release 1.0
(``doc/release.rst``).

Placement
---------

The block is placed in its own orientation (R0), with its west edge against
the matrix engine and its east edge against the activation buffer. The die
is 94.554 x 378.270 um (run19), and its core keeps a margin of about 1.08 um inside
every edge, so neighbours may abut the outline and no halo is needed. The
input stream pins are on M6 on the west edge and the output stream pins on
M6 on the east edge, both at the height of the hub. Every other pin is on
M5 on the south edge, with ``clk`` at its middle. ``tynset.pins`` gives each
pin's edge, layer and position.

The block's origin must fall on the chip's M6 and M7 track grid, so that the
block's reserved tracks coincide with chip tracks.

Routing over the block
----------------------

Signals use M1 to M7 and M8 and M9 carry only power. One track in four on
M6 and M7, counted from the block's origin (the tracks whose index modulo 4
is 0), is free of any block shape, and the chip may route over the block on
those tracks only. The abstract leaves exactly those tracks open. No chip
wire may cross the block on M8 or M9 outside the supply pins.

Power
-----

``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide at a pitch of
10.8 um, each of them a pin. The chip's grid connects to every strap. The
block's own static IR drop, with ideal supplies on every M9 strap and
2 mW for each macro, is 1.47% of the supply (10.3 mV) on VDD and 1.30% on
VSS at the workload's activity. Of the 3% that the product allows each rail, the block takes
1.5%, and the chip's grid down to the M9 straps must stay within the
remaining 1.5%.

Clocks
------

``clk`` (1.111 ns) and ``reg_clk`` (5.0 ns) are asynchronous and enter at
the south edge. The block's clock trees give the latencies below, which the
timing models carry, so the chip balances its own tree to them.

.. list-table::
   :header-rows: 1

   * - Clock
     - Latest insertion delay SS (ps)
     - Latest insertion delay FF (ps)
     - Skew SS (ps)
   * - ``clk``
     - 291.8
     - 202.6
     - 40.3
   * - ``reg_clk``
     - 93.3
     - 56.0
     - 4.9

Port budgets are counted from the mean clock arrival at the port registers,
so the chip's budgets in ``tynset_func.sdc`` (450 ps on ``in_*``, 500 ps on
``out_*``, 610 ps on ``fault_*`` and 2.5 ns on the register port) hold
against the clock at the block's pin plus this latency.

Resets
------

``rst_n`` and ``reg_rst_n`` are asynchronous, active low, and each belongs
to one domain. Each may be asserted alone, and the other domain keeps
running and returns its half of any crossing to idle (the specification's
interface, section Resets). Each pin must be held low for at least four
cycles of its own clock, and both clocks must run during reset. No port
completes a transfer while its domain is in reset.

Register port
-------------

The register port runs on ``reg_clk``. The host raises ``reg_req`` and
keeps it high until ``reg_ack``, which is high for one cycle per transfer,
and a ``reg_req`` still high after a transfer starts the next access. Its
ports have 2.5 ns of input and output delay. A write
reaches the core through a handshake crossing and applies to every row
header accepted after it, as the interface's register map describes.
A write to MODE, EPSILON or a tolerance made while ``rst_n`` holds the core
in reset is acknowledged only after the core has left reset, so a boot
sequence must release ``rst_n`` before it waits on such a write. Reads are
answered while the core is in reset.

Fault output
------------

``fault_valid`` pulses once for every row checked with fault reporting
set, and ``fault_error`` is
valid with it. The pulse leaves exactly four ``clk`` cycles after the
transfer of the row's last output beat, within the seven that the
requirements allow. Both outputs are driven by flops at the south edge and
are timed with 610 ps of output delay, since the fault collector is across
the die.

Scan
----

In shift, ``scan_en`` and ``scan_mode`` are high and the tester drives both
clocks at 10 ns, with 4 ns of budget on every port. The block has eight
chains, ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 6 hold ``clk``
flops and chain 7 holds ``reg_clk`` flops, and the chip's tester access
connects them as it sees fit. Their lengths follow the layout: in run6, chains 0 to 6
hold 1,769 or 1,770 flops and chain 7 holds 218. Every stage inverts, so a bit leaves a chain of odd length
inverted. ``scan_mode`` is low and ``scan_en`` low in the functional mode,
and each ``scan_out`` is then constant low.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Mode and corner
     - Made by
   * - ``tynset.gds``
     - layout
     -
     - copy of ``6_final.gds``
   * - ``tynset.lef``
     - abstract with pins, supply pins and obstructions
     -
     - ``flow/abstract.tcl`` on the final database
   * - ``tynset.v``
     - netlist without supply pins or physical-only cells
     -
     - ``write_verilog`` on the final database
   * - ``tynset_func_ss.lib``
     - timing model
     - func, SS (WC libraries)
     - ``write_timing_model``
   * - ``tynset_func_ff.lib``
     - timing model
     - func, FF (BC libraries)
     - ``write_timing_model``
   * - ``tynset_func_tt.lib``
     - timing model
     - func, TT (TC libraries)
     - ``write_timing_model`` with the parasitics of ``tynset_ss.spef``
   * - ``tynset_ss.spef``, ``tynset_ff.spef``
     - parasitics
     - SS, FF
     - OpenRCX with the kit's ``rcx_patterns.rules``
   * - ``tynset_func.sdc``
     - block constraints
     - func
     - ``constraints/tynset_func.sdc`` with ``constraints/tynset_flow.sdc``
       in place of its ``source`` line
   * - ``tynset_shift.sdc``
     - block constraints
     - shift
     - copy of ``constraints/tynset_shift.sdc``
   * - ``tynset.pins``
     - pin order
     -
     - copy of ``flow/tynset.pins``
   * - ``tynset_rule_check.rpt``
     - manufacturability rule check
     -
     - copy of the flow's ``rule_check.rpt``
   * - ``manifest.txt``
     - every file above with its size and source
     -
     - ``make views``

The manifest is written last, after every view has been read back and
every listed file has been found non-empty, so a folder without it holds an
incomplete set. When the rule-check report has not been made yet, the
manifest says so in its header and the set is otherwise complete.

Abstract
--------

The abstract is a ``CLASS BLOCK`` macro whose ``SIZE`` is the die area,
with its origin at the die origin. It is written from the database by
``flow/abstract.tcl``. Every pin is taken from the block's ports with the
shapes that the flow placed, and every routing layer up to M9 is covered
by obstructions, except for the openings below.

.. list-table::
   :header-rows: 1

   * - Layers
     - Contents
   * - M1 to M5, M8
     - obstructed over the whole block
   * - M6, M7
     - obstructed except every fourth track, counted from the die origin
       in the block's own track grid (the tracks whose index modulo 4 is 0,
       M6 from y = 0.016 um and M7 from x = 0.016 um, both at a pitch of
       0.064 um)
   * - M9
     - obstructed except the supply pins ``VDD`` and ``VSS``
   * - M5 (south edge), M6 (west and east edges)
     - signal pins, each 0.256 um deep from the edge
   * - M9
     - ``VDD`` and ``VSS``, each the set of the block's M9 straps

A reserved M6 or M7 track is free for 0.048 um on either side of its
centre, so a wire on it keeps one spacing from the obstructions, whose
edges lie at the near edges of the neighbouring tracks. A signal pin has
one spacing of free space beside it and one pitch beyond its inner end.
With one spacing there, the detailed router found no access to the M6
pins. The opening beside a supply pin runs across the whole block along
M9, so the chip's straps can reach the pin from either end. Layers above
M9 are not obstructed, because the block has no shapes there. The chip
must route over the block only on the reserved tracks.

Every obstruction layer carries the width of one wire as its
``DESIGNRULEWIDTH``. The kit's technology LEF sets
``USEMINSPACING OBS OFF``, and without it a router treats each obstruction
as wide metal and keeps 72 nm from it on M6 and M7, which closes the
reserved tracks and the pin openings.

.. list-table::
   :header-rows: 1

   * - Abstract of run3
     - Value
   * - outline
     - 95.094 x 380.430 um
   * - pins
     - 358 signal (97 on M5, 261 on M6) and 2 supply
   * - reserved tracks
     - 1486 on M6 and 372 on M7
   * - obstruction rectangles
     - 2166
   * - size
     - 146,089 bytes in 5,086 lines

Read-back
---------

``flow/views_check.tcl`` reads every view back in a fresh openroad session
with the kit's technology LEF, cell LEFs and SS libraries, and
``make views`` stops when any view fails. A read that prints a warning or an error
counts as failed.

.. list-table::
   :header-rows: 1

   * - View
     - Passes when
   * - ``tynset.v``
     - it links against the kit's cells and the macro
   * - ``tynset.lef``
     - every port of the netlist is a pin with a shape of the same
       direction at the outline, and the abstract has no other signal pins
       and at least one power and one ground pin
   * - ``tynset.lef``
     - over the outline, with the tracks of the kit's ``make_tracks.tcl``,
       nothing comes within one spacing of a reserved M6 or M7 track, every
       other track up to M9 is obstructed from edge to edge except at a
       pin's opening, and every obstruction has the width of one wire as its
       design rule width
   * - ``tynset_ss.spef``, ``tynset_ff.spef``
     - every driver with a load is annotated (drivers without one, such as
       spare clock loads and unread inputs, have no wire)
   * - ``tynset_func.sdc``, ``tynset_shift.sdc``
     - each defines clocks, read after the parasitics with
       ``clock_tree_built`` set
   * - ``tynset_func_*.lib``
     - each holds cell ``tynset`` with every port of the netlist and agrees
       with the abstract
   * - ``tynset.gds``
     - KLayout reads one top cell, ``tynset``, inside the outline

``make test_views`` damages a copy of the set (a widened M6 obstruction, a
missing M7 obstruction, M8 without its design rule width and a renamed pin
in the abstract, a cut typical model, a shift constraint on a missing port
and a layout that is no GDS) and passes only when the read-back fails on
each.

Building
--------

``make views`` takes the final database, GDS and reports from
``build/flow``, ``WORK_HOME`` names another flow folder
(``make views WORK_HOME=$PWD/build/run2``), and ``VIEWS_VARIANT=eco``
takes the ECO stage's database, as for release 1.0. It stops with ``views: missing
database`` or ``views: missing layout`` when the final results are not
there. Each corner is written by its own openroad session of
``flow/views.tcl`` on three threads, and the logs are ``views_ss.log``,
``views_ff.log`` and ``views_tt.log`` in the flow folder's log directory,
with ``views_check.log`` from the read-back. On run6 the whole target took
640 s.

Timing models
-------------

Each model is written with only its corner's libraries loaded. With both
corners in one session, the fast model took the slow corner's
clock-to-output delays (322 ps), which would hide hold violations at the
top.

The models are made from the functional constraints with clocks propagated
and their source latency set to zero. ``scan_en`` and ``scan_mode`` are
held low by case analysis. The line ``set_driving_cell`` is removed from a
copy of the constraints before the model is written, because the model
counts the driver of the clock port into every arc (14 to 28 ps on
clock-to-output at SS). The top times its own drivers into the block's
pins.

A model holds setup and hold at every functional input against ``clk`` or
``reg_clk``, clock-to-output at every functional output as a function of
load, and the earliest and latest clock arrival at the registers of each
clock. The input and output delays of the constraints do not enter the
model, and neither do the derates. The top must derate the ``tynset``
instance as it derates any cell.

The typical model is made with the kit's TT libraries and the parasitics of
``tynset_ss.spef``, as the kit has one set of extraction rules. The flow
never optimizes the block at TT, so the typical model is for estimates at
the top and not for sign-off.

Parasitics
----------

Parasitics are extracted from the final database with OpenRCX and the
kit's rules. ASAP7 has one set of rules, so ``tynset_ss.spef`` and
``tynset_ff.spef`` hold the same extraction, written once in each
session. The sign-off command extracts its own parasitics into
``build/signoff/tynset/parasitics/``, and none of the views is taken from
there.

Mode constraints
----------------

``tynset_func.sdc`` and ``tynset_shift.sdc`` are the block's sign-off
constraints, for timing the block flat from ``tynset.v`` and the SPEF. Both
source ``/opt/signoff/sdc.tcl``, which places the port budgets against the
mean clock arrival at the block's registers. They must therefore be read
with the netlist and parasitics loaded and ``clock_tree_built`` set to 1.

Limits
------

The views do not model the following.

- Shift mode has no timing model. The scan ports have no arcs in the
  functional models, and shift at the top is timed flat with
  ``tynset_shift.sdc``.
- Setup and hold are single values for an ideal input transition, and
  clock-to-output depends on the load only.
- The models carry no power, leakage or supply pins.
- The macros have a typical view only, which serves every corner. The
  block's constraints give them a 10% derate, but in the models they get
  only the derate that the top gives the ``tynset`` instance. Figures that
  rest on paths through the macros are therefore estimates at SS and FF.
- The abstract carries no antenna data, so the top's antenna check does not
  see the block's pins.
- OpenROAD's global router widens each obstruction of a macro by the
  layer's largest spacing (72 nm on M6 and M7) and ignores the design rule
  width, which closes the reserved tracks to it. It therefore plans no
  route over the block, and only the detailed router uses those tracks.
- Hold inside the block is met at FF by +2.0 ps over the 8 ps hold
  uncertainty in run12 and +4.0 ps in run15 (``runs/run12.rst``,
  ``runs/run15.rst``), with the clock port driven by a
  BUFx2, as ``tynset_func.sdc`` drives every input. A top that drives ``clk`` with another
  slew changes the block's own tree and its skew, so the block's inner
  hold paths are to be timed flat at FF at the top, not only through the
  models, which carry no inner paths.
- ``tynset.v`` is no LVS netlist.
- The grid's M6 and M7 via-stack pads lie 52 to 63 nm from the edge of a
  wire on the nearest reserved track. The KLayout deck asks 32 nm, and the
  technology LEF's spacing table asks 72 nm beside wide metal, so a chip
  router that reads the pads as wide metal may report spacing there. The
  abstract does not show the pads.

Early views
-----------

``make views VIEWS_STAGE=4_cts`` writes the same set from the database
after clock tree synthesis, so that a top can start before routing is done.
The SPEF files then hold placement estimates (``estimate_parasitics
-placement``), the typical model makes its own estimate, and there is no
GDS. The read-back is the same except for the layout. The manifest names
the database and the kind of parasitics.
