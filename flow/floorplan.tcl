# Floorplan

source [file join [file dirname [info script]] settings.tcl]

# Write the run-time macro LEF
# The kit's LEF has no antenna area on the inputs, so nets into the macros
# could break the antenna rule while the router's check passes. The copy
# gives every input 0.06 um2 of gate.
set text [read [set channel [open $sram_kit_lef]]]
close $channel
regsub {VERSION 5\.4 ;} $text {VERSION 5.7 ;} text
regsub -all {(DIRECTION INPUT ;)} $text "\\1\n      ANTENNAGATEAREA 0.06 ;" text
set channel [open $sram_lef w]
puts -nonewline $channel $text
close $channel

# Read the design
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_verilog $netlist
link_design $design
read_sdc $sdc_func
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell area
set cell_area 0.0
set scan_growth 0.0
set cell_count 0
set flop_count 0
set macros {}
set datapath_cells 0
set datapath_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set scan_name [scan_master_name [$master getName]]
  if {$scan_name ne ""} {
    set scan_master [[ord::get_db] findMaster $scan_name]
    set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
    set area $scan_area
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  set module [lindex [split [string map {\\ ""} [$inst getName]] ./] 0]
  if {$module in $datapath_modules} {
    incr datapath_cells
    set datapath_area [expr {$datapath_area + $area}]
  }
}
set cell_area [expr {$cell_area - $scan_growth}]
if {[llength $macros] != 10} {
  error "expected 10 memory macros, found [llength $macros]"
}

# Take the rotated macro size
set sram [[ord::get_db] findMaster $sram_master]
set macro_width [expr {[$sram getHeight] / double($dbu)}]
set macro_height [expr {[$sram getWidth] / double($dbu)}]

