# Clock networks

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set gate_master [$db findMaster $clock_gate_cell]
set trunk_master [$db findMaster $clock_trunk_cell]
set first_master [$db findMaster $clock_first_cell]
set second_master [$db findMaster $clock_second_cell]
set leaf_master [$db findMaster $clock_leaf_cell]

# Cluster points by k-means
# The first centre is the first point and each next one the point farthest
# from those taken, so that a rebuild from the same placement gives the
# same clusters.
proc kmeans {points count rounds} {
  set centres [list [lindex $points 0]]
  while {[llength $centres] < $count} {
    set best [lindex $points 0]
    set best_distance -1
    foreach point $points {
      set distance 1e18
      foreach centre $centres {
        set distance [expr {min($distance, hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1]))}]
      }
      if {$distance > $best_distance} {
        set best_distance $distance
        set best $point
      }
    }
    lappend centres $best
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set sum_x [lrepeat $count 0.0]
    set sum_y [lrepeat $count 0.0]
    set members [lrepeat $count 0]
    set assignment {}
    foreach point $points {
      set nearest 0
      set nearest_distance 1e18
      set index 0
      foreach centre $centres {
        set distance [expr {hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1])}]
        if {$distance < $nearest_distance} {
          set nearest_distance $distance
          set nearest $index
        }
        incr index
      }
      lappend assignment $nearest
      lset sum_x $nearest [expr {[lindex $sum_x $nearest] + [lindex $point 0]}]
      lset sum_y $nearest [expr {[lindex $sum_y $nearest] + [lindex $point 1]}]
      lset members $nearest [expr {[lindex $members $nearest] + 1}]
    }
    set moved {}
    for {set index 0} {$index < $count} {incr index} {
      set size [lindex $members $index]
      if {$size == 0} {
        lappend moved [lindex $centres $index]
      } else {
        lappend moved [list [expr {[lindex $sum_x $index] / $size}] [expr {[lindex $sum_y $index] / $size}]]
      }
    }
    set centres $moved
  }
  return [list $centres $assignment]
}

# Keep new cells off the macros and inside the core
set keepout [expr {round($clock_macro_keepout * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
      [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
  }
}
proc legal_point {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set sides [lsort -real -index 2 [list [list $x0 $y [expr {$x - $x0}]] [list $x1 $y [expr {$x1 - $x}]] \
        [list $x $y0 [expr {$y - $y0}]] [list $x $y1 [expr {$y1 - $y}]]]]
      return [legal_point [lindex $sides 0 0] [lindex $sides 0 1]]
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  return [list [expr {max([$core xMin] + 3000, min([$core xMax] - 8000, $x))}] \
    [expr {max([$core yMin] + 3000, min([$core yMax] - 5000, $y))}]]
}
proc place_at {inst point} {
  lassign [legal_point {*}$point] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
proc centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
proc term_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc inst_point {inst} {
  return [$inst getLocation]
}

# Cell roles
# A net takes the name of the cell that drives it behind net_, because a
# net named like a cell makes the parasitics' internal nodes read as pins
# of that cell, and Verilog refuses the clash.
proc is_gate {inst} {
  return [string match *dlclkp* [[$inst getMaster] getName]]
}
proc in_term {inst} {
  return [$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]]
}
proc out_net {inst} {
  return [[$inst findITerm [expr {[is_gate $inst] ? "GCLK" : "X"}]] getNet]
}
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] net_$name]
  $net setSigType CLOCK
  lappend ::network_nets $net
  return $net
}
set network_nets {}
set network_cells {}

# Split units into groups of at most a fanout, by place
# A unit is {sink ITERM POINT} or {cell INST POINT}.
proc group_units {units fanout} {
  set count [llength $units]
  if {$count <= $fanout} {
    return [list [lsearch -all $units *]]
  }
  set clusters [expr {int(ceil($count / double($fanout)))}]
  lassign [kmeans [lmap unit $units {lindex $unit 2}] $clusters 20] centres assignment
  set groups {}
  for {set index 0} {$index < $clusters} {incr index} {
    set group [lsearch -all -exact $assignment $index]
    while {[llength $group] > $fanout} {
      lappend groups [lrange $group 0 [expr {$fanout - 1}]]
      set group [lrange $group $fanout end]
    }
    if {[llength $group] > 0} {
      lappend groups $group
    }
  }
  return $groups
}
proc attach {unit net} {
  lassign $unit kind object
  if {$kind eq "sink"} {
    $object disconnect
    $object connect $net
  } else {
    [in_term $object] connect $net
  }
}

