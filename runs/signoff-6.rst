signoff-6: clean sign-off of the block
======================================

A clean clone of commit ``fa12ca8`` with an empty ``build/`` ran ``make
signoff THREADS=8 SIGNOFF_ARGS=--record``: synthesis to GDS, the hand-off
views with their check and port timing, the sign-off command in both modes
at every corner, and the project's checks (98 minutes in all).

::

    CTS 2141 free flops, 106 gates and SRAMs
    SRAM 31 output buffers kept, at most 106 um from their pins, 4 taken out
    ECO 123 cells added, 244 nets routed again
    PASS views
    PASS  bench        15 of 15 items passed, 105 s
    PASS  electrical   19 of 19 items passed, 162 s
    PASS  slack        39 of 39 items passed, 166 s
    PASS  clocks       16 of 16 items passed, 252 s
    PASS  mutants      2 of 2 items passed, 702 s
    PASS  ir           2 of 2 items passed, 770 s
    PASS  lvs          13 of 13 items passed, 910 s
    PASS  drc          3 of 3 items passed, 2751 s
    figures: bench_tile_cycles=128 bench_tile_latency=272 synth_cells=61866 die_area_um2=3.4598e+06 core_area_um2=3.3537e+06 cell_area_um2=1.1738e+06 wire_length_um=3.2809e+06
      power_mw=66.135 period_ns=8.333 setup_slack_ns=0.19115 hold_slack_ns=0.060162
      timed_endpoints=45544 exceptions=8 excepted_endpoints=3260 max_delays_ns=8.333
    SIGNOFF PASS rana_tnr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  port_registers
    PASS  scan_shift
    PASS  reset_four_state
    PASS  clock_insertion
    PASS  slice_map
    PASS  utilization

The sign-off command gave SIGNOFF PASS with every check it judges, DRC and
LVS included, and every project check passed. ``signoff/pending`` is empty,
so the block is signed off at commit ``fa12ca8``. ``record`` wrote
``runs/signoff.csv`` from this run. Frozen, rebuilt, levels, faults and
record read N/A, because the configuration freezes nothing and lists no
rebuilt view or fault, the block is one flat level, and the record was
written rather than compared. DRC left density unchecked and treats
the SRAMs as the kit's black boxes.

The stages up to global routing gave the same databases as run signoff-5,
because the flow repeats exactly at 8 threads, and the ECO then buffered 31
SRAM outputs (``SRAM 31 output buffers kept, at most 106 um from their
pins, 4 taken out``).

Closure figures
---------------

The table gives each figure that the closure work moved, from run
signoff-4 (the last sign-off before it) to this run.

==================================================  ================  ================
Figure                                              signoff-4         signoff-6
==================================================  ================  ================
gates from ``wb_ready`` to its first register       8                 2
gates from ``rgb_ready``                            5                 2
gates from ``axi_araddr``                           10                0
gates from the AXI valids and readies               3 to 4            2
``tile_latency`` at ``SAD_COLUMNS`` 6 and 9         272, 232          272, 232
clock skew, project, slow (ns)                      0.532             0.430
clock skew, sign-off command (ns)                   0.599             0.453
clock insertion, min to max, slow (ns)              1.769 to 2.301    1.761 to 2.191
flops over 250 um from their leaf buffer            55                0
clock buffers added per flop by the ECO             55                0
clock slew at register pins, typical (ps)           83.7              51.4
setup slack, func, slow (ns)                        +0.060            +0.191
hold slack, fast (ns)                               +0.049            +0.060
worst SRAM output load, slow (fF)                   under 64          59.9
die area (um2)                                      3,459,839         3,459,839
power, workload, typical (mW)                       66.7              66.1
IR drop, worst rail                                 0.042%            0.041%
DRC markers                                         0                 0
==================================================  ================  ================

- Port registers (commit ``8b9cef6``): each ready input goes through a skid
  buffer that keeps its stream at full rate, and the AXI4-Lite channels use
  registered handshakes. The change had its own review (design review,
  "Review of the port-register change"), and every finding has a test.
- Clock tree (run cts-1): leaves are bounded by 200 um as well as by 8
  sinks. The command's skew differs from the project's because it scales
  the extracted capacitance by 1.12 at the slow corner, takes the middle of
  the derated early and late arrivals and leaves SRAM clock pins out, while
  the project's figure counts them.
- SRAM hold delay (run sram-1): every SRAM input that shares a net with
  logic has a branch of its own, so the hold delay cells sit on that
  branch.
- Floorplan (run place-3): the west demosaic cluster is the demosaic input
  FIFO, placed by its 768-entry write side. A placement region beside the
  line SRAMs cost setup, wire and hold buffers, so the specification now
  states why the FIFO and the blend logic lie where the placer puts them.

