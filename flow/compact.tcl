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

# CLOCK TREE
# A delay chain drives one clock pin, so its buffers need no drive strength.
# sg13g2_buf_2 in a chain has sg13g2_buf_8's delay (0.095 ns a stage at the
# slow corner, 0.042 ns at the fast one), since each stage drives its own
# kind, and a quarter of its input capacitance and internal power. Run
# signoff-9's 177 delay buffers gave 66.403 mW at the workload as sg13g2_buf_8
# and 65.442 mW as sg13g2_buf_2, masters swapped in place.
set clock_delay_buffer sg13g2_buf_2

# The compact's tree left u_line0 to u_line2 0.46 to 0.48 ns ahead of the
# latest late arrival, which gave 0.603 ns of skew with OCV (run
# signoff-14). A pin more than 0.45 ns ahead gets one more stage at the ECO.
set sram_clock_lead 0.45

# RESET TIES
# Up to eight reset pins a tie, the kit's fanout limit, within 80 um of half
# perimeter. The floorplan counts seven pins a tie, the share that the trial
# placement of this netlist reached (7.35).
set reset_pins_per_tie 8
set reset_tie_reach    80.0
set reset_tie_band     40.0
set reset_tie_share    7.0

# SRAM TIES
# Bit masks, A_DLY and the BIST inputs of one macro share ties by eight along
# its pin edge. Eight A_BM pins span 78.7 um at the bit pitch of 11.24 um.
set macro_pins_per_tie 8
set macro_tie_reach    80.0
