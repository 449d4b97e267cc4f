# Routing

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] recover.tcl]
source [file join [file dirname [info script]] crossing_hold.tcl]
source [file join [file dirname [info script]] detours.tcl]
source [file join [file dirname [info script]] changes.tcl]

# Read both corners
define_corners {*}[dict keys $corner_libs]
dict for {corner libs} $corner_libs {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
if {$optimization_config ne ""} {
  set_opt_config {*}$optimization_config
}
set_routing_layers -signal $routing_layers -clock $clock_layers
set_placement_padding -masters $padded_masters -left 1 -right 1

# Feed far macro pins from beside the macro
# A met4 wire that runs hundreds of microns straight into a macro pin failed
# the sign-off antenna check at up to 18 times the allowed ratio, where the
# router's own check had passed it. Such pins, and each macro's share of a
# net that reaches both prior macros, get a buffer beside them once the
# cells have stopped moving, and the buffers stay where they are put.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$macro_feed_reach * $dbu}]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] eq $tie_master} {
    continue
  }
  lassign [$driver getAvgXY] - driver_x driver_y
  set pins_of [dict create]
  set places_of [dict create]
  set far 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] || ![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      set far 1
    }
    set pin [string map {\[ \\\[ \] \\\]} [[$iterm getMTerm] getName]]
    dict lappend pins_of [$inst getName] [get_pins "[$inst getName]/$pin"]
    dict lappend places_of [$inst getName] [list $x $y]
  }
  if {!$far && [dict size $pins_of] < 2} {
    continue
  }
  dict for {macro pins} $pins_of {
    set places [dict get $places_of $macro]
    set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places] / double($dbu)}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places] / double($dbu)}]
    set feed [insert_buffer -load_pins $pins -buffer_cell $macro_feed_buffer -location [list $x $y] \
      -buffer_name macro_feed -net_name macro_feed]
    set_dont_touch $feed
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $feed -filter "direction == output"]]
  }
}
detailed_placement
set feeds 0
foreach inst [$block getInsts] {
  if {[string match *macro_feed* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr feeds
  }
}
puts "Macro feed buffers: $feeds"

# Route globally
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete $report_dir/route_congestion.rpt
global_route -allow_congestion {*}$global_route_options -congestion_report_file $report_dir/route_congestion.rpt

# Repair timing on the global routes
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup {*}[dict get $setup_repair_options route]
# Recover power and area on paths with slack to spare
if {[dict exists $power_recovery route]} {
  repair_timing {*}[dict get $power_recovery route]
}
# Merge the repairs' inverter pairs
if {[dict exists $pair_merge route]} {
  merge_inverter_pairs [dict get $pair_merge route]
}
place_crossing_hold_delays $hold_margin -global_routing
repair_timing -hold -hold_margin $hold_margin
detailed_placement
file delete $report_dir/route_congestion.rpt
global_route -end_incremental

# Repair antennas on the global routes
# The diodes go in after the timing repair. Placed before it, they stayed
# on inverters whose loads the repair then moved to a copy, which left two
# inverters driving a diode alone in release 1.3.
repair_antennas $diode_master -ratio_margin $antenna_margin {*}$antenna_repair_args
if {![file exists $report_dir/route_congestion.rpt]} {
  close [open $report_dir/route_congestion.rpt w]
}
file copy -force $report_dir/route_congestion.rpt $report_dir/route_congestion_first.rpt

# Route in detail until no violation is left
# At the corners of the prior macros, where the channel narrows, one call
# of the router stopped with 44 shorts and spacing violations ("more nets
# than tracks") on the 1.553:1 layout. A further call goes on from its
# wires. A route that still has violations after detailed_route_calls
# stops the stage, since the extraction refuses shorts.
proc route_in_detail {} {
  global bottom_routing_layer top_routing_layer report_dir detailed_route_calls detailed_route_antenna_args
  for {set call 1} {$call <= $detailed_route_calls} {incr call} {
    file delete $report_dir/route_drc.rpt
    detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
      -output_drc $report_dir/route_drc.rpt {*}$detailed_route_antenna_args {*}[setting DETAILED_ROUTE_ARGS ""]
    set left [route_violations $report_dir/route_drc.rpt]
    puts "Detailed route, call $call: $left violations"
    if {$left == 0} {
      return
    }
  }
  error "detailed routing left $left violations after $detailed_route_calls calls"
}

# Mend the antennas that the bridges leave with diodes, and route again
proc mend_antennas {} {
  global report_dir diode_master antenna_margin antenna_repair_args antenna_rounds
  for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set left [check_antennas -report_file $report_dir/route_antennas.rpt]
    puts "Antenna violations after the detailed route, round $round: $left"
    if {$left == 0} {
      return
    }
    repair_antennas $diode_master -ratio_margin $antenna_margin {*}$antenna_repair_args
    route_in_detail
  }
  set left [check_antennas -report_file $report_dir/route_antennas.rpt]
  if {$left > 0} {
    error "$left antenna violations left after $antenna_rounds rounds of diodes"
  }
}

