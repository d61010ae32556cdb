release-3: release 1.1c, the compact derivative
===============================================

Release 1.1c is commit ``3a529d2``. In the clone of run signoff-10, after
that run had written the rows of ``rana_tnr-compact`` to
``runs/signoff.csv``, ``signoff run signoff/rana_tnr_compact.toml -j 12
--release --out build/signoff/release_compact`` judged the same ECO
database and views against the release bars (16 minutes, with the working
build's compact ECO running beside it for part of the time).

::

    PASS  electrical   19 of 19 items passed, 131 s
    PASS  slack        39 of 39 items passed, 137 s
    PASS  equiv        6 of 6 items passed, 150 s
    PASS  frozen       5 of 5 items passed, 280 s
    PASS  power        4 of 4 items passed, 507 s
    PASS  rtl          7 of 7 items passed, 741 s
    PASS  ir           2 of 2 items passed, 754 s
    PASS  lvs          13 of 13 items passed, 894 s
    PASS  drc          3 of 3 items passed, 934 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rana_tnr-compact: 31 passed; not applicable: rebuilt, levels, faults

Every figure lay within the record's bounds of run signoff-10, and nothing
was pending. A release of this size leaves the kit's extra DRC rules out;
signoff-10 ran them on the same GDS (six extra decks, no marker in any). DRC density was
not checked in either run, and DRC and LVS treat the SRAMs as the kit's
black boxes. ``rtl`` rested 10 of its 33,280 compare points on random
cycles, as for 1.1.

Then ``make compact_digest`` wrote ``eco/compact/placement.digest`` from the
compact's routed database before its ECO (145,702 instances). The target
first stopped on the missing ``eco/compact`` folder; make now creates it.
The same digest, checked by the same script, passed on the working build
of the same commit, where ``make compact_build`` then ran the compact's ECO
with the digest check (``PLACEMENT DIGEST PASS``).

The released views are those that ``make compact_build`` writes into
``build/compact/id_register/flow/handoff/``. They are not committed, and
``make signoff`` rebuilds them from commit ``3a529d2``.
