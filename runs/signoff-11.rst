signoff-11: make signoff of four configurations, two runs killed
==================================================================

A clone of commit ``03c60ea`` with an empty ``build/`` ran ``make signoff
THREADS=8 SIGNOFF_ARGS=--record``. It built 1.0, 1.1, the compact and the
speed grade, and it ended after 120 minutes with exit 2:

::

    PLACEMENT DIGEST PASS                       (1.0, before the 1.1 ECO)
    PLACEMENT DIGEST PASS                       (the compact, before its ECO)
    DIGEST none: build/speed/flow/final/rana_tnr.odb is not checked against a released placement
    SIGNOFF PASS rana_tnr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rana_tnr_133: 30 passed; not applicable: rebuilt, levels, faults, record
    make: *** [Makefile:526: signoff] Error 1

The sign-off runs of 1.1 and of the compact stopped 12 minutes in, after
``macros``, and left exit status 137 (killed). The kernel's log shows the
out-of-memory killer at that time, on a ``python3`` of 6.4 GB. For the
first time four sign-off runs of five jobs each shared the machine's
48 GB, the speed grade's having joined the three of run signoff-10. The
target's ``wait`` then found no run left, and the four sets of project
checks ran and passed, 24 of 24:

::

    PASS  port_registers ... PASS  utilization                   (1.0)
    PASS  id_port_registers ... PASS  id_utilization             (1.1)
    PASS  compact_port_registers ... PASS  compact_utilization   (1.1c)
    PASS  speed_port_registers ... PASS  speed_utilization       (1.1-133)

The speed grade's placement in this clone has the digest of run speed-4's
(150,782 instances, ``de50be26...``), and its sign-off figures and record
rows equal speed-4's. The rows of 1.0 came out unchanged, and the speed
grade's 16 rows are committed in ``runs/signoff.csv``.

Fix: ``make signoff`` now starts the speed grade's sign-off run only once
1.0's has ended, so that at most three runs share the machine, as in
signoff-10. The runs of 1.1 and of the compact were run again by hand in
the same clone on the same databases, without ``--record`` so that
``record`` judged them against their committed rows. The speed grade's
release run was started beside them, but with the three runs in DRC the
machine had 6 GB left (each run's own process held about 6.5 GB and each
DRC job up to 3 GB), so it was stopped and run after them (release-4).

Both runs again, by hand in the clone (42 minutes):

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rana_tnr-id: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rana_tnr-compact: 31 passed; not applicable: rebuilt, levels, faults

Every figure of 1.1 and of the compact lay within the bounds of their rows
from run signoff-10. So each of the four configurations has ``SIGNOFF
PASS`` on the databases of this clean build, and every project check
passed on each, but not from one ``make signoff`` run: the target itself
failed, and its fixed schedule has not been run yet.
