release-6: release runs of 1.0, 1.1 and 1.1-133 on the databases of signoff-13
================================================================================

Once run signoff-13 had passed on 1.0, 1.1 and the speed grade, each got a
release run on the same database, the three side by side in the build
folder of that run, each with its own output folder (``signoff run
signoff/NAME.toml -j 5 --release --out build/signoff/release_...``). They
took 18 to 19 minutes:

::

    PASS  drc          3 of 3 items passed, 983 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  rtl          7 of 7 items passed, 1040 s
            note: not a full proof: 11 of 33295 compare points rest on 20000 random cycles (...)
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rana_tnr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rana_tnr-id: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rana_tnr_133: 31 passed; not applicable: rebuilt, levels, faults

``record`` compared every figure with the rows that signoff-13 wrote, and
all lay within their bounds. The release commit of all three is
``7ab99a6``. The compact had no release run, since its die goal is open in
``signoff/pending``.

Left unchecked: the release runs leave out the kit's extra DRC rules. The
sign-off runs of signoff-13 ran them on the same GDS files, six extra decks
for each configuration with no marker in any report. DRC density was not checked, the SRAMs are black boxes
in DRC and LVS, and ``rtl`` rests 10 or 11 compare points of the demosaic
kernel on random cycles in each configuration.
