First full sign-off, SAD_COLUMNS = 6
====================================

The flow from synthesis to GDS (37 minutes at 8 threads) ran by ``make
finish`` in a clean clone of commit ``781918a``, the RTL freeze. The clone
was then brought to commit ``a27a021``, which changes no input of a flow
stage, and ``make signoff SIGNOFF_ARGS=--record`` ran there: the
hand-off views, the whole ``signoff run signoff/rana_tnr.toml`` in both modes
at the slow, typical and fast corners (50 minutes, 44 of them in DRC), and the
project's own checks. A run of the command on the older routed database of
route-1 the same day had shown only two faults of configuration: the unread
byte-offset and protection inputs and the constant AXI responses needed
``[[allow]]`` entries, and ``runs/signoff.csv`` did not exist yet.

The verdict is SIGNOFF FAIL on two checks::

    FAIL  slack        37 of 39 items passed, 169 s
            fail hold/func/fast_1p32V_m40C: -0.01812 ns (at least 0), u_blend.ref0_rd_addr[0]_reg/Q to u_ref0.u_macro/A_ADDR[0]; 5 of 21180 endpoints miss, by 0.03671 ns in all
            fail hold/shift/fast_1p32V_m40C: -0.018098 ns (at least 0), ...
    FAIL  clocks       14 of 16 items passed, 420 s
            fail slew/func/typ_1p20V_25C: 168.6 ps (at most 150), u_ref1.rd_data[30]_reg/CLK; 2 of 10380 pins over
    PASS  drc          3 of 3 items passed, 2644 s
    PASS  lvs          13 of 13 items passed, 842 s
    SIGNOFF FAIL rana_tnr (not signed off): 26 passed; failed: slack, clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passed: design, size, structure, placement, antenna, bench,
equivalence, grid, crossings, parasitics, electrical, corners, coverage,
constrained, exceptions, clocks apart from the slew, SDC, gate-level
simulation of both netlists, power, macros, routing, mutants, the RTL proof,
IR drop, LVS, DRC and the goals. Lock reads N/A because the clone has no
locked copy beside it, and ``record`` wrote its first row.

Diagnosis
---------

- Hold. The five misses are address pins of ``u_ref0``, driven straight from
  the blend's read-address registers. Global-route repair had left 84 ps of
  hold at the fast corner on estimated wires. After detailed routing the
  extracted wires are shorter than the estimate, and sign-off takes 0.88 of
  the extracted capacitance at the fast corner, which together took about
  100 ps away.
- Clock slew. The leaf net ``clk_free_3_7_4_net`` clocks six ``u_luma``
  read-capture flops and two ``u_ref1`` read-capture flops that lie 270 to
  280 um from its buffer, across the channel under ``u_ref1``. The clustering
  joined them by their clock arrival, not their distance.

Both are local to the routed database, so they are repaired by an ECO stage
on it (``flow/eco.tcl``) instead of a new global route.

Own checks
----------

=====================  ======  ===================================================
check                  result  figures
=====================  ======  ===================================================
``port_check``         open    wb_ready 8 gates, rgb_ready 5, axi_araddr 10, listed
``scan_shift``         pass    7 core chains of 1,416 to 1,417 flops and one AXI
                               chain of 466, 2,898 shift cycles
``reset_check``        pass    no control output unknown after either reset
``clock_check``        pass    insertion 1.769 to 2.109 ns, skew 0.339 ns
``slice_check``        pass    798 slice registers on their sites
``utilization``        pass    starting 53.0%, 57.5% without fill at the end
=====================  ======  ===================================================

Figures
-------

======================================  ===========
figure                                  value
======================================  ===========
setup slack, slow corner, func          +0.038 ns
hold slack, fast corner                 -0.018 ns
hold slack, slow corner                 +0.058 ns
clock skew (sign-off)                   0.400 ns
clock slew, worst                       168.6 ps
port skew                               0.228 ns
power, workload, typical corner         66.5 mW
IR drop, worst rail                     0.042% (0.50 mV)
DRC markers                             0
router violations                       0
logic cells, synthesis                  41,051
registers                               10,380
core                                    2316.5 x 1447.7 um
coverage, lines and branches            100%, 99.6%
mutants                                 28 of 30, 19 of 20
======================================  ===========

The setup slack fell from +0.252 ns at route-1 to +0.038 ns. The RTL changed
between the two (the registered input streams), and so did the synthesized
netlist and the core, which the floorplan sizes from it. The worst setup path
was not studied in this run. The SPEF of the kit has one process corner, so
the IR-drop figure rests on the feed points of the chip grid that the
integration notes assume, and power on the typical corner.
