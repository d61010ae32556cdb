signoff-7: clean sign-off of releases 1.0 and 1.1
=================================================

A clean clone of commit ``88dfec2`` with an empty ``build/`` ran ``make
signoff THREADS=8 SIGNOFF_ARGS=--record``. The flow rebuilt release 1.0 to
GDS and its views, then the sign-off command judged 1.0 while the ECO of
release 1.1 was built on the new 1.0 database, and then judged 1.1. The
project's checks ran on both databases. The whole run took 116 minutes.

::

    PLACEMENT DIGEST PASS
    ECO 75 cells added, 60 of them logic and 15 fill
    ECO 55 fill cells of release 1.0 taken out
    ECO 76 nets routed again, 44 of them new, 0 hold cells, 0 antenna rounds
    PASS views

    rana_tnr (1.0)
    PASS  bench        15 of 15 items passed, 160 s
    PASS  electrical   19 of 19 items passed, 252 s
    PASS  slack        39 of 39 items passed, 254 s
    PASS  clocks       16 of 16 items passed, 552 s
    PASS  ir           2 of 2 items passed, 852 s
    PASS  lvs          13 of 13 items passed, 986 s
    PASS  mutants      2 of 2 items passed, 991 s
    PASS  drc          3 of 3 items passed, 2806 s
    SIGNOFF PASS rana_tnr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    rana_tnr-id (1.1)
    PASS  bench        15 of 15 items passed, 162 s
    PASS  equiv        6 of 6 items passed, 176 s
    PASS  electrical   19 of 19 items passed, 232 s
    PASS  slack        39 of 39 items passed, 243 s
    PASS  frozen       5 of 5 items passed, 294 s
    PASS  rtl          7 of 7 items passed, 943 s
    PASS  lvs          13 of 13 items passed, 973 s
    PASS  drc          3 of 3 items passed, 2859 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS rana_tnr-id: 30 passed; not applicable: rebuilt, levels, faults, record

    PASS  port_registers       PASS  id_port_registers
    PASS  scan_shift           PASS  id_scan_shift
    PASS  reset_four_state     PASS  id_reset_four_state
    PASS  clock_insertion      PASS  id_clock_insertion
    PASS  slice_map            PASS  id_slice_map
    PASS  utilization          PASS  id_utilization

Both configurations gave SIGNOFF PASS, DRC and LVS included, all twelve
project checks passed and ``signoff/pending`` is empty. ``record`` wrote
both sets of rows to ``runs/signoff.csv``. The rebuilt 1.0 database matched
the digest of the released placement, and its figures equal those of run
signoff-6, since the flow repeats exactly at 8 threads. The ECO gave the
same cells and nets as run eco-1.

Release 1.1 against release 1.0
-------------------------------

=====================================  ==============  ==============
Figure                                 1.0             1.1
=====================================  ==============  ==============
cells_added (bound 100)                n/a             44
nets_rerouted (bound 130)              n/a             89
frozen pins, outline, placement, tree  n/a             0 changes
synthesized cells                      61,866          62,071
logic cells of the final netlist       41,065          41,162
setup slack, func, slow                +0.191 ns       +0.191 ns
setup slack, shift, slow               +4.374 ns       +4.374 ns
hold slack, fast                       +0.060 ns       +0.059 ns
worst SRAM output capacitance, slow    59.9 fF         59.9 fF
IR drop, VDD                           0.041%          0.041%
power, workload                        66.1 mW         66.1 mW
DRC markers                            0               0
``rtl`` points on random cycles        11 of 33,280    10 of 33,280
=====================================  ==============  ==============

Timeline
--------

==============================================  =========  ========
Step                                            Start      Minutes
==============================================  =========  ========
synthesis to the final 1.0 database             23:25      49
1.0 views and power feed points                 00:14      4
1.0 sign-off run (7 jobs)                       00:18      45
1.1 copy, synthesis, ECO and views              00:18      9
1.1 sign-off run (7 jobs)                       00:27      47
project checks on both databases                01:14      7
==============================================  =========  ========

Each sign-off run spent most of its time in DRC (2,806 s and 2,859 s), and
the two ran side by side. The whole ``make signoff`` took 116 minutes, 18
more than run signoff-6 took for release 1.0 alone. DRC density was not
checked, and DRC and LVS treat the SRAMs as the kit's black boxes.
