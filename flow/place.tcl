# Repair and detailed placement

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] recover.tcl]

read_liberty $slow_lib
read_liberty $sram_lib
read_db $build_dir/stitch.odb
read_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
if {$optimization_config ne ""} {
  set_opt_config {*}$optimization_config
}
set_routing_layers -signal $routing_layers -clock $clock_layers

# Buffer the ports
buffer_ports

# Repair slew, load and fanout
# scan_en reaches every flop and clock gate. Its buffer tree comes from the
# repairs in global placement and here, and the floorplan check holds each
# of its nets to 50 pins.
estimate_parasitics -placement
set_max_fanout 50 [current_design]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin {*}$place_design_repair_options

# Legalize
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement

# Repair setup and legalize again
# The canceller's queue selects fan out over hundreds of microns, which cost
# up to 1.7 ns after legalization on the first netlists.
estimate_parasitics -placement
repair_timing -setup {*}[dict get $setup_repair_options place]
# Recover power and area on paths with slack to spare
if {[dict exists $power_recovery place]} {
  repair_timing {*}[dict get $power_recovery place]
}
# Take back repair cells on paths with slack to spare
if {[dict exists $recovery place]} {
  set_max_fanout 50 [current_design]
  recover_repair_cells [dict get $recovery place]
  estimate_parasitics -placement
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup {*}[dict get $setup_repair_options place]
}
# Merge the repairs' inverter pairs
if {[dict exists $pair_merge place]} {
  merge_inverter_pairs [dict get $pair_merge place]
}
detailed_placement
improve_placement
check_placement -verbose

# Keep the input buffers
# Sign-off wants a buffer between every port and its logic. The setup
# repair of the tree stage removed three input buffers on one run, so each
# input's buffer is kept from the repairs once this stage has sized it.
# This stage's own setup repair removed two on layout-17, so an input
# whose logic the port drives straight gets its buffer back first. Clock
# inputs and inputs that drive nothing stay as they are.
proc input_buffer {bterm} {
  set cells [lmap iterm [[$bterm getNet] getITerms] {$iterm getInst}]
  if {[llength $cells] == 1 && [regexp {__(buf|clkbuf)_} [[[lindex $cells 0] getMaster] getName]]} {
    return [lindex $cells 0]
  }
  return ""
}
set clock_ports [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
set kept 0
set restored 0
set unbuffered {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[input_buffer $bterm] eq "" && [llength [$net getITerms]] > 0
      && ![dict exists $clock_ports [$bterm getName]]} {
    insert_buffer -net [$net getName] -buffer_cell $input_buffer_cell \
      -buffer_name input_restored -net_name input_restored
    incr restored
  }
  set buffer [input_buffer $bterm]
  if {$buffer ne ""} {
    $buffer setDoNotTouch 1
    incr kept
  } else {
    lappend unbuffered [$bterm getName]
  }
}
if {$restored > 0} {
  detailed_placement
  check_placement -verbose
}
puts "Input buffers restored: $restored, kept: $kept, inputs without their own buffer: [llength $unbuffered] ([join $unbuffered {, }])"

# Report the spare distances
# Register block cells count against the axi_clk spare flops, the other
# logic cells against the clk ones, and every logic cell against the spare
# gates.
proc spare_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set spare_points {gate {} clk {} axi_clk {}}
set logic_points {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[string match spare_* $name]} {
    if {[string match *_sdfxtp_* $name]} {
      dict lappend spare_points [expr {[string match spare_register* $name] ? "axi_clk" : "clk"}] [spare_center $inst]
    } elseif {![string match *_tie $name] && ![string match *_diode_* $name]} {
      dict lappend spare_points gate [spare_center $inst]
    }
    continue
  }
  lappend logic_points [list [string match $spare_register_pattern $name] {*}[spare_center $inst]]
}
set farthest {gate 0.0 clk 0.0 axi_clk 0.0}
foreach point $logic_points {
  lassign $point register x y
  foreach kind [list gate [expr {$register ? "axi_clk" : "clk"}]] {
    set best Inf
    foreach spare [dict get $spare_points $kind] {
      lassign $spare sx sy
      set distance [expr {($x - $sx) ** 2 + ($y - $sy) ** 2}]
      if {$distance < $best} {
        set best $distance
      }
    }
    if {$best > [dict get $farthest $kind]} {
      dict set farthest $kind $best
    }
  }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
puts [format "Spare distance: %.0f um to a spare gate, %.0f um to a clk spare flop, %.0f um from the register block to an axi_clk one" \
  {*}[lmap kind {gate clk axi_clk} {expr {sqrt([dict get $farthest $kind]) / $dbu}}]]

# Save
write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 \
  > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/place_hold.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area

# Estimate congestion
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The router writes no report when nothing is over, so an old one is
# removed first and an empty one stands for none.
file delete $report_dir/place_congestion.rpt
global_route -verbose -allow_congestion {*}$global_route_options -congestion_report_file $report_dir/place_congestion.rpt
if {![file exists $report_dir/place_congestion.rpt]} {
  close [open $report_dir/place_congestion.rpt w]
}
