release-2: release 1.1
======================

Release 1.1 is commit ``88dfec2``. In the clone of run signoff-7, after that
run had written the rows of ``rana_tnr-id`` to ``runs/signoff.csv``,
``signoff run signoff/rana_tnr_id.toml -j 8 --release`` judged the same ECO
database and views against the release bars (19 minutes, part of it beside
a CI run).

::

    PASS  electrical   19 of 19 items passed, 134 s
    PASS  slack        39 of 39 items passed, 139 s
    PASS  equiv        6 of 6 items passed, 147 s
    PASS  frozen       5 of 5 items passed, 240 s
    PASS  rtl          7 of 7 items passed, 776 s
    PASS  lvs          13 of 13 items passed, 924 s
    PASS  drc          3 of 3 items passed, 954 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rana_tnr-id: 31 passed; not applicable: rebuilt, levels, faults

Every figure lay within the record's 2% of run signoff-7, and nothing was
open. A release of this size leaves the kit's extra DRC rules out. Run
signoff-7 ran them on the same GDS and found no marker. DRC density was not
checked in either run, and DRC and LVS treat the SRAMs as the kit's black
boxes. ``rtl`` again rested 10 of its 33,280 compare points on random
cycles.

The released views are those that ``make id_handoff`` writes from the ECO
database of signoff-7 into ``build/id_register/flow/handoff/``. They are not
committed, and ``make signoff`` rebuilds them from commit ``88dfec2``.