# Drive units from new cells, one to each group
# make is a command that takes the group's points and returns the new cell.
proc drive {units fanout make} {
  set drivers {}
  foreach group [group_units $units $fanout] {
    set members [lmap index $group {lindex $units $index}]
    set cell [{*}$make [lmap unit $members {lindex $unit 2}]]
    foreach unit $members {
      attach $unit [out_net $cell]
    }
    lappend drivers [list cell $cell [inst_point $cell]]
  }
  return $drivers
}
set serial 0
proc make_buffer {master prefix points} {
  set name "${prefix}_[incr ::serial]"
  set cell [odb::dbInst_create [ord::get_db_block] $master $name]
  [$cell findITerm X] connect [new_net $name]
  place_at $cell [centroid $points]
  lappend ::network_cells $cell
  return $cell
}

# Copy a gate
# The first copy is the original itself, taken off its nets. Every copy
# keeps the original's enable and test enable.
set gates_used [dict create]
proc make_gate {original region points} {
  set block [ord::get_db_block]
  set source [$block findInst $original]
  if {![dict exists $::gates_used $original]} {
    dict set ::gates_used $original 1
    set cell $source
    $cell swapMaster $::gate_master
    [$cell findITerm CLK] disconnect
    foreach iterm [[out_net $cell] getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
      }
    }
    lappend ::network_nets [out_net $cell]
  } else {
    set name "${original}_${region}_[incr ::serial]"
    set cell [odb::dbInst_create $block $::gate_master $name]
    [$cell findITerm GATE] connect [[$source findITerm GATE] getNet]
    [$cell findITerm SCE] connect [[$source findITerm SCE] getNet]
    [$cell findITerm GCLK] connect [new_net [regsub -all {[^A-Za-z0-9_]+} $name _]]
  }
  place_at $cell [centroid $points]
  lappend ::network_cells $cell
  return $cell
}

# Find the sinks of a clock with the gates above them
# Each sink is {ITERM TOP ENABLE}: the top gate of the RTL that it is
# behind, and the enable net of the inferred gate that it is behind.
proc collect {net top enable} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      if {[string match $::clock_top_gates [$inst getName]]} {
        collect [out_net $inst] [$inst getName] ""
      } else {
        set gate_net [[[$inst findITerm GATE] getNet] getName]
        if {![dict exists $::enable_gates [list $top $gate_net]]} {
          dict set ::enable_gates [list $top $gate_net] [$inst getName]
        }
        collect [out_net $inst] $top $gate_net
      }
    } else {
      lappend ::sinks [list $iterm $top $enable]
    }
  }
}
set enable_gates [dict create]

# Build the levels below the taps of one clock
# Every sink reaches its tap through three cells: a top gate copy or a
# buffer, an inferred gate copy or a buffer, and a leaf buffer.
proc build_regions {clock seeds region_sinks} {
  set ::sinks {}
  collect [[[ord::get_db_block] findBTerm $clock] getNet] "" ""
  set points [lmap sink $::sinks {term_point [lindex $sink 0]}]
  lassign [kmeans $points [expr {min($seeds, [llength $points])}] 30] centres assignment
  set regions {}
  for {set index 0} {$index < [llength $centres]} {incr index} {
    set members [lsearch -all -exact $assignment $index]
    if {[llength $members] == 0} {
      continue
    }
    set parts [expr {int(ceil([llength $members] / double($region_sinks)))}]
    if {$parts == 1} {
      lappend regions $members
      continue
    }
    lassign [kmeans [lmap member $members {lindex $points $member}] $parts 20] part_centres part_assignment
    for {set part 0} {$part < $parts} {incr part} {
      set subset {}
      foreach member $members choice $part_assignment {
        if {$choice == $part} {
          lappend subset $member
        }
      }
      if {[llength $subset] > 0} {
        lappend regions $subset
      }
    }
  }
  set taps {}
  set region 0
  foreach members $regions {
    set tag "${clock}_r$region"
    set classes [dict create]
    foreach member $members {
      lassign [lindex $::sinks $member] iterm top enable
      dict lappend classes [list $top $enable] [list sink $iterm [lindex $points $member]]
    }
    set second_by_top [dict create]
    dict for {class units} $classes {
      lassign $class top enable
      set leaves [drive $units $::clock_leaf_sinks [list make_buffer $::leaf_master clk_leaf_$tag]]
      if {$enable ne ""} {
        set seconds [drive $leaves $::clock_gate_leaves [list make_gate [dict get $::enable_gates $class] $tag]]
      } else {
        set seconds [drive $leaves $::clock_second_fanout [list make_buffer $::second_master clk_second_$tag]]
      }
      dict lappend second_by_top $top {*}$seconds
    }
    set firsts {}
    dict for {top units} $second_by_top {
      if {$top eq ""} {
        lappend firsts {*}[drive $units $::clock_first_fanout [list make_buffer $::first_master clk_first_$tag]]
      } else {
        lappend firsts {*}[drive $units $::clock_top_gate_fanout [list make_gate $top $tag]]
      }
    }
    foreach tap [drive $firsts $::clock_tap_fanout [list make_buffer $::trunk_master clk_tap_$tag]] {
      lappend taps [lindex $tap 1]
    }
    incr region
  }
  return $taps
}