# Derive the outline
# In rows, columns 0 to 3 lose the halo at the core edge on one or two
# sides, and a prior column that stands off the edge keeps the halo on all
# four sides. In corner, every macro touches one core edge, and the
# prior macros also the east one.
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]
set keepout_area 0.0
foreach row {north south} {
  for {set column 0} {$column < 5} {incr column} {
    if {$macro_arrangement eq "corner" && $column == 4} {
      set ring [expr {($macro_height + $macro_halo) * ($macro_width + $macro_halo + $face_keepout)}]
    } else {
      set sides_x [expr {$column == 0 ? 1 : 2}]
      set sides_y [expr {$column == 4 && [prior_inset $row] > 0 ? 2 : 1}]
      set ring [expr {($macro_width + $sides_x * $macro_halo) * ($macro_height + $sides_y * ($macro_halo + $face_keepout))}]
    }
    set keepout_area [expr {$keepout_area + $ring - $macro_width * $macro_height}]
  }
}
set scan_cell_area [expr {$cell_area + $scan_growth}]
set free_area [expr {$scan_cell_area / $target_utilization}]
set core_area [expr {$macro_area + $keepout_area + $free_area}]
# The aspect ratio is the die's, which the chip sees, so the margins count.
set margin_west $core_margin_x
set margin_east [expr {$core_margin_x + $write_corridor}]
set margin_term [expr {2 * $aspect_ratio * $core_margin_y - $margin_west - $margin_east}]
set core_height [expr {(-$margin_term + sqrt($margin_term ** 2 + 4 * $aspect_ratio * $core_area)) / (2 * $aspect_ratio)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {$core_area / $core_height}]
set core_width [expr {round($core_width / $site_width) * $site_width}]

# Keep a released core where one is given
if {$core_size ne ""} {
  puts [format "  derived core               %7.2f x %.2f um, replaced by the released one" $core_width $core_height]
  lassign $core_size core_width core_height
}

puts "Outline derivation ($macro_arrangement)"
puts [format "  cells from synthesis       %10.0f um2 (%d cells)" $cell_area $cell_count]
puts [format "  scan flop growth           %10.0f um2 (%d flops)" $scan_growth $flop_count]
puts [format "  scan-ready cells           %10.0f um2" $scan_cell_area]
puts [format "  free core at %.0f%%          %10.0f um2" [expr {100 * $target_utilization}] $free_area]
puts [format "  macros                     %10.0f um2 (%d of %.2f x %.2f um)" $macro_area [llength $macros] $macro_width $macro_height]
puts [format "  halos inside the core      %10.0f um2" $keepout_area]
puts [format "  core                       %10.0f um2" $core_area]
puts [format "  core                       %7.2f x %.2f um" $core_width $core_height]
puts [format "  die at %.3f:1              %7.2f x %.2f um" \
  [expr {($core_width + $margin_west + $margin_east) / ($core_height + 2 * $core_margin_y)}] \
  [expr {$core_width + $margin_west + $margin_east}] [expr {$core_height + 2 * $core_margin_y}]]

# Place the columns
set core_x0 $margin_west
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set column_x [list $core_x0]
set channel_height [expr {$core_height - 2 * $macro_height}]
if {$macro_arrangement eq "rows"} {
  foreach gap [concat $column_gaps $datapath_gap] {
    set pitch [expr {ceil(($macro_width + $gap) / $site_width) * $site_width}]
    lappend column_x [expr {[lindex $column_x end] + $pitch}]
  }
  set strip_width [expr {$core_x1 - [lindex $column_x 4] - $macro_width}]
  puts [format "  channel                    %7.2f um high" $channel_height]
  set gap_widths {}
  for {set column 0} {$column < 4} {incr column} {
    lappend gap_widths [format %.2f [expr {[lindex $column_x [expr {$column + 1}]] - [lindex $column_x $column] - $macro_width}]]
  }
  puts "  column gaps                [join [lrange $gap_widths 0 2] {, }] um, [lindex $gap_widths 3] um before the prior column"
  puts [format "  east strip                 %7.2f um wide" $strip_width]
  if {$channel_height < 120 || $strip_width < $strip_min_width} {
    error "the outline leaves no room for the channel or the east strip"
  }
} else {
  foreach gap $store_gaps {
    set pitch [expr {ceil(($macro_width + $gap) / $site_width) * $site_width}]
    lappend column_x [expr {[lindex $column_x end] + $pitch}]
  }
  # The prior macros stand flush with the east core edge, unturned.
  set prior_x [expr {floor(($core_x1 - $macro_height) / $site_width) * $site_width}]
  lappend column_x $prior_x
  set prior_gap [expr {$prior_x - [lindex $column_x 3] - $macro_width}]
  set loop_height [expr {$core_height - 2 * $macro_width}]
  puts [format "  channel                    %7.2f um high" $channel_height]
  puts [format "  store gaps                 %.2f, %.2f, %.2f um, %.2f um before the prior macros" \
    [expr {[lindex $column_x 1] - [lindex $column_x 0] - $macro_width}] \
    [expr {[lindex $column_x 2] - [lindex $column_x 1] - $macro_width}] \
    [expr {[lindex $column_x 3] - [lindex $column_x 2] - $macro_width}] $prior_gap]
  puts [format "  loop region                %7.2f x %.2f um between the prior macros" [expr {$core_x1 - $prior_x}] $loop_height]
  puts [format "  write corridor             %7.2f um east of the core" $write_corridor]
  if {$channel_height < 120 || $prior_gap < $prior_gap_min} {
    error "the outline leaves no room for the channel or the gap before the prior macros"
  }
}

initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_x1 + $margin_east}] [expr {$core_y1 + $core_margin_y}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Make the routing tracks
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

# Place the macros
# Cell banks take the north row and channel banks the south row, in bank
# order from the west, and the prior store takes column 4.
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {^(u_cell_store|u_chan_store|u_prior_store)[./]gen_bank\\?\[(\d)\\?\]} $name -> store bank]} {
    error "macro $name belongs to no known store"
  }
  switch $store {
    u_cell_store  {set row north; set column $bank}
    u_chan_store  {set row south; set column $bank}
    u_prior_store {set row [expr {$bank == 0 ? "north" : "south"}]; set column 4}
  }
  set x [lindex $column_x $column]
  if {$macro_arrangement eq "rows"} {
    set inset [expr {$column == 4 ? [prior_inset $row] : 0.0}]
    set height $macro_height
    set orientation [row_orientation $row $column]
  } else {
    set inset 0.0
    if {$column == 4} {
      set height $macro_width
      set orientation [dict get $prior_orientations $row]
    } else {
      set height $macro_height
      set orientation [lindex [dict get $store_orientations $row] $column]
    }
  }
  if {$row eq "north"} {
    set y [expr {$core_y1 - $inset - $height}]
  } else {
    set y [expr {$core_y0 + $inset}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "  %-44s column %d %-5s %-6s at %8.2f %8.2f" $name $column $row $orientation $x $y]
}

