# Clock branch balance on the routed design
#
# The tree builder balances the branches behind clock gates coarsely, and
# routing moves each branch by its own amount: on layout-27's route the clk
# sinks spread over 0.86 ns on sign-off's parasitics. Read with those
# parasitics, the branches are moved toward the latest sink with delay
# cells in front of them. A delay cell takes its branch's input pin where it
# stands, so the net above keeps its load and its wires; moving a branch's
# clock to the net above its driver instead loaded that net with a new wire
# and slowed its other branches by up to 0.29 ns (layout-29).

proc balance_max {values} {
  set top [lindex $values 0]
  foreach value $values {
    if {$value > $top} {
      set top $value
    }
  }
  return $top
}

proc balance_min {values} {
  set low [lindex $values 0]
  foreach value $values {
    if {$value < $low} {
      set low $value
    }
  }
  return $low
}

# Late arrival of a pin, at the slowest corner loaded, derates included
proc balance_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late] || abs($late) > 1e6} {
    return ""
  }
  return $late
}

proc balance_pin {iterm} {
  return [sta::db_to_sta_pin $iterm]
}

# Walk a clock's network from its port
# Each tree cell (clock buffers and clock gates) gets its parent, its child
# cells and the sink pins that its output drives directly. The sinks are the
# register and macro clock pins of the clock.
proc balance_walk {port sink_names} {
  global balance_parent balance_children balance_sinks balance_cells
  array unset balance_parent
  array unset balance_children
  array unset balance_sinks
  set balance_cells {}
  set block [ord::get_db_block]
  set queue [list [list [[$block findBTerm $port] getNet] ""]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net owner
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set output ""
      if {[regexp {__clkbuf_\d+$} $master]} {
        set output X
      } elseif {[regexp {__sdlclkp_\d+$} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output GCLK
      }
      if {$output ne ""} {
        lappend balance_cells $name
        set balance_parent($name) $owner
        set balance_children($name) {}
        set balance_sinks($name) {}
        if {$owner ne ""} {
          lappend balance_children($owner) $name
        }
        set out [$inst findITerm $output]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] $name]
        }
        continue
      }
      set pin_name "$name/[[$iterm getMTerm] getName]"
      if {$owner ne "" && [dict exists $sink_names $pin_name]} {
        lappend balance_sinks($owner) $pin_name
      }
    }
  }
}

# Every sink below a tree cell
proc balance_below {cell} {
  global balance_children balance_sinks
  set found $balance_sinks($cell)
  foreach child $balance_children($cell) {
    lappend found {*}[balance_below $child]
  }
  return $found
}

# The sizes of a tree cell's family, smallest first
proc balance_family {master} {
  if {[regexp {^(.*__clkbuf_)\d+$} $master -> stem]} {
    return [lmap size {1 2 4 8 16} {string cat $stem $size}]
  }
  if {[regexp {^(.*__sdlclkp_)\d+$} $master -> stem]} {
    return [lmap size {1 2 4} {string cat $stem $size}]
  }
  return {}
}

# Room in the row: the free span around a cell, in database units
# Fill cells count as free, since the ECO takes them out.
proc balance_rows {} {
  global balance_row balance_row_span
  array unset balance_row
  array unset balance_row_span
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set balance_row_span([$box yMin]) [list [$box xMin] [$box xMax]]
    set balance_row([$box yMin]) {}
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match *__fill_* [$master getName]] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$master isBlock]} {
      continue
    }
    lappend balance_row([$box yMin]) [list [$box xMin] [$box xMax] [$inst getName]]
  }
  foreach y [array names balance_row] {
    set balance_row($y) [lsort -integer -index 0 $balance_row($y)]
  }
}

# Try to give a cell a wider master in its place; return the new x or ""
proc balance_fit {inst width} {
  global balance_row balance_row_span
  set box [$inst getBBox]
  set y [$box yMin]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set left -1
  set right -1
  foreach item $balance_row($y) {
    lassign $item a b name
    if {$b <= $x0 && $b > $left} {
      set left $b
    }
    if {$a >= $x1 && ($right < 0 || $a < $right)} {
      set right $a
    }
  }
  lassign $balance_row_span($y) row0 row1
  if {$left < 0} {
    set left $row0
  }
  if {$right < 0} {
    set right $row1
  }
  if {$right - $left < $width} {
    return ""
  }
  return [expr {min($x0, $right - $width)}]
}

proc balance_row_update {inst} {
  global balance_row
  set box [$inst getBBox]
  set y [$box yMin]
  set name [$inst getName]
  set items {}
  foreach item $balance_row($y) {
    if {[lindex $item 2] ne $name} {
      lappend items $item
    }
  }
  lappend items [list [$box xMin] [$box xMax] $name]
  set balance_row($y) [lsort -integer -index 0 $items]
}

