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

Hold is with ideal clocks. Every setup figure is at the SS corner in
functional mode with the specification's uncertainty and 5% derates.
