Sizing: LANES at the first synthesis
====================================

The first synthesis of the whole block was run at ``LANES = 4`` and again at
``LANES = 2``, both with the project flow's synthesis settings (SS corner,
LVT first, flop and clock-gate cells as in ``flow/config.mk``). Both runs
used the RTL of commit ``b744834``.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Flops
     - Std-cell area (um2)
     - Area with macros (um2)
   * - 4
     - 144,073
     - 18,174
     - 17,888
     - 23,386
   * - 2
     - 98,690
     - 13,281
     - 11,830
     - 17,448

The cell counts include about 14,000 (``LANES = 4``) and 12,600
(``LANES = 2``) inverters that Yosys places beside the ``DFFHQNx1`` flops,
because the kit's plain flops have an inverted output, and about 9,900 and
4,700 buffers.

The requirements plan about 48,000 cells as placed. Both counts lie far
above it, and placement adds hold, port and clock buffers on top. The sizing
rule takes the lane count whose placed count lies nearest 48,000, which is
``LANES = 2``. The specification's locked limits plan 96,000 cells, and the
synthesized count at ``LANES = 2`` lies close to that. The miss against the
requirements' 48,000 is listed in ``signoff/pending``.

The block is three times the planned size mainly because the arithmetic is
exact: every lane carries a 30 x 17 and a 16 x 17 multiply, the exact
multiply-add with gamma and beta over a 54-bit product, and two conversion
multiplies, each pipelined for 1.111 ns, and the scalar unit forms
``n*Q - S^2`` exactly from 12 x 44 and 29 x 29 products.

At ``LANES = 2`` a 2,048-element row leaves every 1,024 cycles.
