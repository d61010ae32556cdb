Rana-TNR integration notes
==========================

``rana_tnr`` is one flat hard macro on IHP SG13G2 with eight SRAMs, closed at
the slow corner (1.08 V, 125 C) with OCV for ``clk`` at 120 MHz and ``aclk``
at 60 MHz, and checked for hold at the fast corner too. Ports and registers
are in the Rana-TNR interface specification, and the sizes and budgets are
derived in the Rana-TNR specification. Every figure below comes from run
signoff-17 (commit ``5ae1de4``) unless its section or row names another
run.

Outline and pins
----------------

The block is 2352.96 x 1470.42 um (3.46 mm2), a 1.6:1 rectangle with its
long edges north and south. The core is 2316.48 x 1447.74 um. Every port
is registered next to its pin: an input reaches its first register through
at most two gates, and every output except the two constant AXI responses
comes from a flop. Pins are 0.3 um wide and 1 um deep.

.. include:: pin_map.rst

Power and routing
-----------------

VDD and VSS are pins on the block's vertical TopMetal1 straps, 4.0 um wide,
with each net repeating every 40 um. The chip's horizontal TopMetal2 straps
cross them and connect at every crossing. We assume chip straps 10 um wide,
VDD and VSS alternating, each net repeating every 100 um, the first VDD strap
centred 30 um and the first VSS strap 80 um above the core's lower edge. The
sign-off feeds each rail only at those crossings (``scripts/power_sources.tcl``
writes the points from the routed straps), so a coarser chip grid needs the
drop measured again.

The static IR-drop limit is 3% per rail in all. The block's own drop, from
the TopMetal1 pins down to the cells at the workload's power, is 0.048%
(0.57 mV) of the supply. We ask the chip to keep its own drop down to the
block's pins within 2.5%, which leaves 0.5% to the block, 10 times what it
uses. Signals use Metal1 to Metal5 only, and TopMetal2 stays free over the whole
block.

Clocks and resets
-----------------

The chip balances the DMA and the display pipeline against the mean ``clk``
insertion of the block. Insertion is measured from the clock pin to every
flop and SRAM clock pin on the routed database with extracted parasitics
(``make clock_check``, with ``CLOCK_CORNER=fast`` for the fast corner).

=========  =========  ======  ========  =========  ========  =========  ========
Clock      Period     Corner  Min (ns)  Mean (ns)  Max (ns)  Insertion  Skew
                                                             (ns)       (ns)
=========  =========  ======  ========  =========  ========  =========  ========
``clk``    8.333 ns   slow    1.733     1.959      2.153     2.261      0.562
``clk``    8.333 ns   fast    0.843     0.945      1.111     1.167      0.353
``aclk``   16.666 ns  slow    0.718     0.986      1.037
``aclk``   16.666 ns  fast    0.337     0.460      0.491
=========  =========  ======  ========  =========  ========  =========  ========

Min, mean and max are the nominal arrivals, without derates. Insertion and
skew are taken with the 5% OCV derates on. The insertion is the latest
late-derated arrival, and the skew is the largest late-derated arrival at
one sink less the early-derated arrival at another, less the common path
pessimism of the two. The check gives only the nominal arrivals for
``aclk``.

The ``clk`` limits are 2.7 ns of insertion and 0.6 ns of skew at the slow
corner. ``aclk`` is asynchronous to ``clk`` and is not balanced to it.
Of the 10,395 flops, 8,224 (79.1%) sit behind a clock gate.

``rst_n`` and ``aresetn`` are active low, asserted asynchronously and
released through two-stage synchronizers inside the block. Either may be
asserted alone. The sequence at power-up is:

1. Start both clocks, and hold both resets low for at least 8 ``aclk``
   periods (133 ns), which covers both synchronizers and every handshake
   between the clocks.
2. Release both resets, in either order. The AXI readies rise at the third
   ``aclk`` edge after ``aresetn`` rises, and the streams accept nothing at the
   first two ``clk`` edges after ``rst_n`` rises.
3. Write the frame size and the settings, write CTRL with enable and the
   first-frame request, and write COMMIT. The DMA then starts at a frame start.

