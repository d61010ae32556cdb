cts-1: clock leaves bounded by distance
=======================================

Run signoff-4 met the skew limit by 1 ps on the sign-off command's figure
(0.599 ns against 0.6) and 0.532 ns on the project's own. This run rebuilt
the clock tree on the placement of signoff-4, at 4 threads, through routing,
the ECO and the GDS, and judged it with ``make clock_check`` and ``signoff
run --only clocks,timing,electrical``. DRC, LVS, antennas and IR were not run
on it.

Cause
-----

The tree was split by count alone, and the nearest-centroid refinement filled
groups to capacity in order of distance, so the last flops of a part went to
whichever group was still open. On the routed database of signoff-4, 44
leaves had a radius over 200 um and 55 flops lay more than 250 um from their
leaf buffer. The worst leaf (``clk_free_3_7_4_net``) held six
``u_luma.rd_data`` flops below ``u_luma`` and two ``u_ref1.rd_data`` flops
above it. Its route ran around the SRAM, about 1,000 um of wire and 198 fF,
and reached 169.5 ps of clock slew at the typical corner. The ECO then gave
each far flop its own ``sg13g2_buf_4``, which made those flops one stage late
and took skew from 0.339 to 0.532 ns.

Fix
---

- Leaves are formed first over all sinks of a tree: parts of at most 64 sinks
  by bisection, then more groups in a part until each has at most 8 sinks,
  lies within 200 um of its centroid and spans no SRAM.
- Upper levels are built by count over the leaf buffers, so each flop keeps
  its depth.
- A refinement move goes only into a group with room.
- The per-flop clock buffers are gone from the ECO.

The bound is for 8 flops (2.75 fF each) on ``sg13g2_buf_16`` at the slow
corner, with 2.5 times the radius in wire (routed leaves without a macro
crossing had at most 2.2), 0.17 fF/um times the sign-off's 1.12 capacitance
scale, 2.5 ohm/um, and the whole net's capacitance behind the full path
resistance.

==========  ======  ===========  =====  ==========
Radius um   C fF    driver ps    RC ps  slew ps
==========  ======  ===========  =====  ==========
150         93      66           35     82
200         117     75           59     110
215         124     77           67     121
250         141     83           88     148
==========  ======  ===========  =====  ==========

A limit of 120 ps at the slow corner, 20% under the 150 ps limit of the
typical corner, gives 215 um, and we use 200 um.

Results
-------

=============================================  ===============  ===============
Figure                                         signoff-4        cts-1
=============================================  ===============  ===============
project skew, routed (ns)                      0.532            0.396
project insertion min / max (ns)               1.769 / 2.301    1.746 / 2.142
sign-off ``clock_skew_ns``                     0.599            0.363
sign-off ``clock_slew_ps`` (typical)           83.7             50.3
worst flop clock slew, slow (ps)               131.8            75.3
setup WNS slow / fast (ns)                     0.060 / 2.790    0.026 / 2.746
hold WNS slow / fast (ns)                      0.178 / 0.049    0.150 / 0.065
clock buffers                                  1,806            1,779
flops over 250 um from their leaf buffer       55               0
=============================================  ===============  ===============

Why the two skew figures differ
-------------------------------

In signoff-4 both took the same pins, ``u_dem.window5[58]_reg/CLK`` earliest
and ``u_ref1.rd_data[30]_reg/CLK`` latest (the far flop behind its ECO
buffer). The command's slow corner scales the extracted capacitance by 1.12,
which delayed the wire-heavy latest path by 112 ps and the earliest by 48 ps
(0.532 to 0.596 ns), and it takes the middle of the derated early and late
arrivals (+0.003 ns). It also leaves SRAM clock pins out. In cts-1 that makes
the project's figure the larger one, because its earliest pin is
``u_line0.u_macro/A_CLK`` at 1.746 ns. Over flops alone the project reads
0.317 ns.

Setup lost 34 ps on the path from ``u_ref.decim_beat[0]_reg`` to
``u_ref.partials[84]_reg``, mostly from a later launch clock. It still meets.
