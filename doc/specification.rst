Rana-TNR specification
======================

Rana-TNR is the temporal denoise and demosaic engine of the endoscope video
processor. It takes raw RGGB tiles from the frame-store DMA, matches each tile
against the previous filtered frame, blends the two, writes the filtered tile
back as the next reference and demosaics it into RGB for the display pipeline.
It is one flat hard macro, ``rana_tnr``, on IHP SG13G2, closed at 120 MHz at
the slow corner (1.08 V, 125 C) with OCV.

This document is the specification that the reference model (``model/``), the
RTL and the testbench are written from. Ports, beat formats and registers are
in the interface specification (Rana-TNR interface, ``doc/interface.rst``).

Frame geometry
--------------

A frame is ``W`` tiles wide and ``H`` block rows high, with ``W`` in 1..120
and ``H`` in 1..68 (1920x1088 at most). A tile is 16x16 raw pixels. Raw pixel
``(x, y)`` has the Bayer channel given by the parity of its coordinates:

=========  =========  =======  =====
x parity   y parity   channel  index
=========  =========  =======  =====
even       even       R        0
odd        even       Gr       1
even       odd        Gb       2
odd        odd        B        3
=========  =========  =======  =====

Tiles are processed in block-row order: tile ``(r, t)`` covers columns
``16t..16t+15`` and rows ``16r..16r+15``, and tiles run left to right, then the
next block row. The global tile number within a frame is ``r*W + t``.

Streams
~~~~~~~

The current stream carries tile ``(r, t)`` as 128 beats of two pixels. Beat
``i`` holds row ``16r + i/8`` and columns ``16t + 2(i%8)`` (pixel 0, bits
11:0) and ``16t + 2(i%8) + 1`` (pixel 1, bits 23:12).

The reference stream carries ``W+1`` slabs for each block row, numbered
``s = 0..W``. Slab ``(r, s)`` covers columns ``16s-8..16s+7`` and rows
``16r-8..16r+23`` of the previous filtered frame, as 128 beats of four
pixels. Beat ``b`` holds window row ``b/4`` (raw row ``16r-8+b/4``) and
columns ``16s-8+4(b%4)`` to ``+3``, lowest column in bits 11:0. The global
slab number within a frame is ``g = r*(W+1) + s``.

The DMA fills every reference pixel outside the frame by mirroring about the
edge pixel: column ``-k`` is column ``k``, column ``16W-1+k`` is column
``16W-1-k``, and likewise for rows with ``16H``. The mirror keeps the Bayer
phase. The DMA always sends every slab, also for a first frame, in which the
contents are ignored.

The write-back stream returns each filtered tile in the order of its current
tile, two pixels a beat. The RGB stream carries pairs of demosaiced pixels in
the region order given below.

Luma
----

The decimators sum each Bayer quad, ``L(u, v) = (P(2u,2v) + P(2u+1,2v) +
P(2u,2v+1) + P(2u+1,2v+1)) >> 6``, which keeps bits 13:6 of the 14-bit sum.
The current tile gives an 8x8 luma block ``C(u, v)``. A reference slab gives an
8x16 luma slab, and slabs ``t`` and ``t+1`` together give the 16x16 luma
search window ``R(i, j)`` of tile ``t``, where window column ``i`` is luma
column ``8t-4+i`` and window row ``j`` is luma row ``8r-4+j``.

Search
------

Offsets ``(dx, dy)`` in luma pixels run over -4..4 in both axes and are
numbered in raster order, ``k = 9(dy+4) + (dx+4)``. For every offset

``SAD(k) = sum over u, v in 0..7 of |C(u, v) - R(u+dx+4, v+dy+4)|``

which is at most 16,320 and fits the 14-bit accumulator. In pass ``p`` column
``j`` of the array computes offset ``k = pN + j`` (``N = SAD_COLUMNS``), one
luma row per cycle, so a search takes ``8*ceil(81/N)`` cycles. Columns with
``k > 80`` in the last pass are idle.

The winner is the offset with the least key ``{SAD, dx*dx + dy*dy, k}``
compared as one number, that is the lowest SAD, then the shorter vector, then
the lower raster number.

Smoother
~~~~~~~~

The left neighbor is tile ``(r, t-1)`` and exists for ``t > 0``. The upper
neighbor is tile ``(r-1, t)`` and exists for ``r > 0``. Each has a final
vector from its own search, and the search of this tile records this block's
SAD at that vector (``SAD_L``, ``SAD_U``). With the winner's SAD ``S`` and
the threshold ``T``:

- a neighbor qualifies when it exists and its ``SAD_L`` (or ``SAD_U``) is
  at most ``S + T``
- if both qualify, the left one is taken when ``SAD_L <= SAD_U``, else the
  upper one
- if one qualifies, it is taken
- otherwise the winner stands

The comparison ``SAD <= S + T`` is made at full width (15 bits), so a
threshold of 16,383 lets every existing neighbor qualify. The SAD stored with
the final vector is this block's SAD at that vector.

The final vector and its SAD are stored for the next block row and used by
the blend. The search runs in a first frame too, and its vectors are then
unused.

Blend
-----

For every current pixel ``c`` at ``(x, y)`` of tile ``(r, t)`` with final
vector ``(dx, dy)`` the reference pixel is ``ref = P'(x + 2dx, y + 2dy)`` of
the previous filtered frame (inside slabs ``t`` and ``t+1``, so always
present). With channel ``ch``, inverse-noise entry ``n[ch]`` (8 bits, 4.4
fixed point) and the 16-entry weight table ``w[]`` (7 bits, values above 64
read as 64):

====  ===========================================  ===========
step  formula                                      width
====  ===========================================  ===========
1     ``d = c - ref``                              13 bits signed
2     ``a = |d|``                                  12 bits
3     ``s = min(255, (a * n[ch]) >> 4)``           8 bits
4     ``wt = min(64, w[s >> 4])``                  7 bits
5     ``q = (wt * d + 32) >>> 6``                  floor, round half up
6     ``out = clamp(ref + q, 0, 4095)``            12 bits
====  ===========================================  ===========

A weight of 64 passes the current pixel, a weight of 0 passes the reference.
In a first frame ``out = c``.

Demosaic
--------

The demosaic works on the filtered frame ``F`` with mirrored edges
(``F(-k, y) = F(k, y)``, ``F(16W-1+k, y) = F(16W-1-k, y)``, likewise in
``y``), within a 5x5 support. Below, ``p(i, j)`` is ``F(x+i, y+j)``,
``c = p(0, 0)``, ``h1 = p(-1,0) + p(1,0)``, ``h2 = p(-2,0) + p(2,0)``,
``v1 = p(0,-1) + p(0,1)``, ``v2 = p(0,-2) + p(0,2)`` and ``dg`` is the sum
of the four diagonal neighbors. Shifts are arithmetic and every result is
clamped to 0..4095.

Green at an R or B pixel is interpolated along the weaker gradient:

- ``DH = |p(-1,0) - p(1,0)| + |2c - h2|``, ``DV = |p(0,-1) - p(0,1)| + |2c - v2|``
- ``GH = (2*h1 + 2c - h2 + 2) >> 2``, ``GV = (2*v1 + 2c - v2 + 2) >> 2``
- ``G = GH`` if ``DH < DV``, ``GV`` if ``DV < DH``, else
  ``(2*h1 + 2*v1 + 4c - h2 - v2 + 4) >> 3``

Red and blue follow the color difference to green, with the green Laplacian
of the 5x5 support as the correction term:

- along a row, at a green pixel whose row neighbors carry the color:
  ``XH = (10c + 8*h1 - 2*h2 - 2*dg + v2 + 8) >> 4``
- along a column, at a green pixel whose column neighbors carry it:
  ``XV = (10c + 8*v1 - 2*v2 - 2*dg + h2 + 8) >> 4``
- across, at an R pixel for blue and a B pixel for red:
  ``XD = (12c + 4*dg - 3*(h2 + v2) + 8) >> 4``

=======  =======  =======  =======
pixel    R        G        B
=======  =======  =======  =======
R        ``c``    ``G``    ``XD``
Gr       ``XH``   ``c``    ``XV``
Gb       ``XV``   ``c``    ``XH``
B        ``XD``   ``G``    ``c``
=======  =======  =======  =======

Region order
~~~~~~~~~~~~

The RGB output trails the filtered pixels by two rows and two columns. It is
sent as regions ``(r, t)`` for ``r = 0..H`` and ``t = 0..W-1`` in block-row
order. Region ``(r, t)`` holds rows ``max(0, 16r-2)`` to
``min(16H-1, 16r+13)`` and columns ``max(0, 16t-2)`` to ``16t+13``, row by
row, pairs left to right. The last region of each row (``t = W-1``) is
followed by its column flush, the same rows and columns ``16W-2`` and
``16W-1``, one pair a row. Row ``r = H`` is the row flush: it holds only rows
``16H-2`` and ``16H-1``. Every pixel is sent exactly once. A frame of ``W``
by ``H`` tiles gives ``W*H*128`` write-back beats and ``128*W*H`` RGB pairs.

Schedule and flow control
-------------------------

The search window of tile ``t`` is slabs ``t`` and ``t+1``, so the reference
stream runs one slab ahead of the current stream, and each block row needs
the extra slab ``W``.

- Beat ``i`` of tile ``(r, t)`` is accepted only after beat ``i`` of slab
  ``(r, t+1)``.
- The first beat of a block row's tile 0 is accepted at least 16 cycles after
  the last beat of the previous block row. This keeps time for the column
  flush of the previous row when the DMA closes the usual 128-cycle gap.
