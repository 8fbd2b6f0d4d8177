run14: make signoff from a clean clone of 0504af7 (no verdict)
==============================================================

``make signoff JOBS=12`` in a fresh clone of commit ``0504af7`` with an
empty build folder, started at 02:05. It is the first run with the trunk
and its taps on BUFx12f (``5662dea``), the pre-route windows widened
where an M5 strap crosses them (``44e2af5``) and the cut between windows
of different trunk nets (``0504af7``). The RTL is the frozen RTL of commit
``97418b8``.

The run has no sign-off verdict: the machine was replaced while
``signoff run`` was working on the ECO's database (started about 04:31),
and its build folder, logs and reports went with it. What is written
below was read from the run's logs and reports while it ran, and is all
that is left of it; the figures are not in ``signoff.csv``, and no report
file of the run is committed. The picture ``run14_routed.png`` was drawn
from the ECO's ``6_final.odb`` (``make -f flow/Makefile picture``) before
the machine was replaced.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to GDS (flow verdict PASS)
     - 5,167 s
     -
   * - clock trunk pre-route (in the flow)
     - 998 s
     - 1,776 pin windows (430 widened beside an M5 strap, 709 cuts
       between windows of different nets), 52,968 blockages; 242 of 258
       trunk nets fixed, 16 left to the signal route with 52 violations
       (20 shorts against blockage edges at pins and against other nets'
       pins, and spacing and end-of-line faults)
   * - detailed routing (in the flow)
     - 42.4 min
     - 0 violations at the end, peak 33.2 GB at 12 threads
   * - ECO stage
     - 3,361 s
     - see below
   * - sign-off
     - not finished
     - the machine was replaced

ECO stage
---------

Read from the ECO's log while the run went on (figures of the ECO's own
extraction):

- functional round, before: setup 50.5 ps and hold 24.7 ps at SS, setup
  287.7 ps and hold 0.4 ps at FF; 3 cells added or resized
- shift round: hold 0.6 ps at FF before; 3 cells added or resized; 2.2 ps
  after
- functional, after: hold 3.2 ps at FF

Both rounds were under the ECO's 2 ps hold margin at FF, so each rerouted
the die incrementally, which is most of the stage's 56 minutes.

Rule check
----------

The rule check was run by hand on the flow's routed database before the
ECO (``5_2_route.odb``), outside the run's folder: reserved tracks and
padding passed, and the clock trunk check found 12 pieces of trunk nets
below M6 away from their pins (run12: 24 after the ECO). The longest is
``clknet_0_reg_clk``, 2.4 um on M5, one of the 16 nets that the pre-route
left to the signal route; most of the rest are short M5 steps of 0.13 to
0.62 um. The report was not kept, and the check did not run on the ECO's
database.

What it showed
--------------

- The cut between windows of different nets removed run12's joins of two
  pins of one net through another net's window: none of the 12 pieces is
  of that kind.
- With the cut reaching up to the pins, the pre-route router could not
  reach some pins without touching the blockage's edge or another net's
  pin, and 16 nets (run12: 3) went to the signal route, where they are
  free to use M2 to M5. The cut now keeps 0.072 um around each pin
  (``b36d7c0``), first run in run15.
- The trunk on BUFx12f was not measured: the clock report runs after
  sign-off.
