# SYNTHESIS
# The core clock is 7.5 ns (CLK_PERIOD from make). The cones that miss it
# keep the delay mapping of 1.0, the others the area recovery of 1.1c.
set abc_script       flow/abc_compact.script
set port_cone_script flow/abc.script

# Registers whose input cones came out of the trial placement of the &nf
# netlist (run speed-1) within 0.4 ns of the period or short of it
set late_cones {
  u_in.cur_ready_reg
  u_ref.ref_ready_reg
  u_ref.partials*
  u_ref.g_entry*
  u_mv.group_entry*
  u_dem.u_rows.read_column*
  u_dem.u_kernel.*
  u_blend.u_lane*.pipe_index_2*
  u_blend.u_lane*.pipe_carry_3*
  u_blend.u_lane*.pipe_sum_3*
}

# CONSTRAINTS
# The line store is read in two cycles, and the scan controls' trees toward
# the aclk flops get four core cycles in the flow.
set extra_sdc [list constraints/line_reads.sdc constraints/scan_controls_133.sdc]

# FLOORPLAN
# A row segment gets both supplies only where it spans a TopMetal1 strap of
# each net, which needs the strap pitch and width, 44 um. The channel beside
# u_line2 is 110 um, so that its rows beyond the two halos are 50 um wide,
# and shorter segments are left out. With 100 um the speed netlist's core
# put a VSS strap outside the 40 um of rows there (PSM-0069, run speed-3).
set cur_channel   100.0
set line_channel  110.0
set min_row_sites 92
set pin_edge_rows 1
set capture_at_pins 1

# REPAIR
set slice_keep_masters 1

# CLOCK TREE
set clock_delay_buffer sg13g2_buf_2

# RESET TIES
# Shared by up to eight as in 1.1c. The floorplan counts seven pins a tie.
set reset_pins_per_tie 8
set reset_tie_reach    80.0
set reset_tie_band     40.0
set reset_tie_share    7.0
