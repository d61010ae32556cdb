release-1: release 1.0
======================

Release 1.0 is commit ``fa12ca8``. In the clone of run signoff-6, after that
run had written ``runs/signoff.csv``, ``signoff run signoff/rana_tnr.toml -j
8 --release`` judged the same routed database and hand-off views against
the release bars (14 minutes).

::

    PASS  electrical   19 of 19 items passed, 153 s
    PASS  slack        39 of 39 items passed, 158 s
    PASS  lvs          13 of 13 items passed, 772 s
    PASS  drc          3 of 3 items passed, 810 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rana_tnr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure lay within the record's 2% of run signoff-6, and nothing was
open. A release of this size leaves the kit's extra DRC rules out. Run
signoff-6 ran them on the same GDS and found no marker. DRC density was not
checked in either run, and DRC and LVS treat the SRAMs as the kit's black
boxes.

The released views are those that ``make handoff`` writes from the
database of signoff-6 into ``build/flow/handoff/``. They are not committed,
and ``make signoff`` rebuilds them from commit ``fa12ca8``.
