source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
load_stage cts
set block [ord::get_db_block]

# ROUTING RESOURCES
# Crowding on Metal2 slows detailed routing most, so the lower layers keep
# the larger share of their tracks in reserve.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# GLOBAL ROUTE
file mkdir $flow_dir/grt
global_route -congestion_iterations 50 -congestion_report_file $flow_dir/grt/congestion.rpt -verbose

# TIMING REPAIR
# Wires now follow their routes, so setup and hold are repaired again, and
# only the nets of moved cells are routed anew. Extraction after detailed
# routing gave up to 1.8 times the capacitance on SRAM outputs, up to 2.4
# times the slew on nets over 400 um (clock-gate enables, SRAM inputs), 26 ps
# less hold and 85 ps less setup than this estimate, hence the margins and
# the repeaters on long wires.
estimate_parasitics -global_routing
set slice_masters [slice_masters]
repair_design -slew_margin 40 -cap_margin 50 -max_wire_length 400
repair_timing -setup -setup_margin 0.15 -repair_tns 100
source [file join [file dirname [info script]] sram_branches.tcl]
repair_timing -hold -hold_margin 0.1
restore_slice_masters $slice_masters
global_route -start_incremental

# SRAM DIODES
# The diodes go straight onto free sites and stay fixed, so that the placer
# cannot push them away from their pins.
source [file join [file dirname [info script]] macro_diodes.tcl]
macro_diodes
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/grt/congestion_repair.rpt

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20

# Diode insertion leaves the slice registers beside a diode unfixed, though
# on their sites, so they are fixed again.
set map [open $flow_dir/place/slice_map.csv]
gets $map
while {[gets $map line] >= 0} {
  [$block findInst [lindex [split $line ,] 0]] setPlacementStatus FIRM
}
close $map
check_placement -verbose
global_connect

# TIMING
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $flow_dir/grt/paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $flow_dir/grt/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/grt/electrical.rpt

write_stage grt
