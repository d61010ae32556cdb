synth-area-1: choice of the compact's synthesis mapping
=======================================================

Each candidate ABC script synthesized the 1.0 RTL at commit ``16aefce``, and
three of the netlists were then placed with the 1.0 flow scripts
(floorplan to placement, 4 threads each) in scratch folders. The 1.0
floorplan sizes the core from each netlist, so the placed slack compares the
mappings on equal terms. Areas leave out synthesis buffers, which the
floorplan removes. The run decided the compact's mapping before any
compact layout run.

::

    map -B 0.9 (1.0)   logic 30566 cells 274,544 um2
                       CORE 2316.48 x 1447.74 um   clk WNS 0.441 ns  aclk WNS 0.656 ns
    &nf                logic 21548 cells 262,011 um2
                       CORE 2310.24 x 1443.96 um   clk WNS 0.157 ns  aclk WNS 0.479 ns
    amap               logic 27038 cells 245,439 um2
                       CORE 2298.24 x 1436.40 um   clk WNS -1.439 ns TNS -6.127 ns, 13 endpoints
                                                   aclk WNS -1.998 ns TNS -31.011 ns, 65 endpoints

Other scripts were synthesized only. A required time on ``map`` (``-D``
from 4,500 to 10,000 ps, with and without ``-B 0.9``) gave 268,428 to
274,500 um2, and ``map -a`` 268,350 um2. ``&nf`` with a delay relaxation of
10, 25 and 50% gave 261,310, 260,558 and 259,388 um2, at most 2,600 um2 more
than ``&nf`` without one. Upsizing is not where the area goes: the 1.0
netlist has only 4,808 um2 of logic above drive strength 1.

``amap`` maps for area alone. Its worst clk path (``u_cfg.u_core.set_width``
to ``u_ref.ref_ready``) has 53 levels, and it misses the 5% bound (0.417 ns)
by over 1 ns, so it was dropped. ``&nf`` keeps the best depth and recovers
12,533 um2 of logic (4.6%). Its worst path runs from ``u_dem.in_odd`` to the
demosaic's vertical gradient sum, 21 levels, with 0.157 ns of slack, within
the bound.

The trial placement of the ``&nf`` netlist also measured the tie sharing
before it was part of the flow. ``flow/reset_ties.tcl`` grouped the 9,160
reset pins of that placed database at several reaches and column widths:

=========  ===========  =====  ==============
Reach um   Column um    Ties   Pins a tie
=========  ===========  =====  ==============
30         20           2,887  3.17
40         20           2,194  4.18
60         20           1,540  5.95
80         20           1,362  6.73
80         40           1,247  7.35
100        40           1,212  7.56
120        40           1,198  7.65
=========  ===========  =====  ==============

We took 80 um and 40 um columns. A longer reach adds little, and the
floorplan counts 7 pins a tie.

What was not checked: the trial placements went no further than
placement, and the areas come from the slow Liberty's cell areas.