- ``cur_ready`` drops while the ``u_cur`` slot of the tile is still used by
  the blend of tile ``t-4``, or the luma buffer is still used by the search
  of tile ``t-2``.
- ``ref_ready`` drops while the reference slot is not yet free (row release
  below).
- The first tile of a frame, and its first slab, are accepted only after the
  previous frame has drained: its last write-back beat and its last RGB pair
  (the row flush included) have left. The committed settings are applied at
  that point, and both streams stay closed until enable is set.

A slot of the reference ring holds slab ``g`` until slab ``g+4`` reuses it.
The last user of slab ``(r, s)`` is tile ``(r, min(s, W-1))``. Window row
``j`` (0..31) of a slot is free once the blend of that last user has finished
tile row ``min(j, 15)``, because tile row ``y`` reads window rows ``y`` to
``y+16`` over all vectors.

The final vector of tile ``t-1`` feeds the search of tile ``t`` as its left
neighbor. It must be known before the first pass results of tile ``t`` leave
the accumulators. At ``N = 6`` the winner and the smoother together may add at
most 10 cycles. ``u_mv`` asserts this in simulation.

Latency budget
~~~~~~~~~~~~~~

Latency is counted from the last raw pixel of a tile to its last pixel on
``wb_data``, with no back-pressure. The limit is 300 cycles.

=================================  ======  ======
step                               N = 9   N = 6
=================================  ======  ======
input port register                1       1
last luma row, row-cache preload   10      10
search passes                      72      112
SAD pipeline and winner            10      10
smoother                           4       4
blend of 256 pixels                128     128
blend pipeline, write-back buffer  14      14
``wb_`` spare entry                0       0
total                              239     279
=================================  ======  ======

The write-back buffer row ends with the ``wb_data`` register. The spare entry
behind it takes a beat only while ``wb_ready`` is low, so it adds no cycle
without back-pressure.

The bench measures 232 cycles at N = 9 and 272 at N = 6 (``FIGURE
tile_latency``).

Settings and frames
-------------------

Software writes the registers in the ``aclk`` domain and then writes the
commit register. The commit moves the whole set to the core's shadow
registers in one four-phase request and acknowledge, with the data held in a
holding register that has no reset. The core applies the shadow set when a
frame starts, after the previous frame has drained, so no tile of a frame sees
two settings.

The first-frame flag is a request. A commit with the flag set makes it
pending in the core. It stays pending until the next frame starts, applies to
that frame only and is then cleared. In the register file the flag clears
when its commit completes. A frame whose size differs from the frame before
must carry the first-frame request, because the reference of a resized frame
is undefined.

Resets
------

``rst_n`` (core) and ``aresetn`` (AXI) are active low, asserted
asynchronously and released through a two-stage ``rana_sync`` in their own
domain. In ``scan_mode`` the synchronizers are bypassed. The minimum length
of either reset is 8 ``aclk`` periods (133 ns), which covers the two-stage
release, the other domain's two-stage view of it and one handshake phase.

- A core reset alone loses the engine's place in the frame. The AXI side sees
  it through the synchronized core-alive bit, sets the sticky core-reset
  status bit, clears enable and commits. While the sticky bit is set, enable
  reads back and commits as 0. Software clears the sticky bit by writing one
  to it after stopping the DMA, and restarts at a frame start with the
  first-frame flag set.
- An AXI reset alone returns the register file to its defaults (enable clear)
  and commits them. The core finishes the frame in progress with its old
  settings and then stays idle. It sees the reset through the AXI-alive bit
  and a two-stage ``rana_sync``, and from the fourth ``clk`` edge after
  ``aresetn`` falls (the fifth when the synchronizer's first stage misses
  the first edge) it applies enable and the first-frame request as 0 until
  the restart commit has been copied. A pending first-frame request stays
  pending. The set of a frame is applied three ``clk`` edges after the last
  RGB pair of the frame before it is accepted, or four after its last
  write-back beat, whichever is later. A frame therefore starts after
  ``aresetn`` falls only when the frame before it drained before the fall,
  or at the first ``clk`` edge after it when the first stage misses that
  edge. Such a frame runs with the old settings, and no frame follows it
  until software commits enable again.
- While a domain is in reset no port of that domain accepts or offers a
  transfer.

The restart after a reset is itself a commit, marked by one more held bit. A
core-reset fall or an AXI reset starts it, it goes ahead of any software
commit, and it carries enable 0 and no first-frame request. It waits until the
AXI side sees the core alive again. Until a restart commit has arrived, the
core takes enable and the first-frame request as 0 from any commit, so a
software commit in flight across a core reset can never start the engine.
The AXI-alive bit rises at the first ``aclk`` edge after the AXI reset is
released and the restart commit leaves at the third, so the core always sees
the AXI side alive before that commit arrives. The
sticky bit is set only when the AXI side had seen the core alive before the
fall, so both resets together leave it clear.

Memories
--------

All eight are IHP single-port macros behind wrappers. Each read is captured
by a flop beside the wrapper, with no logic in front of it. ``A_DLY`` is tied
high, the BIST port is tied off and bit masks are all ones.

========  ===========  ===========================================================
Instance  Macro        Word and address
========  ===========  ===========================================================
u_cur     256x48       two current beats ``{beat 2w+1, beat 2w}``; address
                       ``{slot, w}``, slot = global tile number mod 4, ``w`` 0..63
u_ref0/1  256x48       four reference pixels; bank = word column parity; address
                       ``{slot, window row (5 bits), word column >> 1}``, slot =
                       global slab number mod 4
u_luma    64x64        eight luma pixels of one slab row; address ``{slot, row}``
u_vec     256x32       ``{4'b0, SAD[13:0], 6'b0, dy[3:0], dx[3:0]}`` of tile
                       column ``t`` of the block row above; address ``t``
u_line0/  512x64       16 pixels of one filtered line of one tile column, address
1/2                    ``{line - 12, t}``; ``u_line0/1/2`` hold bits 11:8, 7:4 and
                       3:0 of each pixel, pixel ``i`` at bits ``4i+3:4i``
========  ===========  ===========================================================

``u_cur`` and ``u_ref0/1`` alternate writes and reads by cycle parity: writes
on even cycles of the core phase counter and reads on odd ones.

SRAM schedules
--------------

Every macro is single-port and makes at most one access a cycle. The counts
below are for one tile of 128 cycles at full rate.

=============  ==========================  ======  =====  ===========
Instance       Port schedule               Writes  Reads  Free cycles
=============  ==========================  ======  =====  ===========
u_cur          writes even, reads odd      64      64     0
u_ref0         writes even, reads odd      64      32-40  24-32
u_ref1         writes even, reads odd      64      32-40  24-32
u_luma         reads first, writes queued  16      32     80
u_vec          one of each                 1       1      126
u_line0/1/2    one port, in lockstep       4       4      about 120
=============  ==========================  ======  =====  ===========

``u_cur`` holds two current beats a word, so the 128 beats of a tile make 64
writes, one in every even cycle. The blend takes one beat a cycle (one pixel
for each lane) and reads a word in every odd cycle. Both slots are used at
full rate. The macro has no spare cycle, and neither side can borrow a slot
of the other. A stall on either side leaves only its own slots empty.

A reference beat is one word of ``u_ref0/1``. The bank is the parity of the
word column, so successive beats alternate banks and each bank takes 64 of
the 128 words of a slab, one in every even cycle. Tile row ``y`` of the blend
needs 16 pixels of window row ``y + 8 + 2dy`` starting at window column
``8 + 2dx``. For even ``dx`` they fill 4 words, for odd ``dx`` they span 5.
The row takes 8 cycles, which give each bank 4 read slots, and 5 alternating
words put at most 3 in one bank. A tile needs 64 or 80 reads over both banks
and at most 40 in one bank, against 64 read slots.

The reference decimator writes one luma row (eight pixels) to ``u_luma``
every 8 beats, 16 rows a slab. The search reads the 16 rows of both slabs of
its window, 32 reads a tile. Reads go first, and a write waits in a
four-entry queue while ``luma_rd_en`` is high. The longest run of
back-to-back reads is the 18 reads of window rows 0 to 8 that fill the row
cache before pass 0. At most three luma rows arrive in those 18 cycles, so
the queue holds them. After the burst a pass of 8 cycles contains at most two
reads (one row, both slabs).

``u_vec`` is read once a tile for the upper neighbor of tile column ``t`` and
written once with the final vector.

``u_line0/1/2`` act as one 192-bit word. A tile reads lines 12 to 15 of its
tile column from the block row above and writes its own lines 12 to 15 to the
same four addresses, so at every address the read must come before the write.
The reads repeat round robin until every pixel pair of the tile has its four
words, which adds a few reads in some tiles. The row flush at the end of a
frame reads the four lines of every tile column once more and writes nothing,
4 reads in the 16 cycles of that column's flush.

Reference ring
~~~~~~~~~~~~~~

We take cycle 0 at the last raw pixel of tile ``t``, with no back-pressure
and slab ``t+1`` in step with tile ``t``. ``S`` is the search time, 72 cycles
at N = 9 and 112 at N = 6. From the latency budget:

- The blend of tile ``t`` starts at ``10 + S + 10 + 4 = 24 + S`` and finishes
  tile row ``y`` at ``32 + S + 8y``. It runs from 96 to 224 at N = 9 and from
  136 to 264 at N = 6.
- Window row ``j`` of the slot of slab ``t`` is free once tile row
  ``min(j, 15)`` has finished, at ``32 + S + 8 min(j, 15)``.
