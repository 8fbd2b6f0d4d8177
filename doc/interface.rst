Tynset-NLU interface
====================

This is what the block shows at its ports and registers. The arithmetic of
the outputs is given in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - south
     - register port clock, 200 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - south
     - register port reset, active low
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1
     - ``clk``
     - west
     - input stream handshake
   * - ``in_data``
     - in
     - 128
     - ``clk``
     - west
     - header beat or eight BF16 elements
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1
     - ``clk``
     - east
     - output stream handshake
   * - ``out_data``
     - out
     - 128
     - ``clk``
     - east
     - eight BF16 elements
   * - ``out_last``
     - out
     - 1
     - ``clk``
     - east
     - last beat of a row
   * - ``fault_valid``
     - out
     - 1
     - ``clk``
     - south
     - one pulse for each reported row
   * - ``fault_error``
     - out
     - 1
     - ``clk``
     - south
     - the row of that pulse failed its check
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1
     - ``reg_clk``
     - south
     - register port handshake
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - south
     - write when high, read when low
   * - ``reg_addr``
     - in
     - 6
     - ``reg_clk``
     - south
     - register word address
   * - ``reg_wdata``, ``reg_rdata``
     - in, out
     - 32
     - ``reg_clk``
     - south
     - register data
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     -
     - south
     - test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     -
     - south
     - scan chains 0 to 7

In functional operation ``scan_en`` and ``scan_mode`` are low, and
``scan_out`` is then constant low.

The crossings and the reset rules below are specified for ``reg_clk``
between 1/18 and 1.19 times the frequency of ``clk``.

Streams
-------

A beat transfers on a rising ``clk`` edge at which valid and ready are both
high. Element ``k`` of a beat is in bits ``16k+15`` to ``16k``, and element
0 comes first in the row. A row is a header beat followed by
``ceil(length/8)`` data beats. Unused elements of a last beat are ignored on
input and are zero on output. ``in_valid``, once high, stays high with
``in_data`` steady until the beat transfers, as on the output.

Header
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 3:0
     - operation
     - 0 softmax, 1 layer normalization, 2 gamma load, 3 beta load, 4 to 15
       reserved
   * - 31:16
     - length
     - 1 to 2,048 elements
   * - others
     -
     - ignored

A header with a reserved operation or a length above 2,048 is illegal. It
is consumed together with the ``ceil(length/8)`` beats that its length field
announces, over the field's full range (up to 8,192 beats), which are
discarded, and it is counted in ``ILLEGAL_COUNT``. A header of length 0 is
illegal, has no beats and is counted. The input stream therefore never
loses its framing.

Output
~~~~~~

Softmax and layer-normalization rows produce one output beat for each input
data beat, in order, with element ``k`` in the same place. ``out_last``
marks the last beat of a row. Parameter rows and illegal rows produce no
output. ``out_valid``, once high, stays high with ``out_data`` and
``out_last`` steady until the beat transfers.

The input stream may be throttled by ``in_ready`` at any beat. A parameter
row's header transfers, and ``in_ready`` then stays low until every earlier
layer-normalization row has left pass two. A header is not accepted while
MODE.enable is 0, and the beats of a row whose header was accepted are
still taken.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With ``in_valid`` and ``out_ready`` held high, back-to-back 2,048-element
rows leave every ``2048/LANES`` cycles at ``LANES = 2`` and 4 (512 at
``LANES = 4``), and every 257 cycles at ``LANES = 8``, where each header
takes a cycle of the full input stream. The interval is measured between
the transfers of consecutive last beats. Shorter rows are not
rate-limited by this figure, because each row's statistics must be complete
before its pass two starts.

Fault output
------------

For every row that is checked with fault reporting set, ``fault_valid`` is
high for exactly one cycle, and is sampled high at the edge exactly four
``clk`` cycles after the edge at which the row's last output beat
transfers. ``fault_error`` is valid with it and is high when the row failed
its check. Verdicts leave in row order.

Register port
-------------

A transfer completes on a rising ``reg_clk`` edge at which ``reg_req`` and
``reg_ack`` are both high. The host holds ``reg_write``, ``reg_addr`` and
``reg_wdata`` steady while ``reg_req`` is high, and ``reg_rdata`` is valid
in the transfer cycle. The host keeps ``reg_req`` high until ``reg_ack``,
unless ``reg_rst_n`` falls. ``reg_ack`` is high for one cycle per transfer. If
``reg_req`` is still high after a transfer, the next access starts. The
number of cycles to the transfer depends on the access, and the host must
not assume one.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - ``0x544E01_LANES``
     - ``[31:16]`` 0x544E, ``[15:8]`` revision 1, ``[7:0]`` LANES
   * - 0x01
     - MODE
     - RW
     - 0x7
     - ``[0]`` enable, ``[1]`` checker enable, ``[2]`` fault reporting
   * - 0x02
     - EPSILON
     - RW
     - 0x3728
     - ``[15:0]`` layer-normalization epsilon in BF16 (about 1.0e-5)
   * - 0x03
     - SOFTMAX_TOL
     - RW
     - 0x040000
     - ``[23:0]`` softmax tolerance, 24 fraction bits (1/64)
   * - 0x04
     - LAYERNORM_TOL
     - RW
     - 0x000100
     - ``[23:0]`` layer-normalization tolerance per element, 16 fraction
       bits (1/256)
   * - 0x08
     - STATUS
     - RO
     - 0x1
     - ``[0]`` core in reset, ``[1]`` rows in flight, ``[2]`` configuration
       transfer pending or requested by the core
   * - 0x09
     - ROW_COUNT
     - RO
     - 0
     - softmax and layer-normalization rows whose last beat has transferred
   * - 0x0A
     - FAULT_COUNT
     - RO
     - 0
     - checked rows that failed their check
   * - 0x0B
     - ILLEGAL_COUNT
     - RO
     - 0
     - illegal headers consumed

