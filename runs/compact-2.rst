compact-2: global route stopped by a resized slice register
===========================================================

Commit ``1b115fb`` widened the channel under ``u_ref0`` to 100 um, and the
compact was built again in a fresh folder with 8 threads. The floorplan
passed ``pin_rows`` with every SRAM signal pin in front of a row. Placement
lost setup on the paths from the frame width setting to the stream ready
flops, since ``u_cur`` now sits 40 um lower and the DMA pins under it are
closer together, but stayed within 5% of the period.

::

    TIES 9160 reset pins on 1246 ties (7.35 pins a tie), 7914 ties removed
    clk   WNS   -0.414 ns  TNS     -5.571 ns  failing endpoints 41
    [WARNING DPL-0005] Overlap check failed (1).
     u_blend.u_lane0.pipe_filt_4\[7\]_reg (sg13g2_sdfrbpq_2) overlaps u_blend.u_lane0.pipe_filt_4\[11\]_reg (sg13g2_sdfrbpq_1)
    [ERROR DPL-0033] detailed placement checks failed.

Setup repair at global route had upsized a blend-lane slice register from
``sg13g2_sdfrbpq_1`` to ``sg13g2_sdfrbpq_2``. The register is fixed on its
site, so the wider cell overlapped its neighbour in the slice. Release 1.0
never met this, because no repair there chose a slice register.

The first fix, ``dont_touch`` on the slice registers, stopped placement
itself: ``repair_design`` could then not buffer the nets that end on them
(``RSZ-3006``, ``u_sad.u_col[2].u_column.pipe_acc[9]_reg/SCD``). The fix
kept (commit ``579a556``) records each slice register's master before every
repair and swaps it back afterwards, in the compact only
(``slice_keep_masters``). The flow of 1.0 is unchanged: its placement,
rebuilt with the new scripts in a scratch folder, matched the 1.0 placed
database instance by instance and net by net.

With the fix the compact reached global route with no overflow:

::

    SLICES 1 registers back to their own master
    worst slack max 0.003
    worst slack min 0.097
    tns max 0.000

The two worst setup paths (+0.003 and +0.062 ns) run from
``u_cfg.u_core.set_width`` to ``u_ref.ref_ready`` and ``u_in.cur_ready``,
then the blend lanes from +0.128 ns. Setup was met and hold had margin, so
the clean run signoff-8 started from commit ``579a556``.
