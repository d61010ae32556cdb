signoff-16: sign-off of the compact with antenna diodes, and of the released layouts again
=========================================================================================

Run antenna-1 found SRAM inputs above the antenna limit on the GDS and gave
every configuration diodes at its SRAMs (commits ``d5f659f`` and
``af89495``). This run signed the layouts off, in two build folders that
began empty this session.

Diode layouts
-------------

A checkout of ``af89495`` ran ``make signoff THREADS=8
SIGNOFF_ARGS=--record``. Synthesis to the clock tree of all three flows had
been built from ``0df5cf3``, whose inputs to those stages are the same, and
the stages from global routing on were built from ``af89495`` just before,
at the same thread counts. The run built the 1.1 ECOs and the views.

::

    SIGNOFF PASS rana_tnr-compact: 30 passed; not applicable: rebuilt, levels, faults, record
    FAIL  electrical   11 of 19 items passed      (rana_tnr)
    FAIL  slack        38 of 39 items passed      (rana_tnr)
    FAIL  electrical   17 of 19 items passed      (rana_tnr_133)
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_line1.u_macro/A_REN 0.6508 ns (at most 0.5952)

Run antenna-1 gives 1.0's two failures and their cause. The runs of 1.0 and
1.1 were stopped during DRC, and the speed grade's after its first results,
since the diodes were then turned off in both (commits ``db43cbb`` and
``c5e35df``). The checks of 1.0, 1.1 and 1.1-133 on these databases were
stopped too. The compact ran every check:

::

    PASS  drc          3 of 3 items passed, 2806 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS rana_tnr-compact: 30 passed; not applicable: rebuilt, levels, faults, record
    late        min 1.862  mean 2.023  max 2.315 ns (insertion)
    skew        0.591 ns, common path credit 0.083 ns
    ANTENNA /var/cache/rana_tnr/dev_build/compact/id_register/flow/final/rana_tnr.gds checked in 959 s
    ANTENNA 31 rules, 0 markers
    PASS  compact_port_registers ... PASS  compact_antenna_gds, PASS  compact_utilization

DRC ran the kit's six extra decks with no marker. Against the compact's
layout of run compact-4, setup fell from +0.474 to +0.398 ns, hold at the
fast corner from +0.051 to +0.043 ns, and the skew under OCV rose from
0.578 to 0.591 ns. The die is unchanged, and the workload power rose from
65.501 to 65.539 mW.

The compact's commands are the same at ``c5e35df``, where ``macro_diodes``
is set in ``flow/compact.tcl``, and its placement digest was written from
this database.

Released layouts
----------------

A checkout of ``c5e35df`` then rebuilt 1.0 and the speed grade on the
commands of their releases. 1.0's flow had been built from ``0df5cf3`` to
the end (run antenna-1) and the speed grade's to the clock tree, and the
stage stamps were brought up to date by hand, because the changed files
differ only in the ``macro_diodes`` branches that these configurations do
not take. The speed grade's stages from global routing on ran here, with 7
threads. Both 1.1 ECOs checked their placement digests, and
``signoff run ... --record`` and the project checks ran on each database:

::

    PLACEMENT DIGEST PASS                       (1.0, before the 1.1 ECO)
    PLACEMENT DIGEST PASS                       (the speed grade, before its ECO)
    SIGNOFF PASS rana_tnr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rana_tnr-id: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS rana_tnr_133: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  port_registers ... PASS  utilization                   (1.0)
    PASS  id_port_registers ... PASS  id_utilization             (1.1)
    PASS  speed_port_registers ... PASS  speed_utilization       (1.1-133)
    OPEN  antenna_gds, id_antenna_gds, speed_antenna_gds, listed in signoff/pending

``--record`` rewrote the rows of 1.0, 1.1 and 1.1-133 in
``runs/signoff.csv`` unchanged, and the figures repeat those of
signoff-13. ``lock`` passed in every run. The antenna check of the speed
grade's GDS before its 1.1 ECO and of its final GDS found the same three
gates over the limit:

::

    ANTENNA /var/cache/rana_tnr/build/speed/flow/final/rana_tnr.gds checked in 1052 s
    ANTENNA 65 rules, 34 markers
    ANTENNA /var/cache/rana_tnr/build/speed/id_register/flow/final/rana_tnr.gds checked in 1056 s
    ANTENNA 65 rules, 34 markers

======================================  ========  ========
Gate                                    Ratio     Fails at
======================================  ========  ========
inside ``u_vec``                        233.0     Metal2
inside ``u_ref0``                       202.3     Metal3
an input of ``u_wb.wb_data[6]_reg``     200.8     Metal2
======================================  ========  ========

Figures
-------

=============  ========  ========  ========  ========  =========  =========  ========  =======
configuration  period    setup ns  hold ns   power mW  die (mm2)  insertion  skew OCV  DRC (s)
=============  ========  ========  ========  ========  =========  =========  ========  =======
1.0            8.333 ns  +0.107    +0.060    66.918    3.45984    2.257 ns   0.561 ns  3,404
1.1            8.333 ns  +0.107    +0.060    66.918    3.45984    2.257 ns   0.561 ns  3,458
1.1c           8.333 ns  +0.398    +0.043    65.539    3.31887    2.315 ns   0.591 ns  2,806
1.1-133        7.5 ns    +0.270    +0.051    72.208    3.37147    2.261 ns   0.583 ns  3,043
=============  ========  ========  ========  ========  =========  =========  ========  =======

The runs overlapped with builds and other runs, so their DRC took longer
than in signoff-15.

Not checked or left open
------------------------

- This was not one clean ``make signoff``. The compact was built at
  ``af89495`` and the released layouts at ``c5e35df``, and no configuration
  was built from synthesis at the final commit.
- 1.0, 1.1 and 1.1-133 fail the project's antenna check, as listed in
  ``signoff/pending``.
- The compact's skew under OCV is 0.591 ns, 9 ps inside its limit.
- No release run (``--release``) was made.
- DRC density was not checked by the command, and DRC and LVS treat the
  SRAMs as black boxes, as in every run.
