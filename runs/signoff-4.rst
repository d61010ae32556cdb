Sign-off with a clock buffer for each far flop
==============================================

The clone of run signoff-3 was brought to commit ``d31a01a`` and ``make
signoff SIGNOFF_ARGS=--record`` ran again. The ECO stage and what follows it
ran anew (57 minutes in all, 44 of them in DRC).

::

    ECO 55 far flops given a clock buffer of their own
    [INFO RSZ-0032] Inserted 65 hold buffers.
    ECO 120 cells added, 218 nets routed again
    [INFO DRT-0199]   Number of violations = 0.
    worst slack max 0.150
    worst slack min 0.041

    PASS  slack        39 of 39 items passed, 164 s
    PASS  clocks       16 of 16 items passed, 349 s
    PASS  lvs          13 of 13 items passed, 798 s
    PASS  drc          3 of 3 items passed, 2629 s
    SIGNOFF PASS rana_tnr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    OPEN  port_registers, listed in signoff/pending (log build/checks/port_check.log)
    PASS  scan_shift
    PASS  reset_four_state
    PASS  clock_insertion
    PASS  slice_map
    PASS  utilization

The sign-off command passes every check it judges. Lock reads N/A because
the clone has no locked copy beside it, and ``record`` wrote
``runs/signoff.csv`` from this run. The design is still not signed off,
because the project's port-register check stays open (listed in
``signoff/pending``).

The per-flop buffers took the clock skew from 0.339 to 0.532 ns on the
project's measure (0.599 ns on the sign-off command's), which leaves little
of the 0.6 ns budget. Hold at the fast corner is +49 ps.

=====================================  ===========  ===========  ===========
figure                                 signoff-1    signoff-3    signoff-4
=====================================  ===========  ===========  ===========
setup slack, slow corner               +0.038 ns    met          +0.060 ns
hold slack, fast corner                -0.018 ns    met          +0.049 ns
clock slew at register pins, worst     168.6 ps     155.5 ps     83.7 ps
clock insertion, max (own check)       2.109 ns     not run      2.301 ns
clock skew (own check)                 0.339 ns     not run      0.532 ns
clock skew (sign-off)                  0.400 ns                  0.599 ns
IR drop, worst rail                    0.042%                    0.042%
power, workload, typical corner        66.5 mW                   66.7 mW
DRC markers, router violations         0, 0         not run      0, 0
=====================================  ===========  ===========  ===========

The scan shift passed on all eight chains (seven of 1,416 or 1,417 core
flops, one of 466 AXI flops, 2,898 shift cycles), the four-state reset run
left no control output unknown, all 798 slice registers are on their sites,
and the starting utilization reads 53.0% (57.6% at the end without fill).
The IR drop rests on the chip TopMetal2 feed points that the integration
notes assume.
