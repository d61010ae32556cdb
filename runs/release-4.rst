release-4: release 1.1-133, the speed grade
===========================================

Release 1.1-133 is commit ``03c60ea``. In the clone of run signoff-11,
after that run had written the rows of ``rana_tnr_133`` to
``runs/signoff.csv`` and the re-runs of 1.1 and the compact had ended,
``signoff run signoff/rana_tnr_133.toml -j 3 --release --out
build/signoff/release_133`` judged the same ECO database and views against
the release bars (22 minutes, with three jobs for want of memory beside the
re-runs; a first start beside them was stopped, see signoff-11).

::

    PASS  frozen       5 of 5 items passed, 197 s
    PASS  equiv        6 of 6 items passed, 387 s
    PASS  power        4 of 4 items passed, 489 s
    PASS  lvs          13 of 13 items passed, 736 s
    PASS  slack        39 of 39 items passed, 1027 s
    PASS  drc          3 of 3 items passed, 1090 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  ir           2 of 2 items passed, 1125 s
    PASS  rtl          7 of 7 items passed, 1218 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rana_tnr_133: 31 passed; not applicable: rebuilt, levels, faults

Every figure lay within the record's bounds, and nothing was pending. A
release of this size leaves the kit's extra DRC rules out; signoff-11 ran
them on the same GDS (six extra decks, no marker in any). DRC density was not checked in either
run, and DRC and LVS treat the SRAMs as the kit's black boxes. ``rtl``
rested 9 of its 33,325 compare points on random cycles, as for 1.1.

Then ``make speed_digest`` wrote ``eco/speed/placement.digest`` from the
speed grade's routed database before its ECO (150,782 instances,
``de50be26...``), the digest that run speed-4's database also gives. From
now on the speed grade's ECO checks it.
