Verification
============

The block is verified against a bit-exact reference model,
``model/tynset_model.py``, written from the specification. The model's
generator, ``model/gen_cases.py``, writes the test vectors in
``tests/cases/`` with fixed seeds, and the self-checking testbench,
``tb/tynset_tb.sv``, drives them through the ports. The testbench was
written from the specification and the interface, without reference to the
RTL. Sign-off runs it under Verilator (``signoff run signoff/tynset.toml
--only bench``), and CI also runs coverage and mutants on it.

Vectors
-------

Each case has four files: the stimulus (input beats, register writes,
register reads with their expected value, and drain points), the expected
output beats with ``out_last``, the expected reported verdicts, and the
expected counters. ``make vectors`` writes them again, and
``make vectors-check`` fails if the committed files differ from a fresh
run.

.. list-table::
   :header-rows: 1

   * - Case
     - Contents
   * - ``softmax``
     - lengths 1 to 2,048, moderate and huge ranges, equal rows, zero and
       subnormal inputs, infinities and NaN, one dominant element over 2,047
       small ones
   * - ``layernorm``
     - lengths 1 to 2,048, equal rows at 7, 768 and 2,048, wide exponent
       spread, zero rows, infinities and NaN in rows, gamma and beta, special
       epsilons, sums that cancel to their guard bits, subnormal beta over a
       product near the smallest normal
   * - ``params``
     - a gamma row of 1,001 then a row of 1,008, parameter rows between
       layer-normalization rows and right behind a softmax row
   * - ``illegal``
     - reserved operations, length 0, 2,049, 2,100 and 65,535 between good
       rows
   * - ``mixed``
     - alternating softmax and layer-normalization rows, tolerances of zero,
       checker enable and fault reporting switched
   * - ``config``
     - register writes with rows in flight, a header right after a write,
       register reads, writes to read-only and unmapped addresses
   * - ``short_rows``
     - 40 rows of one to eight elements
   * - ``three_rows``
     - a 2,048-element row followed by two 8-element rows of very different
       statistics
   * - ``workload``
     - ten back-to-back 2,048-element softmax rows and four
       layer-normalization rows

Testbench runs
--------------

Every run checks each output beat, each verdict and its timing, and the
counters at the end. In every run the testbench also asserts that no
handshake completes while its domain is in reset, that no ``out_valid`` or
``fault_valid`` appears between reset and the first row, that ``out_data``
and ``out_last`` hold while stalled, and that ``scan_out`` stays low. A
watchdog ends a run that stops making progress.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``softmax``
     - the softmax case
   * - ``layernorm``
     - the layer-normalization case
   * - ``params``
     - the parameter case, then the three-rows case after a reset
   * - ``illegal``
     - illegal headers and ``ILLEGAL_COUNT``
   * - ``mixed``
     - back-to-back rows of both modes, expected faults
   * - ``config``
     - configuration taken at the header
   * - ``stalls``
     - random ``in_valid`` gaps and ``out_ready`` stalls, and one-beat rows
       held behind a long stall until 17 or more are checked
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic after an odd and an even number of
       writes, with a status read in flight, and a beat offered in the first
       cycle after the reset
   * - ``reg_reset``
     - ``reg_rst_n`` alone in mid-traffic, an access in the first cycle
       after it, and both resets low with ``rst_n`` released first
   * - ``regs``
     - register map, reset values, back-to-back accesses
   * - ``workload``
     - full-rate rows, ``FIGURE row_cycles``, ``FIGURE lanes`` and
       ``FIGURE verdict_cycles``

Four-state simulation
---------------------

``make fourstate`` runs ``tests/fourstate/tynset_fourstate_tb.sv`` in
Icarus Verilog, where every register starts at X. Both resets are held low
with the clocks running, released, and the block then idles for 400 ``clk``
cycles. From ten cycles of each clock after its reset ends, ``in_ready``,
``out_valid``, ``out_last``, ``fault_valid``, ``fault_error``, ``reg_ack``
and ``scan_out`` must never be X or Z, and ``in_ready`` must rise once the
configuration transfer completes. ``make fourstate-selftest`` removes the
reset of the ``out_valid`` register in a copy of the RTL and succeeds only
if the simulation then fails. Icarus takes an X condition in ``if`` or
``case`` as false, so a pass does not rule out every unknown state, and the
data outputs (``out_data``, ``reg_rdata``) are not checked.

Scan and layout checks
----------------------

Scan flops and chains exist only in the layout, so the testbench never
sees them. ``make scan-sim`` writes the netlist of a placed or routed
database and shifts a pattern through all eight chains in Verilator, with
the lengths that the stitching report gives, and fails on any mismatch.
``make scan-selftest`` breaks one chain in a copy and must fail.
``make signoff`` runs it on the final database.

Functional mode holds ``scan_en`` low, so ``scan_in`` reaches no register,
and its constraints carry a false path from ``scan_in``. Sign-off's
equivalence of the final netlist with the RTL, in which ``scan_in`` is
unread, is the proof of that path.

Three scripts judge the layout against targets that the sign-off command
does not measure. Each is seen to fail on a damaged copy
(``make -f flow/Makefile test_checks test_clock_report test_rule_check``).

.. list-table::
   :header-rows: 1

   * - Script
     - What it judges
   * - ``flow/check_floorplan.tcl``
     - starting utilization, outline, macro places and orientation,
       keep-outs, pin sides and layers, routing layers and reserved tracks,
       padding rule, scan chains, Vt use and the SLVT share
   * - ``flow/clock_report.tcl``
     - insertion delay and skew of ``clk`` and ``reg_clk`` at both corners,
       and the split of the latest ``clk`` path into trunk, branch, gate
       and local tree against the budget
   * - ``flow/rule_check.tcl``
     - no clock net above the leaf level routed below M6 apart from its
       vias and pin access, no shape on a reserved M6 or M7 track, and one
       free site beside every padded cell

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 in control logic. The
mutants that survive the testbench, and the reason that no test reaches
them, are listed here. The list is from the mutant run of commit
``e9e8c85``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - ``u_core_link.stat_data`` bit 18 of a 32-bit counter stuck at 0
     - the counter would need 2^18 rows, far beyond a short run
   * - enable of the checker's clock gate stuck at 1
     - the gate only saves power, and the registers behind it behave the
       same with it open
   * - ``u_scalar.magnitude2[6]`` stuck at 0
     - a softmax sum is at least 2^22, so its normalized significand never
       takes bits below 7, and the layer-normalization path takes its
       square from the stage before
   * - ``stats_valid`` of lane 1 inverted
     - the reduction takes the valid bit of lane 0 alone, because all lanes
       end a row in the same cycle
   * - gamma and beta read for softmax rows in pass two
     - a parameter write always wins the macro's port, and the read data of
       a softmax row is never used

These were judged by reading the RTL, and no proof was completed for them
within sign-off's time limit.