# Report the room for the datapath
# In rows, the gap before the prior column, the channel between the prior
# macros and the east strip are the datapath's own. In corner, the loop
# region between the prior macros is. What they cannot hold at its local
# density spills west along the channel.
set south_top [expr {$core_y0 + $macro_height}]
set north_bottom [expr {$core_y1 - $macro_height}]
if {$macro_arrangement eq "rows"} {
  set east_x0 [expr {[lindex $column_x 3] + $macro_width + $macro_halo}]
  set east_x1 [expr {[lindex $column_x 4] - $macro_halo}]
  set strip_x0 [expr {[lindex $column_x 4] + $macro_width + $macro_halo}]
  set prior_y0 [expr {$core_y0 + [prior_inset south] + $macro_height + $macro_halo}]
  set prior_y1 [expr {$core_y1 - [prior_inset north] - $macro_height - $macro_halo}]
  set east_area [expr {($east_x1 - $east_x0) * $core_height + ($strip_x0 - $east_x1) * ($prior_y1 - $prior_y0)
                       + ($core_x1 - $strip_x0) * $core_height}]
} else {
  set prior_y0 [expr {$core_y0 + $macro_width + $macro_halo + $face_keepout}]
  set prior_y1 [expr {$core_y1 - $macro_width - $macro_halo - $face_keepout}]
  set east_area [expr {($core_x1 - [lindex $column_x 4] + $macro_halo) * ($prior_y1 - $prior_y0)}]
}
set spill [expr {max(0.0, $datapath_area / $datapath_density - $east_area)}]
puts [format "  datapath cells             %10.0f um2 (%d cells of %s)" $datapath_area $datapath_cells $datapath_modules]
puts [format "  east of column 3           %10.0f um2, %.0f um2 short at %.0f%%, or %.0f um of channel" \
  $east_area $spill [expr {100 * $datapath_density}] [expr {$spill / ($north_bottom - $south_top - 2 * $macro_halo)}]]

# Cut rows and place taps
tapcell -distance $tap_distance -tapcell_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y [expr {$macro_halo + $face_keepout}]

# Remove the rows beside the prior macros
# Cells in the gap before the prior macros sat between two macros and
# routed over the prior macros' corners. The gap keeps its tracks for the
# prior macros' read control pins and the tied pins of column 3.
if {$macro_arrangement eq "corner"} {
  set gap_x0 [expr {round(([lindex $column_x 3] + $macro_width) * $dbu)}]
  set gap_x1 [expr {round([lindex $column_x 4] * $dbu)}]
  set north_y [expr {round(($core_y1 - $macro_width - $macro_halo - $face_keepout) * $dbu)}]
  set south_y [expr {round(($core_y0 + $macro_width + $macro_halo + $face_keepout) * $dbu)}]
  set taps_at [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
      dict lappend taps_at [[$inst getBBox] yMin] $inst
    }
  }
  set removed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $gap_x0 && [$box xMax] <= $gap_x1 && ([$box yMin] >= $north_y || [$box yMax] <= $south_y)} {
      if {[dict exists $taps_at [$box yMin]]} {
        foreach inst [dict get $taps_at [$box yMin]] {
          set inst_box [$inst getBBox]
          if {[$inst_box xMin] >= [$box xMin] && [$inst_box xMax] <= [$box xMax]} {
            odb::dbInst_destroy $inst
          }
        }
      }
      odb::dbRow_destroy $row
      incr removed
    }
  }
  puts "Rows removed beside the prior macros: $removed"
}

# Block the gap mouths
# Soft blockages keep logic out of the first stretch of every gap, so
# that the wires turning into it from the channel find tracks. In corner,
# only the shared gaps have pins to reach.
set mouth_columns [expr {$macro_arrangement eq "rows" ? {0 1 2 3} : {0 2}}]
foreach column $mouth_columns {
  set x0 [expr {[lindex $column_x $column] + $macro_width}]
  set x1 [lindex $column_x [expr {$column + 1}]]
  create_blockage -soft -region [list $x0 $north_bottom $x1 [expr {$north_bottom + $mouth_depth}]]
  create_blockage -soft -region [list $x0 [expr {$south_top - $mouth_depth}] $x1 $south_top]
}