Worst paths and margins
-----------------------

We read the ten worst setup paths at the slow corner and the ten worst hold
paths at the fast corner from the sign-off's timing reports
(``timing/func/*/sta.tsv``).

Setup at the slow corner, func mode:

=========  ==============================================  =====================================================
slack ns   from                                            to
=========  ==============================================  =====================================================
+0.191     ``u_dem.row_flush_reg``                         ``u_dem.u_rows.g_capture[7]`` clock-gate enable
+0.240     ``u_dem.row_flush_reg``                         ``u_dem.u_rows.g_capture[5]`` clock-gate enable
+0.386     ``u_line2.u_macro/A_DOUT[63]``                  ``u_line2.rd_data[63]_reg``
+0.396     ``u_line2.u_macro/A_DOUT[57]``                  ``u_line2.rd_data[57]_reg``
+0.402     ``u_dem.row_flush_reg``                         ``u_dem.u_rows.g_capture[6]`` clock-gate enable
+0.403     ``u_line2.u_macro/A_DOUT[60]``                  ``u_line2.rd_data[60]_reg``
+0.404     ``u_line2.u_macro/A_DOUT[62]``                  ``u_line2.rd_data[62]_reg``
+0.407     ``u_line2.u_macro/A_DOUT[59]``                  ``u_line2.rd_data[59]_reg``
+0.415     ``u_line2.u_macro/A_DOUT[61]``                  ``u_line2.rd_data[61]_reg``
+0.419     ``u_line2.u_macro/A_DOUT[16]``                  ``u_line2.rd_data[16]_reg``
=========  ==============================================  =====================================================

Hold at the fast corner, func mode:

=========  ==============================================  =====================================================
slack ns   from                                            to
=========  ==============================================  =====================================================
+0.060     ``axi_awaddr[11]``                              ``u_cfg.u_regs.aw_word[9]_reg``
+0.060     ``axi_awaddr[8]``                               ``u_cfg.u_regs.aw_word[6]_reg``
+0.062     ``u_dem.u_rows.g_capture[5].stored[14]_reg``    ``u_line2.u_macro/A_DIN[46]``
+0.063     ``u_dem.u_rows.g_capture[0].stored[5]_reg``     ``u_line1.u_macro/A_DIN[1]``
+0.064     ``u_ref.ref0_wr_data[33]_reg``                  ``u_ref0.u_macro/A_DIN[33]``
+0.066     ``axi_awaddr[5]``                               ``u_cfg.u_regs.aw_word[3]_reg``
+0.067     ``u_in.word_data[14]_reg``                      ``u_cur.u_macro/A_DIN[14]``
+0.067     ``u_ref.ref0_wr_data[12]_reg``                  ``u_ref0.u_macro/A_DIN[12]``
+0.068     ``scan_in[7]``                                  ``u_cfg.u_regs.aw_word[0]_reg`` (scan data)
+0.068     ``u_in.word_data[23]_reg``                      ``u_cur.u_macro/A_DIN[23]``
=========  ==============================================  =====================================================

None of the ten setup paths passes a hold delay cell. The delay cells on
the worst setup paths of the report sit only on AXI input paths, which keep
more than 7 ns.

Setup keeps 0.191 ns and hold 0.060 ns after every margin that the
specification sets: 0.25 ns of setup and 0.05 ns of hold uncertainty, 5%
on-chip variation on clock and data, and the extracted capacitance scaled
by 1.12 at the slow corner and 0.88 at the fast one. Those margins already
stand for jitter, skew variation, extraction error and local variation, so
any positive slack closes the block, and the slack above them is spare.

The worst setup path is a clock-gate enable of the demosaic row capture
from ``u_dem.row_flush_reg``, a control path with 14 repeaters on its
wires. The next are the reads of ``u_line2``, whose lower pins face the
channel beside ``u_line1``. The worst hold paths are AXI address inputs,
with their minimum input delay of 0 ns counted from the mean clock arrival,
and SRAM data inputs, whose hold times come from the kit's characterized
SRAM Liberty.

Project checks
--------------

=====================  ==========================================================
check                  result
=====================  ==========================================================
``port_registers``     every input at most 2 gates from a register, 15 outputs from flops
``scan_shift``         8 chains (seven of 1,416 or 1,417 flops, one of 477), 2,898 shift cycles
``reset_four_state``   no control output unknown after reset
``clock_insertion``    1.761 to 2.191 ns, skew 0.430 ns, over 9,913 flops and 8 SRAM clock pins
``slice_map``          798 slice registers on their sites
``utilization``        53.0% at the start, 57.7% at the end without fill
=====================  ==========================================================
