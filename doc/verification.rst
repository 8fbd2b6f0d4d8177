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
   * - ``first_write``
     - a write of MODE = 3 and one of EPSILON = 0x432C, each followed by
       gamma and beta rows, a 6-element layer-normalization row and a
       16-element softmax row, then EPSILON = 0x431A, 17-element gamma and
       beta rows, EPSILON = 0x4344 and eight layer-normalization rows of 2
       to 17 elements between -4 and 4, each of which 0x431A or 0x3728
       would change
   * - ``rate8``
     - written for ``LANES = 8``, eight back-to-back 2,048-element softmax
       rows, eight layer-normalization rows and eight rows of both modes
       in turn

Testbench runs
--------------

Every run checks each output beat, each verdict and its timing, and the
counters at the end. In every run the testbench also asserts that no
handshake completes while its domain is in reset, that no ``out_valid`` or
``fault_valid`` appears between reset and the first row, that ``out_data``
and ``out_last`` hold while stalled, and that ``scan_out`` stays low. It
also asserts that no header transfers unless MODE.enable is set in the
configuration last acknowledged or in the one being written, and it judges
a row accepted during a write only by a configuration that has
MODE.enable set. A watchdog ends a run that stops making progress.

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
   * - ``reset_both``
     - the first-write case behind both resets, with ``reg_rst_n``
       released 8 to 16 ``clk`` cycles before ``rst_n`` at four
       ``reg_clk`` phases and in the mirror order, and behind each reset
       alone, with the write in the first ``reg_clk`` cycle it can take.
       Then EPSILON = 0x4344 written 0 to 17 ``clk`` cycles after a short
       core reset of 4 to 12 cycles falls (every pair), the short reset
       coming 1 to 40 cycles after a 20-cycle core reset or 0 to 15 cycles
       after a register reset alone, with two of the eight rows offered
       as ``reg_ack`` is seen, so the first header transfers two or three
       cycles after it
   * - ``regs``
     - register map, reset values, back-to-back accesses, then the
       ``mode_edge`` sweep
   * - ``mode_edge``
     - a one-beat softmax header offered 6 to 26 ``clk`` cycles after a
       write of MODE = 2 or 0 over MODE = 7, or of 6 over 3, with MODE = 7
       written back while it waits
   * - ``workload``
     - full-rate rows, ``FIGURE row_cycles``, ``FIGURE lanes`` and
       ``FIGURE verdict_cycles``
   * - ``rate8``
     - the ``rate8`` case at full rate, every last beat 257 cycles after
       the one before and ``out_valid`` high through each row

Sign-off takes at most twelve runs, so ``mode_edge`` runs inside ``regs``.
Sign-off also builds the design at its own ``LANES``, so ``rate8`` runs
only under ``make bench-lanes8``, which builds the bench in Verilator with
``LANES = 8`` and prints a pass or a failure.

Clock ratios
------------

Sign-off runs the bench with ``clk`` at 1.111 ns against the bench's 5 ns
``reg_clk``. The same bench build (``make function`` on commit
``1b89908``) was also run at ``+period_ns=5.95`` and ``+period_ns=0.2778``,
which put ``reg_clk`` at 1.19 and 1/18 times the frequency of ``clk``. Every
run passed at both, except ``reset_both`` at 1/18, which stops at its own
check that the register port is out of reset at the first write, because
its gaps between the reset pins are counted in ``clk`` cycles and are
shorter there than the register side's synchronizer. That stop comes
before the sweeps of a write around a short core reset. Run alone, in a
copy of the bench that skips the earlier sweeps and has a longer watchdog
(172,313 cycles, not kept in the repository), those sweeps passed at 1/18.

Workload figures
----------------