A core reset alone sets the sticky bit of STATUS and clears enable. Software
clears the sticky bit, enables and commits again, and the DMA restarts at a
frame start with the first-frame flag set. An AXI reset alone commits the
defaults, and the core finishes the frame in progress and then stays idle.

Port timing
-----------

The Liberty models of the block time every port from the clock edge at the
block's ``clk`` or ``aclk`` pin, and their arcs include the block's clock
insertion. At chip level the block's clocks must therefore be timed with
their edges at those pins and no further latency added for the block. Note
that OpenSTA shifts every arc by the model's clock tree delay when the clock
is ideal, so we propagate the clocks instead, which with no tree in front of
the block puts the edge at the pin.

Counted from that edge, the chip must give each interface the following.
The input times include the clock uncertainty, and the output times are the
models' clock to output into 10 fF. Latest arrival and latest valid are
taken at the slow corner. The input hold is also the slow corner's, which is
the larger, and the output hold is the fast corner's. Inputs are driven by
``sg13g2_buf_4`` as in the budgets.

===========  =====  ===============  ===============  ==============  ===============
Interface    Clock  Input arrives    Input held for   Output valid    Output holds
                    by (ns)          at least (ns)    by (ns)         at least (ns)
===========  =====  ===============  ===============  ==============  ===============
DMA streams  clk    7.778            1.036            3.210           1.078
RGB          clk    7.584            0.866            2.839           1.097
AXI4-Lite    aclk   15.872           0.563            2.213           0.622
===========  =====  ===============  ===============  ==============  ===============

The table below holds the same views to the specification's budgets, with
setup at the slow corner and hold at the fast corner
(``build/flow/handoff/port_timing_slow.txt`` and ``port_timing_fast.txt``).
The model column gives the setup or hold time of an input and the clock to
output of an output, and the port is the one that sets it.

===========  ===  ======  =====  =====  ==============  ======  =====  ===============
Interface    Dir  Budget  Setup  Model  Port            Hold    Model  Port
                  (ns)    slack  (ns)                   slack   (ns)
                          (ns)                          (ns)
===========  ===  ======  =====  =====  ==============  ======  =====  ===============
DMA streams  in   3.3     4.474  0.305  ref_data[35]    -0.574  0.526  cur_valid
DMA streams  out  3.3     1.573  3.210  cur_ready       1.028   1.078  wb_data[22]
RGB          in   4.2     3.379  0.499  rgb_ready       -0.470  0.422  rgb_ready
RGB          out  4.2     1.044  2.839  rgb_data[66]    1.047   1.097  rgb_data[16]
AXI4-Lite    in   7.5     8.366  0.294  axi_wdata[15]   -0.315  0.267  axi_awaddr[5]
AXI4-Lite    out  7.5     6.453  2.213  axi_awready     0.572   0.622  axi_rdata[16]
===========  ===  ======  =====  =====  ==============  ======  =====  ===============

Every input reaches a register through at most two gates, so the setup times
of the inputs are small. Every input group misses hold with a minimum input
delay of 0 ns, because the hold times carry the clock insertion of the
block's registers. At the slow corner the misses are larger (-1.080 ns on
``cur_valid``).

The scan ports are timed in the functional mode only, at a quarter of their
clock's period as in the block's functional constraints, and meet setup by
at least 1.367 ns. Their inputs need hold times like the data inputs (0.783
ns on ``scan_in[1]`` at the slow corner). Both resets are bounded to one
core period and meet it by more than 8.0 ns at every corner. The AXI
protection bits, the two low address bits and both response codes have no
arcs, and ``scan_en`` and ``scan_mode`` are held at 0. The check can be
rerun for one corner with ``CORNER=slow FLOW_DIR=build/flow sta -no_init
-exit scripts/port_timing.tcl``, and it fails on a missing view, a port
without an arc or a port without a budget.

The block's own sign-off counts the same budgets from the mean clock arrival
at its registers, which is 1.959 ns for ``clk`` and 0.986 ns for ``aclk`` at
the slow corner and 0.945 ns and 0.460 ns at the fast corner. Counted from
the pin, the chip therefore loses that insertion on output setup and input
hold, and gains it on input setup and output hold. A chip that balances the
neighbors' clocks to the block's mean insertion, as planned under "Clocks
and resets", gets the block's sign-off margins back. A chip that balances
to the block's pins must close the input hold times above in its own hold
repair, and keeps only the setup slack shown on the outputs.

