# Clock tree

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] recover.tcl]
source [file join [file dirname [info script]] crossing_hold.tcl]

# Read both corners
define_corners {*}[dict keys $corner_libs]
dict for {corner libs} $corner_libs {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/place.odb
read_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
if {$optimization_config ne ""} {
  set_opt_config {*}$optimization_config
}
set_routing_layers -signal $routing_layers -clock $clock_layers

set block [ord::get_db_block]

# Check that every clock gate's test enable is on scan_en
# Synthesis ties the inferred gates' SCE low and the scan swap moves it, so
# a gate that the scan_en tree does not reach stops the run.
proc check_test_enables {} {
  set block [ord::get_db_block]
  set reached [dict create]
  set nets [list [$block findNet scan_en]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {__(buf|bufbuf|bufinv|clkbuf|inv|clkinv|clkinvlp|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_} [[$inst getMaster] getName]]} {
        foreach pin {X Y} {
          set output [$inst findITerm $pin]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        dict set reached $iterm 1
      }
    }
  }
  set gates 0
  foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [$inst findITerm GCLK] eq "NULL"} {
      continue
    }
    if {![dict exists $reached $enable]} {
      error "clock gate [$inst getName] has its test enable off scan_en"
    }
    incr gates
  }
  puts "Clock gates: $gates, every test enable on scan_en"
}
check_test_enables

# Build the clock networks
# The macro clock pins stay on the nets and become sinks like registers.
set_placement_padding -masters $padded_masters -left 1 -right 1
set_max_transition -clock_path $cts_max_slew [all_clocks]
if {$clock_tree_method eq "own"} {
  source [file join [file dirname [info script]] clock_tree.tcl]
  check_test_enables
} else {
  clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter {*}[setting CTS_ARGS ""]
}

# Size the top clock gates
# The tree builder sizes no gate, and in release 2.0 the canceller and MMSE
# gate, an sdlclkp_1, started the launch clock of the worst setup path. The
# gates are sized once their trees stand and are kept from the repairs,
# which sized the datapath gate back down. Kept from the builder too, they
# made it build a later tree: 6.08 ns of mean arrival at ss against 4.85.
if {$top_clock_gate_cell ne ""} {
  set master [[ord::get_db] findMaster $top_clock_gate_cell]
  set sized {}
  foreach inst [$block getInsts] {
    if {[string match $clock_top_gates [$inst getName]] && [$inst findITerm GCLK] ne "NULL"} {
      $inst swapMaster $master
      $inst setDoNotTouch 1
      lappend sized [$inst getName]
    }
  }
  puts "Top clock gates sized to $top_clock_gate_cell: [join $sized {, }]"
}

# Time the bare tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Average a clock's latency over some register clock pins
# Each pin counts midway between its early and late arrival, which takes
# the source latency of the constraints and the derates out.
proc mean_latency {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

# Find the register clock pins of a clock among some pins' instances
proc clock_pins_of {pins clock} {
  set found {}
  foreach inst [get_cells -quiet -of_objects $pins] {
    foreach pin [get_pins -quiet -of_objects $inst -filter "is_register_clock"] {
      if {$clock in [lmap item [get_property $pin clocks] {get_name $item}]} {
        lappend found [get_full_name $pin]
      }
    }
  }
  return [get_pins [lsort -unique $found]]
}

# Delay the AXI clock to the core clock at the crossing registers
# The two trees are synchronous, so the AXI tree, which is small and early,
# gets delay cells at its root until both clock the crossing registers at
# about the same time.
set axi_pins [all_registers -clock [get_clocks axi_clk] -clock_pins -edge_triggered]
set axi_ends [get_fanout -from [all_registers -clock [get_clocks axi_clk] -output_pins] -endpoints_only]
set axi_starts [get_fanin -to [all_registers -clock [get_clocks axi_clk] -data_pins] -startpoints_only]
set core_pins [clock_pins_of [concat $axi_ends $axi_starts] clk]
set core_mean [mean_latency $core_pins]
set axi_root [[$block findBTerm axi_clk] getNet]
set delays 0
foreach {cell above} $axi_delay_cells {
  while {[set lag [expr {$core_mean - [mean_latency $axi_pins]}]] > $above} {
    insert_buffer -net [$axi_root getName] -buffer_cell $cell \
      -buffer_name axi_clk_delay -net_name axi_clk_delay
    incr delays
    estimate_parasitics -placement
  }
}
puts [format "AXI clock: %d delay cells, %.3f ns behind clk at %d crossing registers" $delays [expr {-$lag}] [llength $core_pins]]

# Time against the tree
# The port budgets count from the mean arrival at the registers, which only
# exists once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold at both corners
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup {*}[dict get $setup_repair_options cts]
# Recover power and area on paths with slack to spare
if {[dict exists $power_recovery cts]} {
  repair_timing {*}[dict get $power_recovery cts]
}
# Take back repair cells on paths with slack to spare
if {[dict exists $recovery cts]} {
  set_max_fanout 50 [current_design]
  recover_repair_cells [dict get $recovery cts]
  estimate_parasitics -placement
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup {*}[dict get $setup_repair_options cts]
}
# Merge the repairs' inverter pairs
if {[dict exists $pair_merge cts]} {
  merge_inverter_pairs [dict get $pair_merge cts]
}
place_crossing_hold_delays $hold_margin -placement
repair_timing -hold -hold_margin $hold_margin

# Legalize
detailed_placement
check_placement -verbose

# Save
write_db $build_dir/cts.odb
write_def $build_dir/cts.def
write_sdc $build_dir/cts.sdc
write_verilog $build_dir/cts.v

# Report the corners
estimate_parasitics -placement
foreach corner [dict keys $corner_libs] {
  puts "Corner $corner"
  report_checks -path_delay max -scenes $corner -group_path_count 1 -format end -digits 3
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format end -digits 3
}
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -digits 3 > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $report_dir/cts_hold.rpt
report_design_area
