Rana-TNR integration notes
==========================

``rana_tnr`` is one flat hard macro on IHP SG13G2 with eight SRAMs, closed at
the slow corner (1.08 V, 125 C) with OCV for ``clk`` at 120 MHz and ``aclk``
at 60 MHz, and checked for hold at the fast corner too. Ports and registers
are in the Rana-TNR interface specification, and the figures below are
derived in the Rana-TNR specification.

Outline and pins
----------------

The block is a 1.6:1 rectangle with its long edges north and south. The core
is sized from the synthesized netlist at 53% starting utilization, about
2,180 x 1,360 um by estimate, and the LEF carries the final outline. Every
port is registered next to its pin.

=================  ===============================================  =======
Edge               Ports                                            Layer
=================  ===============================================  =======
west               ``cur_*``, ``ref_*``, ``wb_*`` (DMA streams),    Metal3
                   below ``u_cur``
east               ``rgb_*``, above ``u_line2``                     Metal3
south-west corner  ``clk``, ``rst_n``                               Metal2
south              ``scan_*``, ``aclk``, ``aresetn``, ``axi_*``     Metal2
=================  ===============================================  =======

Power and routing
-----------------

VDD and VSS are pins on the block's vertical TopMetal1 straps, 4.0 um wide,
with each net repeating every 40 um (``flow/pdn.tcl``). The chip's horizontal
TopMetal2 straps cross them and connect at every crossing. We assume chip
straps 10 um wide, with VDD and VSS alternating and each net repeating every
100 um, the first VDD strap centred 30 um and the first VSS strap 80 um above
the core's lower edge. The sign-off feeds each rail only at those crossings
(``scripts/power_sources.tcl`` writes the points from the routed straps), so
a coarser chip grid needs the drop measured again. Our static IR-drop limit
of 3% per rail is counted from the TopMetal1 pins, so the chip's own drop
down to those pins adds to it and must be budgeted at chip level.
Signals use Metal1 to Metal5 only, and TopMetal2 stays with the chip over the
whole block.

Clocks and resets
-----------------

========  =========  =================================================  ==========
Clock     Period     Insertion delay                                    Skew
========  =========  =================================================  ==========
``clk``   8.333 ns   at most 2.7 ns to every flop and SRAM clock pin    0.6 ns
``aclk``  16.666 ns  as in the Liberty models, not balanced to ``clk``
========  =========  =================================================  ==========

The chip balances the DMA and the display pipeline against the mean ``clk``
insertion of the block, which the Liberty models carry as measured on the
routed database. ``aclk`` is asynchronous to ``clk``.

``rst_n`` and ``aresetn`` are active low, asserted asynchronously and
released through synchronizers inside the block. Either may be asserted
alone. Each must be held for at least 8 ``aclk`` periods (133 ns).

Port budgets
------------

Budgets are the time outside the block, counted from the mean arrival of the
port's clock. Each data input is modelled as driven by ``sg13g2_buf_4`` and
each output as loaded by 10 fF, one register input and a short wire.

===============================  ======  ===========
Interface                        Clock   Budget (ns)
===============================  ======  ===========
``cur_*``, ``ref_*``, ``wb_*``   clk     3.3
``rgb_*``                        clk     4.2
``axi_*``                        aclk    7.5
``scan_in``, ``scan_out``        both    10 in shift
===============================  ======  ===========

Scan
----

Full scan uses 8 chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6
hold the core flops on ``clk``, and chain 7 holds the AXI-domain flops on
``aclk``. No chain crosses a clock domain, so there are no lockup latches.
Shift runs at 25 MHz with both clocks at 40 ns. ``scan_mode`` and
``scan_en`` are held static, both at 1 in shift and at 0 in the functional
mode. With ``scan_mode`` high the reset synchronizers are bypassed, so the
tester drives ``rst_n`` and ``aresetn`` directly.

Hand-off views
--------------

============  ======================================================  ==================================
View          Contents                                                File in ``build/flow/handoff/``
============  ======================================================  ==================================
GDS           layout of the block with its SRAMs                      ``rana_tnr.gds``
LEF           outline, signal pins, TopMetal1 supply pins and         ``rana_tnr.lef``
              obstructions on Metal1 to Metal5 and TopMetal1
Liberty       timing model of the block, one for each corner          ``rana_tnr_slow.lib``,
                                                                      ``rana_tnr_fast.lib``
netlist       Verilog after scan insertion and hold repair, and a     ``rana_tnr.v``, ``rana_tnr.pg.v``
              copy with supply pins
SPEF          extracted parasitics of the routed block                ``rana_tnr_slow.spef``,
                                                                      ``rana_tnr_fast.spef``
SDC           ``func`` mode, written after the tree with propagated   ``rana_tnr_func.sdc``
              clocks
slice map     scripted site of every SAD column and blend lane        ``slice_map.csv``
              register
============  ======================================================  ==================================

``make handoff`` writes them, one OpenROAD session for each corner, because a
timing model written with several corners loaded takes the slow delays into
the fast view. The clock ports' driving cells are left out of the models, so
the clock-to-output arcs start at the pins. The data inputs keep the
``sg13g2_buf_4`` driver of the block's constraints. The kit's extraction rules
have one process corner, so the two SPEF files differ only in their headers.
The ``shift`` mode SDC is not written yet, and ``constraints/shift.sdc`` stands
for it.

The block's Liberty models rest on the kit's characterized SRAM Liberty. Its
fast corner is at 1.32 V and -55 C, while the cells' fast corner is at
-40 C.
