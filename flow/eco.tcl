# Routed fixes

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] crossing_hold.tcl]
source [file join [file dirname [info script]] detours.tcl]
source [file join [file dirname [info script]] changes.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

# Read both corners
define_corners {*}[dict keys $corner_libs]
dict for {corner libs} $corner_libs {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/[setting ECO_FROM route].odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
if {$optimization_config ne ""} {
  set_opt_config {*}$optimization_config
}
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $padded_masters -left 1 -right 1

# Time on sign-off's parasitics where a run left them
# Without them the routed wires are extracted here, which read setup about
# 0.1 ns worse than sign-off on this block.
set signoff_dir [setting ECO_SIGNOFF_DIR $root/build/signoff/gibli_eq]
set spef_dir $signoff_dir/parasitics
set signoff_corners {ss ss_100C_1v60 ff ff_n40C_1v95}
set read_spefs 0
dict for {corner name} $signoff_corners {
  if {[file exists $spef_dir/$name.spef]} {
    read_spef -corner $corner $spef_dir/$name.spef
    incr read_spefs
  }
}
if {$read_spefs < [dict size $signoff_corners]} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/route.spef
  read_spef $build_dir/route.spef
}
puts "Parasitics: $read_spefs corners from sign-off"

# Note the state before
puts "Before the fixes, on [expr {$read_spefs ? "sign-off's parasitics" : "extracted wires"}]"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Find the clock gates whose nets break the slew limit
# repair_design leaves clock nets alone. On layout-27 an sdlclkp_1 of the
# output FIFO drove its tree's first buffer, 189 um away, at 0.78 ns on
# sign-off's parasitics.
proc slow_clock_gates {} {
  global block top_clock_gate_cell slew_margin
  set limit [expr {[sta::max_slew_check_limit] * (1 - $slew_margin / 100.0)}]
  set master [[ord::get_db] findMaster $top_clock_gate_cell]
  set found {}
  foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [$inst getMaster] eq $master} {
      continue
    }
    set gclk [get_pins [string map {\[ \\\[ \] \\\]} "[$inst getName]/GCLK"]]
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects $gclk]] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $limit} {
      lappend found $inst
      puts [format "Clock gate %s: %.3f ns on its net" [$inst getName] $worst]
    }
  }
  return $found
}

# Keep the masters of every cell
set block [ord::get_db_block]
set before [cell_masters]

# Repair on the routed design
# Hold is repaired to a smaller margin than in the earlier stages, because
# these parasitics are sign-off's own and every new buffer reroutes a net.
# Only ends under the margin get buffers: padding the ends that met it,
# against coupling and variation that sign-off already counts, took 367
# hold buffers on release 2.1's routed layout, whose least hold slack at
# sign-off was 0.047 ns.
remove_fillers
global_route -start_incremental

# Bring the early clk branches toward the latest, and axi_clk with them
# Only on sign-off's own parasitics, which time each branch as sign-off
# does: the builder's balance on estimates left layout-27's clk tree
# spread over 0.86 ns on them (clock_balance.tcl). The slow clock gates
# that the balance mends in place leave none for the sizing below.
if {$read_spefs == [dict size $signoff_corners] && [dict size $clock_balance] > 0} {
  balance_clock_branches clk axi_clk [dict get $clock_balance spread] [dict get $clock_balance most_delays] \
    [expr {[sta::max_slew_check_limit] * (1 - $slew_margin / 100.0)}] [dict get $clock_balance delay_cell] \
    [dict get $clock_balance delay_gain] [dict get $clock_balance gate_buffer]
}
set slow_gates [slow_clock_gates]

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_setup_margin {*}[dict get $setup_repair_options eco]
place_crossing_hold_delays $eco_hold_margin {}
repair_timing -hold -hold_margin $eco_hold_margin {*}[setting ECO_HOLD_ARGS ""]

