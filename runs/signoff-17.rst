signoff-17: every configuration with SRAM diodes, from synthesis
================================================================

The GDS of 1.0 and 1.1 had gates inside ``u_luma`` and ``u_line2`` above
the cumulative antenna ratio of 200 under their address pins, and the speed
grade's had one inside ``u_vec`` (run antenna-1). Commit ``838ba29`` gave
every configuration a diode beside each SRAM input that logic drives and
each gate that an SRAM output drives, on the free sites nearest to the
pin. A build of that commit passed the project's GDS antenna check on the
compact and the speed grade, but 1.0's sign-off run failed ``electrical``:

::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_line2.u_macro/A_DOUT[62] 73.83 fF (at most 64)

Cause and fix
-------------

``A_DOUT[62]`` of ``u_line2`` leaves its pin in the channel without rows
between ``u_line1`` and ``u_line2`` and reaches its only gate, the
repeater ``wire28210``, 274 um away at the channel's mouth. The repeaters
of the neighbouring outputs fill the ends of the rows there, and the
nearest free site for the diode lay 37.8 um beyond the gate, off the
net's route. The stub took the extracted load to 67.0 fF.

Commit ``0ca265c`` adds a step to the ECO stage, after detailed routing
(``flow/sram_output_diodes.tcl``). Every SRAM output that reads above
62/1.12 fF has its diodes moved to the place that adds the least wire: a
free site, the site of an SRAM input's diode, which trades places, or the
site of a tie, which moves to the nearest free site. In 1.0:

::

    SRAM u_line2.u_macro/A_DOUT[62] 62.6 fF: diode macro_diode_236 moved from (2091.6, 296.7) to (2092.1, 258.9), gate at (2095.2, 259.1), in place of u_line1.u_macro_13388, which went to (2089.4, 349.6)
    SRAM 1 outputs over 55.4 fF, 1 diodes moved on 2 of them

The compact has one output over the threshold, whose diode already lies
at its best place, and the speed grade none, so their ECO stages are
unchanged. The new 1.0 placement digest was written from this run's final
database (commit ``5ae1de4``).

Build
-----

