signoff-9: clean run of all three configurations
================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a clean clone of
commit ``82bf29d`` with an empty ``build/``, after two clean runs had been
stopped early (commit ``03900d1``, stopped 23 minutes in when the power miss
of signoff-8 was understood, and commit ``8cce317``, stopped 5 minutes in
for the port-cone mapping). It took 106 minutes, and make ended with exit 2 for the compact's sign-off failure.

::

    PLACEMENT DIGEST PASS
    DIGEST none: build/compact/flow/final/rana_tnr.odb is not checked against a released placement
    ECO 2 address fanout buffers
    ECO 81 cells added, 62 of them logic and 19 fill
    SIGNOFF PASS rana_tnr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rana_tnr-id: 30 passed; not applicable: rebuilt, levels, faults, record
    FAIL  electrical   15 of 19 items passed, 206 s
            fail slew/func/slow_1p08V_125C: 6 pins over; worst u_luma.u_macro/A_DIN[25] 0.8607 ns (at most 0.5952), u_luma.u_macro/A_DIN[57] 0.8086 ns (at most 0.5952)
    FAIL  goals        6 of 7 items passed, 0 s
            fail power_mw: 66.403 (at most 66.135)
    SIGNOFF FAIL rana_tnr-compact (not signed off): 28 passed; failed: electrical, goals; not applicable: rebuilt, levels, faults, record
    PASS  port_registers
    PASS  scan_shift
    PASS  reset_four_state
    PASS  clock_insertion
    PASS  slice_map
    PASS  utilization
    PASS  id_port_registers
    PASS  id_scan_shift
    PASS  id_reset_four_state
    PASS  id_clock_insertion
    PASS  id_slice_map
    PASS  id_utilization
    PASS  compact_port_registers
    PASS  compact_scan_shift
    PASS  compact_reset_four_state
    PASS  compact_clock_insertion
    PASS  compact_slice_map
    PASS  compact_utilization

Releases 1.0 and 1.1 were signed off again from the same checkout. The
compact's fanout (two address buffers) and port-register misses of
signoff-8 are gone: electrical fanout passes, and every input reaches its
register through at most two gates.

Two items of the compact failed:

- **Slew.** Six data inputs of ``u_luma`` reach 0.861 ns against the SRAM's
  0.595 ns at the slow corner. The power recovery at global route, new in
  this run, downsized the drivers of these long nets after
  ``repair_design`` had sized them, and the hold repair that follows does
  not look at slew. A second ``repair_design`` after the power recovery
  was tried on a copy of this run's compact, from its clock tree database
  with 6 threads. It left setup at -0.075 ns at global route and -0.038 ns
  after the ECO stage's extraction (+0.112 ns in this run), so it was not
  kept, and its slew was not measured.
- **Power.** 66.403 mW against the bound of 66.135 mW, 0.043 mW below
  signoff-8. The recovery resized 1,043 cells at global route, but the
  gain that the trial on the routed database of signoff-8 promised
  (0.7 mW with placement parasitics) did not come through. That trial
  resized cells after hold repair and timed them without extraction. The
  setup margin fell from +0.484 to +0.037 ns. This is the first of the
  attempts on the power target; it stays in ``signoff/pending``.

=======================  ================  ================  ================
Figure                   1.1 (signoff-7)   1.1c (signoff-8)  1.1c (signoff-9)
=======================  ================  ================  ================
die (um2)                3,459,839         3,318,866         3,318,866
cells placed             63,361            45,893            45,808
reset ties               9,160             1,246             1,264
setup, slow (ns)         +0.191            +0.484            +0.037
hold, fast (ns)          +0.059            +0.048            +0.056
clock skew (ns)          0.453             0.464             0.357
clock slew (ps)          51.4              46.6              47.0
power (mW)               66.135            66.446            66.403
IR drop                  0.041%            0.045%            0.042%
wire (um)                3,282,120         3,102,677         3,104,688
DRC                      0                 0                 0
ECO cells added          44                44                46
ECO nets rerouted        89                81                92
=======================  ================  ================  ================
