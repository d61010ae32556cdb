signoff-8: first clean run with the compact
===========================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a clean clone of
commit ``579a556`` with an empty ``build/``. The compact's flow ran beside
1.0's with 7 threads and gave the same figures as run compact-2 up to global
route. Release 1.0 matched its digest before the 1.1 ECO. The sign-off runs
of 1.0 and 1.1 were stopped in DRC once the compact's run had ended, to free
the machine for the next run, so this run signed off neither release. The
project's checks then ran on all three databases.

::

    PLACEMENT DIGEST PASS
    DIGEST none: build/compact/flow/final/rana_tnr.odb is not checked against a released placement
    ECO 84 cells added, 60 of them logic and 24 fill
    FAIL  electrical   13 of 19 items passed, 194 s
            fail fanout/func/slow_1p08V_125C: 2 pins over; worst u_cfg.u_regs.ar_word[0]_reg/Q 9 (at most 8), u_cfg.u_regs.ar_word[1]_reg/Q 9 (at most 8)
    PASS  slack        39 of 39 items passed, 200 s
    PASS  frozen       5 of 5 items passed, 236 s
    PASS  ir           2 of 2 items passed, 1028 s
    PASS  drc          3 of 3 items passed, 2389 s
    FAIL  goals        6 of 7 items passed, 0 s
            fail power_mw: 66.446 (at most 66.135)
    SIGNOFF FAIL rana_tnr-compact (not signed off): 28 passed; failed: electrical, goals; not applicable: rebuilt, levels, faults, record
    FAIL  compact_port_registers (log build/checks/compact_id_port_check.log)

All other checks of the compact passed, DRC and LVS among them, and so did
the project's other checks on every database.

Three faults came out of it:

- **Fanout.** The compact's mapping had already given ``ar_word[0]`` and
  ``ar_word[1]`` eight loads, and the ECO's decode added a ninth. The ECO's
  own electrical check read only the lines that named its new cells, so it
  let them pass. The ECO script now puts a buffer beside the decode gate for
  such a bit and stops on any touched net over 8 pins (commit ``03900d1``).
  Run on both start databases of this run, it added two buffers on the
  compact and none on 1.0, where its database, DEF, netlist and GDS (time
  stamps aside) equal those of 1.1.
- **Power.** 0.311 mW over the bound. Per instance, the compact's logic has
  2,644 ``sg13g2_mux2_1`` and 958 ``sg13g2_mux4_1`` where 1.1 has 589 and
  none, and their internal power is 1.27 mW against 0.16 mW. The fewer
  buffers and inverters give 0.74 mW back, and the clock tree costs 0.19 mW
  more. A mapping without ``mux4`` adds 6,574 um2 of cells, which takes the
  core a row higher and the die over its bound, so the mapping stays.
  ``repair_timing -recover_power`` on this routed database, with placement
  parasitics, lowered the estimate from 66.8 to 66.1 mW (1,114 cells
  resized). The compact now recovers power at global route (commit
  ``8cce317``).
- **Port registers.** ``axi_arvalid``, ``axi_awvalid`` and ``axi_wvalid``
  pass three gates before their register (``inv``, ``a21oi`` or ``a22oi``,
  ``nand2``), against two in 1.0. ``&nf`` restructures the ready logic,
  ``(ready & ~valid) | reopen | take``. Mapping only the input ports' cones
  with 1.0's script gave three levels as well (``inv_2``, ``nand2_2``,
  ``nand3_1``) and 564 um2 more. This stays open.

=======================  ===============  =============
Figure                   1.1 (signoff-7)  compact
=======================  ===============  =============
die (um2)                3,459,839        3,318,866
setup, slow (ns)         +0.191           +0.484
hold, fast (ns)          +0.059           +0.048
clock skew (ns)          0.453            0.464
power (mW)               66.135           66.446
wire (um)                3,282,120        3,102,677
ECO cells added          44               44
ECO nets rerouted        89               81
=======================  ===============  =============

A second clean run of commit ``03900d1`` was stopped 23 minutes in, when the
power miss was understood, and the next clean run started from commit
``8cce317``.