# Largest slew at the pins of a cell's output net
proc balance_net_slew {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set worst 0.0
  foreach name {X GCLK} {
    set output [$inst findITerm $name]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      set slew [get_property [balance_pin $iterm] slew_max]
      if {[string is double -strict $slew]} {
        set worst [expr {max($worst, $slew)}]
      }
    }
  }
  return $worst
}

# Clock input of a tree cell
proc balance_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

# Arrivals of a clock's sinks, by odb pin name
proc balance_times {sink_names} {
  set time [dict create]
  dict for {name pin} $sink_names {
    set value [balance_arrival $pin]
    if {$value ne ""} {
      dict set time $name $value
    }
  }
  return $time
}

proc balance_spread {time} {
  set values [dict values $time]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $mean [balance_min $values] [balance_max $values]]
}

# Balance a clock's branches toward its latest sink
# Slow clock gates first: a gate whose output net is slower than gate_slew
# takes its largest size where its row has room beside it, else
# gate_buffer behind it. Then the delay cells (see the plan below), and
# delay cells at the root of the follower clock, if one is named, for the
# crossings. Returns the number of branches moved.
proc balance_clock_branches {clock follower spread most_delays gate_slew delay_cell delay_gain gate_buffer} {
  global balance_parent balance_children balance_sinks balance_cells
  set block [ord::get_db_block]
  set sink_names [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set sink_names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $pin
  }
  balance_walk $clock $sink_names
  balance_rows
  set time [balance_times $sink_names]
  lassign [balance_spread $time] mean low high
  puts [format "Clock %s: %d sinks, %d tree cells, mean %.3f ns, %+.3f to %+.3f ns, skew %.3f ns" $clock \
    [dict size $time] [llength $balance_cells] $mean [expr {$low - $mean}] [expr {$high - $mean}] [expr {$high - $low}]]
  # Speed up the slow clock gates in their place
  set dbu [$block getDbUnitsPerMicron]
  foreach cell $balance_cells {
    set inst [$block findInst $cell]
    set master [[$inst getMaster] getName]
    if {![regexp {__sdlclkp_} $master] || [$inst isDoNotTouch]} {
      continue
    }
    set slew [balance_net_slew $cell]
    if {$slew <= $gate_slew} {
      continue
    }
    set family [balance_family $master]
    set bigger [[ord::get_db] findMaster [lindex $family end]]
    lassign [$inst getLocation] x y
    set new_x [expr {$bigger eq [$inst getMaster] ? "" : [balance_fit $inst [$bigger getWidth]]}]
    if {$new_x ne ""} {
      $inst swapMaster $bigger
      $inst setLocation $new_x $y
      balance_row_update $inst
      set how "sized to [regsub {.*__} [$bigger getName] {}]"
    } else {
      set output [$inst findITerm GCLK]
      insert_buffer -net [sta::db_to_sta_net [$output getNet]] -buffer_cell $gate_buffer \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clock_balance -net_name clock_balance
      set how "buffered by [regsub {.*__} $gate_buffer {}]"
    }
    puts [format "  clock gate %s: %.3f ns on its net, %s, now %.3f" $cell $slew $how [balance_net_slew $cell]]
  }
  balance_walk $clock $sink_names
  set time [balance_times $sink_names]
  lassign [balance_spread $time] mean low high
  puts [format "Clock %s branches: %d sinks, %d tree cells, mean %.3f ns, %+.3f to %+.3f ns, skew %.3f ns" $clock \
    [dict size $time] [llength $balance_cells] $mean [expr {$low - $mean}] [expr {$high - $mean}] [expr {$high - $low}]]
  # Offsets of every branch, from the root down
  set span [dict create]
  foreach cell [lreverse $balance_cells] {
    set first 1e9
    set last -1e9
    foreach pin $balance_sinks($cell) {
      if {[dict exists $time $pin]} {
        set first [expr {min($first, [dict get $time $pin] - $mean)}]
        set last [expr {max($last, [dict get $time $pin] - $mean)}]
      }
    }
    foreach child $balance_children($cell) {
      if {[dict exists $span $child]} {
        lassign [dict get $span $child] a b
        set first [expr {min($first, $a)}]
        set last [expr {max($last, $b)}]
      }
    }
    if {$first < 1e9} {
      dict set span $cell [list $first $last]
    }
  }
  # Plan the moves from the root down
  # Delay cells bring early branches toward the latest sink: a branch
  # whose earliest sink lies more than spread before the latest gets as
  # many delay cells in front (each foretold at delay_gain, most_delays at
  # most) as take it nearest that window without passing the latest. A
  # branch below a delayed one moves with it and may get more. A delay
  # cell takes the branch's input pin where it stands, so the net above
  # keeps its load and its wires, and the shifts are foretold from the
  # delay cells alone.
  set top [expr {$high - $mean}]
  set bottom [expr {$top - $spread}]
  set planned [dict create]
  foreach cell $balance_cells {
    set parent $balance_parent($cell)
    if {![dict exists $span $cell] || $parent eq ""} {
      continue
    }
    set inherited 0.0
    for {set up $parent} {$up ne ""} {set up $balance_parent($up)} {
      if {[dict exists $planned $up]} {
        set inherited [expr {$inherited + [lindex [dict get $planned $up] 0]}]
      }
    }
    lassign [dict get $span $cell] first last
    set first [expr {$first + $inherited}]
    set last [expr {$last + $inherited}]
    if {$first >= $bottom} {
      continue
    }
    set cells [expr {min($most_delays, int(ceil(($bottom - $first) / $delay_gain)))}]
    while {$cells > 0 && $last + $cells * $delay_gain > $top} {
      incr cells -1
    }
    if {$cells > 0} {
      dict set planned $cell [list [expr {$cells * $delay_gain}] $cells $first $last]
    }
  }
  # Make them
  set foretold [dict create]
  set dbu [$block getDbUnitsPerMicron]
  dict for {cell move} $planned {
    lassign $move gain cells first last
    set inst [$block findInst $cell]
    set input [balance_input $inst]
    lassign [$inst getLocation] x y
    for {set i 0} {$i < $cells} {incr i} {
      insert_buffer -load_pins [balance_pin $input] -buffer_cell $delay_cell \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clock_balance -net_name clock_balance
    }
    foreach pin [balance_below $cell] {
      if {[dict exists $time $pin]} {
        set base [expr {[dict exists $foretold $pin] ? [dict get $foretold $pin] : [dict get $time $pin]}]
        dict set foretold $pin [expr {$base + $gain}]
      }
    }
    puts [format "  delay x%d %-40s %+.3f..%+.3f ns, foretold %+.3f..%+.3f ns" $cells $cell $first $last \
      [expr {$first + $gain}] [expr {$last + $gain}]]
  }
  set after [dict merge $time $foretold]
  lassign [balance_spread $after] new_mean new_low new_high
  puts [format "Clock %s branches: %d moves, skew %.3f ns foretold from %.3f" $clock [dict size $planned] \
    [expr {$new_high - $new_low}] [expr {$high - $low}]]
  set order [lsort -real -stride 2 -index 1 $after]
  foreach {pin value} [concat [lrange $order 0 3] [lrange $order end-3 end]] {
    puts [format "  %+.3f %s" [expr {$value - $mean}] $pin]
  }

  # Keep the following clock with the crossing registers
  # The clock stage brings the follower's registers to the mean of the
  # balanced clock's registers that exchange data with them; the delay
  # cells moved that mean, so the follower's root gets delay cells too.
  if {$follower ne ""} {
    set follower_pins [all_registers -clock [get_clocks $follower] -clock_pins -edge_triggered]
    set ends [get_fanout -from [all_registers -clock [get_clocks $follower] -output_pins] -endpoints_only]
    set starts [get_fanin -to [all_registers -clock [get_clocks $follower] -data_pins] -startpoints_only]
    set crossing {}
    foreach inst [get_cells -quiet -of_objects [concat $ends $starts]] {
      foreach pin [get_pins -quiet -of_objects $inst -filter "is_register_clock"] {
        set iterm [sta::sta_to_db_pin $pin]
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $after $name]} {
          dict set crossing $name [dict get $after $name]
        }
      }
    }
    set follower_times [lmap pin $follower_pins {balance_arrival $pin}]
    set lead [expr {[tcl::mathop::+ {*}[dict values $crossing]] / max(1, [dict size $crossing])}]
    set follow [expr {[tcl::mathop::+ {*}$follower_times] / max(1, [llength $follower_times])}]
    set cells [expr {max(0, int(round(($lead - $follow) / $delay_gain)))}]
    set root [[$block findBTerm $follower] getNet]
    for {set i 0} {$i < $cells} {incr i} {
      insert_buffer -net [sta::db_to_sta_net $root] -buffer_cell $delay_cell -buffer_name ${follower}_delay -net_name ${follower}_delay
    }
    puts [format "Clock %s: %d delay cells at its root, %.3f ns behind %s at %d crossing registers before, %+.3f foretold" \
      $follower $cells [expr {$lead - $follow}] $clock [dict size $crossing] [expr {$lead - $follow - $cells * $delay_gain}]]
  }
  return [dict size $planned]
}
