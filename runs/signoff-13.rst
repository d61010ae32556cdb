signoff-13: the AXI-alive hold laid out in all four configurations
=================================================================

Before this run, an AXI reset alone let the core go on starting frames with
its old settings until the restart commit reached it, which happens only
after ``aresetn`` has risen. With one-tile frames offered back to back and
``aresetn`` held low for 8,000 cycles, the ten frames offered during the
reset were all taken. The new bench run ``test=reset_axi_frames`` showed it
on the RTL of commit ``fe72165``:

::

    ERROR at 11853.692 ns, cycle 1423, long AXI reset in frame 1: reference beat 512 accepted while the engine must stay closed
    drain sweep: 7 points with the drain at or before edge 1 after the fall, 42 after it, 24 with a frame started too late
    5401 errors in test reset_axi_frames
    BENCH FAIL

Fix (commit ``61f075e``): an AXI-alive flop in the AXI domain, a two-stage
``rana_sync`` of it in the core, and a hold from its fall until a restart
commit is copied, during which the applied set takes enable and the
first-frame request as 0. The crossing joined the core-alive entry of the
sign-off configuration. On the fixed RTL the same run passes, and the last
drain at which a frame still starts is the last ``clk`` edge before the
fall:

::

    pass long AXI reset in frame 1: frame 1 drained 469 cycles after aresetn fell, 0 current and 0 reference beats of later frames accepted in the 8997 cycles after the fall
    drain sweep: latest drain at which a frame still started is edge 0 after the fall
    BENCH PASS

The clock check (``scripts/clock_insertion.tcl``) now keeps the 5% derates
and removes the common path pessimism from the skew. On the clock-tree
database of 1.0 with parasitics estimated from placement it failed on both
limits (insertion 2.762 ns, skew 0.751 ns), and a pairwise search over the
400 latest and 400 earliest sinks gave the same worst pair and figure as
the script's tree walk.

The run
-------

The flows of 1.0, the compact and the speed grade were first built side by
side in the working build (at 8, 7 and 7 threads) to write the three
placement digests (commit ``7ab99a6``). ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` then ran in the same build folder. It reused the
flows of 1.0 and the speed grade, whose stage inputs were unchanged by
content, and built the compact again from synthesis, because a clock check
started by hand with the wrong settings had rewritten the compact's stamps.
The rebuilt compact matched its digest, so its flow repeats exactly. The
target ended after 100 minutes with exit 2:

::

    PLACEMENT DIGEST PASS                       (1.0, before the 1.1 ECO)
    PLACEMENT DIGEST PASS                       (the compact, before its ECO)
    PLACEMENT DIGEST PASS                       (the speed grade, before its ECO)
    SIGNOFF PASS rana_tnr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rana_tnr-id: 30 passed; not applicable: rebuilt, levels, faults, record
    FAIL  goals        6 of 7 items passed, 0 s
            fail die_area_um2: 3.3366e+06 (at most 3.32e+06)
    SIGNOFF FAIL rana_tnr-compact (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS rana_tnr_133: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  port_registers ... PASS  utilization                   (1.0)
    PASS  id_port_registers ... PASS  id_utilization             (1.1)
    PASS  compact_port_registers ... PASS  compact_utilization   (1.1c)
    PASS  speed_port_registers ... PASS  speed_utilization       (1.1-133)

All 24 project checks passed and ``--record`` wrote the rows of all four
configurations. DRC ran the kit's six extra decks on every configuration,
with no marker in any report.

=============  ========  ========  =========  ==============  ========  ========
configuration  setup ns  hold ns   power mW   die (mm2)       insertion skew OCV
=============  ========  ========  =========  ==============  ========  ========
1.0            +0.107    +0.060    66.918     3.45984         2.257     0.561
1.1            +0.107    +0.060    66.918     3.45984         2.257     0.561
1.1c           +0.408    +0.062    65.727     3.33659 (miss)  2.167     0.483
1.1-133        +0.270    +0.051    72.208     3.37147         2.261     0.583
=============  ========  ========  =========  ==============  ========  ========

Setup is the sign-off command's at the slow corner in the functional mode
and hold its worst, at the fast corner. Insertion and skew are the project's
clock check with the derates on (ns, slow corner).

Before and after
----------------

==========================  ==========================  ==========================
figure                      before (signoff-12)         signoff-13
==========================  ==========================  ==========================
1.0 logic cells             41,065                      41,153
1.0 setup, hold             +0.191, +0.060 ns           +0.107, +0.060 ns
1.0 power                   66.135 mW                   66.918 mW
1.0 clock, nominal          1.761 to 2.191 ns           1.729 to 2.150 ns
1.0 skew                    0.430 ns, no derates        0.561 ns with OCV
1.1c die                    3,318,866 um2               3,336,587 um2
1.1c setup, power           +0.464 ns, 65.676 mW        +0.408 ns, 65.727 mW
1.1-133 die                 3,353,661 um2               3,371,475 um2
1.1-133 setup, power        +0.225 ns, 71.952 mW        +0.270 ns, 72.208 mW
1.1-133 skew                0.422 ns, no derates        0.583 ns with OCV
==========================  ==========================  ==========================

The compact's die
-----------------

The compact's floorplan sizes the core from its scan-replaced netlist at
53% and rounds to the nearest row. Its cells grew from 945,148 to 946,170
um2 (the hold's five flops and their logic, and synthesis of the changed
netlist), which moved the ideal height from 375.45 to 375.56 rows and the
rounding from 375 to 376 rows. One more row and the width that the 1.6:1
aspect gives with it add 17,721 um2 to the die, which puts it 16,587 um2
(0.5%) over the compact's goal of 3,320,000 um2. The goal is the
specification's and is not moved. The miss stands in ``signoff/pending``
with its figure, so the compact is not signed off at this commit and has no
release run. With the row in place, a second sign-off run of the compact
on the same database (without ``--record``) gave::

    OPEN  goals        6 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN rana_tnr-compact (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
 No other way to the goal was tried. Rounding the rows down
would start the compact at 53.2% instead of 52.9%, which trades the
utilization target for the goal, so it was not taken.

Not checked or left open
------------------------

- The speed grade's skew under OCV is 0.583 ns against the 0.6 ns limit,
  the least margin of the four.
- DRC density was not checked by the command, and DRC and LVS treat the
  SRAMs as black boxes, as in every run.
- ``rtl`` is not a full proof on 9 to 11 compare points of the demosaic
  kernel in each configuration, as before.
- The run reused databases built before it in the same folder, so its 100
  minutes are not the time of a clean ``make signoff``.
