Sign-off with the far clock pins found
======================================

The clone of run signoff-2 was brought to commit ``716c58d`` and ``make
signoff SIGNOFF_ARGS=--record`` ran again. Only the ECO stage and what
follows it ran anew, because the earlier stages' inputs were unchanged.

The ECO now found every far flop, split 34 leaves with one ``sg13g2_buf_4``
at the centroid of each leaf's far flops, and added 65 hold buffers::

    ECO 34 clock leaves split
    [INFO RSZ-0032] Inserted 65 hold buffers.
    ECO 99 cells added, 197 nets routed again
    worst slack max 0.150
    worst slack min 0.005

Sign-off passed slack again, and the slew of the ``u_ref1`` read-capture
flops came under the limit, but six other flops failed::

    PASS  slack        39 of 39 items passed, 205 s
    FAIL  clocks       14 of 16 items passed, 383 s
            fail slew/func/typ_1p20V_25C: 155.5 ps (at most 150), u_dem.u_fifo.read_pointer[1]_reg/CLK; 6 of 10380 pins over

The new leaf ``clk_leaf_26`` drives six flops from 505 to 982 um in x and
616 to 862 um in y: the far flops of the old leaf lay in opposite
directions, so one buffer at their centroid still drove two long wires.
Commit ``d31a01a`` gives each far flop a buffer of its own, placed beside it
(run signoff-4).

The run was stopped in DRC once signoff-4 had passed the clock checks, so DRC
and the project's own checks did not run on this database. Every other check
passed, LVS included.
