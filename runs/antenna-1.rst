antenna-1: antenna ratios on the GDS, and diodes at the SRAMs
=============================================================

The sign-off command's antenna check is ``check_antennas`` on the routed
database, which sees an SRAM only through its LEF. The kit's ``antenna.drc``
on the GDS counts a diode or a driver that only a higher metal joins to a
gate as protecting the lower ones too. We measure the GDS with that deck
changed so that a diode or a driver counts only from the metal that joins it
(``scripts/antenna_gds.sh``, ``make antenna_gds``). Any gate above the
cumulative ratio of 200 is a marker, and each marker repeats on every layer
above the first one that fails.

Released layout
---------------

The 1.0 flow was built again from commit ``0df5cf3`` with 8 threads. Its
final database matched the committed 1.0 placement digest, so it is the
layout of runs signoff-13 and signoff-15:

::

    PLACEMENT DIGEST PASS
    ANTENNA /var/cache/rana_tnr/baseline/rana_tnr_1.0.gds checked in 1113 s
    ANTENNA 67 rules, 36 markers
    FAIL  4 on Ant.b_Metal3, 8 on Ant.b_Metal4, 8 on Ant.b_Metal5, 8 on Ant.b_TopMetal1, 8 on Ant.b_TopMetal2

The 36 markers are eight gate polygons of four nets, every gate inside an
SRAM and under its address pins (``u_luma`` at 351 and 397 um along its
pin edge, ``u_line2`` at 387 um, where the address pins lie between 376 and
406 um):

===========  =========  ========  ========  ========
Macro        Metal1-2   to M3     to M4     Fails at
===========  =========  ========  ========  ========
``u_luma``   72.3       255.6               Metal3
``u_luma``   27.9       202.7               Metal3
``u_line2``  82.7       85.4      226.7     Metal4
``u_line2``  70.0       106.1     206.8     Metal4
===========  =========  ========  ========  ========

Diagnosis
---------

The SRAM LEF states one gate of 0.20085 um2 on each input and the macro's
own metal on Metal2 only, up to 13.93 um2 (a ratio of 70). On the GDS the
macro's wiring on the other layers adds to it, and the net's driver joined
the gate only on Metal4 or Metal5, so each ratio above counts the whole
route up to that layer with no protection. ``check_antennas`` passed these
nets.

First fix
---------

Commit ``d5f659f``: ``flow/macro_diodes.tcl`` puts an ``sg13g2_antennanp``
beside every SRAM input that logic drives and beside every gate on an SRAM
output, in the global-route stage after repair, and the ECO stage adds one
where its own cells or the legalizer left none within reach:

::

    DIODES 518 added at SRAM inputs, 408 at gates on SRAM outputs     (global route, each configuration)
    DIODES 111 added at SRAM inputs, 117 at gates on SRAM outputs     (ECO, 1.0)
    DIODES 11 added at SRAM inputs, 34 at gates on SRAM outputs       (ECO, compact)
    DIODES 147 added at SRAM inputs, 92 at gates on SRAM outputs      (ECO, speed grade)

In a trial legalization on the 1.0 placement, 885 of the 926 diodes of the
global-route stage landed within 60 um of their pin or gate, and the rest up
to 317 um away, at the lower pins of ``u_line2`` that face the channel
beside ``u_line1``. The slack at global route moved from +0.139 to +0.140 ns
(setup) and +0.081 to +0.079 ns (hold) on 1.0. The die is unchanged.

The final GDS of the three flows (before the 1.1 ECO) then gave:

==========  =======  ==============================  ========  ========
Layout      Markers  Gate                            Ratio     Fails at
==========  =======  ==============================  ========  ========
1.0         10       ``u_ref0`` ``A_BM[1]``, tied     202.2     Metal3
compact     8        ``wire25458/A``                 200.7     Metal4
speed       24       ``fanout23422/A``               200.5     Metal2
speed                an input of ``u_wb.wb_data[6]_reg``  200.8     Metal2
==========  =======  ==============================  ========  ========

No SRAM address net is left. Three of the four are ordinary gates, where
``check_antennas`` read the compact's net at 199.99 against 200, because it
leaves out the 0.7 of Metal1 inside the cells that the deck counts. The
remaining SRAM pin is a bit mask held at 1 by a tie. It faces the channel
between ``u_ref0`` and ``u_cur``, which has no rows, so its tie stands
185 um away and the router joined it on Metal4.