The ``workload`` run sends the gamma and beta rows and then ten
2,048-element softmax rows and four layer-normalization rows back to back,
with ``in_valid`` and ``out_ready`` held high. Its figures below are those
of the sign-off run on run3's database (First full pass: run3, section
Sign-off). That run's bench check took them from the RTL, and its power
check printed the same figures when it ran the workload again on the final
netlist for the activity.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Required
   * - ``row_cycles``
     - 1,024
     - at most 2,048 / ``lanes``
   * - ``lanes``
     - 2
     -
   * - ``verdict_cycles``
     - 4
     - at most 7
   * - ``cycles``
     - 16,114
     -

``row_cycles`` is the longest interval between the last beats of two
consecutive 2,048-element rows, and ``verdict_cycles`` the longest delay
from a row's last output beat to its verdict.

The power check of the same sign-off run takes its activity from the whole
workload run on the final netlist (17,902 ns, 16,113 ``clk`` cycles at
1.111 ns) and reports it in mode ``func`` at the TT corner.

.. list-table::
   :header-rows: 1

   * - Group
     - Power (mW)
   * - macros
     - 29.07
   * - registers
     - 11.39
   * - clock tree
     - 10.85
   * - combinational logic
     - 8.66
   * - total
     - 59.97

Leakage is 1.28 mW of the total, and the run takes 1,073.5 nJ. The figure is
an estimate, because the activity comes from a simulation without cell
delays, which leaves out glitch power, and the macros count only what their
Liberty and the sign-off configuration's 2.0 mW per macro state.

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
draw depends only on the text of each expression, so every run on the
same RTL draws the same 50. With the bench as it stands, ``signoff run
signoff/tynset.toml --only bench,coverage,mutants`` catches 28 of the 30 and
18 of the 20, against bars of 26 and 14, and proves mutant 109 (a reset
value of ``u_ingress.hold_written``) equivalent.
Four mutants survive, and none of them changes a port after a reset.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 14
     - enable of the checker's clock gate stuck at 1
     - equivalent, proved formally
   * - 21
     - ``u_scalar.magnitude2[6]`` stuck at 0
     - equivalent
   * - 106
     - ``stats_valid`` of lane 1 inverted
     - equivalent
   * - 107
     - ``queue_layernorm[read_slot]`` stuck at 1 in
       ``u_sequencer.param_read``
     - equivalent

Mutant 14 has the formal proof below, and the other three rest on the
arguments that follow, taken from the RTL and the specification.

Counter range
~~~~~~~~~~~~~

No run fails 2^18 (262,144) rows, so a fault in bit 18 or above of
``FAULT_COUNT`` would pass the bench. The counters have no other source and
no register presets them (Tynset-NLU interface, section Registers). A row
takes at least two input beats, and back-to-back one-beat rows leave every
17 cycles, so such a run needs about 4.5 million ``clk`` cycles. That is
about 13 times the 345,682 cycles of all twelve runs together, which gate
simulation repeats eight times.

Checker clock gate
~~~~~~~~~~~~~~~~~~

The enable of ``u_checker.u_clock_gate`` is the OR of ``reset``,
``check_row_valid``, lane 0's ``check_valid``, every valid bit of the
checker's stages, the verdict delay stages, ``fault_valid_q`` and
``fault_pulse_q``. Stuck at 1, the gate also passes the edges at which that
OR is low. At such an edge every valid bit, pointer, count, delay stage and
fault register keeps its value, because with every term of the OR low its
next value equals its present one. For ``fault_error_q`` this holds because
it is only ever set together with ``fault_valid_q``. The row FIFO, ``head``
and the verdict queue are written only on a push or a pop, which are terms
of the OR as well. The stage registers (``entry1_*``, ``entry2_*``,
``node_sum``, ``input_nan``, ``level_row`` and ``level_nan``) may take
other values, but each is read only while its stage's valid bit is high,
and it was then loaded at an edge that both designs take.

