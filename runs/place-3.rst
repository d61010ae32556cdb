place-3: a placement region for the demosaic input FIFO
=======================================================

The placed picture of signoff-1 showed a large demosaic cluster on the west
edge beside ``u_cur``, about 1.4 mm from the line SRAMs and the RGB pins, and
the blend lanes only as thin strips under the reference SRAMs. This run found
what those cells are and tried to move the cluster beside its readers.

Cause
-----

The west cluster is all of ``u_dem.u_fifo``: 848 flops, 98% of them west of
mid-die, centred at (445, 750) um. Counting flop-to-flop connections on the
placed database:

- every entry loads from ``filt_data``, 792 connections from the last stage
  of the two blend lanes, which also feed ``u_wb`` on the west edge;
- only the 24 head bits and the pop control go on, 1,008 connections to the
  demosaic control (mean 1,189 um) and 448 to ``u_rows`` (mean 1,448 um);
- none reach an SRAM or a pin directly.

The thin strips are the 210 fixed lane registers (``u_blend.u_lane0/1.pipe_*``).
The roughly 1,730 logic cells of each lane have no names after synthesis and
sit about 225 um south of the strips, pulled by the weight table and
inverse-noise settings of ``u_cfg.u_core`` (5,972 connections), the ``u_cur``
capture flops (892) and the ``u_ref1`` capture flops (940).

Trial
-----

Before global placement a region (odb::dbRegion) held the FIFO flops and every
logic cell whose outputs reach only them, 2,867 cells and 69,965 um2, in a
square filled to 0.5 whose west edge was on ``u_line0``'s west edge and whose
lower edge lay 60 um above ``u_line1``'s pin keep-out. The region was removed
after global placement. Same netlist and stages up to the slices in both
columns, 4 threads, judged at global route; detailed routing was not run.

========================================  ===============  ===============
Figure                                    without region   with region
========================================  ===============  ===============
place, setup slow, clk WNS / TNS (ns)     +0.140 / 0       +0.324 / 0
place, hold fast, ideal clocks (ns)       -0.267 / -47.3   -0.268 / -49.9
place, legalized HPWL (um)                2,628,769        2,679,485
grt, setup slow, clk / aclk WNS (ns)      +0.150 / +0.313  +0.140 / +0.321
grt, hold fast, clk / aclk WNS (ns)       +0.099 / +0.110  +0.082 / +0.107
grt, hold buffers                         460              713
grt, wire length (um)                     4,290,588        4,380,552
grt, overflow                             0                0
FIFO flops to line SRAMs, mean (um)       1,402            269
FIFO flops to nearest RGB pin, mean (um)  1,980            989
========================================  ===============  ===============

Decision
--------

The region moved the FIFO but bought no slack at global route, cost 2.1% of
wire and 253 more hold buffers, and pulled ``u_wb`` about 600 um east of its
pins. A region over the whole demosaic left 455 cells unplaced in detailed
placement. The FIFO stays where its write side puts it, and the specification
(unit placement) says why. ``check_floorplan`` passed 8 of 8 and every slice
register stayed on its site in both columns.

The trial ran on the netlist and stages of commit ``c506d2f`` with the region
added to a working copy of ``flow/place.tcl``. That change was not committed.