# Drive cells from new trunk cells, grouped by place
proc drive_cells {cells groups prefix} {
  set points [lmap cell $cells {inst_point $cell}]
  set units [lmap cell $cells point $points {list cell $cell $point}]
  lassign [kmeans $points [expr {min($groups, [llength $cells])}] 30] centres assignment
  set drivers {}
  for {set index 0} {$index < [llength $centres]} {incr index} {
    set members {}
    foreach unit $units choice $assignment {
      if {$choice == $index} {
        lappend members $unit
      }
    }
    if {[llength $members] == 0} {
      continue
    }
    set driver [make_buffer $::trunk_master $prefix [lmap unit $members {lindex $unit 2}]]
    foreach unit $members {
      attach $unit [out_net $driver]
    }
    lappend drivers $driver
  }
  return $drivers
}

# Put a root cell under a clock pin
proc make_root {clock} {
  set bterm [[ord::get_db_block] findBTerm $clock]
  set box [$bterm getBBox]
  set root [make_buffer $::trunk_master ${clock}_root [list [list [$box xMin] [expr {[$box yMin] - 15 * $::dbu}]]]]
  [$root findITerm A] connect [$bterm getNet]
  return $root
}

# Build clk
set taps [build_regions clk $clock_region_seeds $clock_region_sinks]
set trunk_cells {}
set centre_x [expr {[lindex $clock_centre 0] * $dbu}]
set centre [make_buffer $trunk_master clk_centre [list [list $centre_x [expr {[lindex $clock_centre 1] * $dbu}]]]]
foreach half {west east} {
  set half_taps {}
  foreach tap $taps {
    if {($half eq "west") == ([lindex [inst_point $tap] 0] < $centre_x)} {
      lappend half_taps $tap
    }
  }
  if {[llength $half_taps] == 0} {
    continue
  }
  set spines [drive_cells $half_taps [expr {int(ceil([llength $half_taps] / double($clock_taps_per_spine)))}] clk_spine_$half]
  set upper $spines
  if {[llength $spines] > $clock_half_fanout} {
    set upper [drive_cells $spines [expr {int(ceil([llength $spines] / double($clock_half_fanout)))}] clk_quarter_$half]
  }
  set half_cell [lindex [drive_cells $upper 1 clk_half_$half] 0]
  [in_term $half_cell] connect [out_net $centre]
  lappend trunk_cells {*}$spines {*}[expr {$upper eq $spines ? {} : $upper}] $half_cell
}
set root [make_root clk]
[in_term $centre] connect [out_net $root]
lappend trunk_cells $centre $root

# Build axi_clk
set axi_taps [build_regions axi_clk $clock_axi_regions $clock_region_sinks]
set axi_root [make_root axi_clk]
foreach tap $axi_taps {
  [in_term $tap] connect [out_net $axi_root]
}
lappend trunk_cells $axi_root

# Buffer long trunk wires
# A trunk net longer than clock_max_wire gets repeaters, so that no net of
# the network carries much more wire than a tap's, where the flow's timer
# and sign-off's agree.
if {$clock_max_wire > 0} {
  set before [llength [$block getInsts]]
  repair_clock_nets -max_wire_length $clock_max_wire
  puts "Clock trunk repeaters: [expr {[llength [$block getInsts]] - $before}]"
}

# Remove the gates left without sinks
set removed 0
set kept [dict create]
foreach cell $network_cells {
  dict set kept [$cell getName] 1
}
foreach inst [$block getInsts] {
  if {![is_gate $inst] || [dict exists $kept [$inst getName]]} {
    continue
  }
  set net [out_net $inst]
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
  odb::dbInst_destroy $inst
  incr removed
}

# Legalize
global_connect
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Stage delay of a network cell at the slow corner
proc stage_delay {inst} {
  set name [$inst getName]
  set in [expr {[is_gate $inst] ? "CLK" : "A"}]
  set out [expr {[is_gate $inst] ? "GCLK" : "X"}]
  return [expr {[get_property [get_pins $name/$out] arrival_max_rise] - [get_property [get_pins $name/$in] arrival_max_rise]}]
}

