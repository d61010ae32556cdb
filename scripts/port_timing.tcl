# ENVIRONMENT
foreach {name value} {FLOW_DIR build/flow DESIGN rana_tnr PDK_ROOT /opt/pdk} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    set ::env($name) $value
  }
}
if {![info exists ::env(CORNER)] || $::env(CORNER) ni {slow typ fast}} {
  error "CORNER must be slow, typ or fast"
}
set corner $::env(CORNER)
source [file join [file dirname [info script]] .. flow settings.tcl]

# LIBERTY
# The settings name no typical corner, so its cell library is named as the
# hand-off names it.
set typ_libs  [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set cell_lib  [lsearch -inline -glob [set ${corner}_libs] */sg13g2_stdcell_*]
set model_lib $flow_dir/handoff/${design}_$corner.lib
foreach lib [list $cell_lib $model_lib] {
  if {![file isfile $lib]} {
    error "$lib is missing"
  }
}
read_liberty $cell_lib
read_liberty $model_lib
set model [sta::find_liberty_cell $design]
if {$model eq "NULL"} {
  error "$model_lib has no cell $design"
}

# Arc roles by the pin they end on
set arcs {}
foreach arc_set [$model timing_arc_sets] {
  dict lappend arcs [[$arc_set to] name] [$arc_set role]
}

# TOP
set ports {}
set iterator [$model liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_pwr_gnd]} continue
  set direction [sta::liberty_port_direction $port]
  if {$direction ni {input output}} {
    error "$design port [$port name] is $direction, which the top can't bring out"
  }
  set range ""
  regexp {\[\d+:\d+\]$} [$port bus_name] range
  dict set ports [$port name] [list $direction $range]
}
$iterator finish

set verilog [file tempfile verilog_path .v]
puts $verilog "module ${design}_top ([join [dict keys $ports] {, }]);"
dict for {name port} $ports {
  puts $verilog "  [join $port] $name;"
}
set connections {}
foreach name [dict keys $ports] {
  lappend connections ".$name\($name\)"
}
puts $verilog "  $design u_block ([join $connections {, }]);"
puts $verilog "endmodule"
close $verilog
try {
  read_verilog $verilog_path
} finally {
  file delete $verilog_path
}
link_design ${design}_top

# CLOCKS
set clk_period $::env(CLK_PERIOD)
create_clock -name clk  -period $clk_period [get_ports clk]
create_clock -name aclk -period 16.666 [get_ports aclk]

# With an ideal clock, OpenSTA takes the model's clock tree delay off every
# arc and so counts from the edge at the block's registers. The clocks are
# propagated instead, which with no tree in this top puts the edge at the
# block's clock pins at time zero.
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -setup 0.5  [get_clocks aclk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk aclk}]

# ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# TEST CONTROLS
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# PORT BUDGETS
# The scan ports get a quarter of their clock's period, as in the block's
# functional constraints, because the models are written in that mode only.
set scan_budget [format %.3f [expr {0.25 * $clk_period}]]
set rows [subst -nocommands -nobackslashes {
  {dma   in  clk  3.3   {cur_valid cur_data[*] ref_valid ref_data[*] wb_ready}}
  {dma   out clk  3.3   {cur_ready ref_ready wb_valid wb_data[*]}}
  {rgb   in  clk  4.2   {rgb_ready}}
  {rgb   out clk  4.2   {rgb_valid rgb_data[*]}}
  {axi   in  aclk 7.5   {axi_awvalid axi_awaddr[*] axi_awprot[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
                         axi_bready axi_arvalid axi_araddr[*] axi_arprot[*] axi_rready}}
  {axi   out aclk 7.5   {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid
                         axi_rdata[*] axi_rresp[*]}}
  {scan  in  clk  $scan_budget {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}}
  {scan  out clk  $scan_budget {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}}
  {scan  in  aclk 4.167 {scan_in[7]}}
  {scan  out aclk 4.167 {scan_out[7]}}
  {reset in  clk  -     {rst_n}}
  {reset in  aclk -     {aresetn}}
}]
set problems {}
set row_of {}
foreach row $rows {
  lassign $row interface direction clock budget names
  set row_ports {}
  foreach pattern $names {
    set matched [get_ports -quiet $pattern]
    if {![llength $matched]} {
      lappend problems "$pattern has a budget but is no port of [file tail $model_lib]"
    }
    foreach port $matched {
      dict set row_of [get_full_name $port] $row
      lappend row_ports $port
    }
  }
  if {![llength $row_ports]} continue

  # Both resets are released through synchronizers, so as in the block's own
  # constraints they carry no clock and are bounded to one core period.
  if {$interface eq "reset"} {
    set_max_delay $clk_period -from $row_ports
  } elseif {$direction eq "in"} {
    set_input_delay  -clock $clock -max $budget $row_ports
    set_input_delay  -clock $clock -min 0.0     $row_ports
  } else {
    set_output_delay -clock $clock -max $budget $row_ports
    set_output_delay -clock $clock -min 0.0     $row_ports
  }
}

# PORT CHECKS
# The block ignores the AXI protection bits and the two low address bits and
# ties both responses to OKAY, so these ports have no arc in the model.
set unused {
  axi_araddr[0] axi_araddr[1] axi_arprot[0] axi_arprot[1] axi_arprot[2]
  axi_awaddr[0] axi_awaddr[1] axi_awprot[0] axi_awprot[1] axi_awprot[2]
  axi_bresp[0] axi_bresp[1] axi_rresp[0] axi_rresp[1]
}
set worst {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![dict exists $arcs $name]} {
    if {$name in $unused || $name in {scan_en scan_mode}} continue
    lappend problems "$name has no timing arc in [file tail $model_lib]"
    continue
  }
  if {$name in {clk aclk}} continue
  if {![dict exists $row_of $name]} {
    lappend problems "$name is not constrained"
    continue
  }
  set row [dict get $row_of $name]
  set direction [lindex $row 1]

  # Setup checks the max path, hold the min path, and an output both.
  set sides {}
  foreach {role side} {setup max hold min {Reg Clk to Q} max {Reg Clk to Q} min} {
    if {$role in [dict get $arcs $name]} {
      lappend sides $side
    }
  }
  foreach side $sides {
    if {$direction eq "in"} {
      set ends [find_timing_paths -from $port -path_delay $side]
    } else {
      set ends [find_timing_paths -to $port -path_delay $side]
    }
    if {![llength $ends]} {
      lappend problems "$name is not constrained for $side paths"
      continue
    }
    set end [lindex $ends 0]
    set slack [sta::time_sta_ui [$end slack]]
    if {$direction eq "in"} {
      set figure [sta::time_sta_ui [$end margin]]
    } else {
      set figure [sta::time_sta_ui [$end data_arrival_time]]
    }

    # Inputs keep the largest setup or hold time, outputs the latest clock
    # to output for setup and the earliest for hold.
    set key [list $row $side]
    if {![dict exists $worst $key]} {
      dict set worst $key [list $slack $figure $name]
      continue
    }
    lassign [dict get $worst $key] worst_slack worst_figure worst_port
    set worse [expr {$direction eq "in" || $side eq "max" ? $figure > $worst_figure : $figure < $worst_figure}]
    if {$worse} {
      set worst_figure $figure
      set worst_port $name
    }
    dict set worst $key [list [expr {min($slack, $worst_slack)}] $worst_figure $worst_port]
  }
}
if {[llength $problems]} {
  error "port timing of $design at the $corner corner:\n  [join $problems "\n  "]"
}

# REPORT
puts "Port timing of $design at the $corner corner, model $model_lib"
puts "Clock edges at the block's pins, times in ns. Model is the setup or hold time"
puts "of an input, or the clock to output of an output into 10 fF."
foreach {side check} {max setup min hold} {
  puts ""
  puts [format "%-6s %-4s %-5s %7s %8s %8s  %s" $check dir clock budget slack model port]
  foreach row $rows {
    lassign $row interface direction clock budget
    if {![dict exists $worst [list $row $side]]} continue
    lassign [dict get $worst [list $row $side]] slack figure name
    if {$side eq "min" && $budget ne "-"} {
      set budget 0.0
    }
    puts [format "%-6s %-4s %-5s %7s %8.3f %8.3f  %s" $interface $direction $clock $budget $slack $figure $name]
  }
}
