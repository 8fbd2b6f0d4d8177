Design review
=============

The plan was reviewed against the product requirements before design work
began. Each finding below was shown with a failing case, and the plan was
changed for it. The last column names the testbench run (``+test=NAME``),
assertion or flow report that covers it. A run named here is one of the
runs of ``tb/tynset_tb.sv``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the clock running in reset, a clock gate whose enable powers up
       low stays closed, so the registers behind it keep random state, and a
       checker with a random pending verdict pulses ``fault_valid`` with no
       row.
     - serious
     - Every clock gate's enable is forced on while its domain is in reset.
     - Gate-level simulation from random starts (sign-off ``gatesim``), and
       the bench assertion in every run that no ``out_valid`` or
       ``fault_valid`` appears between reset and the first row.
   * - R2
     - Toggle-based crossings leave the core and the registers disagreeing
       after a reset of one domain, and a status read cut by a core reset
       returns mixed bits.
     - serious
     - Four-phase handshakes with idle reset states. Each side sees the
       other's reset. The core asks for a configuration after its reset and
       holds ``in_ready`` low until it arrives. A status read completes only
       from a whole transfer, or reports the core in reset.
     - ``core_reset`` (after an even and an odd number of writes, with a
       status read in flight) and ``reg_reset``.
   * - R3
     - A reset falling in mid-traffic lets handshakes complete while the
       logic behind the port is already being reset.
     - serious
     - ``in_ready``, ``out_valid``, ``fault_valid`` and ``reg_ack`` are
       gated by their domain's synchronized reset after their flops, so no
       transfer completes while the domain is in reset. The assertion edge
       was later made synchronous (S4).
     - Bench assertion in every run, and ``core_reset`` and ``reg_reset``
       with a transfer offered in the first cycle after each reset.
   * - R4
     - An illegal header dropped alone lets its first data beat be decoded
       as a header, which can load gamma silently.
     - serious
     - An illegal header is consumed with every beat its length field
       announces, over the field's whole range. Length 0 has no beats.
     - ``illegal`` (reserved operation with length 16, length 2,100,
       length 0, between good rows).
   * - R5
     - At 8 lanes the header beat makes a row take 257 cycles or more
       against 256, and odd lane counts cannot meet the rate.
     - serious
     - ``LANES`` takes 2, 4 or 8, and is sized at 2 or 4.
     - ``workload`` prints ``FIGURE row_cycles`` and ``FIGURE lanes``, and
       sign-off's goal requires ``row_cycles - 2048/lanes <= 0``.
   * - R6
     - Sizing on the synthesized count misses the hold, port and clock
       buffers that placement adds.
     - serious
     - ``LANES`` and the outline are set from the synthesized and the
       placed counts.
     - The runs table records both counts.
   * - R7
     - A softmax row followed by a layer-normalization row mixes in the
       checker sums, because the layer-normalization tap is earlier.
     - serious
     - The layer-normalization tap is delayed to the output depth.
     - ``mixed`` (alternating rows back to back, good and failing).
   * - R8
     - A drop of ``out_ready`` loses the beats still in flight between the
       row-buffer read and the output register.
     - serious
     - An output buffer of 16 beats (32 at ``LANES = 8``), and reads
       issued only against free slots.
     - ``stalls`` (random and long ``out_ready`` stalls at full rate).
   * - R9
     - With ``out_ready`` registered, the output carries at most one beat
       every two cycles.
     - serious
     - ``out_ready`` drives the output register's load enable directly.
     - ``workload`` row rate, and sign-off timing of the ``out_ready``
       paths.
   * - R10
     - A register write with rows in flight changes the configuration of
       rows already accepted.
     - serious
     - Each row's configuration is taken at its header and travels in the
       row queue.
     - ``config``.
   * - R11
     - Stream pins on M4 at the hub's height lie on the macros'
       obstruction and cannot be reached.
     - serious
     - Stream pins on M6 on free tracks, with their flops at the hub side of
       the macro columns.
     - The floorplan check (pin sides and layers), and the router's open
       check after the first route.
   * - R12
     - Clock insertion along the block's height comes near the 350 ps cap.
     - serious
     - An insertion budget per tree level, SLVT clock buffers, clock gates
       sized by load, and a trunk that splits evenly into eight bands.
     - ``make clock_report`` at every corner (``runs/clock_tree.rst``):
       343.1 ps and 34.5 ps of skew at SS after the tree, with the trunk
       and the local tree over their shares of the budget.
   * - R13
     - With ``scan_en`` held at 1 in the flow, registers behind clock gates
       go untimed in shift.
     - minor
     - The flow's SDC leaves ``scan_en`` and ``scan_mode`` free.
     - Shift-mode hold at the fast corner in the first full sign-off run.
   * - R14
     - A gamma row of 1,001 channels lets channels 1,001 to 1,007 take the
       beat's unused elements.
     - minor
     - A parameter row writes zero up to the next multiple of eight.
     - ``params`` (a 1,001 gamma row, then a 1,008 row).
   * - R15
     - An all-equal row gives a slightly negative or non-zero variance.
     - minor
     - The variance term is formed exactly as ``n*Q - S^2`` and clamped.
     - ``layernorm`` (equal values at lengths 7, 768 and 2,048).
   * - R16
     - Scalars broadcast once a row are overwritten while two rows share
       the lanes.
     - minor
     - Two scalar sets per lane, selected by a row tag.
     - Back-to-back rows with different statistics in every run.
   * - R17
     - A one-beat ingress hold loses a cycle when a write waits behind a
       read.
     - minor
     - The ingress holds two beats (three at ``LANES = 8``).
     - ``workload`` row rate.
   * - R18
     - The register port had no mode register.
     - minor
     - MODE holds enable, checker enable and fault reporting.
     - ``regs``.
   * - R19
     - A header right after a write may see either configuration.
     - minor
     - A write is acknowledged only once a transfer that started after it
       has completed, so every header accepted after the write's transfer
       uses it.
     - ``config`` (a header right after a write).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A 2,048-element row in pass two, then two 8-element rows: the third
       row's scalar set is broadcast while the first still uses the set of
       the same tag.
     - serious
     - A set is broadcast only once the row two earlier has left every
       lane's pass two.
     - ``three_rows`` case.
   * - S2
     - Layer normalization of equal values forms the mean with an
       approximate ``1/n`` and gives a large non-zero output and a false
       fault.
     - serious
     - The block computes ``(n*x - S) / sqrt(n*Q - S^2 + n^2*epsilon)``, so
       no ``1/n`` is formed and equal values give exactly zero.
     - ``layernorm`` (n = 768, x = 256, epsilon 1e-5).
   * - S3
     - With ``out_ready`` low, one-beat rows fill the output buffer and the
       output register, one more row end than a queue sized to the buffer
       holds.
     - serious
     - The verdict queue has one entry more than the output buffer (17,
       or 33 at ``LANES = 8``).
     - ``stalls`` (a long stall on one-beat rows).
   * - S4
     - An asynchronously asserted reset changes the gated handshake outputs
       at any time in the cycle, inside the neighbours' setup window.
     - serious
     - Reset assertion is synchronized as well as release. The outputs
       change only after a clock edge, and a reset pin must be held low for
       four cycles.
     - Sign-off timing of the output paths, and the bench assertion on the
       synchronized reset.
   * - S5
     - With both resets low and ``rst_n`` released first, nobody requests a
       configuration transfer once the register side leaves reset, so
       ``in_ready`` stays low.
     - serious
     - The register side sends a configuration after its own reset ends.
     - ``reg_reset`` (both resets low, ``rst_n`` released first).
   * - S6
     - A core reset of four ``clk`` cycles while a configuration transfer
       is in flight: the register side sees the reset two ``reg_clk`` edges
       late and acknowledges a write on that view, while the core has
       already left reset and applied the older values of the transfer, so
       headers after the acknowledge use them.
     - serious
     - A write completes only on a transfer that started after the
       register update, and waits while the core is in reset. After its
       reset the core acknowledges a request already high without applying
       it and applies only one that it sees rise.
     - ``reset_both`` (short core resets with a write raised during and
       after them).
