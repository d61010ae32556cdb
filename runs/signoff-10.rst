signoff-10: clean run of all three configurations, the compact signed off
=========================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a clean clone of
commit ``3a529d2`` with an empty ``build/``. It took 122 minutes and
ended with exit 0.

::

    PLACEMENT DIGEST PASS
    DIGEST none: build/compact/flow/final/rana_tnr.odb is not checked against a released placement
    ECO 75 cells added, 60 of them logic and 15 fill          (1.1)
    ECO 80 cells added, 62 of them logic and 18 fill          (compact)
    SIGNOFF PASS rana_tnr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rana_tnr-id: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=65.676 period_ns=8.333 setup_slack_ns=0.46358 hold_slack_ns=0.069573 ...
    SIGNOFF PASS rana_tnr-compact: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  port_registers
    PASS  scan_shift
    PASS  reset_four_state
    PASS  clock_insertion
    PASS  slice_map
    PASS  utilization
    PASS  id_port_registers
    PASS  id_scan_shift
    PASS  id_reset_four_state
    PASS  id_clock_insertion
    PASS  id_slice_map
    PASS  id_utilization
    PASS  compact_port_registers
    PASS  compact_scan_shift
    PASS  compact_reset_four_state
    PASS  compact_clock_insertion
    PASS  compact_slice_map
    PASS  compact_utilization
    exit 0 after 122 min

All three configurations passed with ``signoff/pending`` empty. The rows
that ``--record`` wrote for 1.0 and 1.1 equal those of signoff-7 and
signoff-9; the 15 rows of ``rana_tnr-compact`` are new and are committed
from this run. The compact's build, its ECO and its sign-off figures equal
those of run compact-3 (same ECO log lines, same figures), as the flow
repeats at a fixed thread count. DRC took 2,785 s (1.0), 2,873 s (1.1) and
2,388 s (compact) of the overlapping sign-off runs.

The table is printed by ``scripts/compare_runs.py`` from this run's
sign-off folders and check logs (1.1's starting utilization is that of the
1.0 placement, from which its ECO starts).

=============================  ================  =================
Figure                         1.1 (signoff-10)  1.1c (signoff-10)
=============================  ================  =================
die (um2)                      3,459,839         3,318,866
core (um)                      2316.5 x 1447.7   2268.0 x 1417.5
flop cells                     10,390            10,390
tie cells                      10,619            2,723
logic cells                    30,591            21,641
buffer cells                   7,688             7,077
clock_buffer cells             1,779             1,794
hold_delay cells               2,099             2,024
antenna cells                  86                60
fill cells                     111,412           99,887
starting utilization           53.0%             53.1%
final utilization              57.8%             57.8%
setup, slow (ns)               +0.191            +0.464
hold, fast (ns)                +0.059            +0.070
clk insertion (ns)             1.964             2.136
clock skew (ns)                0.453             0.334
flop and SRAM clock pins (ns)  1.761 to 2.191    1.922 to 2.242
clock slew (ps)                51.4              48.2
worst cap margin, slow (fF)    4.1 (u_line2)     28.2 (u_line2)
IR drop                        0.041%            0.038%
power (mW)                     66.135            65.676
clock power (mW)               15.325            14.725
wire (um)                      3,282,115         3,105,434
overflow, global route         0                 0
DRC                            0                 0
ECO cells added                44                46
ECO nets rerouted              89                90
=============================  ================  =================

The compact's die is 4.1% smaller than 1.1's, with 7,896 fewer ties,
8,950 fewer logic cells and 0.459 mW less power at the workload. Its worst
SRAM output keeps 28.2 fF of the 64 fF limit where 1.1 keeps 4.1 fF. The
mean ``clk`` insertion is 0.175 ns later than 1.1's, a cause not traced.

The release run on this database is release-3.