- Slab ``t+4`` reuses the slot. It arrives with tile ``t+3`` from cycle 256,
  four beats a window row, so row ``j`` is accepted from ``256 + 4j``.

=====  =====  =====  ========  ======  ======
Row    Free          Accepted  Margin
-----  ------------  --------  --------------
j      N = 9  N = 6  from      N = 9   N = 6
=====  =====  =====  ========  ======  ======
0      104    144    256       152     112
8      168    208    288       120     80
15     224    264    316       92      52
16     224    264    320       96      56
31     224    264    380       156     116
=====  =====  =====  ========  ======  ======

For ``j <= 15`` the margin is ``224 - S - 4j``, least at row 15. For
``j >= 16`` it is ``104 - S + 4j``, least at row 16. The writes gain 4 cycles
a row on the blend but start 112 cycles behind it at N = 6, and the blend
frees rows 16 to 31 together when it ends, 56 cycles before the writes reach
row 16. The least margin is 52 cycles at N = 6 and 92 at N = 9, both at row
15.

With the whole slot released at once, slab ``t+4`` could start only when the
blend of tile ``t`` ends, at ``152 + S``. At N = 9 that is cycle 224, before
the slab is due. At N = 6 it is cycle 264, 8 cycles late. Tile ``t+3`` waits
with its slab, because beat ``i`` of a tile follows beat ``i`` of the next
slab, so it ends at 392 instead of 384, and the same repeats every three
tiles. The tile period becomes ``(152 + S + 128) / 3 = 392 / 3``, about 131
cycles instead of 128. Row-by-row release is what holds the tile rate at
N = 6.

Latency and the left-neighbor bound
-----------------------------------

The latency budget adds up to ``167 + 8 ceil(81/N)`` cycles. The margin
against the 300-cycle limit is:

=====  ======  =====  ======
N      Search  Total  Margin
=====  ======  =====  ======
9      72      239    61
8      88      255    45
7      96      263    37
6      112     279    21
=====  ======  =====  ======

Every pipeline stage added to the budget spends margin. Stages in the winner
and smoother also count against the left-neighbor loop, which is the tighter
bound.
With cycle 0 at the last raw pixel of tile ``t``:

- Tile ``t-1`` ended at cycle -128. Its search ran for ``S`` cycles from
  cycle -118, followed by 10 cycles of SAD pipeline and winner and 4 of
  smoother, so its final vector is ready at ``S - 104 + X``, where ``X`` is the
  number of cycles added to the winner and smoother.
- Pass 0 of tile ``t`` issues its rows in cycles 10 to 17. Its results leave
  the accumulators at ``18 + P``, where ``P`` is the part of the 10 budget
  cycles spent in the SAD pipeline, at least 1 (the accumulator register).
- ``u_mv`` records ``SAD_L`` as the results leave, so the left vector must be
  ready one cycle earlier, ``S - 104 + X <= 17 + P``, that is
  ``X <= 121 + P - S``.

At N = 6 this gives ``X <= 9 + P``. The shallowest SAD pipeline (``P = 1``)
is the worst case and gives the bound of 10 cycles. A deeper SAD pipeline
leaves fewer of the 10 cycles to the winner but loosens the bound by the same
amount. At N = 9 the bound is 50 cycles. Only a left vector whose offset lies
in pass 0 (``k < N``, for example (-4, -4)) meets the bound exactly, because
an offset in pass ``p`` is compared ``8p`` cycles later.

Stages added before the search delay the final vector of tile ``t-1`` and the
pass results of tile ``t`` alike, and stages after the smoother are outside
the loop. They spend only the latency margin. All added stages together must
stay within 21 cycles at N = 6 (the input port register already took one),
and at most 10 of them may lie in the winner and smoother.

Area and outline
----------------

The macro areas follow from the LEF sizes.

======  ===============  =================  ========  =========
Macro   Instances        LEF size (um)      Area um2  Total um2
======  ===============  =================  ========  =========
512x64  u_line0/1/2      784.48 x 191.34    150,102   450,307
256x48  u_cur, u_ref0/1  596.48 x 118.78    70,850    212,550
64x64   u_luma           784.48 x 64.36     50,489    50,489
256x32  u_vec            416.64 x 118.78    49,488    49,488
total   8                                             762,835
======  ===============  =================  ========  =========

The standard cells are an estimate. About 9,000 flops become
``sg13g2_sdfrbpq_1`` at scan replacement, 63.504 um2 each in the slow
Liberty, which gives 571,536 um2. We allow 239,500 um2 for about 22,000 other
cells, an average of 10.9 um2 (between ``sg13g2_nand2_1`` at 7.26 um2 and
``sg13g2_xor2_1`` at 14.5 um2). The standard cells then take about
811,000 um2.

At 53% starting utilization the core is
``(762,835 + 811,000) / 0.53 = 2,969,500`` um2. A 1.6:1 rectangle of that
area has a height of ``sqrt(2,969,500 / 1.6) = 1,362`` um and a width of
2,180 um, so the core is about 2,180 x 1,360 um. Clock buffers and hold cells
come after placement and are not in this figure.

The core is rescaled from the synthesized netlist. The floorplan script
(``flow/floorplan.tcl``) counts every flop at the area of its scan twin, adds
the macros, divides by 0.53 and forms the 1.6:1 rectangle on the row grid, so
the figures above only check its result.

Planned size
~~~~~~~~~~~~

The first synthesis of the full RTL (``make synth``, flat, slow-corner
Liberty) gave these counts. Logic cells leave out buffers and ties, as the
sign-off size check does.

============  ===========  ======  ===============================
SAD_COLUMNS   logic cells  flops   note
============  ===========  ======  ===============================
9             43,990       10,494  first synthesis
8             45,890       10,499  two rows broadcast a cycle
7             44,368       10,397  two rows broadcast a cycle
6             40,866       10,279  chosen, nearest the plan
============  ===========  ======  ===============================

Even at six columns the design is about 32% above the 31,000 cells of the
first estimate. The demosaic alone takes about 16,600 cells, with about 2,700
flops of storage for its input buffer, row ring, left columns and line
buffer, and the three copies of the settings take about 850 flops. We keep
every function and correct the planned size to about 41,000 logic cells and
10,300 flops at ``SAD_COLUMNS = 6``. The core is sized from that netlist as
above. About 9,700 of the tie cells sit on the reset pins of flops that have
no reset, because every flop of the kit has one.

Unit placement
~~~~~~~~~~~~~~

The floorplan script places the macros and fixes the SAD column and blend
lane slices. The placer puts the rest of the logic where its nets pull it,
and two places in the layout look odd at first sight.

The largest demosaic cluster lies on the west edge beside ``u_cur``, about
1.4 mm from the line SRAMs. It is the demosaic input FIFO
(``u_dem.u_fifo``, 848 flops, 768 of them entries). Every entry loads from
the blend output, which also feeds the write-back unit on the west edge,
while only the 24 head bits and the pop control lead into the rest of the
demosaic. The wide write side wins, so the placer keeps the FIFO beside the
blend. We tried a placement region that holds the FIFO and its input logic in
the U of the line SRAMs (run place-3). It brought the FIFO to within 270 um
of the line SRAMs, but at global route the setup slack was 0.010 ns worse,
the wire 2.1% longer and hold repair needed 713 buffers instead of 460. We
therefore leave the FIFO where its write side puts it.

The blend lanes show only as two thin strips under the reference SRAMs,
because only their 210 pipeline registers keep names after synthesis and
are fixed in the slices. The logic between the stages (about 1,700 cells a
lane) lies 150 to 300 um south of the slices, between ``u_cur``, which
supplies the current pixels, and the configuration unit, which supplies the
weight table and the inverse-noise entries. The 90 um band under the
reference SRAMs cannot hold that logic as well as the reference unit's
capture flops.

Clock insertion budget
----------------------

The ``clk`` pin sits at the south-west corner. The farthest sinks
(``u_line0`` and the demosaic, in the north-east) are about
``2,180 + 1,360 = 3,540`` um of wire away. The centroid of the sinks lies
near the core centre, ``1,090 + 680 = 1,770`` um from the pin.

===============================  ===========
Part                             Budget (ns)
===============================  ===========
trunk, pin to sink centroid      0.8
tree and clock gates             1.6
reserve                          0.3
insertion delay, limit           2.7
===============================  ===========

The trunk is a chain of large buffers placed before clock tree synthesis.
Below it the tree is built in clusters of 8, the fanout limit of the kit
(``default_max_fanout`` of the stdcell Liberty). Five levels of 8 reach
32,768 sinks, and four reach only 4,096, so about 9,000 flops and the eight
SRAM clock pins need five levels, the clock gates being the last. That leaves
about 0.32 ns a level. The reserve covers the 5% late derate on the 2.4 ns
path (0.12 ns) and detours around the macros. Skew stays within 0.6 ns over
all flops and SRAM clock pins, with no planned offset for the SRAMs.

Both limits are checked with the 5% derates on, at the slow corner, on the
routed database with extracted parasitics (``make clock_check``). The
insertion is the latest late-derated arrival at any flop or SRAM clock pin.
The skew is the largest figure over all pairs of those pins of the
late-derated arrival at one less the early-derated arrival at the other,
less the common path pessimism, which is the late less the early arrival at
the last pin that the two clock paths share.

SRAM read
~~~~~~~~~

The slowest read is the 512x64 macro. Its clock-to-data delay in the slow
Liberty is 6.48 ns (rising output, 0.11 ns clock slew, 10 fF), 6.80 ns with
the 5% late derate. The 256x48, 64x64 and 256x32 macros take 5.19 to 5.32 ns
and have more slack.

