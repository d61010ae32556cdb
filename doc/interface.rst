Rana-TNR interface
==================

Rana-TNR has two clocks, four pixel streams, an AXI4-Lite register port and
the scan ports. Every port is registered at the edge of the block. An input
reaches its first register through at most two logic gates, where buffers and
delay cells are not counted and a clock gate counts as a register. Every
output is driven by a flop, except ``axi_bresp`` and ``axi_rresp``, which are
constant. No combinational path runs from an input port to an output port.

Ports
-----

=================  ===  =====  ======  ======================================
Port               Dir  Width  Clock   Description
=================  ===  =====  ======  ======================================
``clk``            in   1              core clock, 120 MHz
``rst_n``          in   1              core reset, active low, asynchronous
``cur_valid``      in   1      clk     current tile beat valid
``cur_ready``      out  1      clk     current tile beat accepted
``cur_data``       in   24     clk     two raw pixels, pixel 0 in bits 11:0
``ref_valid``      in   1      clk     reference slab beat valid
``ref_ready``      out  1      clk     reference slab beat accepted
``ref_data``       in   48     clk     four raw pixels, lowest column in 11:0
``wb_valid``       out  1      clk     filtered beat valid
``wb_ready``       in   1      clk     filtered beat accepted by the DMA
``wb_data``        out  24     clk     two filtered pixels, pixel 0 in 11:0
``rgb_valid``      out  1      clk     RGB pair valid
``rgb_ready``      in   1      clk     RGB pair accepted
``rgb_data``       out  72     clk     R in 35:24, G in 23:12 and B in 11:0
                                       of each pixel, pixel 0 in 35:0
``aclk``           in   1              AXI4-Lite clock, 60 MHz, asynchronous
``aresetn``        in   1              AXI reset, active low, asynchronous
``axi_awvalid``    in   1      aclk    write address valid
``axi_awready``    out  1      aclk
``axi_awaddr``     in   12     aclk
``axi_awprot``     in   3      aclk    ignored
``axi_wvalid``     in   1      aclk
``axi_wready``     out  1      aclk
``axi_wdata``      in   32     aclk
``axi_wstrb``      in   4      aclk    byte enables
``axi_bvalid``     out  1      aclk
``axi_bready``     in   1      aclk
``axi_bresp``      out  2      aclk    always OKAY
``axi_arvalid``    in   1      aclk
``axi_arready``    out  1      aclk
``axi_araddr``     in   12     aclk
``axi_arprot``     in   3      aclk    ignored
``axi_rvalid``     out  1      aclk
``axi_rready``     in   1      aclk
``axi_rdata``      out  32     aclk
``axi_rresp``      out  2      aclk    always OKAY
``scan_en``        in   1      both    scan shift enable, 0 in function
``scan_mode``      in   1      both    test mode, 0 in function
``scan_in``        in   8      both    chain inputs (chain 7 is the AXI chain)
``scan_out``       out  8      both    chain outputs
=================  ===  =====  ======  ======================================

All streams follow the usual valid and ready rules: a beat moves in a cycle
where both are high, and valid, once high, stays high with stable data until
the beat moves. The block never waits for ``ready`` before raising
``valid``.

``cur_ready`` and ``ref_ready`` are decided one cycle ahead, from counts that
do not include the beat on the port. A high ready is taken as a beat
accepted, so after a cycle with ready high and valid low, ready can stay low
for one cycle even though the waiting beat is allowed. A beat is never
offered ready when the flow-control rules of the specification forbid it.
``wb_`` and ``rgb_`` each have one spare entry behind the output register.
The next state of both entries is prepared from registers for a beat taken
and for a beat held, and ``wb_ready`` or ``rgb_ready`` only selects between
the two. With ready high the stream moves one beat every cycle. A beat enters
the spare entry only while ready is low, so the entry adds no latency, and
the beats it holds follow without a gap once ready rises.

Registers
---------

Addresses are byte addresses on the 12-bit bus. Bits 1:0 of an address are
ignored. Unused addresses read 0 and ignore writes. ``axi_wstrb`` masks each
byte of a write.

=======  =============  ====  ===========================================  ============
Address  Name           Type  Fields                                       Reset
=======  =============  ====  ===========================================  ============
0x000    CTRL           RW    0 enable, 1 first-frame request              0
0x004    FRAME_SIZE     RW    6:0 width in tiles, 22:16 height in rows     0x0044_0078
0x008    COMMIT         WO    any write starts a commit                    
0x00C    STATUS         RW1C  0 core reset (sticky), 1 commit busy,        0
                              2 engine idle, 31:16 frames completed
0x010    THRESHOLD      RW    13:0 smoother threshold                      0x40
0x014    INV_NOISE      RW    7:0 R, 15:8 Gr, 23:16 Gb, 31:24 B (4.4)      0x1010_1010
0x020    WEIGHT0        RW    entry ``4i+k`` at bits ``8k+6:8k``           0x100C_0804
0x024    WEIGHT1        RW                                                 0x201C_1814
0x028    WEIGHT2        RW                                                 0x302C_2824
0x02C    WEIGHT3        RW                                                 0x403C_3834
0x030    ID             RO    31:16 block code 0x5254, 15:8 major,          none
                              7:0 minor release number
=======  =============  ====  ===========================================  ============

- ID reads 0x5254_0101 in release 1.1 and 0 in release 1.0, ignores writes
  and has no reset. A write to it completes with OKAY like any other.