# Put a buffer beside each macro pin that failed sign-off's antenna check
# The router's check passes these pins, so its diode repair never sees
# them. A buffer beside the pin leaves only a short wire on it.
set antenna_report $signoff_dir/antenna/antenna.rpt
set failed {}
if {[file exists $antenna_report]} {
  set channel [open $antenna_report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s+Pin:\s+(\S+)/([^/\s]+) \(} $line -> instance pin]} {
      set current [list $instance $pin]
    } elseif {[string match *VIOLATED* $line]} {
      lappend failed $current
    }
  }
  close $channel
}
set dbu [$block getDbUnitsPerMicron]
set antenna_feeds 0
foreach item [lsort -unique $failed] {
  lassign $item instance pin
  set inst [$block findInst $instance]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm $pin]
  lassign [$iterm getAvgXY] - x y
  set load [get_pins "$instance/[string map {\[ \\\[ \] \\\]} $pin]"]
  if {[[$iterm getNet] isDoNotTouch]} {
    unset_dont_touch [get_nets -of_objects $load]
  }
  set feed [insert_buffer -load_pins $load -buffer_cell $macro_feed_buffer \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name antenna_feed -net_name antenna_feed]
  set_dont_touch $feed
  incr antenna_feeds
}
puts "Antenna feed buffers: $antenna_feeds"

# Legalize the new and resized cells alone
lassign [legalize_changes $before] added resized
puts "ECO cells: $added added, $resized resized"

# Route the touched nets, fill, save and extract
# The router cures the antennas of the nets it touches. A second round of
# diodes and routing runs only if the check still finds one, because the
# diode repair on a routed design rewires hundreds of nets.
proc route_changes {} {
  global bottom_routing_layer top_routing_layer report_dir diode_master antenna_margin fill_masters \
    build_dir platform_dir antenna_repair_args detailed_route_antenna_args antenna_rounds
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
    -output_drc $report_dir/eco_drc.rpt {*}$detailed_route_antenna_args {*}[setting DETAILED_ROUTE_ARGS ""]
  for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set left [check_antennas -report_file $report_dir/eco_antennas.rpt]
    puts "ECO antenna violations after the detailed route, round $round: $left"
    if {$left == 0} {
      break
    }
    repair_antennas $diode_master -ratio_margin $antenna_margin {*}$antenna_repair_args
    detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
      -output_drc $report_dir/eco_drc.rpt {*}$detailed_route_antenna_args {*}[setting DETAILED_ROUTE_ARGS ""]
  }
  if {[check_antennas -report_file $report_dir/eco_antennas.rpt] > 0} {
    error "antenna violations left after $antenna_rounds rounds of diodes"
  }
  reroute_detours $report_dir/eco_drc.rpt

  # Fill the rows again
  filler_placement $fill_masters
  global_connect
  check_placement

  # Save
  write_db $build_dir/eco.odb
  write_def $build_dir/eco.def

  # Extract
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco.spef
  read_spef $build_dir/eco.spef
}
route_changes

# Size the slow clock gates up after the first round
# Sized in the first round, they changed which nets the router took up,
# and the north prior macro's corner did not close. Alone, they move only
# their own and their neighbours' nets, and the next rounds repair the
# slew of the nets that those moves lengthen.
if {[llength $slow_gates] > 0} {
  set master [[ord::get_db] findMaster $top_clock_gate_cell]
  set before [cell_masters]
  remove_fillers
  global_route -start_incremental
  foreach inst $slow_gates {
    $inst swapMaster $master
    $inst setDoNotTouch 1
  }
  lassign [legalize_changes $before] added resized
  puts "Clock gates sized to $top_clock_gate_cell: $resized"
  route_changes
}

# Mend what the ECO's own wires break
# The nets that the repair makes have no parasitics until they are routed,
# so its buffers are chosen on estimates. On layout-17 its buffers on long
# nets then missed the slew limit at sign-off on 64 pins. Each further
# round repairs slew, load, setup and hold on the extraction of the last,
# and the rounds end when a repair changes nothing or after eco_rounds in
# all.
for {set round 2} {$round <= $eco_rounds} {incr round} {
  puts [format "ECO round %d: %d slew and %d load violations on extracted wires" $round \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set before [cell_masters]
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $eco_round_setup_margin {*}[dict get $setup_repair_options eco]
  repair_timing -hold -hold_margin $eco_hold_margin {*}[setting ECO_HOLD_ARGS ""]
  lassign [legalize_changes $before] added resized
  puts "ECO round $round cells: $added added, $resized resized"
  if {$added + $resized == 0} {
    global_route -end_incremental
    filler_placement $fill_masters
    global_connect
    break
  }
  route_changes
}

# Note the state after
puts "After the fixes, on extracted wires"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
