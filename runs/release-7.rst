release-7: release run of the compact on the database of compact-4
==================================================================

Once the compact's own sign-off run had passed and written its rows (run
compact-4, commit ``f3c9b19``), the compact got a release run on the same
database in the same build folder, with its own output folder (``signoff
run signoff/rana_tnr_compact.toml -j 5 --release --out
build/signoff/release_compact``). It took 15 minutes:

::

    PASS  drc          3 of 3 items passed, 805 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  rtl          7 of 7 items passed, 843 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rana_tnr-compact: 31 passed; not applicable: rebuilt, levels, faults

``record`` compared every figure with the rows that compact-4 wrote, and
all lay within their bounds. The compact's release commit is ``f3c9b19``.

An earlier release run on the database of signoff-14, with the pending row
removed, also gave ``SIGNOFF PASS``. That database failed the project's
clock check (skew 0.603 ns), so that run released nothing.

Left unchecked: the release run leaves out the kit's extra DRC rules. The
sign-off run of compact-4 ran them on the same GDS, six extra decks with no
marker. DRC density was not checked, the SRAMs are black boxes in DRC and
LVS, and ``rtl`` rests 10 compare points of the demosaic kernel on random
cycles. No ``make signoff`` of all four configurations has run on this
database.