The machine was replaced, and every configuration was built from
synthesis in a build folder that began empty. The stages up to detailed
routing started from commit ``a92d3bd``, whose inputs to those stages
equal those of ``5ae1de4``. The ECO stages and everything after them ran
at ``0ca265c`` and ``5ae1de4``, the 1.0 flow at 8 threads and the compact
and the speed grade at 7. The steps were started by hand in the order of
``make signoff`` (1.0, 1.1 and the compact's sign-off runs side by side,
the speed grade's once one of them had ended) rather than by ``make
signoff`` itself, because the 1.0 digest had to be written and committed
between 1.0's flow and its 1.1 ECO.

::

    DIODES 518 added at SRAM inputs, 408 at gates on SRAM outputs, farthest 347.7 um from its pin    (1.0)
    DIODES 518 added at SRAM inputs, 408 at gates on SRAM outputs, farthest 68.6 um from its pin     (1.1c)
    DIODES 518 added at SRAM inputs, 408 at gates on SRAM outputs, farthest 76.4 um from its pin     (1.1-133)
    ECO 93 cells added, 110 nets routed again                                                        (1.0)
    ECO 21 gate pins above 90% of an antenna limit, one diode each                                   (1.0)
    PLACEMENT DIGEST PASS                                                                            (1.1c and 1.1-133, digests of a92d3bd)
    PLACEMENT DIGEST PASS                                                                            (1.0, digest of 5ae1de4)
    ECO 79 cells added, 62 of them logic and 17 fill                                                 (1.1)
    ECO 76 nets routed again, 44 of them new, 0 hold cells, 2 diodes in 1 antenna rounds             (1.1)

A run of ``signoff run signoff/rana_tnr.toml --only electrical`` on the
new 1.0 database, before the full runs, passed:

::

    PASS  electrical   19 of 19 items passed, 236 s
    capacitance/func/slow_1p08V_125C: 0 pins over; worst u_ref0.u_macro/A_DOUT[1] 63.42 fF (at most 64)

Sign-off
--------

::

    SIGNOFF PASS rana_tnr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rana_tnr-id: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS rana_tnr-compact: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS rana_tnr_133: 30 passed; not applicable: rebuilt, levels, faults, record
    capacitance/func/slow_1p08V_125C: 0 pins over; worst u_ref0.u_macro/A_DOUT[1] 63.42 fF (at most 64)     (1.0)

``lock`` passed in every run, and ``--record`` rewrote the rows of all
four configurations in ``runs/signoff.csv``.

Project checks
--------------

The four check sets ran side by side after the first sign-off runs had
ended (``make checks_1.0``, ``checks_1.1``, ``checks_1.1c`` and
``checks_1.1-133``), and every set exited 0:

::

    PASS  port_registers ... PASS  antenna_gds                   (1.0, 7 of 7)
    PASS  id_port_registers ... PASS  id_antenna_gds             (1.1, 7 of 7)
    PASS  compact_port_registers ... PASS  compact_utilization   (1.1c, 7 of 7)
    OPEN  speed_clock_insertion, listed in signoff/pending       (1.1-133, 6 of 7)
    ANTENNA /var/cache/rana_tnr/build/flow/final/rana_tnr.gds checked in 1620 s
    ANTENNA 31 rules, 0 markers
    ANTENNA /var/cache/rana_tnr/build/id_register/flow/final/rana_tnr.gds checked in 1656 s
    ANTENNA 31 rules, 0 markers
    ANTENNA /var/cache/rana_tnr/build/compact/id_register/flow/final/rana_tnr.gds checked in 1436 s
    ANTENNA 31 rules, 0 markers
    ANTENNA /var/cache/rana_tnr/build/speed/id_register/flow/final/rana_tnr.gds checked in 1487 s
    ANTENNA 31 rules, 0 markers

The strict antenna check thus finds no marker on any final GDS, where the
released layouts had 36 markers in 1.0 (255.6 at most) and 34 in
the speed grade (233.0 at most). The first start of the 1.0 and 1.1-133
sets was stopped after their first checks to free memory for the sign-off
runs, and both sets ran again from the start.

The speed grade's clock check fails:

::

    skew        0.604 ns, common path credit 0.084 ns
    skew pair   late u_ref.g_entry[0].entry_word[21]_reg/CLK
                early u_wb.wb_data[15]_reg/CLK
    FAIL clock_insertion: skew 0.604 ns above 0.600 ns between u_ref.g_entry[0].entry_word[21]_reg/CLK and u_wb.wb_data[15]_reg/CLK

Its layout without the diodes read 0.583 ns (signoff-13). The clock tree is
built before the diodes are placed, so the 21 ps come from the routes and
the repairs after global routing. The miss stands in ``signoff/pending``
with its figure, and no repair has been tried.

Figures
-------

================  ========  ========  ========  ========  =========  =========  ========  =======
configuration     period    setup ns  hold ns   power mW  die (mm2)  insertion  skew OCV  DRC (s)
================  ========  ========  ========  ========  =========  =========  ========  =======
1.0               8.333 ns  +0.191    +0.069    66.988    3.45984    2.261 ns   0.562 ns  5,459
1.1               8.333 ns  +0.191    +0.069    66.989    3.45984    2.261 ns   0.562 ns  5,455
1.1c              8.333 ns  +0.452    +0.054    65.531    3.31887    2.295 ns   0.571 ns  4,636
1.1-133           7.5 ns    +0.237    +0.053    72.262    3.37147    2.284 ns   0.604 ns  4,904
================  ========  ========  ========  ========  =========  =========  ========  =======

Against the layouts without diodes (signoff-13 for 1.0 and 1.1-133,
signoff-16 for the compact's legalized diodes), setup rose from +0.107 to
+0.191 ns in 1.0, rose from +0.398 to +0.452 ns in the compact and fell
from +0.270 to +0.237 ns in the speed grade. ``u_line2`` ``A_DOUT[62]``
went from 67.0 fF extracted (73.83 fF at sign-off's slow corner in the
build of ``838ba29``) to 48.1 fF.

Not checked or left open
------------------------

- The speed grade's skew under OCV, 0.604 ns against 0.6 ns, as above.
- ``u_ref0`` ``A_DOUT[1]`` of 1.0 keeps 0.58 fF of its capacitance
  margin. The ECO reads its load after the output buffers are placed, at
  4.4 fF under the extraction, so the step left it alone.
- This was not one ``make signoff``, as described under "Build". The
  sign-off runs overlapped with each other, the project checks, the
  layout pictures and a CI run, so their DRC took longer than in
  signoff-15.
- No release run (``--release``) was made.
- DRC density was not checked by the command, and DRC and LVS treat the
  SRAMs as black boxes, as in every run.