# Size the buffers of each level toward its gates' stage delay
# A gate copy is slower than the buffer beside it and has no larger size,
# so the buffers of the first and second level move to the median delay of
# the gates of their level, and the leaves to their own median.
set sizes $clock_buffer_sizes
set level_buffers [dict create first {} second {} leaf {}]
set level_gates [dict create first {} second {}]
foreach cell $network_cells {
  set name [$cell getName]
  if {[is_gate $cell]} {
    set driver ""
    foreach iterm [[[$cell findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    dict lappend level_gates [expr {[string match clk_tap_* $driver] ? "first" : "second"}] $cell
  } elseif {[regexp {^clk_(first|second|leaf)_} $name -> level]} {
    dict lappend level_buffers $level $cell
  }
}
proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}
proc resize {cell step} {
  set index [lsearch -exact $::sizes [[$cell getMaster] getName]]
  set next [expr {$index + $step}]
  if {$index < 0 || $next < 0 || $next >= [llength $::sizes]} {
    return 0
  }
  $cell swapMaster [[ord::get_db] findMaster [lindex $::sizes $next]]
  return 1
}
for {set round 0} {$round < $clock_equalize_rounds} {incr round} {
  set resized 0
  foreach level {first second leaf} {
    set reference [expr {$level eq "leaf" ? [dict get $level_buffers leaf] : [dict get $level_gates $level]}]
    set target [median [lmap cell $reference {stage_delay $cell}]]
    foreach cell [dict get $level_buffers $level] {
      set delay [stage_delay $cell]
      if {$delay < $target - $clock_equalize_tolerance} {
        incr resized [resize $cell -1]
      } elseif {$delay > $target + $clock_equalize_tolerance} {
        incr resized [resize $cell 1]
      }
    }
  }
  estimate_parasitics -placement
  puts "Clock levels, round $round: $resized buffers resized"
}

# Register and macro clock pins below a network cell
set network_names [dict create]
foreach cell $network_cells {
  dict set network_names [$cell getName] 1
}
proc pins_below {inst} {
  set pins {}
  set nets [list [out_net $inst]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[dict exists $::network_names [$load getName]]} {
        lappend nets [out_net $load]
      } else {
        lappend pins [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

# Trim arrivals toward the median register
# A buffer whose registers arrive early by more than the tolerance is made
# one size smaller, one whose registers are late one size larger, level by
# level from the leaves up to the spines.
set trim_levels [dict create leaf leaf second second first first tap tap spine spine]
set trim_cells [dict create]
set pins_of [dict create]
foreach cell $network_cells {
  if {[regexp {^clk_(leaf|second|first|tap|spine)_} [$cell getName] -> level]} {
    dict lappend trim_cells $level $cell
    dict set pins_of $cell [pins_below $cell]
  }
}
set clk_pins [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered]
for {set round 0} {$round < $clock_trim_rounds} {incr round} {
  foreach level {leaf second first tap spine} {
    set target [median [lmap pin $clk_pins {get_property $pin arrival_max_rise}]]
    set slower 0
    set faster 0
    foreach cell [dict get $trim_cells $level] {
      if {[string match *axi_clk* [$cell getName]]} {
        continue
      }
      set arrival [mean_arrival [dict get $pins_of $cell]]
      set smallest [expr {$level eq "leaf" ? 1 : 0}]
      set index [lsearch -exact $sizes [[$cell getMaster] getName]]
      if {$arrival < $target - $clock_trim_tolerance && $index > $smallest} {
        incr slower [resize $cell -1]
      } elseif {$arrival > $target + $clock_trim_tolerance} {
        incr faster [resize $cell 1]
      }
    }
    estimate_parasitics -placement
    puts [format "Clock trim, round %d, %s: %d slower, %d faster toward %.3f ns" $round $level $slower $faster $target]
  }
}

# Hold the network
# Later legalizations and repairs leave every network cell in place and
# every network net unbuffered. The enables and test enables of the gate
# copies stay free for repair, and so do the nets from the clock pins, where
# the AXI clock's delay cells go.
detailed_placement
foreach cell $network_cells {
  $cell setPlacementStatus FIRM
}
set_dont_touch [get_cells [lmap cell $network_cells {$cell getName}]]
set_dont_touch [get_nets [lmap net $network_nets {$net getName}]]

# Give the upper nets a wide rule
create_ndr -name clock_double -width {met3 *2 met4 *2} -spacing {met3 *2 met4 *2}
foreach cell $trunk_cells {
  if {![string match clk_tap_* [$cell getName]]} {
    assign_ndr -ndr clock_double -net [[out_net $cell] getName]
  }
}

# Count the network
set counts [dict create]
foreach cell $network_cells {
  if {[is_gate $cell]} {
    dict incr counts gates
  } elseif {[regexp {^(clk|axi_clk)_(root|centre|half|quarter|spine|tap|first|second|leaf)} [$cell getName] -> clock level]} {
    dict incr counts $level
  }
}
puts "Clock network: [dict get $counts gates] gates, $removed gates removed, buffers by level: [dict remove $counts gates]"
