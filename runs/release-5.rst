release-5: release run of the speed grade on the database of signoff-12
=======================================================================

Run release-4 judged the speed grade's database from the clone of run
signoff-11 (commit ``03c60ea``). Once run signoff-12 had passed, the same
release run was repeated on the database of that clean ``make signoff`` of
commit ``185ab77``, in its clone, with ``signoff run
signoff/rana_tnr_133.toml -j 5 --release --out build/signoff/release_133``
(15 minutes, alone on the machine):

::

    PASS  equiv        6 of 6 items passed, 122 s
    PASS  frozen       5 of 5 items passed, 171 s
    PASS  slack        39 of 39 items passed, 180 s
    PASS  power        4 of 4 items passed, 480 s
    PASS  drc          3 of 3 items passed, 722 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  rtl          7 of 7 items passed, 811 s
    PASS  ir           2 of 2 items passed, 842 s
    PASS  lvs          13 of 13 items passed, 929 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rana_tnr_133: 31 passed; not applicable: rebuilt, levels, faults

The figures equal release-4's (setup +0.225 ns, hold +0.068 ns, power
71.952 mW, die 3.35366 mm2), since the placement digest and the recorded
rows are the same. The release commit of 1.1-133 stays ``03c60ea``; the
commits since change the sign-off schedule and documents, not the design
or its flow. As in release-4, the kit's extra DRC rules were left out by
the release run (signoff-12 ran them on the same GDS, six extra decks with no marker in any),
DRC density was not checked, and ``rtl`` rested 9 of its 33,325 compare
points on random cycles.
