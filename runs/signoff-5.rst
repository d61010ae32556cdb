signoff-5: clean run of the port-register RTL, one SRAM output over its limit
=============================================================================

A clean clone of commit ``2a21c55`` with an empty ``build/`` ran ``make
signoff THREADS=8``: synthesis to GDS in about 45 minutes, the hand-off views,
then the sign-off command with ``--record`` (about 44 minutes) and the project's
checks. The first call passed ``--record --release`` together, which the
command refuses, so the sign-off step was started again on the same
database with ``--record`` alone.

::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

    FAIL  electrical   15 of 19 items passed, 158 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_luma.u_macro/A_DOUT[47] 75.14 fF (at most 64)
            fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_luma.u_macro/A_DOUT[47] 67.55 fF (at most 64)
    PASS  slack        39 of 39 items passed, 164 s
    PASS  clocks       16 of 16 items passed, 264 s
    PASS  lvs          13 of 13 items passed, 868 s
    PASS  drc          3 of 3 items passed, 2660 s
    SIGNOFF FAIL rana_tnr (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Every other check of the command passed. The project's checks did not finish
in this run: the flow's Makefile was changed in the clone while they ran, so
their sub-make began to rebuild the clock tree, and the run was stopped. The
port-register check had passed by then, and ``make clock_check`` on the
routed database read insertion 1.761 to 2.193 ns and skew 0.432 ns.

Cause
-----

The read capture flop ``u_luma.rd_data[47]_reg`` was placed 291 um east of
its SRAM pin, and the net is routed around the pin edge to 67 fF at the
typical corner, over the macro's 64 fF limit. Its capacitance never showed
in the flow: global routing estimated the net under the 32 fF that its cap
margin leaves, and the ECO repairs only hold. On the ECO database 60 of the
432 SRAM outputs reach a load more than 150 um away and 19 more than 200 um,
most of them on the lower pins of the turned ``u_line2`` and on the west
end of ``u_ref0``, where the rows beside the pins are full.

Fix
---

``flow/sram_outputs.tcl``, sourced by the ECO after the SRAM input branches
and before its hold repair, gives every SRAM output that drives a flop more
than 150 um away a ``sg13g2_buf_4`` beside the pin. A net whose far load is
already a repeater of the flow is left alone, and a buffer that the
legalizer puts farther from the pin than half the flop's distance is taken
out again. The stamps of the clock tree, global routing and ECO stages now
include the two SRAM scripts that they source.

Three forms were tried on the routed database of this run, each through
the ECO, the GDS and ``signoff run --only
electrical,slack,clocks,routing,antenna,placement``:

==============================  ========  ===============================  =========
ECO form                        buffers   worst SRAM output, slow (fF)     setup (ns)
==============================  ========  ===============================  =========
none (signoff-5)                0         75.1, ``u_luma`` A_DOUT[47]      +0.191
buffer at the pin, any load     60        65.4, ``u_line2`` A_DOUT[62]     +0.177
buffer halfway to the load      60        72.0, ``u_line2`` A_DOUT[62]     +0.161
at the pin, flops only, undo    31 (4)    59.9, ``u_line2`` A_DOUT[63]     +0.191
==============================  ========  ===============================  =========

The first two failed for one reason. The lower pins of the turned
``u_line2`` face a 61 um channel beside ``u_line1`` that the two halos fill,
so no cell can sit within about 200 um of them, and the west end of
``u_ref0`` is in the same way over ``u_cur``. Their nets already ran to a
repeater at the channel's mouth, and a new buffer was legalized beyond it
and made the net longer. The last form keeps 31 buffers, at most 106 um from
their pins, and takes out 4. Its worst SRAM output is 59.9 fF at the slow
corner, 4.1 fF inside the limit, on one of those channel pins. That margin
is set by the floorplan and is the thinnest electrical margin of the block.

==========================================  ==========  ==========
Figure                                      signoff-4   signoff-5
==========================================  ==========  ==========
setup slack, func, slow (ns)                +0.060      +0.191
hold slack, fast (ns)                       +0.049      +0.060
clock skew, sign-off command (ns)           0.599       0.456
clock skew, project (ns)                    0.532       0.432
clock slew at register pins (ps)            83.7        51.5
SRAM output capacitance, worst (fF, slow)   under 64    75.1
power, workload, typical (mW)               66.7        66.1
IR drop, worst rail                         0.042%      0.041%
DRC markers, router violations              0, 0        0, 0
==========================================  ==========  ==========
