# Global placement

source [file join [file dirname [info script]] settings.tcl]

read_liberty $slow_lib
read_liberty $sram_lib
read_db $build_dir/scan.odb
read_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
if {$optimization_config ne ""} {
  set_opt_config {*}$optimization_config
}
set_routing_layers -signal $routing_layers -clock $clock_layers

# Check the constraints
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report_dir/global_place_setup.rpt
puts "Constraint check written to $report_dir/global_place_setup.rpt"

# Find the macro columns
# In corner the prior macros stand apart, and only the store columns count.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set rows {north {} south {}}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {$macro_arrangement eq "corner" && [string match u_prior_store* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [expr {[$box yMin] > $core_middle ? "north" : "south"}] \
    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
dict for {row boxes} $rows {
  dict set rows $row [lsort -integer -index 0 $boxes]
}

# Pen a group of flops into a box
# A region is closed to every other cell while it stands.
proc pen_flops {name pattern box} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
      $group addInst $inst
      incr members
    }
  }
  return $members
}

# Place the bus stages of the stores
# Each column's request stage sits at the far end of the gap beside its
# macro's port-0 pins, so that the request bus runs from gap to gap through
# the die margin and not along the channel. The read join stage sits just
# past the mouth and takes the read bus through the channel, which halves
# the wires that leave the far end. The stretch between them is thinned
# out for the read flops and the port-0 wires, by partial blockages that
# steer global placement only and are removed after it.
set gap_blockages {}
set halo [expr {round($macro_halo * $dbu)}]
set mouth [expr {round($mouth_depth * $dbu)}]
set near [expr {round($stage_near_height * $dbu)}]
set far [expr {round($stage_far_height * $dbu)}]
foreach {store row} {u_cell_store north u_chan_store south} {
  set boxes [dict get $rows $row]
  for {set column 0} {$column < 4} {incr column} {

    # Find the column's gap
    # In corner, two columns share a gap, each taking the half beside it.
    if {$macro_arrangement eq "rows"} {
      set x0 [expr {[lindex $boxes $column 2] + $halo}]
      set x1 [expr {[lindex $boxes [expr {$column + 1}] 0] - $halo}]
      set thin_density [expr {$column < 3 ? [lindex $gap_density $column] : ""}]
    } else {
      set west [expr {$column - $column % 2}]
      set gap_x0 [expr {[lindex $boxes $west 2] + $halo}]
      set gap_x1 [expr {[lindex $boxes [expr {$west + 1}] 0] - $halo}]
      set middle [expr {($gap_x0 + $gap_x1) / 2}]
      if {$column % 2 == 0} {
        set x0 $gap_x0
        set x1 $middle
        set thin_density $shared_gap_density
      } else {
        set x0 $middle
        set x1 $gap_x1
        set thin_density ""
      }
    }
    if {$row eq "north"} {
      set face [lindex $boxes $column 1]
      set near_box [list $x0 [expr {$face + $mouth}] $x1 [expr {$face + $mouth + $near}]]
      set far_box [list $x0 [expr {[$core yMax] - $far}] $x1 [$core yMax]]
    } else {
      set face [lindex $boxes $column 3]
      set near_box [list $x0 [expr {$face - $mouth - $near}] $x1 [expr {$face - $mouth}]]
      set far_box [list $x0 [$core yMin] $x1 [expr {[$core yMin] + $far}]]
    }
    if {$macro_arrangement eq "corner"} {
      set band [expr {round($request_band_height * $dbu)}]
      set reach [expr {round($request_band_reach * $dbu)}]
      set keepout [expr {round(($macro_halo + $face_keepout) * $dbu)}]
      set join_height [expr {round($join_stage_height * $dbu)}]
      set band_x0 [expr {$column % 2 == 0 ? $x0 - $reach : $x0}]
      set band_x1 [expr {$column % 2 == 0 ? $x1 : $x1 + $reach}]
      if {$row eq "north"} {
        set far_box [list $band_x0 [expr {$face - $keepout - $band}] $band_x1 [expr {$face - $keepout}]]
        set near_box [list $x0 [expr {$face + $mouth}] $x1 [expr {$face + $mouth + $join_height}]]
      } else {
        set far_box [list $band_x0 [expr {$face + $keepout}] $band_x1 [expr {$face + $keepout + $band}]]
        set near_box [list $x0 [expr {$face - $mouth - $join_height}] $x1 [expr {$face - $mouth}]]
      }
    }
    set stage "^$store/(request_\\w+|bank_select|read_pending)\\\[$column\\\]"
    set count [pen_flops request_${store}_$column $stage $far_box]
    set join "^$store/(joined_data|read_arrived)\\\[$column\\\]"
    incr count [pen_flops join_${store}_$column $join $near_box]
    puts "Stages of $store column $column: $count flops"

    # Thin the stretch between the stages
    if {$thin_density ne ""} {
      if {$macro_arrangement eq "corner"} {
        set x0 $gap_x0
        set x1 $gap_x1
      }
      if {$macro_arrangement eq "corner"} {
        set thin_box [lreplace $near_box 0 0 $x0]
        set thin_box [lreplace $thin_box 2 2 $x1]
        if {$row eq "north"} {
          set thin_box [lreplace $thin_box 1 1 [lindex $near_box 3]]
          set thin_box [lreplace $thin_box 3 3 [$core yMax]]
        } else {
          set thin_box [lreplace $thin_box 3 3 [lindex $near_box 1]]
          set thin_box [lreplace $thin_box 1 1 [$core yMin]]
        }
      } elseif {$row eq "north"} {
        set thin_box [list $x0 [expr {$face + $mouth + $near}] $x1 [expr {[$core yMax] - $far}]]
      } else {
        set thin_box [list $x0 [expr {[$core yMin] + $far}] $x1 [expr {$face - $mouth - $near}]]
      }
      lappend gap_blockages [create_blockage -max_density $thin_density \
        -region [lmap value $thin_box {expr {$value / double($dbu)}}]]
    }
  }
}

