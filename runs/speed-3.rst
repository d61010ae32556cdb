speed-3: power grid check fails on a 40 um row segment
=======================================================

The speed grade's first build with its own RTL (commit ``a837138`` with the
speed patch of ``b29841e``, ``make speed_build``, 7 threads) stopped in the
power-grid stage:

::

    CORE 9166 reset ties counted as 1310
    CORE cells 963015 um2 (scan flops), macros 762835 um2
    CORE 2280.00 x 1425.06 um, die 2316.48 x 1447.74 um, utilization 53.1%
    [WARNING PSM-0038] Unconnected shape on net VSS at (2026.560um, 215.240um) - (2066.400um, 215.680um), layer: Metal1.
    [ERROR PSM-0069] Check connectivity failed on VSS.

The rows in the 100 um channel between ``u_line1`` and ``u_line2`` are 40 um
wide once the two halos (40 um on ``u_line2``'s pin edge, 20 um on
``u_line1``) are taken off. The TopMetal1 straps are 4 um wide at a 40 um
pitch for each net, so a segment of 40 um holds a full strap of one net and
only part of the other, depending on where the core's edge puts the grid.
The compact's core happened to place both in that channel. The speed
netlist's core is 12 um wider and moved them, and a trial with 1.0's
delay mapping everywhere had stopped at the same place.

Fix (``flow/speed.tcl``): the channel is 110 um, so its rows are 50 um
wide, and row segments under 92 sites (44 um, one pitch and one strap) are
left out anywhere. Every remaining segment spans a strap of each net, and
the rows in front of ``u_line2``'s pins stay.
