# Power grid

source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]

# Connect the supplies
add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Find the regular column pitch
set sram [[ord::get_db] findMaster $sram_master]
set macro_width [expr {[$sram getHeight] / double($dbu)}]
if {$macro_arrangement eq "rows"} {
  set north_x {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq $north_orientation} {
      lappend north_x [[$inst getBBox] xMin]
    }
  }
  set north_x [lsort -integer $north_x]
  set column_pitch [expr {([lindex $north_x 2] - [lindex $north_x 1]) / double($dbu)}]
  set gap_center [expr {[lindex $north_x 1] / double($dbu) + ($macro_width + $column_pitch) / 2}]

  # Lay met4 straps on the column pitch
  # The pitch divides the pitch of columns 1 to 3, so gaps 1 and 2 get the
  # same pair of straps, centred between their halos. The first gap may be
  # wider, and its pair then sits off its centre by half the difference.
  set met4_pitch [expr {round($column_pitch / $met4_straps_per_column * 200) / 200.0}]
  set met4_offset [expr {$gap_center - $met4_pitch / 4 - $met4_strap_width / 2 - $core_x0}]
  set met4_offset [expr {fmod($met4_offset, $met4_pitch)}]
  set met4_offset [expr {round($met4_offset * 200) / 200.0}]
  puts [format "met4 straps: pitch %.3f um, offset %.3f um, gap centre at %.3f um" $met4_pitch $met4_offset $gap_center]
} else {

  # Centre a met4 pair in each gap that holds rows
  # The back-to-back gap has none. Between the gaps, pairs stand on a
  # regular pitch, so that the channel and the loop region are fed
  # evenly, and none comes within half a pitch of a gap's pair.
  set north_boxes {}
  set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] > $core_middle} {
      set box [$inst getBBox]
      lappend north_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
  }
  set north_boxes [lsort -real -index 0 $north_boxes]
  set pair_width [expr {2 * $met4_strap_width + 4.0}]
  set pair_centers {}
  foreach a [lrange $north_boxes 0 end-1] b [lrange $north_boxes 1 end] {
    set gap [expr {[lindex $b 0] - [lindex $a 1]}]
    if {$gap > 2 * $macro_halo + $pair_width} {
      lappend pair_centers [expr {([lindex $a 1] + [lindex $b 0]) / 2}]
    }
  }
  set gap_pairs $pair_centers
  set core_x1 [expr {[$core xMax] / double($dbu)}]
  for {set x [expr {$core_x0 + $met4_pair_pitch / 2}]} {$x < $core_x1 - $pair_width} {set x [expr {$x + $met4_pair_pitch}]} {
    set clear 1
    foreach center $gap_pairs {
      if {abs($x - $center) < $met4_pair_pitch / 2} {
        set clear 0
      }
    }
    if {$clear} {
      lappend pair_centers $x
    }
  }
  set pair_centers [lsort -real $pair_centers]
  puts [format "met4 straps: %d pairs, %d of them in the gaps at %s um" [llength $pair_centers] [llength $gap_pairs] \
    [join [lmap center $gap_pairs {format %.1f $center}] {, }]]
}

# Find the macro ends
# Rotated, each macro has its met4 ring sides running east to west at both
# short ends, parallel to met5, so no regular met5 pattern lands on them.
# Every end gets a met5 pair of its own over its two bands, and the regular
# straps are shifted to keep clear of those pairs.
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set bottoms {}
set tops {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] in {R0 R180 MX MY}} {
    continue
  }
  set box [$inst getBBox]
  lappend bottoms [expr {[$box yMin] / double($dbu) - $core_y0}]
  lappend tops [expr {[$box yMax] / double($dbu) - $core_y0}]
}
set bottoms [lsort -unique -real $bottoms]
set tops [lsort -unique -real $tops]
set band_ground [lindex $macro_band_offsets 0]
set band_power [lindex $macro_band_offsets 1]
set band_spacing [expr {$band_power - $band_ground - $met5_strap_width}]
set bands {}
foreach y $bottoms {
  lappend bands [expr {$y + $band_ground}] [expr {$y + $band_power}]
}
foreach y $tops {
  lappend bands [expr {$y - $band_power}] [expr {$y - $band_ground}]
}

# Choose the met5 pitch and offset
# Keep every regular strap as far as possible from the band pairs, because
# the grid drops a strap that comes within about 4 um of another.
set met5_pitch 0.0
set met5_offset 0.0
set best_clearance 0.0
foreach {pitch_min pitch_max} $met5_pitch_range break
for {set pitch $pitch_min} {$pitch <= $pitch_max} {set pitch [expr {$pitch + 0.4}]} {
  set half [expr {$pitch / 2}]
  for {set offset 0.0} {$offset < $half} {set offset [expr {$offset + 0.2}]} {
    set clearance $half
    foreach band $bands {
      set distance [expr {fmod($band - $offset + 100 * $half, $half)}]
      set clearance [expr {min($clearance, $distance, $half - $distance)}]
    }
    if {$clearance > $best_clearance + 0.05} {
      set best_clearance $clearance
      set met5_pitch $pitch
      set met5_offset $offset
    }
  }
}
puts [format "met5 straps: pitch %.2f um, offset %.2f um, %.2f um clear of the macro band pairs" $met5_pitch $met5_offset $best_clearance]

# Build the core grid
define_pdn_grid -name core -voltage_domains CORE -pins met5 -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
if {$macro_arrangement eq "rows"} {
  add_pdn_stripe -grid core -layer met4 -width $met4_strap_width -pitch $met4_pitch -offset $met4_offset
} else {
  foreach center $pair_centers {
    add_pdn_stripe -grid core -layer met4 -width $met4_strap_width -spacing [expr {$pair_width - 2 * $met4_strap_width}] \
      -offset [expr {$center - $pair_width / 2 - $core_x0}] -pitch [expr {2 * ($core_x1 - $core_x0)}] -starts_with POWER
  }
}
add_pdn_stripe -grid core -layer met5 -width $met5_strap_width -pitch $met5_pitch -offset $met5_offset \
  -extend_to_boundary
foreach y $bottoms {
  add_pdn_stripe -grid core -layer met5 -width $met5_strap_width -offset [expr {$y + $band_ground}] \
    -spacing $band_spacing -pitch [expr {2 * ($core_y1 - $core_y0)}] -starts_with GROUND -extend_to_boundary
}
foreach y $tops {
  add_pdn_stripe -grid core -layer met5 -width $met5_strap_width -offset [expr {$y - $band_power}] \
    -spacing $band_spacing -pitch [expr {2 * ($core_y1 - $core_y0)}] -starts_with POWER -extend_to_boundary
}
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the macro rings
define_pdn_grid -name sram -macro -cells $sram_master -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Check both nets
check_power_grid -net $power_net -error_file $report_dir/pdn_$power_net.rpt
check_power_grid -net $ground_net -error_file $report_dir/pdn_$ground_net.rpt
puts "Supply nets $power_net and $ground_net are connected"

# Save
write_db $build_dir/pdn.odb
write_def $build_dir/pdn.def
