Clock tree and global route: first look
=======================================

Run ``run1`` was continued with the stock clock-tree settings of the flow
(``make cts`` and ``make grt`` of OpenROAD-flow-scripts, 6 threads) to see
what the next stage meets. It was rebuilt from synthesis on the RTL of
commit ``97418b8``, and its global placement already ran the scan
stitching of ``flow/stitch.tcl``. None of the block's own clock-tree design
(trunk on M7, branches on M6, SLVT buffers, the re-read of the SDC after the
tree) was in place, so the figures only show where the work lies.

What the tools said
-------------------

Clock tree synthesis found 11 clock nets, among them the gates of the
scalar unit (2,019 sinks), the checker (1,088) and the two passes of each
lane (333 and 1,305), and the register tree of ``clk`` with 5,598 sinks.
The repair after the tree then reported::

    [INFO RSZ-0094] Found 134 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 13536 endpoints with hold violations.
    [WARNING RSZ-0066] Unable to repair all hold violations.
    [INFO RSZ-0032] Inserted 2026 hold buffers.

The worst setup endpoint stayed at -580 ps on
``u_core_link.row_count[25]/SI``, the first flop of chain 0, whose scan
input comes from ``scan_in[0]``. The flow's constraints give the scan ports
no outside delay against the 1,111 ps clock, and hold repair after the tree
lengthens that path past the setup limit. Global routing then ran with no
overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Total          4454940        890621           19.99%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 678323 um

Its timing repair was stopped after 20 minutes without reaching its end,
with the same scan endpoint at -431 ps.

Next
----

The scan ports need their shift timing in the flow's constraints (or a
scan clock of their own) before the tree, so that hold repair on the scan
paths does not break setup, and the clock tree needs the planned structure
and the SDC re-read after it. Insertion delay and skew were not reported in
this run.
