Placement at LANES = 2
======================

Run ``run1`` took the RTL of commit ``4c21637`` through synthesis,
floorplan, power grid, global placement, repair and detailed placement
(``make -f flow/Makefile place``, 6 threads), and was timed with
``flow/report_placed.tcl`` in both sign-off modes at the SS corner, with
placement parasitics, ideal clocks, 5% derates (10% on the macros) and the
specification's uncertainties.

.. image:: placed.png
   :width: 160

Registers of the lanes, scalar unit, reduction, ingress, egress, sequencer
and checker are drawn in colour, and the rest of the logic in grey.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis
     - 96,327 (``synth_stat.txt``)
   * - cells as placed (taps, fill and macros aside)
     - 95,073, with 4,579 taps
   * - flops, of them scan flops
     - 12,613, 12,609
   * - SLVT cells
     - 7,417 (7.8%)
   * - die and core
     - 94.824 x 379.350 um and 92.66 x 377.19 um
   * - starting utilization
     - 51.98%
   * - setup, func, worst slack
     - +96.2 ps (WNS 0, TNS 0)
   * - setup, shift, worst slack
     - +851.0 ps
   * - hold, func and shift, ideal clocks
     - +8.8 ps and +8.6 ps

The worst setup path in func runs from ``out_ready`` through the output
register's load enable into ``u_egress.out_data``::

    500.0  500.0 ^ input external delay
     17.5  517.5 ^ out_ready (in)
     39.1  556.6 ^ input142/Y (BUFx2_ASAP7_75t_L)
     ...
     38.6  739.3 ^ place4289/Y (BUFx10_ASAP7_75t_L)
     48.8  864.9 v place4194/Y (BUFx10_ASAP7_75t_L)
     32.0  957.5 v _145133_/Y (OA22x2_ASAP7_75t_L)
                  957.6   data arrival time
                 1053.8   data required time
                   96.2   slack (MET)

Before the run
--------------

At commit ``e9e8c85`` global placement missed setup by 74.2 ps on 135
endpoints, all from the ingress header beat through the length compare and
the accept decision into the load enable of the west register's 195 data
and configuration flops (20 cells deep). Commit ``4c21637`` registers the
header decode for one cycle before the header is accepted, and the same
flow then met setup by 99.0 ps at global placement.

.. list-table::
   :header-rows: 1

   * - Commit
     - Stage
     - Setup WNS (ps)
     - TNS (ps)
   * - ``e9e8c85``
     - global placement
     - -74.2
     - -6,989
   * - ``4c21637``
     - global placement
     - +99.0
     - 0
   * - ``4c21637``
     - detailed placement
     - +96.2
     - 0

A first shift-mode report of this run failed by 3,352 ps from ``rst_n`` to
the register side's synchronizer of the core reset, because the crossing
bound of one core period also covered input ports, which keep a 4 ns budget
in shift. The shift constraints now start that bound at registers, and the
same database meets shift setup by 851 ps.

Not checked
-----------

Clock tree, routing, extraction and the fast corner were not run. The
timing above uses ideal clocks and placement parasitics, and the macros'
typical-only view, so its figures are estimates.
