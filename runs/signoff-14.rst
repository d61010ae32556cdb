signoff-14: the compact back at 375 rows with shared SRAM ties
==============================================================

In signoff-13 the compact missed its die goal alone. The AXI-alive hold and
the resynthesis added 1,022 um2 of cells, so the floorplan's count of
946,170 um2 needed 375.56 rows at 53% and got 376:

::

    CORE 9160 reset ties counted as 1309
    CORE cells 946170 um2 (scan flops), macros 762835 um2
    CORE 2274.24 x 1421.28 um, die 2310.72 x 1443.96 um, utilization 52.9%
    fail die_area_um2: 3.3366e+06 (at most 3.32e+06)

Cause and fix
-------------

The placed compact held 2,731 ties, and only 1,271 of them were the shared
reset ties. The other 1,460 were one tie a pin: 1,420 SRAM inputs at a
constant (bit masks, ``A_DLY`` and the BIST port, from ``hilomap`` and
``repair_tie_fanout``), four flops with a constant D input and four
constant AXI response outputs. Each SRAM tie sat 40 to 60 um from its pin,
beyond the halo, so its net already crossed the halo alone.

Commit ``21cae82`` shares them in the compact. ``flow/macro_ties.tcl``
groups the pins of one macro and one constant by eight along the pin edge,
within 80 um, from their places in the macro's own outline, so the
floorplan counts exactly the ties that placement keeps. In placement, after
``repair_tie_fanout``, the tie of each group's middle pin takes the group.
Only the compact sets ``macro_pins_per_tie``. The floorplan of the same
netlist then gave:

::

    CORE 9160 reset ties counted as 1309
    CORE 1420 SRAM ties counted as 187
    CORE cells 937221 um2 (scan flops), macros 762835 um2
    CORE 2268.00 x 1417.50 um, die 2304.48 x 1440.18 um, utilization 52.9%
    TIES 1420 SRAM pins on 187 ties (7.59 pins a tie), 1233 ties removed

The compact was built again from synthesis (the netlist was byte for byte
that of signoff-13) in the working build, with 7 threads: global route had
no overflow, detailed route and the flow's ECO stage left no DRC marker,
and its new placement digest was written. The 1.1 ECO on it then stopped:

::

    [INFO ANT-0002] Found 1 net violations.
    [INFO DPL-0035]  ANTENNA_38
    [ERROR DPL-0036] Detailed placement failed.

``repair_antennas`` legalizes its diode with the detailed placer, which
finds no free site among the fill. The net was ``read_word[12]`` at the gate
of ``id_gate_12`` (cumulative area ratio 210.5 on Metal3 against 200).
Commit ``8c9c0c8`` puts a diode beside each violating gate pin by hand, in
fill like the other new cells, and routes its net again. The compact's ECO
then added 79 cells (61 logic with one ``sg13g2_antennanp``, 18 fill) and
left no violation. The 1.1 and speed-grade ECOs meet no violation and ran
the unchanged path (0 diodes in 0 rounds).

The run
-------

The flows of 1.0 and the compact were built side by side first, and the
speed grade's inside the first start of ``make signoff``, which was stopped
once the compact's ECO had failed. ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` then ran in the same build folder at commit
``2bf40db`` and reused the three flows, whose inputs were unchanged by
content. The 1.0 and speed-grade databases match their committed digests,
so their rebuild repeated signoff-13 exactly.

::

    PLACEMENT DIGEST PASS                       (1.0, before the 1.1 ECO)
    PLACEMENT DIGEST PASS                       (the compact, before its ECO)
    PLACEMENT DIGEST PASS                       (the speed grade, before its ECO)
    SIGNOFF PASS rana_tnr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rana_tnr-id: 30 passed; not applicable: rebuilt, levels, faults, record
    FAIL  goals        7 of 8 items passed, 0 s
            fail pending/die_area_um2: nothing fails under the pending row rana_tnr-compact:goals:die_area_um2: remove the row
    SIGNOFF FAIL rana_tnr-compact (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS rana_tnr_133: 30 passed; not applicable: rebuilt, levels, faults, record
    FAIL  compact_clock_insertion (log build/checks/compact_id_clock_check.log)
    FAIL clock_insertion: skew 0.603 ns above 0.600 ns between u_ref.g_entry[0].entry_word[0]_reg/CLK and u_line0.u_macro/A_CLK

The target exited with 2. The other 23 project checks passed. ``--record``
left the rows of 1.0, 1.1 and 1.1-133 unchanged, so their figures equal
those of signoff-13, and wrote the compact's.

On the compact every item of the sign-off command passed, its die goal
included, and the run failed only because the row of signoff-13 still stood
in ``signoff/pending`` (``nothing fails under the pending row ... remove the
row``). The row was removed. A release run of the compact on this database
then gave ``SIGNOFF PASS``, but the project's clock check had failed on it,
so it is not a release. The clock fix and the compact's own sign-off run
are run compact-4.

=============  ========  ========  =========  ==============  =========  ============
configuration  setup ns  hold ns   power mW   die (mm2)       insertion  skew OCV
=============  ========  ========  =========  ==============  =========  ============
1.0            +0.107    +0.060    66.918     3.45984         2.257      0.561
1.1            +0.107    +0.060    66.918     3.45984         2.257      0.561
1.1c           +0.539    +0.064    65.491     3.31887         2.303      0.603 (miss)
1.1-133        +0.270    +0.051    72.208     3.37147         2.261      0.583
=============  ========  ========  =========  ==============  =========  ============

Before and after (the compact)
------------------------------

==========================  ==========================  ==========================
figure                      signoff-13                  signoff-14
==========================  ==========================  ==========================
floorplan cell count        946,170 um2                 937,221 um2
ties in the ECO database    2,731                       1,491
core rows, die              376, 3,336,587 um2          375, 3,318,866 um2
starting utilization        52.9%                       52.9%
setup, hold                 +0.408, +0.062 ns           +0.539, +0.064 ns
power                       65.727 mW                   65.491 mW
insertion, skew with OCV    2.167, 0.483 ns             2.303, 0.603 ns
DRC markers                 0                           0
==========================  ==========================  ==========================

Not checked or left open
------------------------

- The compact's skew (0.603 ns) missed on this database; run compact-4
  mends it.
- DRC density was not checked by the command, and DRC and LVS treat the
  SRAMs as black boxes, as in every run.
- The run reused databases built before it in the same folder, so its time
  is not that of a clean ``make signoff``.