Unused bits read as zero. A read of an unmapped address returns zero, and
a write to it, or to a read-only register, is acknowledged and ignored. The
counters wrap at 2^32. FAULT_COUNT counts a failing checked row with its
verdict, whether reported or not, and ILLEGAL_COUNT counts an illegal
header as it is decoded, before its beats.

STATUS[1] reads 1 for rows in flight: from the transfer of any header until
the row's last beat has left on the output (softmax and layer
normalization), been written (parameters) or been discarded (illegal rows).
The core sees each of these events two ``clk`` cycles late, and a pending
verdict does not count. STATUS[2] is sampled on the register side one
``reg_clk`` cycle before the read's transfer.

A read of ID, MODE, EPSILON or a tolerance is answered from the register
side. A read of STATUS or a counter requests a status transfer from the
core, and ``reg_ack`` follows only once that transfer has completed, with
values that the core sampled after the request. While the core is in reset,
such a read completes without a transfer, with STATUS reading 0x1 and the
counters zero.

A write to MODE, EPSILON or a tolerance updates the register and requests a
configuration transfer, and ``reg_ack`` follows only once a transfer that
started after the update has completed. Every header accepted after the
edge of the write's transfer therefore uses the new values. While the core
is in reset such a write waits, and it completes once the core has left
reset and taken that transfer. A header's configuration is the one in force
at the edge at which the header transfers on the input stream, even if the
header then waits in the block. A header accepted while the write is pending
(``reg_req`` high, before ``reg_ack``) may use either the old or the new
values, and the order is free.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - a register write, and rows already accepted
     - every row keeps the configuration in force at its header
   * - a parameter row, and earlier layer-normalization rows
     - the parameter row waits at its header until they have left pass
       two, so they use the old gamma or beta and later rows the new
   * - a row-buffer write and a pass-two read on one macro pair
     - the read goes first and the write waits one cycle, with no visible
       effect at the ports
   * - a configuration write, and a core reset
     - the write completes only after a transfer that started after the
       register update, and every header accepted after its ``reg_ack``
       uses the new values, whether the reset comes before, during or
       after the write
   * - a status read, and a core reset
     - the read completes either from a complete transfer, with values
       sampled after the request, or with STATUS reading 0x1 and counters
       zero; never with a mixture

Resets
------

Each reset pin is sampled by a two-flop synchronizer, so the domain enters
reset two edges of its clock after the pin falls, and leaves it two edges
after the pin rises. Each pin must be held low for at least four cycles of
its clock, and both clocks must run during reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - every row in flight is discarded, the output buffer, verdict queue
       and counters are cleared, and the core's configuration returns to
       reset values. ``in_ready``, ``out_valid`` and ``fault_valid`` are
       low from the second edge after the pin falls. After release the core
       requests a configuration transfer, which carries the register values,
       and ``in_ready`` stays low until it has completed. A transfer already
       in flight when the core leaves reset is acknowledged without being
       applied, and a further one follows. The registers keep
       their values. Gamma and beta keep their values, except the channels
       of a parameter row that the reset cuts short, which are undefined.
   * - ``reg_rst_n`` alone
     - the registers return to reset values, and an access in progress is
       abandoned without ``reg_ack``. ``reg_ack`` is low from the second edge
       after the pin falls. After release the register side sends a
       configuration transfer with the reset values, which the core has
       applied within five ``reg_clk`` cycles and then four ``clk`` cycles
       after the pin rises, and which applies to every header accepted after
       it. Rows already accepted, and the core's counters, are unchanged.

In both cases no port completes a transfer while its domain is in reset,
and an access in any cycle after the pin rises is handled normally
(``in_ready`` rises once the configuration transfer has completed).

Scan
----

In shift (``scan_en`` and ``scan_mode`` high) both clocks are driven by the
tester at 10 ns. Chains 0 to 6 hold ``clk`` flops and chain 7 holds
``reg_clk`` flops. The reset synchronizers are bypassed by the reset pins
while ``scan_mode`` is high, and their four flops are the only ones outside
the chains. Each ``scan_out`` is the last flop of its chain gated by
``scan_mode``.

The chains are stitched by location after placement, so their lengths
follow the layout. At ``LANES = 2`` chains 0 to 6 hold 1,769 or 1,770 flops
each and chain 7 holds 218. The kit's scan flop has an inverted output
only, so every stage inverts, and a bit leaves a chain of odd length
inverted.