=================================================  ======
Item                                               ns
=================================================  ======
clock period                                       8.333
clock to data, derated                             -6.804
setup uncertainty                                  -0.25
setup of ``sg13g2_sdfrbpq_1`` (slow Liberty)       -0.34
derate on the unshared clock path, 2 x 5% of 1.6   -0.16
slack before wire                                  0.78
=================================================  ======

About 0.8 ns is left for the wire from ``A_DOUT`` to the capture flop. The
SRAM clock needs no early offset.

The placer does not keep every capture flop beside the pins. In run
signoff-5, 60 of the 432 SRAM outputs reached a flop more than 150 um away,
and one net reached 75 fF against the macro's 64 fF limit. The ECO
therefore gives each such output a buffer beside the pin
(``flow/sram_outputs.tcl``). The lower pins of ``u_line2`` face the channel
beside ``u_line1``, where the halos leave no rows, so their nets run about
200 um before the first cell and keep the least margin to the limit.

SRAM hold
~~~~~~~~~

The SRAM inputs need long hold times. The values below (ns) are the largest
over the four macros, taken at the fastest slews of each Liberty table, with
the kit's SRAM fast corner at 1.32 V, -55 C.

============  =========  =========  ===========  ===========
Pins          Hold slow  Hold fast  Needed slow  Needed fast
============  =========  =========  ===========  ===========
A_DIN         1.08       0.42       0.87         0.36
A_ADDR        0.85       0.34       0.64         0.28
A_REN         0.42       0.19       0.21         0.13
A_WEN, A_MEN  0.38       0.18       0.17         0.12
============  =========  =========  ===========  ===========

The needed delay is the hold plus the 0.05 ns hold uncertainty less the
early-derated clock-to-output of a launching ``sg13g2_sdfrbpq_1`` (0.26 ns
slow, 0.11 ns fast), with the launching flop and the SRAM clocked together.
One ``sg13g2_dlygate4sd3_1`` adds at least 0.51 ns at the slow corner and
0.23 ns at the fast corner (early-derated Liberty minimum). A data or address
pin driven straight from a flop therefore needs two cells, and a control pin
needs one. Logic in front of a data or address pin can save one of its two.

==========  =========  =======  ====  =======  ==========
Macro       Instances  Address  Data  Control  Input pins
==========  =========  =======  ====  =======  ==========
512x64      3          9        64    3        228
256x48      3          8        48    3        177
64x64       1          6        64    3        73
256x32      1          8        32    3        43
total       8                                  521
==========  =========  =======  ====  =======  ==========

Eleven pins of ``u_vec`` are constant (the ten zero bits of its word and the
top address bit, since ``t`` is at most 119), and masks, BIST pins and
``A_DLY`` are tied, so 510 pins need repair. Two cells on each of the 486
address and data pins and one on each of the 24 control pins give 996 cells.
At 16.33 um2 a cell that is about 16,300 um2, and 8,300 um2 if one cell a pin
turns out to be enough.

SRAM antenna diodes
~~~~~~~~~~~~~~~~~~~

The SRAM LEF gives each input pin one gate of 0.20085 um2 and the macro's
own metal on Metal2 only, and each output a driver diffusion on Metal2.
``check_antennas`` therefore misses the macro's wiring on the other layers
and the layer through which the macro's output driver really joins its pin.
On Metal2 alone an address pin already stands at a ratio of up to 70
(``A_ADDR[5]``, 13.93 um2), 35% of the technology LEF's cumulative limit
of 200.

The final GDS is measured with the kit's antenna deck changed so that a
diode or a driver protects a gate only from the metal that joins it to the
gate (``make antenna_gds`` and ``id_antenna_gds``, 19 to 28 minutes each).
Any ratio above 200 fails the check. With the diodes below, the final GDS
of every configuration has no marker (run signoff-17).

In every configuration the flow puts an ``sg13g2_antennanp`` beside every
SRAM input that logic drives and beside every gate that an SRAM output
drives (``flow/macro_diodes.tcl``), 518 and 408 diodes. Global routing adds
them after its timing repair, so that the router joins each one to its pin
on the lowest metal it can. The rows along the SRAM pin edges are 93 to 97%
full at that point, and the detailed placer, left to legalize the diodes,
moved them up to 317 um. Each diode therefore goes straight onto the run of
free sites nearest to its pin and is fixed there. The gates on SRAM outputs
take their sites first, because an SRAM output has a limit of 64 fF and
some of its gates sit where a channel without rows meets the rows, which is
also where the diodes of the pins in that channel go.

In 1.0, 70 pins of ``u_ref0`` and 102 of ``u_line2`` face such channels.
Their diodes lie at the channel's mouth, on the route to the pin's driver,
up to 348 um from the pin. In the compact and the speed grade every SRAM
pin faces a row, and the farthest diode lies 69 and 76 um from its pin.

At the mouth of the channel between ``u_line1`` and ``u_line2`` the gates on
the outputs of ``u_line2`` fill the ends of the rows, and the nearest free
sites for their diodes lie about 40 um beyond them, off the net's route. On
``A_DOUT[62]``, whose gate is a repeater 274 um from the pin, that stub took
the extracted load to 67.0 fF and sign-off's slow corner to 73.83 fF,
against the SRAM's limit of 64 fF. After its detailed routing the ECO stage
therefore moves the diodes of every SRAM output that reads above
62/1.12 fF (``flow/sram_output_diodes.tcl``), since sign-off's slow
corner read 1.10 times the flow's extraction on that net. Each diode goes
where it adds the least wire, counted as its distance from its gate plus four times its
distance outside the box of the net's other pins, within 150 um of the
gate. That can be a free site, the site of an SRAM input's diode, which
takes the moved diode's site, or the site of a tie, which moves to the free
site nearest to it. An SRAM input's driver and a tie have room for a longer
net, and an SRAM output has none.

