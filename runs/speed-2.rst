speed-2: delay mapping on the late cones, through global routing
=================================================================

The trial of run speed-1 was repeated with the ``late_cones`` list of
``flow/speed.tcl`` (commit ``a837138``), whose registers' input cones are
mapped with 1.0's delay script before ``&nf`` maps the rest. The RTL was
still 1.0's, so the line-read constraints were left out, and the SRAM
capture flops were not fixed at their pins. It ran with 4 threads to
placement and with 6 from there through the clock tree and global routing.

::

    CORE cells 951161 um2 (scan flops), macros 762835 um2
    CORE 2274.24 x 1421.28 um, die 2310.72 x 1443.96 um, utilization 53.0%
    clk   WNS   -0.395 ns  TNS    -14.651 ns  failing endpoints 120
    CTS round 3 clk_trunk_4_net sinks from 2.232 to 2.557 ns
    CTS 182 delay buffers
    worst slack max -0.183        (global route)
    worst slack min 0.079
    [INFO GRT-0018] Total wirelength: 4104511 um

At placement every class of run speed-1 had cleared except the line reads.
A new one appeared, 87 ``pipe_diff`` registers of the SAD columns at
-0.395 ns. Their path began at ``u_sad.pass_select[7]_reg``, whose Q pin
drove 227 fF, followed by an ``or4`` and five ``sg13g2_buf_1`` in series
that the placement's electrical repair had left on a wide select net, so
it was a matter for timing repair, not for synthesis. After the clock
tree and the repair at global routing, with the clocks propagated, the
count by ``scripts/endpoint_classes.tcl`` was:

::

    port rgb_ready -> u_dem.rgb_frame_done_reg/D    1   -0.034
    sram read u_line0                              12   -0.097
    sram read u_line1                               2   -0.077
    sram read u_line2                              60   -0.275

The ``rgb_ready`` path carried a hold delay cell of 0.589 ns at the input
and three wire buffers to the register. Within 0.3 ns of the period were
only ``u_ref.g_entry`` (12 endpoints, +0.016 ns) and the flow-only
``scan_en`` and ``scan_mode`` paths into the AXI flops. No clock-gate enable,
no adder stage and no other SRAM read was within 0.3 ns. Global routing had
no overflow (Metal2 52.5%, Metal3 46.2%).

``scripts/power_scale.py`` put the netlist at 73.226 mW at the workload
(+0.257 mW for the delay-mapped cones), against the bound of 73.4 mW.

Decision: the speed patch takes the two-cycle line reads only. A retiming
of ``u_in`` and ``u_ref`` was written and passed the bench (54 flops and a
clock gate more, no added latency), but it is not applied, since delay
mapping closed those cones and the 54 flops would take about 0.18 mW of the
0.43 mW that the power bound leaves.