Write-back buffer of the DMA
----------------------------

The last filtered beat of a tile leaves ``wb_data`` within 300 cycles of the
tile's last raw beat when ``wb_ready`` and ``rgb_ready`` stay high. The sign-off bench of
run signoff-13 measured 272 cycles at ``SAD_COLUMNS`` 6, and
``tb/sim_sad_columns.sh`` on the same commit measured 232 at 9. At one tile
every 128 cycles the DMA therefore has the write-back of a tile still running while it sends the next
two tiles and part of the third: it keeps the frame-store addresses of up to
four tiles in flight (three at the measured latency), and its write-back
buffer drains one 24-bit beat a cycle on average. When the DMA holds
``wb_ready`` low, the block keeps up to 34 beats (the 32-entry write-back
buffer, the output register and its spare entry) before the blend stops, and
then the input streams stop. Nothing is lost, so the DMA's buffer can be as
small as its own write latency needs.

Scan
----

Full scan uses 8 chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6
hold the core flops on ``clk`` (1,416 or 1,417 flops each), and chain 7 holds
the 478 AXI-domain flops on ``aclk``. No chain crosses a clock domain,
so there are no lockup latches. Shift runs at 25 MHz with both clocks at
40 ns. ``scan_mode`` and ``scan_en`` are held static, both at 1 in shift and
at 0 in the functional mode. With ``scan_mode`` high the reset synchronizers
are bypassed, so the tester drives ``rst_n`` and ``aresetn`` directly. The
clock gates pass the clock while ``scan_en`` is high. A shift simulation of
the final netlist moves a pattern through every chain (``make scan_shift``).

SRAMs
-----

The eight SRAMs are the kit's single-port macros. Their ``A_DLY`` pins are
tied high as the kit's datasheet asks, the BIST ports are tied off and the
bit masks are all ones. The kit's SRAM timing model ignores ``A_DLY``, so
the SRAM timing holds for the tied value only as far as the characterized
Liberty does. The timing and power of the SRAMs rest on the kit's
characterized Liberty at the slow, typical and fast corners, not on
estimates. Their fast corner is at 1.32 V and -55 C, while the cells' fast
corner is at -40 C. DRC and LVS treat the SRAMs as the kit's black boxes, so
nothing inside them was checked, and the IR drop counts their current at
their supply pins only.

Hand-off views
--------------

``make handoff`` writes the views from the final routed database into
``build/flow/handoff/``, one OpenROAD session for each corner, because a
timing model written with several corners loaded takes the slow delays into
the fast view. ``scripts/check_views.py`` then holds the views to each other
and ``scripts/port_timing.tcl`` times the ports of each model.

============  ======================================================  ===================================
View          Contents                                                File
============  ======================================================  ===================================
GDS           layout of the block with its SRAMs                      ``rana_tnr.gds``
LEF           outline, signal pins on their edges, supply pins on     ``rana_tnr.lef``
              the TopMetal1 straps, Metal1 to Metal5 obstructed
              over the whole block, TopMetal1 between the straps
netlist       logical (fill removed), power-aware, and physical with  ``rana_tnr.v``, ``rana_tnr.pg.v``,
              every cell                                              ``rana_tnr.phys.v``
Liberty       timing model for each corner, clock ports without a     ``rana_tnr_slow.lib``,
              driving cell                                            ``rana_tnr_typ.lib``,
                                                                      ``rana_tnr_fast.lib``
SPEF          one extraction with the kit's rules, capacitance        ``rana_tnr_max.spef``,
              scaled by 1.12, 1.0 and 0.88 as the sign-off does for   ``rana_tnr_nom.spef``,
              the slow, typical and fast corners                      ``rana_tnr_min.spef``
SDC           ``func`` and ``shift`` modes, after the tree, with      ``rana_tnr_func.sdc``,
              propagated clocks                                       ``rana_tnr_shift.sdc``