The load is read after the ECO's output buffers are placed, and STA then
gives 4.4 fF less than the extraction on the nets measured (62.6 against
67.0 fF on ``u_line2`` ``A_DOUT[62]``, 54.0 against 58.5 fF on ``u_ref0``
``A_DOUT[1]``). In 1.0 only ``A_DOUT[62]`` of ``u_line2`` is moved, from
37.8 um above its gate to 3.1 um beside it, into the site of a tie of
``u_line1``, which moves 90.7 um up. Its extracted load falls to 48.1 fF.
``u_ref0`` ``A_DOUT[1]`` is not moved and reads 63.42 fF at sign-off's slow
corner, 0.58 fF under its limit. In the compact one output reads over the
threshold (``u_luma`` ``A_DOUT[46]``, read at 56.5 fF from its route before the
ECO's output buffer), and its diode already lies at its best place. In the speed
grade none does.

Each diode records the pin that it serves. The ECO stage adds a diode only
to a pin whose net has none, which covers the stage's own output buffers,
clock stages and hold cells, so no pin gets a second diode.

A pin held at a constant gets no diode, because its tie is a driver of its
own and lies in front of the pin.

``check_antennas`` also leaves out the Metal1 inside the cells, up to 2.4 of
ratio on a flop's input. It passed a net at 199.99 that the GDS measured at
200.7. After its detailed routing the ECO stage therefore reads every gate
pin's cumulative ratios from ``check_antennas -verbose``, puts a diode
beside each pin above 90% of a limit, and routes those nets again.

Reset lengths
-------------

A reset must last until both synchronizers and every handshake that it
touches have returned to idle. We count each crossing as arriving just after
a clock edge, one period to reach the edge and two for the stages, and add
the steps without overlap. With ``clk`` at 8.333 ns and ``aclk`` at
16.666 ns:

=================================================  ===============  ======
AXI reset (``aresetn``)                            Periods          ns
=================================================  ===============  ======
release through ``rana_sync`` in the aclk domain   3 aclk           50.0
core view of ``commit_req`` and AXI-alive falling  3 clk            25.0
``commit_ack`` falls and the AXI side sees it      1 clk + 3 aclk   58.3
total                                              6 aclk + 4 clk   133.3
=================================================  ===============  ======

=================================================  ===============  ======
Core reset (``rst_n``)                             Periods          ns
=================================================  ===============  ======
release through ``rana_sync`` in the clk domain    3 clk            25.0
AXI view of ``core_alive`` falling                 3 aclk           50.0
``status_ack`` falls and the core sees it          1 aclk + 3 clk   41.7
total                                              6 clk + 4 aclk   116.7
=================================================  ===============  ======

Four ``clk`` periods equal two ``aclk`` periods, so the AXI reset needs
exactly 8 ``aclk`` periods (133.3 ns) and the core reset 7 (116.7 ns). The
longer one, 8 ``aclk`` periods or 16 ``clk`` periods, is the minimum for
both.

Port drivers, loads and budgets
-------------------------------

Each budget is the time outside the block, set as input and output delay
from the mean arrival of the port's clock at the block's registers. What the
block keeps is the period less the budget and the setup uncertainty.

=============  =====  ===========  =============
Interface      Clock  Budget (ns)  In block (ns)
=============  =====  ===========  =============
DMA streams    clk    3.3          4.78
RGB            clk    4.2          3.88
AXI4-Lite      aclk   7.5          8.67
=============  =====  ===========  =============

Every port is registered at the edge, so the time in the block holds the
wire between the pin and the port register, at most two gates, the
register's setup or clock-to-output, and the distance of its clock arrival
from the mean (up to the 0.6 ns skew). The ready inputs ``wb_ready`` and
``rgb_ready`` pass one AND-OR gate into a few flops and into the enable of a
clock gate. A clock gate's enable is checked at the gate's own clock pin,
which sees the edge earlier than the flops behind it, so these are the
tightest input paths of the streams, and the sign-off port budgets time
them.

Every data input is driven by ``sg13g2_buf_4``. It stands for the output
buffer of the neighboring block (the DMA, the display pipeline or the AXI
interconnect), which registers its outputs at its edge as we do. In the slow
Liberty it drives 94 fF in 0.20 to 0.27 ns, so a few hundred micrometers of
chip wire fit inside the budgets. The clock pins are driven by
``sg13g2_buf_8`` as the last stage of the chip's clock tree.

Every output carries 10 fF. This is one input of the neighbor's port register
(the D pin of ``sg13g2_sdfrbpq_1`` is 2.6 fF at the slow corner and 3.0 fF at
the fast corner) and about 7 fF of short wire.

The scan ports are timed in shift at 25 MHz, with both clocks at 40 ns.
``scan_in`` and ``scan_out`` each get half of the period (20 ns) for the path
outside the block, less margins for the chip's scan wiring and the tester.
The shift constraints set 10 ns, a quarter of the period, as input and output
delay, which keeps 10 ns of that half as margin. Inside the block each path
is one wire and the first or last flop of a chain. ``scan_in[7]`` and
``scan_out[7]`` belong to the ``aclk`` chain and are timed against ``aclk``,
the others against ``clk``. In shift the tester drives every other port too,
and each gets the same 10 ns.

``scan_en`` and ``scan_mode`` are static in each mode and are timed by case
analysis, both at 0 in the functional mode and at 1 in shift, so no timing
path starts at either.

Adders
------

Every adder in the slices is an instance of ``rana_adder``. It builds
Kogge-Stone blocks of ``BLOCK`` bits and joins them by ripple carry, the
carry into a block entering its prefix tree as the generate of its lowest
bit. ``BLOCK = WIDTH`` gives a full Kogge-Stone tree.

A full tree of ``n`` bits has ``log2(n)`` prefix levels with a fanout of one
at each, and its load is mostly the wire tracks (A Low-Power Methodology for
Configurable Wide Kogge-Stone Adders, section 3.1). The wires of its last
level span half the adder. The same document combines short Kogge-Stone blocks
in a ripple-carry chain to trade delay against power and area (section 3.3).
In its results the single tree is always the fastest, and for a 16-bit adder
four 4-bit blocks cost 13% in delay while saving 22% of the power and 28% of
the area (section 4). It concludes that each split wins on some of delay,
power and area but not on all, and that two blocks are always beaten by four
(section 5). Those figures are for 90 nm and for adders of 16 bits and more,
so we take only their direction.

In a slice the bits of an adder run across the slice, west to east in the SAD
columns, so every lateral prefix wire takes a horizontal track, and each SAD
column stacks eight adders. Timing is loose. The deepest SAD stage (row sum
and accumulator in series) is about 19 gate levels with 4-bit blocks, and the
noise stage of a blend lane (partial products, four carry-save levels, the
20-bit adder and the saturation) about 24. At roughly 0.2 ns a level
(``sg13g2_a21o_1`` into 5 to 10 fF at the slow corner) that is 4 to 5 ns
without wire, against about 7.3 ns left of the period after clock-to-output,
setup and uncertainty. We therefore spend depth to save tracks:

- SAD columns use 4-bit blocks. The busiest bit boundary carries 6 lateral
  wires instead of 14 to 26 for a full tree, at 1 to 5 more gate levels.
- Blend lanes use 8-bit blocks. Their adders are 12 to 20 bits wide, and
  4-bit blocks would put five blocks in the 20-bit ripple. With 8-bit blocks
  there are at most three, and 14 wires at the busiest boundary against 22
  to 38 for a full tree.

Two adders have only two blocks (the 8-bit pair sums and the 12-bit
differences). Four blocks of half the size would mean 2- and 3-bit blocks,
smaller than any the document measured, so we keep two and let placed timing
decide.

Any adder whose stage misses timing after placement moves to a full tree
(``BLOCK = WIDTH`` on its instance). Gate levels count the generate and
propagate gate, each prefix cell and the sum XOR, and lateral wires count
generate and propagate pairs and the block carry across the busiest bit
boundary.

================  ====================  =====  =====  ======  =======  =======
Adder             Instance              Width  Block  Blocks  Levels   Wires
================  ====================  =====  =====  ======  =======  =======
SAD pair sum      ``g_pair[*].u_add``   8      4      2       6 / 5    6 / 14
SAD quad sum      ``g_quad[*].u_add``   10     4      3       8 / 6    6 / 18
SAD row sum       ``u_row_add``         10     4      3       8 / 6    6 / 18
SAD accumulator   ``u_acc_add``         14     4      4       11 / 6   6 / 26
Blend difference  ``u_cur_minus_ref``,  12     8      2       7 / 6    14 / 22
                  ``u_ref_minus_cur``
Noise product     ``u_noise_add``       20     8      3       11 / 7   14 / 38
Blend sum         ``u_blend_add``       18     8      3       10 / 7   14 / 34
================  ====================  =====  =====  ======  =======  =======

The slack of each adder's stage is the worst setup slack of the registers
that capture it, at the slow corner, written by ``scripts/adder_slack.tcl``.
Every path into those registers passes through the adder. The pair and quad
sums share one stage (``pipe_sum``), as do the row sum and the accumulator
(``pipe_acc``). The 1.1c figures come from the routed database of run
signoff-10 with its sign-off parasitics and propagated clocks. The flow reads
the kit's standard-cell Liberty, while the sign-off command reads an older
revision of it, whose delays gave every stage 0.20 to 0.30 ns more (+0.720 ns
for the noise product at 8.333 ns), so these figures are the more
conservative ones.

=====================  ============  ============  ============  ============
Stage                  1.1c routed   1.1c routed   1.1-133       1.1-133
                       8.333 ns      timed at      placed        routed
                                     7.5 ns        7.5 ns        7.5 ns
=====================  ============  ============  ============  ============
pair and quad sums     +3.461        +2.628        +3.027        +2.803
row sum, accumulator   +2.046        +1.213        +1.459        +1.018
blend difference       +1.020        +0.187        +1.093        +0.752
noise product          +0.501        -0.332        +0.013        +0.499
blend sum              +3.872        +3.039        +3.034        +2.868
=====================  ============  ============  ============  ============

The noise product is the one stage that the 1.1c layout leaves short of
7.5 ns. Its path starts at the row select (``pipe_row_odd_1``) and runs
through the partial products, the carry-save tree, ``u_noise_add`` and the
saturation. The speed grade maps that cone for delay, and its stage keeps
+0.499 ns once routed, so every adder keeps its blocks ("Speed grade").
The 1.1-133 figures come from run speed-4, placed with ideal clocks and
estimated wires, and routed with the sign-off run's parasitics and
propagated clocks.

Levels and wires are given for the blocks as built and for a full tree. The
SAD adders sit in every ``u_sad.u_col[j].u_column`` and the blend adders in
``u_blend.u_lane0`` and ``u_blend.u_lane1``. The pair sums and the row sum
keep their carry out as the top bit of a 9-bit and an 11-bit result, and the
differences form the 13-bit signed ``d`` from theirs.

Units
-----

The top ``rana_tnr`` only connects units and SRAM wrappers. Every unit of the
core domain runs on ``clk`` with the synchronized core reset. Each SRAM
wrapper has a write request port and a read request port. A request is
sampled at the next rising edge, and the read data is on the wrapper's
``rd_data`` two edges after the cycle in which ``rd_en`` was high (one edge in
the macro, one in the capture register). A wrapper never sees a read and a
write in the same cycle.

``phase`` toggles every cycle from reset (0 in the first cycle after reset).
``u_in`` writes ``u_cur`` and ``u_ref`` writes ``u_ref0/1`` only in cycles
with ``phase = 0``, and ``u_blend`` reads them only with ``phase = 1``.

Frame control (``u_in``)
~~~~~~~~~~~~~~~~~~~~~~~~

``u_in`` holds the frame state. It pulses ``apply`` to copy the shadow set to
the applied set (visible on the ``set_*`` outputs of ``u_cfg`` from the next
cycle). This happens once the previous frame has drained (``W*H`` pulses of
``wb_tile_done`` and one ``rgb_frame_done``) or, when idle, whenever
``shadow_new`` is set. If the applied set has enable high, ``u_in`` pulses
``frame_start`` and holds ``frame_active`` until the frame's last slab and
last tile have been accepted. ``frame_start`` clears every unit's tile and
slab counters. ``engine_idle`` is high between frames, ``frame_done`` pulses
when a frame has drained.

Internal signals
~~~~~~~~~~~~~~~~

================== ============== ===========================================================
Signal             From, to       Meaning
================== ============== ===========================================================
ref_slabs_done     u_ref, u_in    slabs of this frame with all 128 beats accepted
ref_beat           u_ref, u_in    beats accepted of the slab in progress
luma_slabs_done    u_ref, u_sad   slabs of this frame whose 16 luma rows are written to u_luma
luma_rd_en         u_sad, u_ref   u_sad reads u_luma this cycle, so u_ref holds its write
luma_buf0/1        u_in, u_sad    current luma blocks of even and odd global tiles,
                                  byte ``(u, v)`` at bits ``64v + 8u + 7 : 64v + 8u``
tile_in_done       u_in, u_sad    a tile's 128 beats are in ``u_cur`` and its luma buffer is full
luma_release       u_sad, u_in    the search no longer reads the older luma buffer
srch_start         u_sad, u_mv    a search starts, with ``srch_row`` and ``srch_col`` = ``(r, t)``
res_valid          u_sad, u_mv    one pulse a pass: ``res_sad`` holds the SAD of offset
                                  ``res_base + j`` in bits ``14j+13:14j``; ``res_last`` marks the
                                  last pass
mv_valid/ready     u_mv, u_blend  final vectors in tile order, two's complement ``dx``, ``dy``
filt_valid         u_blend,       one filtered pixel pair, in current-stream order
                   u_wb, u_dem
wb_free, dem_free  u_wb, u_dem    free entries (from flops) in the 32-entry input FIFOs; the
                                  blend issues only what both can take, counting pairs in flight
blend_tiles_done   u_blend,       tiles of this frame whose blend has finished
                   u_ref
blend_rows_done    u_blend,       rows (0 to 16) finished of the tile in progress
                   u_ref
blend_tile_done    u_blend,       pulse as a tile's blend finishes, freeing its ``u_cur`` slot
                   u_in
wb_tile_done       u_wb, u_in     pulse as the last beat of a tile leaves on ``wb_``
rgb_frame_done     u_dem, u_in    pulse as the last RGB pair of a frame leaves
================== ============== ===========================================================

RTL freeze
----------

The RTL is frozen at commit ``781918a``, which registers ``cur_valid`` and
``ref_valid`` at the ports. From then on an RTL change needs a reason from a
sign-off report, a review finding or a failing test, and its commit message
names that reason.

After the freeze, the port check (``make port_check``) gave the one reason
for a change so far: ``wb_ready``, ``rgb_ready`` and the AXI inputs passed 3
to 10 gates before their first register. The change prepares both outcomes of
each handshake from registers and lets the input pick one, and registers the
AXI read address ahead of the read mux. It was made at commit ``8b9cef6``
and had a review of its own (Rana-TNR design review, "Review of the
port-register change").

The second change, the AXI-alive hold of commit ``61f075e``, has its reason
from a failing test: ``test=reset_axi_frames`` saw frames start after an AXI
reset alone. It had a review of its own (Rana-TNR design review, "Review of
the AXI reset change"), and every configuration was laid out again with it.

Release 1.1: ID register
------------------------

Software on the chip reads the block and its release from a read-only
register, ``ID`` at address 0x030, the first free word after ``WEIGHT3``.

=====  ====================  ===============================
Bits   Field                 Value in release 1.1
=====  ====================  ===============================
31:16  block code            0x5254, fixed for every release
15:8   major release number  1
7:0    minor release number  1
=====  ====================  ===============================

Writes to ``ID`` are ignored and it has no reset. It adds no flop: the value
enters the read mux in front of the 32 ``axi_rdata`` flops of
``u_cfg.u_regs``, so a read returns it with the timing of every other
register. Release 1.0 reads 0 at 0x030, as at every unused address, and
software takes 0 as release 1.0. Ports, pins, outline, flops, scan chains,
clocks and the power grid are those of release 1.0.

Release 1.1 is a functional ECO on the routed database of release 1.0. The
RTL, testbench and flow scripts of 1.0 stay as they are, so ``make`` still
builds the 1.0 database. The RTL and testbench change is a patch that
``make id_copy`` applies to a copy, and the ECO script adds the register's
gates to the 1.0 database.

Release bits
~~~~~~~~~~~~

Each of the 16 release bits has its own gate, and one ``sg13g2_tiehi`` and
one ``sg13g2_tielo`` stand beside it. The gate is an ``sg13g2_a21o_1`` with
``X = A1 & A2 | B1``. ``A1`` is the buffered ``ID`` select, ``B1`` is the
read mux output of release 1.0 for that bit, and ``X`` drives the
``axi_rdata`` flop. ``A2`` is wired to the tie that gives the bit's value in
this release, and the other tie's output is left unconnected. A later
release number is set by moving ``A2`` to the other tie. That change is made
in Metal1 to Metal5 and their vias alone, and every base layer (wells,
active, poly, implants and contacts) stays as it is.

The block code is folded into logic. Each of its six 1 bits gets an
``sg13g2_or2_1`` of the select and the bit's read mux output, and its 0 bits
keep the 1.0 path, which already reads 0 at 0x030.

The select decodes ``ar_word`` equal to 0x00C with two ``sg13g2_nor4_1`` and
one ``sg13g2_and4_1``. It drives 22 gates, above the kit's fanout limit of 8,
so three ``sg13g2_buf_2`` drive at most eight gates each. In all, the ECO
adds 60 cells: 3 for the decode, 3 buffers, 16 release gates, 32 ties and 6
block-code gates. An address bit that already drives eight pins would exceed the
limit with its decode input. The ECO script then puts an ``sg13g2_buf_1``
beside the decode gate, which drives the decode input and the old load
nearest to it. No address bit of release 1.0 needs one, and two of the
compact do (``ar_word[0]`` and ``ar_word[1]``).

ECO targets
~~~~~~~~~~~

These targets are set before the first ECO run and are not moved after it. A
miss is listed in ``signoff/pending`` with its figure.

The sign-off configuration of release 1.1 holds the ECO database to the 1.0
database in ``[frozen]``. Pins, pin order, outline, placement and clock tree
are kept. Fill is taken out exactly where the new cells go. The sign-off
command leaves fill out of its placement comparison, so no exception is
listed for it.

==================  =====  =======================================================
Figure              Bound  Derivation
==================  =====  =======================================================
``cells_added``     100    60 planned cells, up to 10 hold cells, up to 10 antenna
                           diodes and up to 20 fill cells that close gaps beside
                           new cells
``nets_rerouted``   130    76 touched nets, up to 10 more for hold cells and up
                           to 44 nets that the router moves beside them
==================  =====  =======================================================

The touched nets are the 44 new nets (2 decode nets, the select and its 3
buffered copies, 16 tie nets and 22 gate outputs) and the 32 nets whose pins
change (10 ``ar_word`` bits and 22 read mux outputs). The router also moves
nets beside the touched ones to clear its own rule markers. The hold ECO of
release 1.0 routed 244 nets again and changed the wiring of 57 others with
unchanged pins, about a quarter of the touched count. The bound allows twice
that share of the 86 touched nets (40), rounded up to 44.

No hold cell is expected, because every new path adds one or two gates to a
read path that already met hold. A new cell normally takes the place of a
run of fill cells of exactly its width, and a remainder is filled with at
most three fill cells where no exact run lies near.

Every new net stays within about 100 um of the read flops, so antenna
violations are rare. Where the check finds one, the ECO puts an
``sg13g2_antennanp`` beside each violating gate pin, in fill like the other
new cells, and routes its net again, for up to three rounds.
``repair_antennas`` cannot serve here, since it legalizes its diodes with the
detailed placer, which finds no free site among the fill (DPL-0036). On the
compact's layout the read word of bit 12 reached a cumulative area ratio of
210.5 on Metal3 at the gate of ``id_gate_12``, against 200, and one diode
cleared it.

Compact derivative (release 1.1c)
---------------------------------

The compact derivative, ``rana_tnr-compact``, implements release 1.1 on a
smaller outline. Its RTL, testbench and ``ID`` value (0x5254_0101) are those
of release 1.1, metal-programmable release bits included, and every target
of release 1.0 holds. Only the synthesis mapping, the reset and SRAM ties
and the outline change, and they are set by ``flow/compact.tcl``, which the flow
reads after ``flow/settings.tcl``. It is built in two steps. The 1.0 RTL is
implemented with the compact's settings in ``build/compact/flow``, and the
1.1 ECO script then runs on that routed database and writes
``build/compact/id_register/flow``.

Area of release 1.0
~~~~~~~~~~~~~~~~~~~

The table splits the 1.0 area by class. It was written by
``scripts/area_classes.tcl`` from the synthesized netlist, the placed
database and the final database of the signed-off 1.0 build (run
signoff-6). Flops count at their scan twin, as the floorplan counts them.

==================  ======  =========  =========  =======  =========
Class               Netlist            Placed     Final
------------------  -----------------  ---------  ------------------
\                   cells   um2        um2        cells    um2
==================  ======  =========  =========  =======  =========
macros              8       762,835    762,835    8        762,835
flops (scan twin)   10,390  659,807    659,812    10,390   659,812
clock gates         109     3,362      3,362      109      3,362
ties                10,595  76,894     76,836     10,587   76,836
logic               30,566  274,544    274,589    30,566   274,651
synthesis buffers   10,206  83,305     0          0        0
clock buffers                                     1,779    56,549
hold cells                                        2,099    34,276
repair buffers                         47,621     7,685    67,875
antenna diodes                                    86       468
fill                                              111,452  1,125,793
==================  ======  =========  =========  =======  =========

The floorplan removes the synthesis buffers and sizes the core from the
remaining 1,014,607 um2 of cells and the macros. Of the ties, 9,160 hold the
reset pin of a flop that has no reset, one tie a pin. They take 66,480 um2,
which the 53% utilization turns into 125,400 um2 of core. The logic other
than flops and ties is mapped for delay on every cone.

Shared reset ties
~~~~~~~~~~~~~~~~~

In the compact a tie holds up to eight reset pins, the kit's fanout limit,
and the pins of one tie lie within 80 um of each other, measured as the
half perimeter of their bounding box. Eight reset-less flops at the
design's average flop density fill a square of about 55 um, so 80 um lets
most groups fill up while the tie net stays inside its flops' own
neighbourhood. The net is a constant, so its length costs only wire: eight
pins of 4.8 fF and up to about 110 um of wire.

``flow/reset_ties.tcl`` forms the groups in the placement stage, after
global placement and ``repair_tie_fanout``. It walks the reset pins in
serpentine order over 40 um columns and closes a group when it has eight
pins or the next pin would stretch it beyond the reach. One tie per group is
kept and placed at the group's centre, and the others are removed.

A trial placement of the compact's netlist in the 1.0 floorplan gave 1,247
ties for 9,160 pins, 7.35 pins a tie. The floorplan counts 7 pins a tie,
1,309 ties, and the utilization check counts the ties that are left.

Shared SRAM ties
~~~~~~~~~~~~~~~~

The bit masks, ``A_DLY`` and the BIST inputs of the eight SRAMs are 1,420
pins held at a constant, and in 1.0 each has its own tie. In the compact the
pins of one macro that take the same constant share a tie, up to eight, in
their order along the pin edge, and a group closes when it is full or when
its pins would span more than 80 um. Eight ``A_BM`` pins span 78.7 um at the
bit pitch of 11.24 um, and eight BIST data and mask pins, which alternate,
span 39.3 um. The constant costs only wire, and a tie may drive 0.3 pF.

``flow/macro_ties.tcl`` forms the groups from the pins' places in the
macro's own outline, which placement does not change, so the floorplan
counts exactly the ties that placement keeps, 187 for the 1,420 pins. In the
placement stage, after ``repair_tie_fanout``, the tie beside each group's
middle pin drives the whole group and the others are removed. The ties of
the constant response outputs (``axi_bresp``, ``axi_rresp``) and of the four
flops whose D input is constant stay as in 1.0.

Synthesis area recovery
~~~~~~~~~~~~~~~~~~~~~~~

The compact maps with ABC's ``&nf`` (``flow/abc_compact.script``) in place of
``map -B 0.9``. ``&nf`` first finds the best delay that the library allows
for the deepest cone and then remaps every cone for area as long as its
delay stays within that bound, with no relaxation. The cones on the critical
depth keep their delay mapping and all others give up area. Buffering and
sizing (``buffer``, ``upsize``, ``dnsize``) follow at the slow corner as in
1.0. The recovery is accepted only if setup at placement stays within 5% of
the period (0.417 ns), as for 1.0.

==================================  ============  ============  ===========
Mapping                             Logic (um2)   Logic cells   Placed clk
                                                                WNS (ns)
==================================  ============  ============  ===========
``map -B 0.9`` (release 1.0)        274,544       30,566        +0.441
``&nf`` (compact)                   262,011       21,548        +0.157
``amap`` (area only)                245,439       27,038        -1.439
==================================  ============  ============  ===========

The placed figures are trial placements of each netlist in the 1.0
floorplan (run synth-area-1). ``amap`` misses the 5% bound by a wide margin.
A required time on ``map`` recovered at most 6,000 um2.

The logic from the input ports to their first registers, together with its
whole input cone back to registers and SRAM outputs (79 gates), keeps 1.0's
mapping. ``&nf`` put ``axi_arvalid``, ``axi_awvalid`` and ``axi_wvalid``
three gates before their registers (run signoff-8), against the port rule of
at most two, and 1.0's script applied to the port cones alone still gave
three. With the input cones included it gives two, and the netlist is
154 um2 smaller than with ``&nf`` throughout.

Outline
~~~~~~~

The outline is counted as in 1.0: every flop at its scan twin, the ties, the
other cells without synthesis buffers, and the macros, at 53% and 1.6:1.
The figures are those of the netlist with the AXI-alive hold.

=====================================================  ============
Item                                                   Area (um2)
=====================================================  ============
cells of the compact netlist, as the floorplan counts  1,003,149
less 9,160 reset ties                                  -66,480
plus 1,309 shared reset ties at 7 pins a tie           +9,500
less 1,420 SRAM ties                                   -10,306
plus 187 shared SRAM ties                              +1,357
macros                                                 762,835
total                                                  1,700,056
core at 53%                                            3,207,653
=====================================================  ============

The core is 375 rows (1,417.50 um) high and 4,725 sites (2,268.00 um) wide,
so it starts at 52.9%. With the die margins of 1.0 (18.24 um east and west,
11.34 um north and south) the die is 2,304.48 x 1,440.18 um, 3,318,866 um2,
against 3,459,835 um2 for release 1.0. Shared reset ties give about
107,500 um2 of core, shared SRAM ties about 16,900 um2 and the synthesis
recovery about 23,500 um2.

The rows are rounded to the nearest, and one row with the width that 1.6:1
gives it adds 17,721 um2 of die. Without the shared SRAM ties the netlist
with the AXI-alive hold needs 375.56 rows and gets 376, a die of
3,336,587 um2 (run signoff-13).

Floorplan
~~~~~~~~~

The floorplan script places the macros from the core's edges by the rules
of 1.0, so every macro keeps its edge, corner and orientation, the pins keep
their order and edges, and ``clk`` stays at the south-west corner. The
narrower core shortens the channels between the north and south macros.
The slices are built under ``u_luma`` and ``u_cur`` by the same script, the
clock trunk runs from ``clk`` to the sink centroid as in 1.0, and the power
grid keeps its pitches.

Two rules change, both about channels that the halos fill. In 1.0
``u_line1`` stood 60 um west of ``u_line2``, and the two halos (40 um on
``u_line2``'s pin edge and 20 um on ``u_line1``) filled that channel, so 102
of ``u_line2``'s 346 signal pins faced no rows. Their nets ran out of the
channel, and the worst of them kept only 4.1 fF of the SRAM's 64 fF output
limit. In the same way ``u_cur`` stood 60 um under ``u_ref0``, and 70 of
``u_ref0``'s 264 signal pins faced only the two halos. In the compact both
channels are 100 um wide, which leaves 40 um of rows in front of those pins.
``scripts/check_floorplan.tcl`` then holds every SRAM signal pin to a row
5 um beyond its halo (``pin_rows``). The check binds only in the compact,
and in 1.0 it reports the two channels above.

Compact flow
~~~~~~~~~~~~

Four steps of the flow differ in the compact, each because a run of the
compact showed the need.

* Setup repair can upsize a fixed slice register into its neighbour's site
  (run compact-2). Each register's master is noted before every repair step
  and set back after it. ``dont_touch`` on the registers was tried first and
  stopped ``repair_design`` from buffering the nets that end on them.
* The ``&nf`` mapping has 2,644 ``sg13g2_mux2_1`` and 958 ``sg13g2_mux4_1``
  where 1.0 has 589 and none. Their internal power put the compact 0.311 mW
  over its power bound (run signoff-8). A mapping without ``mux4`` would
  have added 6,574 um2 of cells and a row to the core. Power recovery at
  global route (``repair_timing -recover_power``) was tried first and
  dropped: in run signoff-9 it won back only 0.043 mW, took setup from
  +0.484 to +0.037 ns and left six ``u_luma`` input pins over the slew
  limit. The compact instead balances its clock tree with delay chains of
  ``sg13g2_buf_2`` where 1.0 uses ``sg13g2_buf_8`` (``clock_delay_buffer``).
  A chain buffer drives one clock pin, and in a chain each stage drives its
  own kind, so both masters give 0.095 ns a stage at the slow corner and
  0.042 ns at the fast one, while ``sg13g2_buf_2`` has a quarter of the
  input capacitance and internal power. With the masters of signoff-9's
  177 delay buffers swapped in place, its power at the workload fell from
  66.403 to 65.442 mW (run compact-3).
* The 1.1 ECO found two address bits (``ar_word[0]`` and ``ar_word[1]``) at
  eight loads before its decode input and now buffers them (release 1.1,
  release bits).
* On the 375-row outline the tree left the clock pins of ``u_line0`` to
  ``u_line2`` 0.46 to 0.48 ns ahead of the latest late arrival (2.303 ns,
  behind the ``u_ref`` entry gates), and the skew with OCV was 0.603 ns
  (run signoff-14). The flow's ECO stage gives every SRAM clock pin more
  than 0.45 ns ahead (``sram_clock_lead``) one more ``sg13g2_buf_2`` stage,
  about 0.1 ns, before hold repair, which then sees the later SRAM clock.
  The line reads kept 0.82 ns of setup slack before the stage.

Compact targets
~~~~~~~~~~~~~~~

Every target of release 1.0 holds for the compact. These are its own,
stated before its first layout run and not moved after it. A miss is listed
in ``signoff/pending`` with its figure.

==================  ==========  ========================================================
Figure              Bound       Derivation
==================  ==========  ========================================================
``die_area_um2``    3,320,000   the outline of run compact-1, 3,318,866 um2, rounded up
``power_mw``        66.1352     release 1.1 at the workload (run signoff-7)
``cells_added``     100         the 1.1 ECO's bound
``nets_rerouted``   130         the 1.1 ECO's bound
==================  ==========  ========================================================

Speed grade (release 1.1-133)
-----------------------------

The speed grade, ``rana_tnr_133``, runs the core clock at 7.5 ns
(133.33 MHz) for the chip's 1080p120 product. A 1088-line frame is 8,160
tiles of 128 cycles, a 128-cycle gap at each of 68 block-row starts and
about 2,300 cycles of drain, 1,055,500 cycles, so 120 frames need 126.7
million cycles a second. Its function is that of release 1.1, ``ID`` value
0x5254_0101 and metal-programmable release bits included, and every other
target of release 1.0 holds. Two bounds come from the chip: the die may not
exceed the 3,460,000 um2 that release 1.1 holds, and the workload power may
not exceed release 1.1's energy per tile, 73.4 mW at 7.5 ns.

It is built in two steps, as the compact is. The 1.0 RTL with the speed
patch (``eco/speed/speed.patch``) is implemented with ``flow/speed.tcl`` in
``build/speed/flow``, and the 1.1 patch and ECO script then go on that copy
and its routed database in ``build/speed/id_register``.

Time budget at 7.5 ns
~~~~~~~~~~~~~~~~~~~~~

The figures are OpenSTA's at the slow corner with the kit's Liberty, 5% OCV
and a 0.19 ns clock edge, for one ``sg13g2_sdfrbpq_1`` capturing.

============================================  ===========
Flop to flop                                  ns
============================================  ===========
period                                        7.500
setup uncertainty                             -0.250
clock to output, ``sg13g2_sdfrbpq_1``, 11 fF  -0.428
setup, 0.1 ns data edge                       -0.313
logic and wire, before clock skew             6.509
============================================  ===========

==========  ===================  ===================  =================
Macro       Clock to data, ns    Slack in one cycle   Read
            (4 to 20 fF)         ns                   cycles
==========  ===================  ===================  =================
512x64      6.811 to 6.850       +0.142 to +0.091     2
256x48      5.605 to 5.645       +1.347 to +1.296     1
64x64       5.494 to 5.533       +1.458 to +1.407     1
256x32      5.466 to 5.506       +1.486 to +1.435     1
==========  ===================  ===================  =================

The slack counts the macro and its capture flop on one clock edge. Any
clock arrival between the two comes off it, and the 512x64 read keeps too
little for that, so the line store is read in two cycles. The other macros
keep single-cycle reads with about 1.3 ns, and the floorplan puts their
capture flops beside the pins.

Line store reads
~~~~~~~~~~~~~~~~

A read request of ``u_line0/1/2`` and its address are held for two cycles.
The wrapper enables the macro in the first cycle only, and its capture flops
load through their own clock gate on the second edge after the read. The
kit's model changes ``A_DOUT`` only on a read, and no read starts between a
read and its capture, so the path from the three line macros' ``A_CLK`` to
their capture flops has two cycles for setup, and hold stays on the edge
that starts the read (``constraints/line_reads.sdc``). The wrapper asserts
that no read starts before the capture of the previous one. On a copy that
enables the macro in both cycles of a request, that assertion stops 10 of
the 11 bench runs (the AXI run does not use the line store).

At one word in two cycles a pair that takes lines 12 to 15 in line order
can miss its words before its next issue and stall the demosaic, so the
rows change with the reads:

- Reads are armed at pair 3 of tile row 14, three cycles before the first
  pair opens, and at pair 0 of the last row in the row flush.
- A pair takes the four lines in any order, each into its own ring row, and
  each ring row has a clock gate of its own (24 more gates).
- Writes of lines 12 to 14 go out in the cycle after their request, where
  no read is held. Line 15 waits until every pair has its words.

A tile now makes 8 reads instead of 14, 12 macro accesses a tile in all,
and leaves 108 free cycles. In the row flush each column that loads waits
3 cycles, so a frame drains 3(W - 1) cycles later. The tile path does not
pass the line store, so the tile latency keeps its stages (table below).

Trial
~~~~~

The 1.0 RTL was synthesized at 7.5 ns with the compact's ``&nf`` mapping
and placed in its own outline (run speed-1). With ideal clocks and each
clock gate's enable judged 0.37 ns early, 62 endpoints of ``clk`` failed,
counted by ``scripts/endpoint_classes.tcl``:

=====================================================  ==========  ==========
Class                                                  Endpoints   Worst (ns)
=====================================================  ==========  ==========
SRAM read ``u_line2``                                  32          -0.125
SRAM reads of the other macros                         0
sliced adders, blend lane ``pipe_index_2``             4           -0.133
sliced adders, blend lane ``pipe_sum_3``               1           -0.041
deep cone ``u_in.cur_ready`` (from ``set_width``)      1           -0.575
deep cones ``u_ref.partials``, ``u_ref.g_entry``       14          -0.541
deep cone ``u_dem.u_kernel``                           10          -0.111
clock-gate enables                                     0
ports and crossings                                    0
=====================================================  ==========  ==========

The flow-only paths from ``scan_en`` into the ``aclk`` flops, which the
functional and shift modes hold by case analysis, are left out of the count.
Mapping the input cones of those registers, and of the registers within
0.4 ns of the period, for delay (run speed-2) cleared every class but the
line reads at placement. Through the clock tree and global routing, with the
clock gates' real arrivals, only the line reads (-0.275 ns on ``u_line2``)
and one port path (``rgb_ready`` into ``rgb_frame_done``, -0.034 ns) failed.
No clock-gate enable came within 0.3 ns of the period. So the speed patch
holds only the two-cycle line reads, and no cone is retimed.

Synthesis
~~~~~~~~~

``&nf`` keeps its area recovery everywhere except in the input cones of
these registers, which are mapped with 1.0's delay script (``late_cones``
in ``flow/speed.tcl``). Each group failed in run speed-1 or came within
0.4 ns of the period there.

====================================  ==============================  ============
Registers                             Path in run speed-1             Slack (ns)
====================================  ==============================  ============
``u_in.cur_ready_reg``                from ``set_width``, 21 levels   -0.575
``u_ref.partials*``                   from ``ref1_wr_data``           -0.541
``u_ref.g_entry*``                    from ``ref1_wr_data``           -0.428
``u_blend.u_lane*.pipe_index_2*``     noise product                   -0.133
``u_dem.u_kernel.*``                  gradient sums                   -0.111
``u_blend.u_lane*.pipe_sum_3*``       blend sum                       -0.041
``u_mv.group_entry*``                 from ``u_sad.res_base``         +0.041
``u_blend.u_lane*.pipe_carry_3*``     blend carry                     +0.090
``u_ref.ref_ready_reg``               from ``set_width``              +0.094
``u_dem.u_rows.read_column*``         from ``set_width``              +0.260
====================================  ==============================  ============

Adders at 7.5 ns
~~~~~~~~~~~~~~~~

No adder moves to a full tree. The noise product, the one stage that the
1.1c layout leaves short of 7.5 ns, is in a delay-mapped cone. It was more
than 0.3 ns clear of the period at global routing in run speed-2, and it
kept +0.013 ns at placement and +0.499 ns once routed in run speed-4
("Adders").

Area and energy
~~~~~~~~~~~~~~~

The die bound is the outline of release 1.0 and 1.1, 2,352.96 x 1,470.42 um.
At 53% and 1.6:1 with 1.0's die margins, its core of 3,353,700 um2 holds
1,777,400 um2 of cells and macros as the floorplan counts them, and so
1,014,600 um2 of cells. Release 1.1c counts 945,000 um2, which leaves the
speed grade about 69,600 um2 of cells, about a seventh of the 1.1c logic.

Release 1.1c's 65.676 mW (run signoff-10) scales to 72.968 mW at 7.5 ns,
which leaves 0.432 mW under the power bound. ``scripts/power_scale.py``
estimates a synthesized netlist from 1.1c's per-instance power at the
workload, scaled to the period, with the logic cells that the netlist adds
or drops at their master's mean power. It does not see changes of activity,
such as the line store's capture flops, which now load 8 times a tile
instead of every cycle.

==================================  ============  ===========  ============
Netlist                             Cells (um2,   Power        Run
                                    floorplan)    estimate mW
==================================  ============  ===========  ============
1.1c at 8.333 ns                    945,000       65.676       signoff-10
1.0 RTL, ``&nf``, 7.5 ns            945,000       72.968       speed-1
1.0 RTL, late cones, 7.5 ns         951,161       73.226       speed-2
speed patch, late cones, 7.5 ns     963,015       73.626       speed-4
==================================  ============  ===========  ============

Latency
~~~~~~~

Counted from the bench's 272 cycles at N = 6 (run signoff-10), the speed
grade adds no stage to the tile path, and the winner and smoother none.

=========================================  =======  ==============
Stage                                      Cycles   Measured total
=========================================  =======  ==============
release 1.1 (run signoff-10)                        272
two-cycle line reads (not on the path)     0        271
winner and smoother                        0
=========================================  =======  ==============

The bench measured 271 at N = 6 and 231 at N = 9 on the speed copy. The
one cycle less comes from the later drain of the row flush, which moves the
second and third frames of the workload by 21 and 41 cycles.

Floorplan
~~~~~~~~~

The outline is derived at 53% and 1.6:1 from the speed netlist with the
ties it shares, as for 1.1c, and the macros, pins, slices, trunk and grid
follow the same rules. ``flow/sram_capture.tcl`` fixes every flop whose D
pin an SRAM output drives on the nearest free sites in front of that pin,
beyond the pin-side halo, before global placement. The channel beside
``u_line2`` is 110 um, so that its rows beyond the two halos are 50 um
wide, and row segments under 44 um are left out, since a segment gets both
supplies only where it spans a TopMetal1 strap of each net (40 um pitch,
4 um straps).

Speed grade targets
~~~~~~~~~~~~~~~~~~~

Every target of release 1.0 holds, and the locked limits of the speed grade
give 7.5 ns, the die and the power bounds. The ECO's own bounds were stated
before the first layout run and are not moved.

==================  ==========  ==================================================
Figure              Bound       Derivation
==================  ==========  ==================================================
``cells_added``     100         the 1.1 ECO's bound
``nets_rerouted``   130         the 1.1 ECO's bound
==================  ==========  ==================================================