# Place the pins
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

set channel_range "[expr {$south_top + $macro_halo}]-[expr {$north_bottom - $macro_halo}]"
set_io_pin_constraint -pin_names [port_names {cell_*}] -region left:$channel_range
if {$macro_arrangement eq "rows"} {
  set clock_gap_range "[expr {[lindex $column_x 2] + $macro_width}]-[lindex $column_x 3]"
  set strip_range "[expr {[lindex $column_x 4] + $macro_width + $macro_halo}]-$core_x1"
  if {$split_east_pins} {
    # The prior pins stand north of the channel beside the mapper, and the
    # output pins south of it beside the output FIFO, so that neither
    # bus crosses the channel's end in the strip.
    set reach [expr {$east_pin_reach + $macro_halo}]
    set_io_pin_constraint -pin_names [port_names {prior_*}] -region right:[expr {$north_bottom - $macro_halo}]-[expr {$north_bottom + $reach}]
    set_io_pin_constraint -pin_names [port_names {eq_*}] -region right:[expr {$south_top - $reach}]-[expr {$south_top + $macro_halo}]
  } else {
    set_io_pin_constraint -pin_names [port_names {prior_* eq_*}] -region right:$channel_range
  }
  if {$axi_clock_pin_over eq "clock_gap"} {
    set_io_pin_constraint -pin_names [port_names {clk axi_clk}] -region top:$clock_gap_range
  } elseif {$axi_clock_pin_over eq "datapath_gap"} {
    # Over the register block, the AXI clock's own sinks, so that its pin
    # wire and delay cells leave the gap mouth where the cell store's
    # request bus climbs to the die margin.
    set_io_pin_constraint -pin_names [port_names {clk}] -region top:$clock_gap_range
    set_io_pin_constraint -pin_names [port_names {axi_clk}] \
      -region top:[expr {[lindex $column_x 3] + $macro_width + $macro_halo}]-[expr {[lindex $column_x 4] - $macro_halo}]
  } else {
    error "unknown axi_clock_pin_over $axi_clock_pin_over"
  }
  if {$north_pins_over eq "strip"} {
    set north_range $strip_range
  } elseif {$north_pins_over eq "datapath_gap"} {
    # Over the gap before the prior column, whose north end holds the
    # register block, so that its port wires do not cross the prior macro.
    set north_range "[expr {[lindex $column_x 3] + $macro_width + $macro_halo}]-[expr {[lindex $column_x 4] - $macro_halo}]"
  } elseif {$north_pins_over eq "prior_west"} {
    # Over the west end of the north prior macro, so that the port wires
    # reach the register block west of it within the die margin and do not
    # cross the whole macro.
    set pins_x0 [expr {[lindex $column_x 4] + $macro_halo}]
    set north_range "$pins_x0-[expr {$pins_x0 + $north_pin_span}]"
  } else {
    error "unknown north_pins_over $north_pins_over"
  }
  set_io_pin_constraint -pin_names [port_names {s_axi_* irq rst_n axi_rst_n scan_* test_mode}] -region top:$north_range
} else {
  # The north pins stand over the second shared gap. The AXI, reset and
  # scan pins spread over the macros beside it, and their wires turn into
  # the gap in the die margin.
  set gap_x0 [expr {[lindex $column_x 2] + $macro_width}]
  set gap_x1 [lindex $column_x 3]
  set loop_range "[expr {$prior_y0 - $face_keepout}]-[expr {$prior_y1 + $face_keepout}]"
  set_io_pin_constraint -pin_names [port_names {prior_* eq_*}] -region right:$loop_range
  set_io_pin_constraint -pin_names [port_names {clk axi_clk}] -region top:[expr {$gap_x0 + $macro_halo}]-[expr {$gap_x1 - $macro_halo}]
  set_io_pin_constraint -pin_names [port_names {s_axi_* irq rst_n axi_rst_n scan_* test_mode}] \
    -region top:[expr {$gap_x0 - $north_pin_reach}]-[expr {$gap_x1 + $north_pin_reach}]
}

# Put pins on every track, because the AXI, reset and scan pins need more
# than the east strip holds at every second track.
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer -min_distance 1 -min_distance_in_tracks

# Save
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
