compact-4: one more clock stage ahead of the line macros of the compact
======================================================================

On the compact's 375-row layout of run signoff-14 the project's clock check
failed:

::

    late        min 1.824  mean 2.019  max 2.303 ns (insertion)
    early       min 1.617 ns
    skew        0.603 ns, common path credit 0.083 ns
    skew pair   late u_ref.g_entry[0].entry_word[0]_reg/CLK
                early u_line0.u_macro/A_CLK
    sram        late 1.824  early 1.617 u_line0.u_macro/A_CLK
    sram        late 1.839  early 1.637 u_line1.u_macro/A_CLK
    sram        late 1.841  early 1.638 u_line2.u_macro/A_CLK
    FAIL clock_insertion: skew 0.603 ns above 0.600 ns between u_ref.g_entry[0].entry_word[0]_reg/CLK and u_line0.u_macro/A_CLK

Diagnosis
---------

The latest sinks sit behind the ``u_ref`` entry gates: trunk, ``clk_gates_0``,
one delay buffer, ``clk_gates_0_1``, the ``sg13g2_slgcp_1`` gate (0.27 ns)
and three buffers of its own subtree, 2.303 ns late. The line macros'
clock pins end a chain of three ``sg13g2_buf_2`` stages below
``clk_gates_1_7`` at 1.824 ns late. The three line macros stood 0.46 to
0.48 ns ahead of the latest late arrival, while every other SRAM stood
0.44 ns or less ahead. Delaying the SRAM clock costs read setup (the
``u_line0`` reads kept 0.821 ns) and hold at the SRAM inputs, which the
ECO stage repairs.

Fix
---

Commit ``24c4077``. The flow's ECO stage gives every SRAM clock pin more
than ``sram_clock_lead`` ahead of the latest late arrival one more stage of
``clock_delay_buffer`` before hold repair. The compact sets 0.45 ns, 1.0
and the speed grade leave it at 0 and skip the step. The ECO stage of 1.0,
run again with the new script into a separate folder on 1.0's routed
database and route parasitics, gave the placement digest of 1.0's own ECO
database (``36fe8a8c...``). The speed grade's ECO stage was not run again.

The compact's ECO and finish stages were run with make's own commands on
its routed database of signoff-14, with 7 threads. The new settings change
the stamps of every stage, but they are read only by the ECO stage, so the
stages up to routing were not run again and their stamps were brought up to
date by hand in the working build. A clean build runs every stage. The ECO
stage reported:

::

    ECO u_line0.u_macro/A_CLK clock at 1.824 ns, latest sink 2.303 ns: one stage added
    ECO u_line1.u_macro/A_CLK clock at 1.839 ns, latest sink 2.303 ns: one stage added
    ECO u_line2.u_macro/A_CLK clock at 1.841 ns, latest sink 2.303 ns: one stage added
    ECO 54 cells added, 108 nets routed again

against 44 cells and 88 nets before. Detailed route ended with no
violation. The placement digest was written again, ``make compact_build``
ran the 1.1 ECO (79 cells, one diode in one antenna round, as in
signoff-14) and the views, and the project's checks on the compact passed:

::

    skew        0.578 ns, common path credit 0.083 ns
    skew pair   late u_ref.g_entry[0].entry_word[0]_reg/CLK
                early u_dem.u_fifo.head[17]_reg/CLK
    sram        late 1.927  early 1.709 u_line0.u_macro/A_CLK
    PASS  compact_port_registers ... PASS  compact_utilization

The compact's sign-off run on this database, ``signoff run
signoff/rana_tnr_compact.toml -j 5 --record``, took 42 minutes:

::

    PASS  drc          3 of 3 items passed, 2032 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS rana_tnr-compact: 30 passed; not applicable: rebuilt, levels, faults, record

DRC ran the kit's six extra decks, with no marker in any report.

Before and after
----------------

==========================  ==========================  ==========================
figure                      signoff-14                  compact-4
==========================  ==========================  ==========================
skew with OCV               0.603 ns                    0.578 ns
insertion (late)            2.303 ns                    2.303 ns
earliest early arrival      1.617 ns (u_line0)          1.642 ns (a flop)
setup, slow corner          +0.539 ns                   +0.474 ns
hold, fast corner           +0.064 ns                   +0.051 ns
power at the workload       65.491 mW                   65.501 mW
die                         3,318,866 um2               3,318,866 um2
==========================  ==========================  ==========================

Not checked or left open
------------------------

- This run is not a ``make signoff`` of all four configurations. A clean
  ``make signoff`` of the final commit was not run.
- The skew keeps 22 ps to the limit.
- DRC density was not checked by the command, and DRC and LVS treat the
  SRAMs as black boxes.
