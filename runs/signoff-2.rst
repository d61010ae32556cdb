Sign-off with the ECO stage
===========================

``make signoff SIGNOFF_ARGS=--record`` ran in a new clean clone of commit
``45abef1``, from synthesis on. The commit adds ``flow/eco.tcl`` between
detailed routing and fill.
Every stage up to the routed database gave the same figures as signoff-1.

The ECO read the extracted SPEF of the routed database (setup +0.131 ns,
hold -0.012 ns on its own extraction), repaired hold with a 60 ps margin and
routed only the touched nets again::

    ECO 34 clock leaves split
    ECO 56 cells added, 111 nets routed again
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    worst slack max 0.160
    worst slack min 0.056

Sign-off then passed slack in both modes at every corner::

    PASS  slack        39 of 39 items passed, 190 s
    FAIL  clocks       14 of 16 items passed, 411 s
            fail slew/func/typ_1p20V_25C: 168.6 ps (at most 150), u_ref1.rd_data[30]_reg/CLK; 2 of 10380 pins over

The clock slew miss did not move. The stage meant to give the flops that lie
far from their leaf buffer a buffer of their own, but it looked the pins up
in STA by their database names, whose brackets are escaped, and STA found
none of them::

    [WARNING STA-0363] pin 'u_sad.u_cache.g_entry\\[8\\].g_half\\[1\\].pixels\\[33\\]_reg/CLK' not found.
    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified

So only two leaves whose flop names hold no brackets were split, and the
count that the stage printed (34) was the number of attempts. Commit
``716c58d`` looks the pins up without the escapes and stops the stage when a
pin is missing (run signoff-3).

The run was stopped in DRC, once signoff-3 had started on the next commit,
so DRC and the project's own checks did not run on this database. Every other
check passed, LVS included.
