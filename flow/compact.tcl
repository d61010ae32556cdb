# SYNTHESIS
# &nf maps the ready logic of the AXI valid inputs three gates deep. Their
# cones keep the mapping of 1.0, which holds them to two.
set abc_script       flow/abc_compact.script
set port_cone_script flow/abc.script

# FLOORPLAN
# Rows in the channels under u_ref0 and beside u_line2, so that every SRAM
# pin faces cells and not only two halos.
set cur_channel   100.0
set line_channel  100.0
set pin_edge_rows 1

# REPAIR
set slice_keep_masters 1

# POWER
# The &nf mapping uses 2,644 mux2 and 958 mux4 cells where 1.0 has 589 and
# none, which costs about 1.1 mW of internal power at the workload.
# Downsizing on paths with slack at global route wins it back.
set power_recovery 1

# RESET TIES
# Up to eight reset pins a tie, the kit's fanout limit, within 80 um of half
# perimeter. The floorplan counts seven pins a tie, the share that the trial
# placement of this netlist reached (7.35).
set reset_pins_per_tie 8
set reset_tie_reach    80.0
set reset_tie_band     40.0
set reset_tie_share    7.0
