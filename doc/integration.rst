Tynset-NLU integration views
============================

The chip top places ``tynset`` as a hard block. It is a flat ASAP7 block
with eight ``fakeram_256x64`` macros, built to GDS by OpenROAD-flow-scripts.
``make views`` writes the views that the top needs into ``build/views/``
from the flow's final database (``6_final.odb``). The views are never
committed, and the pin order and the rule-check report are delivered with
them.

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
     - abstract with pins, supply stripes and obstructions
     -
     - ``write_abstract_lef -bloat_factor 0``, which leaves the reserved
       M6 and M7 tracks open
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

The manifest is written last, after every listed file has been found
non-empty, so a folder without it holds an incomplete set. When the
rule-check report has not been made yet, the manifest says so in its
header and the set is otherwise complete.

Building
--------

``make views`` takes the final database, GDS and reports from
``build/flow``, and ``WORK_HOME`` names another flow folder
(``make views WORK_HOME=$PWD/build/run2``). It stops with ``views: missing
database`` or ``views: missing layout`` when the final results are not
there. Each corner is written by its own openroad session of
``flow/views.tcl`` on three threads, and the logs are ``views_ss.log`` and
``views_ff.log`` in the flow folder's log directory.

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
- There is no typical corner.
- Setup and hold are single values for an ideal input transition, and
  clock-to-output depends on the load only.
- The models carry no power, leakage or supply pins.
- The macros have a typical view only, which serves both corners. The
  block's constraints give them a 10% derate, but in the models they get
  only the derate that the top gives the ``tynset`` instance.
- The abstract lists the block's own shapes as obstructions. Every fourth
  M6 and M7 track from the die origin is left free for the chip's routes
  over the block, and the top must keep its routes over the block on those
  tracks. Listing every shape makes the abstract large (137 MB for run3).
- ``tynset.v`` is no LVS netlist.

Early views
-----------

``make views VIEWS_STAGE=4_cts`` writes the same set from the database
after clock tree synthesis, so that a top can start before routing is done.
The SPEF files then hold placement estimates (``estimate_parasitics
-placement``) and there is no GDS. The manifest names the database and the
kind of parasitics.
