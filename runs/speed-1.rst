speed-1: trial of the 1.0 RTL at 7.5 ns with the compact's mapping
=====================================================================

Before any RTL change the 1.0 RTL was synthesized at 7.5 ns with the
compact's mapping (``&nf`` with 1.0's script on the port cones) and
implemented through placement with ``flow/speed.tcl`` of commit
``a837138`` into a folder of its own, with 4 threads. The settings of that
first trial had no ``late_cones`` list and no ``constraints/line_reads.sdc``,
since this RTL still reads the line store in one cycle, and the SRAM
capture flops were not yet fixed at their pins. ``&nf`` ignores the delay
target, so the netlist was the compact's, cell for cell.

::

    CORE 9160 reset ties counted as 1309
    CORE 2268.00 x 1417.50 um, die 2304.48 x 1440.18 um, utilization 53.1%
    TIES 9160 reset pins on 1253 ties (7.31 pins a tie), 7907 ties removed
    clk   WNS   -0.575 ns  TNS     -8.957 ns  failing endpoints 62
    aclk  WNS   -1.644 ns  TNS   -400.131 ns  failing endpoints 464

``scripts/endpoint_classes.tcl`` counted the failing endpoints by class with
ideal clocks, each clock gate's enable judged 0.37 ns early:

::

    cone u_dem.u_kernel                  10   -0.111  u_dem.edge_bottom_reg/Q -> u_dem.u_kernel.u_g.sum_v2[12]_reg/D
    cone u_in.cur_ready_reg               1   -0.575  u_cfg.u_core.set_width[0]_reg/Q -> u_in.cur_ready_reg/D
    cone u_ref.g_entry[*]                12   -0.428  u_ref.ref1_wr_data[0]_reg/Q -> u_ref.g_entry[2].entry_word[54]_reg/D
    cone u_ref.partials[*]_reg            2   -0.541  u_ref.ref1_wr_data[0]_reg/Q -> u_ref.partials[85]_reg/D
    slice u_blend.u_lane*.pipe_index_2    4   -0.133  u_blend.u_lane0.pipe_row_odd_1_reg/Q -> u_blend.u_lane0.pipe_index_2[2]_reg/D
    slice u_blend.u_lane*.pipe_sum_3      1   -0.041  u_blend.u_lane0.pipe_index_2[0]_reg/Q -> u_blend.u_lane0.pipe_sum_3[14]_reg/D
    sram read u_line2                    32   -0.125  u_line2.u_macro/A_DOUT[62] -> u_line2.rd_data[62]_reg/D

No read of the other seven macros failed, and no clock-gate enable came
within the 0.37 ns. Every ``aclk`` miss and 464 of the counted rows were
paths from ``scan_en`` into the AXI flops' scan enables and clock gates.
The flow leaves ``scan_en`` free and timed from ``clk``, so the crossing
bound of one core period applies to them, while the sign-off modes hold
``scan_en`` by case analysis. They are not part of the classes above.
With the 0.4 ns margin that the clock tree takes at 7.5 ns, three more
groups join: ``u_mv.group_entry`` (+0.041 ns), ``u_ref.ref_ready``
(+0.094 ns) and ``u_dem.u_rows.read_column`` (+0.260 ns), and the blend
carry stage (+0.090 ns).

The deep cones were 18 to 22 gate levels, of which ``&nf`` had left the
mapping at the delay bound of the deepest cone only. The noise product
(``pipe_index_2``) is the stage that the 1.1c layout also leaves short of
7.5 ns (specification, "Adders").

``scripts/power_scale.py`` put this netlist at 72.968 mW at the workload,
which is release 1.1c scaled to 7.5 ns, since the netlist is 1.1c's.

Decision: map the input cones of these registers for delay, as 1.0 does,
and keep ``&nf`` elsewhere (run speed-2), before any retiming.
