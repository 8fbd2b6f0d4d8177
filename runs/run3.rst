First full pass: run3
=====================

Run ``run3`` is the first pass of the block to GDS. It took run2's
placement (synthesis to detailed placement at commit ``0395795``, 8
threads), built the designed clock trunk and repaired timing after it
(commit ``e3fde7b``, 6 threads), routed globally (6 threads) and in detail
(10 threads), filled and streamed the GDS. The RTL is that of commit
``97418b8``, which is the frozen RTL.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to detailed placement (run2)
     - 27 min
     - 96,062 cells, 18,065 um2 with the macros, 51% utilization
   * - clock tree and repair
     - 8 min
     - 41 setup endpoints repaired to +11.6 ps, 1,666 hold endpoints
       repaired with 2,292 hold buffers, 100,031 cells
   * - global routing and repair
     - 14 min
     - no overflow at 20.07% usage, 680,150 um, 15 setup endpoints
       repaired to +0.03 ps, 497 hold endpoints with 520 buffers, 100,578
       cells