- COMMIT reads 0. Bits outside the fields read 0 and ignore writes.
- FRAME_SIZE fields are clamped to 1..120 and 1..68 when written.
- WEIGHTn fields read back as written, and the blend takes a value above 64
  as 64.
- CTRL bit 1 reads 1 while the request waits for its commit, and clears when
  the commit completes. A request written while a commit is in flight waits
  for the next commit. CTRL bit 0 reads 0 while the sticky core-reset bit is
  set, and a commit then carries enable 0. A write of bit 0 in that time is
  stored and reads back once the sticky bit is cleared.
- STATUS bit 0 is cleared by writing 1 to it. Bits 1 to 31 are read only.
  Bits 2 and 31:16 come from the core through the status handshake and lag
  the core by at most 16 ``aclk`` cycles. Bit 2 reads 0 while the applied
  enable is 1, also while a started frame waits for the DMA. Bits 31:16 count
  the frames drained since the last core reset, modulo 65,536. After an AXI
  reset alone bits 2 and 31:16 read 0 until the core's values arrive, within
  the same lag.
- A write to COMMIT while a commit is in progress is held and started when
  the first completes. It carries the registers as they are when it starts.
  At most one commit waits.
- FRAME_SIZE fields are clamped only when their byte strobe is set, and the
  clamp reads bits 6:0 and 22:16 alone, so a field of 0 becomes 1. A write
  to COMMIT starts a commit whatever its strobes. Clearing the sticky bit
  needs the strobe of byte 0.

AXI4-Lite handshakes
--------------------

The AW, W and AR channels are captured in registers when valid and ready are
both high. The write is made from the captured AW and W one edge after the
later of the two handshakes, and the read mux works on the captured AR one
edge after its handshake. ``axi_awready``, ``axi_wready``,
``axi_arready``, ``axi_bvalid``, ``axi_rvalid`` and ``axi_rdata`` come from
flops. ``axi_bready`` and ``axi_rready`` only select the next state of the
B and R valids and of the readies. An idle port holds all three readies high,
from the third ``aclk`` edge after reset release on (see Reset release).

In the table, edge 0 is the ``aclk`` edge at which the named handshake is
made.

=======================  ====  ================================================
Handshake                Edge  Change
=======================  ====  ================================================
AW or W                  0     its ready falls
later of AW and W        1     the write takes effect, ``axi_bvalid`` rises
B                        0     ``axi_bvalid`` falls, ``axi_awready`` and
                               ``axi_wready`` rise
AR                       0     ``axi_arready`` falls
AR                       1     ``axi_rvalid`` rises with ``axi_rdata``
R                        0     ``axi_rvalid`` falls, ``axi_arready`` rises
=======================  ====  ================================================

A read returns the registers as they were before the edge at which
``axi_rvalid`` rises. A read accepted at the same edge as the later of a
write's AW and W, or before it, therefore returns the old value, and a read
accepted one edge later returns the new one.

Order of requests
-----------------

=====================================================================  =============================================
Case                                                                   Outcome
=====================================================================  =============================================
AW before W, W before AW, both together                                each is accepted when it arrives; the write
                                                                       takes effect and B is sent once both are in
a second AW or W before B is accepted                                  not accepted until B has been accepted
AR at or before the later of a write's AW and W                        the read returns the value before the write
AR one edge or more after that                                         the read returns the written value
AR while R is waiting for ``axi_rready``                               not accepted until R has been accepted
commit during a frame                                                  the set applies when the next frame starts
two commits before a frame start                                       the later set applies, a first-frame request
                                                                       of either stays pending
core reset alone                                                       streams close at once, see below; sticky bit
                                                                       set, enable cleared and committed
core reset seen in the cycle of a write to STATUS bit 0 or CTRL bit 0  the reset wins, the sticky bit is set and
                                                                       enable cleared
AXI reset alone                                                        a transfer in progress ends without response,
                                                                       see below; defaults committed; the core
                                                                       finishes the frame with its old set, then
                                                                       stays idle
back-pressure on ``wb_`` or ``rgb_``                                   the blend stops, then both inputs stop;
                                                                       nothing is lost or reordered
both input streams valid across frame ends                             the next frame waits for the drain
=====================================================================  =============================================

Reset release
-------------

Both resets are released through two-stage synchronizers. After ``aresetn``
rises the AXI readies are low at the first two ``aclk`` edges and rise at the
third, so a request held valid from the release is first accepted at the
fourth edge. After ``rst_n`` rises the streams accept nothing at the first two
``clk`` edges.

Asserting ``rst_n`` clears ``wb_valid`` and ``rgb_valid`` at once and drops
the beats held in the output registers, the spare entries and the write-back
buffer. Asserting ``aresetn`` clears the AXI readies, ``axi_bvalid`` and
``axi_rvalid`` at once, and a half-done write, a pending B or a pending R is
dropped without a response. A verifier masks its valid-stability checks and
empties its expected queues of a domain while that domain's reset is
asserted.
After both resets together the sticky bit reads 0 and STATUS settles at
0x0000_0004.

Input pacing
------------

The DMA may offer both streams at any time. The engine accepts beat ``i`` of
tile ``t`` only after beat ``i`` of slab ``t+1``, holds the first tile of a
block row at least 16 cycles after the last beat of the row before, and
closes both streams between frames until the previous frame has drained and
enable is set. The DMA sends the reference pixels outside the frame as the
mirror about the edge pixel.
