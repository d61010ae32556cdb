signoff-12: make signoff of four configurations in one run
==========================================================

A clone of commit ``185ab77`` with an empty ``build/`` ran ``make signoff
THREADS=8 SIGNOFF_ARGS=--record``, with the schedule that followed run
signoff-11: the speed grade's sign-off run starts once 1.0's has ended. It
ended after 129 minutes with exit 0:

::

    PLACEMENT DIGEST PASS                       (1.0, before the 1.1 ECO)
    PLACEMENT DIGEST PASS                       (the compact, before its ECO)
    PLACEMENT DIGEST PASS                       (the speed grade, before its ECO)
    SIGNOFF PASS rana_tnr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rana_tnr-compact: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS rana_tnr-id: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS rana_tnr_133: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  port_registers ... PASS  utilization                   (1.0)
    PASS  id_port_registers ... PASS  id_utilization             (1.1)
    PASS  compact_port_registers ... PASS  compact_utilization   (1.1c)
    PASS  speed_port_registers ... PASS  speed_utilization       (1.1-133)

``signoff/pending`` was empty, all 24 project checks passed, and
``scripts/check_views.py`` printed ``PASS views`` for the hand-off views of
each release. The speed grade's ECO checked its committed digest for the
first time in a clean build. ``--record`` rewrote the rows of all four
configurations in ``runs/signoff.csv`` with the committed figures, so the
clone's working tree stayed clean.

=============  =========  ========  ========  =========  =========  =======
configuration  period     setup ns  hold ns   power      die (mm2)  DRC (s)
=============  =========  ========  ========  =========  =========  =======
1.0            8.333 ns   +0.191    +0.060    66.135 mW  3.45984    2,226
1.1            8.333 ns   +0.191    +0.059    66.135 mW  3.45984    2,324
1.1c           8.333 ns   +0.464    +0.070    65.676 mW  3.31887    1,935
1.1-133        7.5 ns     +0.225    +0.068    71.952 mW  3.35366    1,962
=============  =========  ========  ========  =========  =========  =======

The three flows (1.0 at 8 threads, the compact and the speed grade at 7)
ran side by side and ended 40 to 46 minutes in. The sign-off runs of 1.0,
1.1 and the compact ended 83, 92 and 85 minutes in, the speed grade's at
116 minutes, and the project checks took the last 13 minutes.

The machine's used memory, sampled every 30 seconds, peaked at 45.9 GB of
48 GB at 69 minutes, with the three runs of 1.0, 1.1 and the compact in
DRC. The schedule fits this machine, but with about 2 GB to spare, so a
fourth concurrent run or a larger ``SIGNOFF_JOBS`` would not.