slice map     site, location and orientation of every SAD column and  ``slice_map.csv``
              blend lane register, read from the routed database
============  ======================================================  ===================================

The kit ships one set of extraction rules, so the three SPEF files differ
only in the capacitance unit of their headers. Resistance is not scaled.
The flow and the views read the kit's cell Liberty (revision 0.1.4), while
the sign-off command reads an older copy (revision 0.1.3). On the worst
internal path the flow read about 0.16 ns less setup slack than the
sign-off in run signoff-13.

Release 1.1
-----------

Release 1.1 adds the read-only ``ID`` register at 0x030 (0x5254_0101) as a
functional ECO on the routed database of release 1.0. Software tells the
releases apart by reading it, since 1.0 reads 0 there. For the chip, pins,
pin order, outline, clocks, scan chains, power grid and feed points stay as
in 1.0. The figures of this section come from run signoff-17, which built
both releases from one checkout, and ``make handoff`` and ``make
id_handoff`` write the two sets of views into ``build/flow/handoff/`` and
``build/id_register/flow/handoff/``.

===========  ===================================================================
View         Release 1.1 against release 1.0
===========  ===================================================================
GDS          62 more cells beside the ``axi_rdata`` flops of ``u_cfg.u_regs``
             (16 ``sg13g2_a21o_1``, 6 ``sg13g2_or2_1``, 2 ``sg13g2_nor4_1``,
             1 ``sg13g2_and4_1``, 3 ``sg13g2_buf_2``, 16 ``sg13g2_tiehi``,
             16 ``sg13g2_tielo`` and 2 ``sg13g2_antennanp``) in place of 66
             fill cells, 17 new fill cells in the rest of those runs, and 76
             nets routed again
LEF          identical
netlists     the same 62 cells and their nets, every 1.0 cell kept in place
Liberty      the same pins and arcs. Delays and constraints move by at most
             29 ps (clock to ``axi_rdata[14]``, slow corner). Eleven other
             arcs of the slow model, on AXI ports, ``scan_in[5]``,
             ``scan_in[6]`` and ``scan_out[3]``, move by 10 to 26 ps, and
             every other arc by 10 ps or less
SPEF         new parasitics on the 76 rerouted nets and the 25 nets moved
             beside them. The capacitance of 899 other nets changes by at
             most 10.0 fF (``net28896``)
SDC          identical
slice map    identical
===========  ===================================================================

The Liberty changes follow from the new wires beside the read flops. The
router moved 25 nets beside the touched ones, among them three nets of the
``aclk`` tree, and the latest nominal ``aclk`` arrival moved by 4 ps. In
both releases ``u_cfg.u_regs.aw_word[5]_reg`` lies nearest the mean arrival
from which the port budgets count, so the SDC is the same. The port timing
summaries of the two releases differ by 18 ps at most (the setup time of
``scan_in[6]`` at the slow corner). The ``clk`` arrivals (1.733 to
2.153 ns nominal, insertion 2.261 ns, skew 0.562 ns) and the scan chains
(7 of 1416 or 1417 flops on ``clk``, 1 of 478 on ``aclk``), the static IR
drop (0.048%) and the workload power (67.0 mW) are those of release 1.0.

The release number sits in metal. Each of the 16 release bits has an
``sg13g2_tiehi`` and an ``sg13g2_tielo`` beside its gate, so a later number
is set by rewiring Metal1 to Metal5 and their vias, and the base layers of
1.1 serve it unchanged (run metal-1).

Compact derivative (release 1.1c)
---------------------------------

The compact derivative, ``rana_tnr-compact``, has the function of release
1.1 on a smaller outline. Its RTL and testbench are those of 1.1, and ``ID``
at 0x030 reads 0x5254_0101, so software sees release 1.1 and uses its
programming model. The release bits stay programmable in metal as in 1.1.
The figures of this section come from run signoff-17, and ``make
compact_build`` writes the views into
``build/compact/id_register/flow/handoff/``. ``make compact_compare`` prints
how they differ from those of 1.1.

These stay as in releases 1.0 and 1.1:

* ports, their directions and widths, and the pin order on each edge (DMA
  streams west, RGB east, AXI4-Lite and scan south, ``clk`` and ``rst_n`` at
  the south-west corner), on the same layers and with the same pin size
* clocks, resets and their minimum lengths, the two modes, the eight scan
  chains and their ports
* function, registers and the ``ID`` value
* the supply pins on the vertical TopMetal1 straps (4.0 um wide, each net
  every 40 um), and the assumed chip TopMetal2 straps

These differ:

=============  ===============================================================
View           Compact against release 1.1
=============  ===============================================================
LEF            outline 2304.48 x 1440.18 um (3.32 mm2) in place of 2352.96 x
               1470.42 um. Pins keep their edges and order, but the spans
               shrink with the edges: west 34.02 to 585.90 um (was 34.44 to
               657.30), south 20.64 to 694.56 um (was 20.64 to 713.76), east
               818.58 to 1213.38 um (was 818.58 to 1243.20). The largest move
               is 71.4 um, on the west edge. The pin map follows below.
feed points    784 VDD and 798 VSS crossings, 56 and 57 TopMetal1 straps
               with 14 chip straps of each net, in place of 870 and 812 of
               58 straps with 15 and 14
GDS, netlists  a new layout: 45,403 placed cells besides fill and the
               SRAMs, 9,160 reset pins on 1,264 shared ties, 1,420 SRAM pins
               at a constant on 187 ties, one more clock stage ahead of
               ``u_line0`` and ``u_line2``, 1,023 antenna diodes (1,060 in
               1.1) at the SRAM pins, at the gates on SRAM outputs and at
               gates near their antenna limit, and the ECO's 60 cells as in
               1.1 with one antenna diode (two in 1.1)
Liberty        the same pins and arcs with new values. 693 of the 1,170 slow
               tables move by more than 20 ps, the most 1,148 ps (hold of
               ``ref_data[41]``)
SPEF           new parasitics for every net
SDC            the same constraints
slice map      the same registers, on new sites
=============  ===============================================================

The Liberty models must replace 1.1's, because the port timing moves. At the
slow corner the worst DMA output (``ref_ready``) leaves 3.041 ns after the
clock edge at the pin, where 1.1's worst (``cur_ready``) takes 3.210 ns,
and meets its 3.3 ns budget with 1.742 ns to spare. At the fast corner the
DMA inputs must be held 0.562 ns after the clock edge at the pin
(``ref_data[18]``), where 1.1 asks 0.526 ns (``cur_valid``), and
``scan_in[1]`` 0.419 ns, where 1.1's worst scan input asks 0.414 ns. The
port timing summaries in the hand-off folder give every port group at each
corner.

The chip balances against the compact's own ``clk`` insertion, measured as
for 1.0 on the ECO database (``make compact_build`` then the
``compact_clock_insertion`` check, and ``CLOCK_CORNER=fast``):

=========  ======  ========  =========  ========  =========  ========
Clock      Corner  Min (ns)  Mean (ns)  Max (ns)  Insertion  Skew
                                                  (ns)       (ns)
=========  ======  ========  =========  ========  =========  ========
``clk``    slow    1.759     1.921      2.186     2.295      0.571
``clk``    fast    0.831     0.916      1.063     1.117      0.309
``aclk``   slow    0.687     0.935      0.994
``aclk``   fast    0.309     0.427      0.454
=========  ======  ========  =========  ========  =========  ========

At the slow corner the mean ``clk`` insertion is 0.038 ns earlier than in
1.1 (1.959 ns) and the skew 0.009 ns larger, 29 ps inside its limit. The
compact's static IR drop is 0.037% (0.45 mV at most) at the same feed
pattern, and its workload power 65.5 mW (14.7 mW clock, 8.1 mW SRAMs),
1.46 mW below 1.0's, since its clock delay chains use ``sg13g2_buf_2``
(specification, "Compact flow").

.. include:: pin_map_compact.rst

Speed grade (release 1.1-133)
-----------------------------

