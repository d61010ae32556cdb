# SYNTHESIS
set abc_script flow/abc_compact.script

# FLOORPLAN
# Rows in the channel between u_line1 and u_line2, so that the lower pins of
# u_line2 face cells and not only the two halos.
set line_channel 100.0

# RESET TIES
# Up to eight reset pins a tie, the kit's fanout limit, within 80 um of half
# perimeter. The floorplan counts seven pins a tie, the share that the trial
# placement of this netlist reached (7.35).
set reset_pins_per_tie 8
set reset_tie_reach    80.0
set reset_tie_band     40.0
set reset_tie_share    7.0