# Thin the strip where the channel ends
# Canceller cells that spill through the channel between the prior macros
# gathered in the strip beside the east pins, whose wires run north to the
# mapper and south to the output FIFO there.
if {$macro_arrangement eq "rows" && $strip_band_density ne ""} {
  set strip_x0 [expr {[lindex [dict get $rows north] end 2] + $halo}]
  set band_y0 [expr {[lindex [dict get $rows south] end 3] - round($strip_band_reach * $dbu)}]
  set band_y1 [expr {[lindex [dict get $rows north] end 1] + round($strip_band_reach * $dbu)}]
  lappend gap_blockages [create_blockage -max_density $strip_band_density \
    -region [lmap value [list $strip_x0 $band_y0 [$core xMax] $band_y1] {expr {$value / double($dbu)}}]]
}

# Thin the channel in front of each gap's mouth
# The port-0 wires of each gap turn along the channel at its mouth, and the
# global routes of the 1.551:1 layout overflowed by a track at those
# turns. A band of the channel before each gap, the gap's width and
# mouth_channel_reach on each side, is held to mouth_channel_density.
if {$macro_arrangement eq "rows" && $mouth_channel_density ne ""} {
  set reach [expr {round($mouth_channel_reach * $dbu)}]
  set north [dict get $rows north]
  set channel_y0 [expr {[lindex [dict get $rows south] 0 3] + $halo}]
  set channel_y1 [expr {[lindex $north 0 1] - $halo}]
  for {set column 0} {$column < [llength $north] - 1} {incr column} {
    set x0 [expr {[lindex $north $column 2] - $reach}]
    set x1 [expr {[lindex $north [expr {$column + 1}] 0] + $reach}]
    lappend gap_blockages [create_blockage -max_density $mouth_channel_density \
      -region [lmap value [list $x0 $channel_y0 $x1 $channel_y1] {expr {$value / double($dbu)}}]]
  }
}

# Hold the loop units to their parts of the east end
# Each named unit must stay inside its box, which other cells may share.
if {$macro_arrangement eq "rows" && $unit_regions ne ""} {
  set north [dict get $rows north]
  set south [dict get $rows south]
  set gap_x0 [expr {[lindex $north 3 2] + $halo}]
  set gap_x1 [expr {[lindex $north 4 0] - $halo}]
  set strip_x0 [expr {[lindex $north 4 2] + $halo}]
  set middle [expr {([lindex $south 4 3] + [lindex $north 4 1]) / 2}]
  set places [dict create \
    strip_north [list $strip_x0 $middle [$core xMax] [$core yMax]] \
    strip_south [list $strip_x0 [$core yMin] [$core xMax] $middle] \
    gap_north [list $gap_x0 $middle $gap_x1 [$core yMax]] \
    gap_south [list $gap_x0 [$core yMin] $gap_x1 $middle]]
  foreach {unit place} $unit_regions {
    set region [odb::dbRegion_create $block unit_$unit]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[dict get $places $place]
    set group [odb::dbGroup_create $region unit_$unit]
    set members 0
    foreach inst [$block getInsts] {
      if {[string match "$unit/*" [$inst getName]] || [string match "$unit.*" [$inst getName]]} {
        $group addInst $inst
        incr members
      }
    }
    puts "Unit $unit held to the $place: $members cells"
  }
}

# Place the cells
# The layer adjustments of the global route estimate are set only after
# placement, because the placer reads them and would swell the cells.
set_placement_padding -masters $padded_masters -left 1 -right 1
global_placement -timing_driven -density $place_density {*}$place_options

# Free the gaps and the stage boxes again
# Clock, repair and hold buffers must be able to sit among the penned
# flops, or their wires run in from outside the box.
foreach blockage $gap_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Report the spread
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Save
write_db $build_dir/global_place.odb
write_verilog $build_dir/global_place.v
