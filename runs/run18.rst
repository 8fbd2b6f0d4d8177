run18: the repaired RTL on the outline of the RTL freeze
========================================================

``make signoff JOBS=12`` in a fresh clone of commit ``09def35``, started at
01:23. That commit (kept in the history by a merge that takes none of its
change) adds ``OUTLINE_FROZEN = 95.094 380.430`` to ``flow/config.mk``, and
``flow/outline.tcl`` then takes the die from it, with the core inset by the
usual margins, instead of sizing it from the synthesized area at 52%. The
RTL and every other script are those of run17 (``74d791b``), and the bench
is that of ``f009ea3`` with ``reset_both``.

The run asked whether the block can keep the die of the RTL freeze, which
the integration notes and the views described, now that the repaired RTL
synthesizes to less area. It cannot within the targets:

::

    [INFO FLW-0920] outline: cells 12459.9 um2, macros 5617.9 um2, core 92.93 x 378.27 um, die 95.094 x 380.430 um, utilization 51.42%, aspect 4.001
    FAIL starting utilization
         starting utilization 51.42%, not 52%

The floorplan check allows half a point for rounding to sites and rows,
and 0.58 points is more, so the flow keeps sizing the die from the
synthesis (run17's 94.554 x 378.270 um, 52.02%), and the commit was not
taken into the flow.

Verdicts: flow PASS (4,638 s), eco PASS (1,563 s; the route repair round
found 0 markers on all three grids), signoff PASS (719 s, 28 checks),
scan-shift PASS, four-state PASS, clock-tree FAIL (trunk only), floorplan
FAIL (starting utilization only), rule-check FAIL (clock trunks only).

.. list-table::
   :header-rows: 1

   * - Figure
     - run17
     - run18
   * - die
     - 94.554 x 378.270 um
     - 95.094 x 380.430 um
   * - starting utilization
     - 52.02%
     - 51.42%
   * - func setup, SS
     - +20.2 ps
     - +32.1 ps
   * - hold, FF
     - +1.8 ps
     - +2.4 ps
   * - trunk nets pre-routed
     - 370 of 372
     - 299 of 299, 0 violations
   * - detailed routing
     - 44.2 min to 0
     - 41.4 min to 0, 517,231 um
   * - clock insertion, skew (SS)
     - 312.6, 44.0 ps
     - 300.3, 42.3 ps
   * - trunk, branch, gate, local (SS)
     - 161.6, 43.5, 26.3, 81.1 ps
     - 153.4, 37.9, 24.4, 84.6 ps
   * - balance target, delay buffers
     - 300.8 ps, 107
     - 292.1 ps, 60
   * - rule check: pieces away from pins
     - 5
     - 3
   * - rule check: pieces at pins
     - 2,563, 423.5 um
     - 2,344, 397.9 um
   * - power, workload at TT
     - 64.45 mW
     - 64.43 mW

The same tree code gave 372 trunk nets on run17's placement and 299 here,
and its figures differ by 8 to 30 ps between two placements of the same
netlist, so the clock figures of one run do not predict the next.
