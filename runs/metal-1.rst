metal-1: release number rewired on metal
========================================

A trial, not a release. ``make id_metal_trial`` took the ECO database of run
eco-1 (release 1.1), moved the release gates of bits 0 and 1 to their other
tie so that the register reads release 1.2, routed the two nets again and
wrote a copy. ``signoff run signoff/rana_tnr_id_metal.toml --only frozen``
then held the copy to the 1.1 database with ``base_layers`` kept.

::

    METAL release 1.2: bits 0, 1 moved to the other tie
    [INFO DRT-0199]   Number of violations = 0.
    METAL 0 nets break antenna rules
    PASS  frozen       6 of 6 items passed, 71 s
    SIGNOFF PARTIAL rana_tnr-id-metal (not signed off): 1 passed; not run: ...

========================  ==============
frozen item or figure     1.1 to 1.2
========================  ==============
base_layers               0 changes
placement                 0 changes
pins, pin order, outline  0 changes
clock tree                0 changes
cells_added               2
cells_removed             2
nets_rerouted             2
========================  ==============

Every cell stays where it was, so the wells, active, poly, implants and
contacts of release 1.1 serve release 1.2 unchanged, and only Metal1 to
Metal5 and their vias differ. The command counts a tie cell whose output
is unconnected as outside the netlist, so the two ties that change roles
show as two cells added and two removed while ``base_layers`` and
``placement`` find no change.

The copy was not signed off. DRC, LVS, timing and the bench were not run on
it, and the bench of release 1.1 expects 0x5254_0101.