# Stop a floorplan trial before detailed routing
if {[setting GLOBAL_ROUTE_ONLY 0]} {
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 \
    > $report_dir/global_route_setup.rpt
  write_db $build_dir/global_route.odb
  exit
}

# Route in detail
route_in_detail
mend_antennas

# Repair hold on the extracted wires
# Only the new and resized cells move. Timing sees the extraction only once
# it is read back from SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route_detailed.spef
read_spef $build_dir/route_detailed.spef
set block [ord::get_db_block]
set before [cell_masters]
set full_reroute [expr {$routed_repair_reroute eq "full"}]
if {!$full_reroute} {
  global_route -start_incremental
}
place_crossing_hold_delays $routed_hold_margin {}
repair_timing -hold -hold_margin $routed_hold_margin

# Repair slew and load on these wires only if they stay
# The repair puts its buffers along the routed wires. When every wire is
# routed again, a buffer placed along a long wire of the first route lands
# 60 um off a 14 um net of the second, and the ECO then strung 17 buffers
# on it (a u_load gate on the 1.553:1 layout). The ECO repairs slew and load
# on the final wires instead.
if {!$full_reroute} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
lassign [legalize_changes $before] added resized
puts "Routed hold repair: $added cells added, $resized resized"

# Route again, globally, then in detail
# The incremental route of the touched nets runs a few rounds around the
# fixed wires of all others, and on layout-17 and its successor it left 309
# and 288 tracks over at 250 to 290 gcell edges, where a full global route
# of the same cells leaves about one. With routed_repair_reroute set to
# full, every signal wire is removed and the design is routed again from
# the start. The last global route before detailed routing leaves its
# report behind. The router writes none when nothing is over, so an empty
# one stands for none.
file delete $report_dir/route_congestion.rpt
if {$full_reroute} {
  set removed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "Routed repair: wires of $removed nets removed, routed again in full"
  global_route -allow_congestion {*}$global_route_options -congestion_report_file $report_dir/route_congestion.rpt
} else {
  global_route -end_incremental
}
if {![file exists $report_dir/route_congestion.rpt]} {
  close [open $report_dir/route_congestion.rpt w]
}
route_in_detail
reroute_detours $report_dir/route_drc.rpt
mend_antennas

# Fill the rows
filler_placement $fill_masters
global_connect
check_placement

# Save before extraction, which drops the router's patches
write_db $build_dir/route.odb
write_def $build_dir/route.def

# Report the corners on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
foreach corner [dict keys $corner_libs] {
  puts "Corner $corner"
  report_checks -path_delay max -scenes $corner -group_path_count 1 -format end -digits 3
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format end -digits 3
}
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -digits 3 > $report_dir/route_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $report_dir/route_hold.rpt
report_design_area
