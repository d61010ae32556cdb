compact-1: first compact layout, to global route
================================================

The compact's settings of commit ``b14aab4`` (``&nf`` mapping, shared reset
ties, 100 um channel beside ``u_line2``) built the 1.0 RTL into
``build/compact/flow`` with 8 threads, through global route. The floorplan
counted 1,309 ties for the 9,160 reset pins and gave the core that the
specification derives.

::

    CORE 9160 reset ties counted as 1309
    CORE cells 945148 um2 (scan flops), macros 762835 um2
    CORE 2268.00 x 1417.50 um, die 2304.48 x 1440.18 um, utilization 53.1%
    TIES 9160 reset pins on 1252 ties (7.32 pins a tie), 7908 ties removed
    clk   WNS   -0.063 ns  TNS     -0.224 ns  failing endpoints 7
    CTS round 3 clk_trunk_4_net sinks from 1.973 to 2.342 ns
    [INFO GRT-0018] Total wirelength: 4065019 um
    worst slack max 0.094
    worst slack min 0.086

=====================  ================  ==============
Figure                 release 1.0       compact-1
=====================  ================  ==============
core (um)              2316.48 x 1447.74 2268.00 x 1417.50
placed clk WNS         +0.441 ns         -0.063 ns
global route setup     +0.146 ns         +0.094 ns
global route hold      +0.080 ns         +0.086 ns
overflow               0                 0
wire at global route   4,319,344 um      4,065,019 um
routed nets            61,932            44,120
=====================  ================  ==============

Global routing had no overflow and slack was close to 1.0's, so the layout
itself was sound. The new ``pin_rows`` item of ``scripts/check_floorplan.tcl``,
written while this run placed, then found a second channel without rows: 70
of ``u_ref0``'s 264 signal pins faced only the halos of ``u_ref0`` and
``u_cur``, 60 um apart, the same fault as ``u_line2``'s. The compact's
``cur_channel`` of 100 um followed (commit ``1b115fb``), and the run was not
taken further as a candidate.

Its routed database was used once more. The 1.0 ECO stage on it stopped
at a Tcl error at line 88 of ``flow/eco.tcl`` ("invalid command name
point_path_count"), because the script was rewritten on disk while the
stage read it. The stage's commands and the 1.1 ECO were then run by hand on
that database to try the ECO on a compact database ahead of the clean run.