``tb/formal/checker_gate.sby`` proves this by k-induction. It compares two
copies of ``tynset_checker`` with free inputs from a reset onwards, the
second with ``ENA`` of its ICG tied high, and its invariant
(``tb/formal/checker_gate.sv``) states the argument above. The ICG is
modelled by ``tests/fourstate/icg_model.sv``. The task ``mutant`` passes in
about 7 minutes. The task ``broken`` ties ``ENA`` low instead and fails
with a counterexample.

.. code-block:: text

   sby -f -d build/formal/gate_mutant tb/formal/checker_gate.sby mutant
   sby -f -d build/formal/gate_broken tb/formal/checker_gate.sby broken

Scalar magnitude
~~~~~~~~~~~~~~~~

``magnitude2`` is read only where ``variance3`` takes it for a softmax row.
For layer normalization ``variance3`` takes the difference instead, whose
square terms are formed from ``magnitude1``. For softmax the scalar unit
uses only the 16 bits of S from its leading one down (``a = S >> (k -
15)``, Tynset-NLU specification, section Reciprocal). The leading-zero shift
keeps bits 55 to 24 of the normalized value, the epsilon term is zero for a
softmax row, and ``total6`` keeps bits 31 to 16 of the result. S is at
least 2^22, so k - 15 is at least 7, and bit 6 reaches neither the
reciprocal nor its exponent.

The RTL keeps that bound. In each lane the element that sets the running
maximum adds at least ``EXP2[255] << 8`` (4,205,568) unshifted, and later
elements only add to the sum or shift the older part of it. Each join of
the reduction leaves the side with the larger maximum unshifted, and an
empty lane adds zero.

Lane 1 statistics valid
~~~~~~~~~~~~~~~~~~~~~~~

Both lanes take the same ``p1_valid``, ``p1_first`` and ``p1_last``, so
their ``stats_valid`` rise in the same cycle, and the reduction reads lane
0's alone. Outside lane 1 nothing reads its ``stats_valid``, and inside the
lane it only feeds the enable of the pass-one clock gate ``u_stats_gate``.
Inverted, it adds ``stats_clk`` edges while the lane is idle, and it drops
the edge that ends a row's statistics cycle when no element follows. Every
such edge falls in a cycle in which ``in1_valid`` and all ``pass1_valid``
bits are low. At that edge the stages shift only invalid elements, and
``seen``, the running sums, ``running_nan`` and ``occupied`` keep their
values, because they change only with a valid element. ``running_key`` and
``done_layernorm`` can change, but ``done_layernorm`` is loaded again at
the edge that raises ``stats_valid``, and ``running_key`` is loaded by the
first active element of every row before anything reads it.

The mutant's lane 1 therefore shows the design's statistics in every cycle
in which lane 0's ``stats_valid`` is high. ``u_reduce`` and the scalar unit
sample their inputs in every cycle, but both are plain pipelines, and the
sequencer keeps a result only with ``scalar_valid``, which follows lane 0's
``stats_valid`` by a fixed latency. Pass two reads no register of pass one.

Gamma and beta reads
~~~~~~~~~~~~~~~~~~~~

The mutant reads gamma and beta for every pass-two beat, softmax beats
included. A parameter write still has its macro to itself, because
``gamma_store`` and ``beta_store`` select the write enable and the write
address over a read, so both designs write the same data to the same
addresses. The read data reaches the lanes only through ``p2_gamma`` and
``p2_beta``, which are zero except for a layer-normalization beat. Such a
beat makes its own read, at the same address in both designs, in some cycle
t. The wrapper holds that data from t + 3, and the beat's four groups leave
in cycles t + 3 to t + 6. The next read of any row is issued at t + 4 at the
earliest (``read_wait``), and its data arrives at t + 7. Each extra read
also runs the parameter clock for two more cycles, which leaves the
wrappers idle, as after any access.

The RTL's assertion ``parameters_apart`` fails on this mutant in the
``params`` run, where a parameter row is written while a softmax row is in
pass two, but sign-off simulates mutants without assertions.
