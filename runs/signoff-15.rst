signoff-15: make signoff of all four configurations from a clean checkout
=========================================================================

The compact had been signed off by its own runs (compact-4 and release-7) on
a database whose earlier stages were brought up to date by hand in a working
build. This run settles the four configurations together. A clone of commit
``ac4e292`` with an empty ``build/`` ran ``make signoff THREADS=8
SIGNOFF_ARGS=--record``. It ended after 165 minutes with exit 0:

::

    PLACEMENT DIGEST PASS                       (the compact, before its ECO)
    PLACEMENT DIGEST PASS                       (the speed grade, before its ECO)
    PLACEMENT DIGEST PASS                       (1.0, before the 1.1 ECO)
    SIGNOFF PASS rana_tnr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rana_tnr-compact: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS rana_tnr-id: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS rana_tnr_133: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    PASS  port_registers ... PASS  utilization                   (1.0)
    PASS  id_port_registers ... PASS  id_utilization             (1.1)
    PASS  compact_port_registers ... PASS  compact_utilization   (1.1c)
    PASS  speed_port_registers ... PASS  speed_utilization       (1.1-133)

All 24 project checks passed and ``scripts/check_views.py`` printed ``PASS
views`` for each of the four hand-off sets. ``signoff/pending`` was empty.
``--record`` rewrote the rows of all four configurations in
``runs/signoff.csv`` with the committed figures, so the clone's working tree
stayed clean.

The clone lay outside the project's usual folder, where the sign-off
command found no locked set beside it and marked ``lock`` not applicable
(``there is no ../shared/lock, so nothing was compared``). The same commit
in the working checkout gave ``PASS lock`` for each of the four
configurations (``signoff run ... --only lock``).

Every database was built from synthesis in this run, and the three
placement digests passed. The four final GDS files equal those of the
working build (from signoff-14 for 1.0, 1.1 and 1.1-133, whose figures
equal signoff-13's, and from compact-4 for the compact) byte for byte once
the GDS date fields are left out, and the hand-off netlists are identical.
The speed grade's flow ECO stage ran here for the first time with the SRAM
clock step in the script, and with ``sram_clock_lead`` at 0 it skipped the
step, as 1.0's did.

=============  ========  ========  ========  ========  =========  =========  ========  =======
configuration  period    setup ns  hold ns   power mW  die (mm2)  insertion  skew OCV  DRC (s)
=============  ========  ========  ========  ========  =========  =========  ========  =======
1.0            8.333 ns  +0.107    +0.060    66.918    3.45984    2.257 ns   0.561 ns  2,591
1.1            8.333 ns  +0.107    +0.060    66.918    3.45984    2.257 ns   0.561 ns  2,757
1.1c           8.333 ns  +0.474    +0.051    65.501    3.31887    2.303 ns   0.578 ns  2,243
1.1-133        7.5 ns    +0.270    +0.051    72.208    3.37147    2.261 ns   0.583 ns  2,696
=============  ========  ========  ========  ========  =========  =========  ========  =======

The three flows (1.0 at 8 threads, the compact and the speed grade at 7)
ran side by side and ended 56 to 58 minutes in, and the 1.1 ECO 66 minutes
in. The sign-off runs of 1.0, the compact and 1.1 ended 101, 104 and 112
minutes in, the speed grade's, which waits for 1.0's, at 147 minutes, and
the project checks took the last 18 minutes. The used memory, sampled
every minute, peaked at 45.8 GB of 48 GB 85 minutes in, with the runs of
1.0, 1.1 and the compact side by side.

Not checked or left open
------------------------

- ``lock`` was not compared inside this run (see above).
- DRC density was not checked by the command, and DRC and LVS treat the
  SRAMs as black boxes, as in every run.
- No release run (``--release``) was made on these databases. The
  compact's GDS equals the one that release-7 judged. Release-6 judged
  signoff-13's databases, whose figures and digests these repeat.