Second fix
----------

The ECO stage reads every gate pin's cumulative ratios from
``check_antennas -verbose`` after its detailed routing, puts a diode beside
each pin above 90% of a limit and routes those nets again.
``repair_antennas -ratio_margin 10`` was tried first and added nothing,
because it judges the global routes. 1.0 had 22 such pins, the compact 19
and the speed grade 22, and on 1.0 a plain ``check_antennas`` then found
one more net, which ``repair_antennas`` gave a diode as before. The slack
that the ECO stage reads after extraction did not move on the compact
(+0.392 ns setup, +0.043 ns hold) or the speed grade (+0.270, +0.034); on
1.0 it reads +0.201 and +0.060 ns. Commit ``af89495``. The three final GDS
then gave no marker:

::

    ANTENNA /var/cache/rana_tnr/dev_build/flow/final/rana_tnr.gds checked in 1263 s
    ANTENNA 31 rules, 0 markers
    PASS  no antenna marker

=========  ===========================  ========  ========  =========
Layout     Released (``0df5cf3``)       d5f659f   af89495   Limit
=========  ===========================  ========  ========  =========
1.0        255.6 (4 nets over 200)      202.2     none      200
compact    not measured                 200.7     none      200
speed      not measured                 200.8     none      200
=========  ===========================  ========  ========  =========

The check ran on the GDS of the three flows, before the 1.1 ECO, four or
three at a time with four threads each, in 764 to 1,263 s. The released
compact and speed-grade layouts were not measured here, and neither were
the GDS of the 1.1 ECO at ``d5f659f``. ``make signoff`` runs the check on
all four final GDS (run signoff-16).

Sign-off of 1.0 with the diodes
-------------------------------

``make signoff`` of commit ``af89495`` signed off 1.0 first. Its run
failed on two checks and was stopped during DRC, with the run of 1.1:

::

    FAIL  electrical   11 of 19 items passed, 503 s
            fail capacitance/func/slow_1p08V_125C: 8 pins over; worst u_ref0.u_macro/A_DOUT[1] 82.61 fF (at most 64), u_line2.u_macro/A_DOUT[59] 78.41 fF (at most 64)
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_ref0.u_macro/A_DIN[6] 0.5968 ns (at most 0.5952)
    FAIL  slack        38 of 39 items passed, 587 s
            fail setup/func/slow_1p08V_125C: -0.082975 ns (at least 0), u_dem.pair[1]_reg/Q to u_dem.u_rows.g_capture[7].u_gate.u_cell/GATE

``u_ref0`` ``A_DOUT[1]`` sits at x = 40 um, facing the channel above
``u_cur``. Its net held the repeater at 188 um that it had before, the
global-route stage's diode for that repeater, legalized at (267, 1272),
and the ECO stage's second diode, legalized at (193, 1189), both far from
anything on the net. ``A_DIN[6]`` likewise carried two diodes 40 to 60 um
past its driver. The worst setup path runs through a ``sg13g2_nor2_1``
with 98.8 fF of load. The flow's own reading after the ECO fell from
+0.367 ns on the released layout to +0.201 ns, while global routing had
read the same slack on both (+0.139 and +0.140 ns), so the loss came with
the detailed routes.

Commit ``db43cbb`` turns the diodes and the ECO's near-limit step off in
1.0 (``macro_diodes`` 0 in ``flow/settings.tcl``, 1 in the compact's and
the speed grade's settings). 1.0 runs the commands of its release again,
and its final database matched the released placement digest. The GDS
check of 1.0 and 1.1 stays failing and is listed in ``signoff/pending``.
The speed grade's run then failed on one slew:

::

    FAIL  electrical   17 of 19 items passed, 250 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_line1.u_macro/A_REN 0.6508 ns (at most 0.5952)

``A_REN`` of ``u_line1`` is driven by a ``sg13g2_nor3_1`` 49 um from the
pin and carried two diodes 4 um apart. The global-route stage's diode had
landed 61 um from the pin, just outside the ECO stage's reach of 60 um, so
the ECO stage added the second. Commit ``c5e35df`` turns the diodes off in
the speed grade as well, which leaves them in the compact alone, whose run
passed (run signoff-16).

The next attempt needs diodes that stay on their nets' routes (none outside
the box of its net's other pins) and are never doubled, a stronger driver
where a diode is added to a weak one, and for 1.0 a setup margin in the ECO
or rows in front of the pins that face the two channels.
