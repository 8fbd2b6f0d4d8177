Power grid against the reserved tracks
======================================

The power grid has no straps on M6 and M7, so VDD and VSS reach the M8
straps from the M5 straps through via stacks. Every fourth M6 and M7 track,
counted from the die origin, is a routing obstruction one wire wide
(0.032 um) for the chip's routes over the block. A stack's M7 part lies under
the M5 strap and its M6 part under the M8 strap, so both straps must fit into
the free span between two reserved tracks.

Failure
-------

The first grid placed 0.12 um straps with their edge on the middle free
track of a group of four. The stacks then came within the M6 and M7 spacing
(0.032 um) of a reserved track, pdngen dropped every M5 to M8 stack, and with
them every M5 strap::

    [INFO PDN-0001] Inserting grid: core
    [WARNING PDN-0178] Remaining channel (1.0800, 1.0710) - (108.4860, 437.1390) on M5 for nets: VSS, VDD
    [ERROR PDN-0179] Unable to repair all channels.

This was repeated on the floorplan of the first full synthesis
(2_3_floorplan_tapcell.odb) with only the strap offsets changed.

Cause and fix
-------------

pdngen's strap offset gives the centre of the strap, not its edge. Between two
reserved tracks 0.256 um apart, a shape must keep 0.048 um from each track's
centre line, which leaves 0.16 um. flow/pdn.tcl now centres each 0.12 um M5
strap on the middle free M7 track of a group (x = 0.144 + 0.256 k um) and
each M8 strap on the middle free M6 track (y = 0.144 + 0.256 k um). VSS and VDD
straps of a pair stand one group (0.256 um) apart, and pairs repeat every 21
groups (5.376 um). Every stack then keeps 0.052 um from the nearest reserved
wire on both layers.

.. list-table::
   :header-rows: 1

   * - Strap placement
     - pdngen
     - M5 to M8 stacks
   * - edge on the middle free track
     - PDN-0179, no M5 straps
     - none
   * - centred on the middle free track
     - grid built
     - all kept, 0.052 um from reserved wires

pdngen adds a 0.12 by 0.12 um DRCFILL patch on M6 and M7 at each stack for
the minimum area rule. The floorplan check (flow/check_floorplan.tcl) holds
every supply shape on M6 and M7, patches included, to the spacing from every
reserved track, and fails on any M6 or M7 shape longer than 1 um. The grid's
static IR drop is not yet known. It is measured by sign-off on the routed
block.