The speed grade, ``rana_tnr_133``, has the function of release 1.1 with the
core clock at 7.5 ns (133.33 MHz). ``ID`` at 0x030 reads 0x5254_0101, so
software sees release 1.1 and uses its programming model, and the release
bits stay programmable in metal. The figures of this section come from run
signoff-17, and ``make speed_build`` writes the views into
``build/speed/id_register/flow/handoff/``. ``make speed_compare`` prints how
they differ from those of the compact.

These stay as in releases 1.0, 1.1 and 1.1c:

* ports, their directions and widths, and the pin order on each edge (DMA
  streams west, RGB east, AXI4-Lite and scan south, ``clk`` and ``rst_n`` at
  the south-west corner), on the same layers and with the same pin size
* ``aclk`` at 60 MHz, the resets and their minimum lengths, the two modes
  (shift at 25 MHz), the eight scan chains and their ports
* function, registers and the ``ID`` value
* the port budgets in ns (3.3 ns for the DMA streams, 4.2 ns for RGB and
  7.5 ns for AXI4-Lite), so the chip keeps the time outside the block that
  it has at 120 MHz
* the supply pins on the vertical TopMetal1 straps (4.0 um wide, each net
  every 40 um), and the assumed chip TopMetal2 straps

These differ:

=============  ===============================================================
View           Speed grade against the compact (1.1c)
=============  ===============================================================
clock          ``clk`` at 7.5 ns in the functional mode, where 1.0 to 1.1c
               take 8.333 ns. Crossings and the resets are bounded by
               7.5 ns.
LEF            outline 2322.72 x 1451.52 um (3.37 mm2), between the
               compact's 2304.48 x 1440.18 um and 1.1's 2352.96 x
               1470.42 um. Pins keep their edges and order: west 34.02 to
               597.24 um, south 20.64 to 701.76 um, east 818.58 to
               1224.72 um, none more than 11.34 um from its place on the
               compact. The pin map follows below.
feed points    798 VDD and 798 VSS crossings, 57 TopMetal1 straps of each
               net with 14 chip straps of each, where the compact has 784
               and 798
GDS, netlists  a new layout, with the line store read in two cycles and the
               SRAM capture flops at the SRAM pins, and 985 antenna diodes
               at the SRAM pins, at the gates on SRAM outputs and at gates
               near their antenna limit, where the compact has 1,024
Liberty        the same pins and arcs with new values. 698 of the 1,170
               slow tables move by more than 20 ps against the compact's
SPEF           new parasitics for every net
SDC            the same constraints at 7.5 ns, with a multicycle path of two
               from the three line macros to their capture flops
               (``constraints/line_reads.sdc``)
slice map      the same registers, on new sites
=============  ===============================================================

The chip must take the speed grade's own Liberty and SDC. At the slow
corner the worst DMA output (``cur_ready``) leaves 3.196 ns after the clock
edge at the block's pin, against the compact's 3.041 ns (``ref_ready``). At
the fast corner the DMA inputs must be held 0.532 ns after the clock edge at
the pin (``ref_data[39]``), where the compact asks 0.562 ns and 1.1
0.526 ns, and the scan inputs 0.491 ns (``scan_in[2]``). The port timing
summaries in the hand-off folder give every port group at each corner.

The chip balances against the speed grade's own ``clk`` insertion, measured
as for 1.0 on the ECO database (the ``speed_clock_insertion`` check, and
``CLOCK_CORNER=fast``):

=========  ======  ========  =========  ========  =========  ========
Clock      Corner  Min (ns)  Mean (ns)  Max (ns)  Insertion  Skew
                                                  (ns)       (ns)
=========  ======  ========  =========  ========  =========  ========
``clk``    slow    1.722     1.930      2.176     2.284      0.604
``clk``    fast    0.805     0.905      1.066     1.120      0.340
``aclk``   slow    0.706     0.951      1.009
``aclk``   fast    0.323     0.442      0.477
=========  ======  ========  =========  ========  =========  ========

The mean ``clk`` insertion lies between the compact's (1.921 ns) and 1.1's
(1.959 ns), 0.009 ns later than the compact's. The skew at the slow corner
is 4 ps above the 0.6 ns limit. Of the 10,410 flops, 8,416 (80.8%) sit
behind a clock gate.

.. include:: pin_map_133.rst
