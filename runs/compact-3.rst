compact-3: clock delay chains of sg13g2_buf_2, power recovery dropped
=====================================================================

Run signoff-9 left the compact 0.268 mW over its power bound, and its power
recovery at global route had caused the slew miss at ``u_luma``. The
power of signoff-9's compact was split by instance
(``power/instances.tsv`` of the sign-off run) and set against 1.1's:

==============================  =====================  =====================
Instances                       1.1 (signoff-9)        1.1c (signoff-9)
==============================  =====================  =====================
clock delay chains, buf_8       140, 1.028 mW          177, 1.355 mW
flops (sdfrbpq)                 10,390, 31.176 mW      10,390, 31.237 mW
mux2 and mux4                   589, 0.246 mW          3,577, 1.802 mW
all instances                   66.135 mW              66.403 mW
==============================  =====================  =====================

The balancing in ``flow/cts.tcl`` puts chains of ``sg13g2_buf_8`` ahead of
early subtrees. Each chain buffer drives a single clock pin, so its drive
strength buys nothing, and it toggles at twice the clock rate. With the
masters of the 177 chain buffers of signoff-9's compact swapped in place,
and the sign-off command's own parasitics, activity and typical Liberty,
OpenROAD's ``sta::instance_power`` gave:

::

    BASE 66.4025907090921
    delay->buf_4 177 65.72871087666934
    delay->buf_2 177 65.44230234031528
    delay->buf_1 177 65.30958472220999

A chain of each master, timed alone in OpenSTA, showed why
``sg13g2_buf_2`` keeps the balancing's step: each stage drives its own
kind, so the two masters give the same delay.

::

    slow_1p08V_125C  buf_8 stages at 0.123 0.218 0.312 ns, slew 29 ps
                     buf_2 stages at 0.123 0.218 0.312 ns, slew 29 ps
    fast_1p32V_m40C  buf_8 stages at 0.066 0.108 0.149 ns
                     buf_2 stages at 0.065 0.107 0.147 ns

Commit ``3a529d2`` sets ``clock_delay_buffer`` to ``sg13g2_buf_2`` in
``flow/compact.tcl`` (1.0 keeps ``sg13g2_buf_8`` as its default) and takes
the power recovery out of ``flow/grt.tcl``. The compact was built again
from signoff-9's compact folder with 7 threads: synthesis and placement
came out identical to signoff-9's (netlist and placement log compared), and
the clock tree and every later stage ran anew. Balancing needed 158 chain
buffers where signoff-9 had 177:

::

    CTS round 3 clk_trunk_4_net sinks from 2.188 to 2.534 ns
    CTS 158 delay buffers
    worst slack max 0.044        (global route)
    worst slack min 0.089

The compact was then signed off outside make (``signoff run
signoff/rana_tnr_compact.toml -j 10``), and its project checks were run
one by one. All five of the compact's own checks and its utilization check
passed. The sign-off run failed only on the two pending rows that nothing
failed under any more, and on ``record``, which only a clean run with
``--record`` can write:

::

    fail pending/slew/*: nothing fails under the pending row rana_tnr-compact:electrical:slew/*: remove the row
    fail pending/power_mw: nothing fails under the pending row rana_tnr-compact:goals:power_mw: remove the row
    error run: runs/signoff.csv has no row for rana_tnr-compact: run once with --record, and commit it
    figures: ... power_mw=65.676 period_ns=8.333 setup_slack_ns=0.46358 hold_slack_ns=0.069573 ...
    SIGNOFF FAIL rana_tnr-compact (not signed off): 28 passed; failed: electrical, goals, record

The power target is met at 65.676 mW, 0.459 mW under the bound, and setup is
back at +0.464 ns. Both pending rows were removed, and the clean run
signoff-10 started from commit ``3a529d2``. The table below is printed by
``scripts/compare_runs.py`` from the two sign-off folders and check logs;
the global-route overflow of 1.1 (that of 1.0, whose routed
database the 1.1 ECO starts from) comes from the 1.0 global-route log of
the working build folder, since signoff-9's 1.0 flow folder had been
cleared.

=============================  ===============  ================
Figure                         1.1 (signoff-9)  1.1c (compact-3)
=============================  ===============  ================
die (um2)                      3,459,839        3,318,866
core (um)                      2316.5 x 1447.7  2268.0 x 1417.5
flop cells                     10,390           10,390
tie cells                      10,619           2,723
logic cells                    30,591           21,641
buffer cells                   7,688            7,077
clock_buffer cells             1,779            1,794
hold_delay cells               2,099            2,024
antenna cells                  86               60
fill cells                     111,412          99,887
starting utilization           53.0%            53.1%
final utilization              57.8%            57.8%
setup, slow (ns)               +0.191           +0.464
hold, fast (ns)                +0.059           +0.070
clk insertion (ns)             1.964            2.136
clock skew (ns)                0.453            0.334
flop and SRAM clock pins (ns)  1.761 to 2.191   1.922 to 2.242
clock slew (ps)                51.4             48.2
worst cap margin, slow (fF)    4.1 (u_line2)    28.2 (u_line2)
IR drop                        0.041%           0.038%
power (mW)                     66.135           65.676
clock power (mW)               15.325           14.725
wire (um)                      3,282,115        3,105,434
overflow, global route         0                0
DRC                            0                0
ECO cells added                44               46
ECO nets rerouted              89               90
=============================  ===============  ================
