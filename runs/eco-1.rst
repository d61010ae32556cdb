eco-1: first ECO of release 1.1
===============================

The ECO of the ``ID`` register ran on the final database of run signoff-6
(release 1.0, commit ``fa12ca8``), at commits ``75de8d6`` and ``88dfec2``
in the main work tree, after the specification had fixed its targets at
commit ``2fba58b``. ``make id_synth id_eco id_handoff`` built the copy's
netlist, the ECO database and its views, and ``signoff run
signoff/rana_tnr_id.toml`` judged them. The run decided the ECO script and
the 1.1 configuration that run signoff-7 then used from a clean checkout.

::

    PLACEMENT DIGEST PASS
    ECO added sg13g2_a21o_1              16
    ECO added sg13g2_and4_1               1
    ECO added sg13g2_buf_2                3
    ECO added sg13g2_fill_1              12
    ECO added sg13g2_fill_2               1
    ECO added sg13g2_fill_4               2
    ECO added sg13g2_nor4_1               2
    ECO added sg13g2_or2_1                6
    ECO added sg13g2_tiehi               16
    ECO added sg13g2_tielo               16
    ECO 75 cells added, 60 of them logic and 15 fill
    ECO 55 fill cells of release 1.0 taken out
    ECO 76 nets routed again, 44 of them new, 0 hold cells, 0 antenna rounds
    [INFO DRT-0199]   Number of violations = 0.
    PASS  frozen       5 of 5 items passed, 225 s
    PASS  equiv        6 of 6 items passed, 140 s
    PASS  electrical   19 of 19 items passed, 188 s
    PASS  slack        39 of 39 items passed, 192 s
    PASS  lvs          13 of 13 items passed, 896 s
    PASS  drc          3 of 3 items passed, 2691 s
    PASS  goals        5 of 5 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rana_tnr-id: run once with --record, and commit it
    SIGNOFF FAIL rana_tnr-id (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every check but ``record`` passed. ``record`` had no row of ``rana_tnr-id``
to compare with, because no run with ``--record`` had been made yet, and
signoff-7 wrote it. The six project checks (``id_port_registers`` to
``id_utilization``) passed on the same database.

The new gates replaced runs of fill of exactly their width where one lay
within 60 um, and 15 fill cells closed the rest of the runs. With
placement parasitics, the 22 flops behind the new gates had at least
0.218 ns of hold slack, so no delay cell went in, and after routing the
least was 0.216 ns. The AXI read paths through the gates kept at least
11.67 ns of setup slack.

Findings on the way
-------------------

- The first attempt named a decode gate and its output net alike
  (``u_cfg.u_regs.id_decode_low_0``). The sign-off command reads the
  netlist with Yosys, which refused the cell name (``Cannot add cell ...
  because a signal with the same name was already created``), so the nets
  were renamed ``id_low_*``.
- ``[frozen]`` first excepted ``FILLER_*`` from the placement comparison.
  The command failed the except with ``1 frozen.except names that match no
  change: FILLER_*``, because its placement comparison leaves fill out, so
  the except was dropped and the specification says so.
- The command counts 44 cells added where the script counts 60 logic
  cells. The difference is the 16 ties whose outputs are left unconnected,
  which the command leaves out of the netlist it compares. Both counts lie
  under the bound of 100.

The digest check was seen to fail on a changed database. A copy of the 1.0
database with one fill cell (``FILLER_0_0``) moved by one site gave::

    placement of rana_tnr: 174761 instances, sha256 5cbc633ac25beffe748921b0be570f29df7e3ada0819a376284ebbce9f4274bf
    PLACEMENT DIGEST FAIL: expected 174761 instances, sha256 463e468a0b45300b158494a7e23c95289557b7487dda6cba4f39dd81e0422952

and exit status 1, which stops ``make id_eco`` before the ECO script.

The 1.1 bench was seen to fail on bad inputs, each on a throwaway copy of
the patched RTL, with every run ending in BENCH FAIL:

- minor number 2: ``register 030 reads 52540102, expected 52540101``;
- ``ID`` decoded at 0x034: ``AXI: unused address: register 034 reads
  52540101, expected 00000000``;
- the 1.0 RTL under the 1.1 bench: ``ID read held from the end of the AXI
  reset: ID reads 00000000, expected 52540101``.

With the patch as committed, the 11 bench runs passed in 7.6 s of
simulation, and the unpatched 1.0 bench still passed on the 1.0 RTL.

Before and after
----------------

==================================  ==============  ==============
Figure (sign-off command)           1.0 signoff-6   1.1 eco-1
==================================  ==============  ==============
cells_added                         n/a             44 (bound 100)
nets_rerouted                       n/a             89 (bound 130)
logic cells of the final netlist    41,065          41,162
synthesized cells                   61,866          62,071
setup slack, func, slow             +0.191 ns       +0.191 ns
hold slack, worst corner            +0.060 ns       +0.059 ns
worst SRAM output capacitance       59.9 fF         59.9 fF
IR drop, VDD                        0.041%          0.041%
power, workload                     66.1 mW         66.1 mW
DRC markers                         0               0
==================================  ==============  ==============

The worst hold path moved by 0.7 ps, because the router moved 13 nets
beside the touched ones. DRC density was not checked, and DRC and LVS
treat the SRAMs as the kit's black boxes, as in 1.0.
