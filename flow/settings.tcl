# KIT
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef  $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef  $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set site_name CoreSite
set macros {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}

set slow_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach macro $macros {
  lappend slow_libs $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  lappend fast_libs $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}

set flow_dir   $::env(FLOW_DIR)
set design     $::env(DESIGN)
set flow_sdc   constraints/flow.sdc
set extra_sdc  {}                      ;# read after the mode's own file
set dont_use   {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# FLOORPLAN
set core_utilization 0.53
set aspect_ratio     1.6
set die_margin_y     11.34             ;# three rows
set die_margin_x     18.24             ;# 38 sites, 1.6 times the row margin
set halo_pin_side    40.0
set halo_other       20.0
set cur_channel      60.0              ;# u_cur to u_ref0, both halos and no rows
set line_channel     60.0              ;# u_line1 to u_line2, both halos and no rows
set pin_edge_rows    0                 ;# rows in front of every SRAM pin edge
set min_row_sites    20
set capture_at_pins  0                 ;# SRAM capture flops fixed at the pins

# Scan twins, which size the core before the flops are swapped.
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# Wrapper instance, macro orientation and the edge its pins face once placed.
set macro_plan {
  u_ref0  R0   south
  u_ref1  R0   south
  u_line0 R0   south
  u_luma  R0   south
  u_cur   R90  east
  u_line2 R270 west
  u_vec   MX   north
  u_line1 MX   north
}
set luma_below_ref  150.0            ;# 120 at least, 90 um left for both blend lanes
set luma_west_line0 60.0

# SLICES
# SAD columns stand under u_luma, one strip each, stages running south. The
# band above the first stage holds the row cache and the difference logic.
set sad_stages      {pipe_diff pipe_sum pipe_acc}
set sad_cache_depth 200.0
set sad_stage_gaps  {40.0 30.0}
set sad_side_margin 8.0

# Blend lanes run east from u_cur's pin halo under the reference banks, one
# horizontal slice each, stages west to east in columns of lane_rows flops.
set lane_rows       4
set lane_top_margin 6.0
set lane_gap        20.0
set lane_stage_gap  60.0

# PINS
set pin_layer_vertical   Metal2
set pin_layer_horizontal Metal3
set pin_width            0.3
set pin_depth            1.0

# PLACEMENT
set place_density  0.65
set chain_band     60.0

# CLOCK TREE
# Buffer of the delay chains that balancing puts ahead of early subtrees, and
# the delay that balancing counts for each.
set clock_delay_buffer sg13g2_buf_8
set clock_delay_step   0.12            ;# ns
set sram_clock_lead    0.0             ;# ns, 0 keeps the SRAM clock pins as built

# Repair may resize a fixed slice register into its neighbour's site, so a
# derivative can put each one back to its own master after repair.
set slice_keep_masters 0

# Reset pins of flops without a reset, one tie each as hilomap maps them
set reset_pins_per_tie 1
set reset_tie_reach    0.0
set reset_tie_band     0.0
set reset_tie_share    1.0             ;# pins a tie that the floorplan counts

# SRAM pins at a constant, one tie each
set macro_pins_per_tie 1
set macro_tie_reach    0.0

# SCAN
set scan_chains    8
set axi_chain      7
set sync_first     {*.stage1_reg}

# ROUTING
set signal_layers  Metal2-Metal5
set top_signal     Metal5
set supply_layer   TopMetal1

# Track grid of the cells, so that pins of every cell sit on a track.
proc make_cell_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1
  make_tracks TopMetal2
}

# PARASITICS
# Per-layer values correlated against extraction with the IHP rules of the
# OpenROAD flow scripts. The LEF's own values give about half the capacitance.
proc set_parasitics {} {
  set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
  set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
  set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
  set_layer_rc -via Via1 -resistance 2.0E-3
  set_layer_rc -via Via2 -resistance 2.0E-3
  set_layer_rc -via Via3 -resistance 2.0E-3
  set_layer_rc -via Via4 -resistance 2.0E-3
  set_layer_rc -via TopVia1 -resistance 0.4E-3
  set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
  set_wire_rc -clock  -resistance 2.48603E-03 -capacitance 1.44812E-04
}

# STAGE LOADING
proc read_timing_libs {} {
  global slow_libs fast_libs
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
}

# The flow stops on a constraint that matches nothing and on any endpoint
# left unconstrained. Only the resets lack an input delay, since a
# set_max_delay bounds them.
proc read_constraints {} {
  global flow_sdc extra_sdc
  utl::redirectStringBegin
  read_sdc $flow_sdc
  foreach sdc $extra_sdc {
    read_sdc $sdc
  }
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {[string match -nocase *warning* $text]} {
    error "[join [concat $flow_sdc $extra_sdc] { and }] do not read cleanly"
  }
}

proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  set allowed {}
  set faults {}
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: (.*)} $line -> message]} {
      set allowed [expr {[string match "*input ports missing set_input_delay*" $message] ? {rst_n aresetn} : {}}]
      if {![llength $allowed]} {
        lappend faults $message
      }
    } elseif {[regexp {^\s+(\S+)} $line -> name] && [llength $allowed] && $name ni $allowed} {
      lappend faults "$name has no input delay"
    }
  }
  if {[llength $faults]} {
    error "constraints are incomplete: [join $faults {; }]"
  }
}

proc load_stage {stage} {
  global flow_dir design flow_sdc dont_use signal_layers
  set_thread_count $::env(THREADS)
  read_timing_libs
  read_db $flow_dir/$stage/$design.odb
  read_constraints
  set_dont_use $dont_use
  set_parasitics
  set_routing_layers -signal $signal_layers -clock $signal_layers
}

proc slice_masters {} {
  global slice_keep_masters flow_dir
  set masters {}
  if {!$slice_keep_masters} {
    return $masters
  }
  set block [ord::get_db_block]
  set map [open $flow_dir/slices/slice_map.csv]
  gets $map
  while {[gets $map line] >= 0} {
    set inst [$block findInst [lindex [split $line ,] 0]]
    dict set masters $inst [$inst getMaster]
  }
  close $map
  return $masters
}

proc restore_slice_masters {masters} {
  set restored 0
  dict for {inst master} $masters {
    if {[$inst getMaster] ne $master} {
      $inst swapMaster $master
      incr restored
    }
  }
  if {[dict size $masters]} {
    puts "SLICES $restored registers back to their own master"
  }
}

proc write_stage {stage} {
  global flow_dir design
  file mkdir $flow_dir/$stage
  write_db $flow_dir/$stage/$design.odb
}

# DERIVATIVE
# A derivative's own settings file, named by FLOW_SETTINGS, replaces the
# values above where it differs.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
