# Hold delay on the clock crossings, placed where setup allows
#
# Paths from axi_clk to clk and back carry 0.35 ns of hold uncertainty, so
# their short paths need delay. The hold repair puts that delay on the
# net that drives the endpoint. At a load register, which takes the AXI
# value through a multiplexer whose select is the sequencer's load enable,
# that net also carries the enable's long path: on layout-17 two delay
# cells (2.5 ns at ss) on u_seq/coef D pins, behind a 9 ns enable tree,
# missed setup by 0.15 ns at sign-off.
#
# Before each hold repair, this walks the shortest path of each crossing
# endpoint that misses the hold margin and puts one delay cell on the
# input pin of that path with the most setup slack, if that slack keeps
# crossing_hold_setup_keep after the cell. At a load register that is the
# multiplexer's data input, which the enable does not pass. Ends with no
# such pin are left to the hold repair. Each round times again, with the
# given estimate of the wires or, on routed wires, the new nets unloaded;
# a pin gets at most one cell a round.

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return ""
  }
  return [get_property $clock name]
}

# A pin of a kept cell (an input buffer, a macro feed) or on a kept net
proc kept_pin {pin} {
  set block [ord::get_db_block]
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if {$inst ne "NULL" && [$inst isDoNotTouch]} {
    return 1
  }
  set net [get_property $pin net]
  if {$net ne ""} {
    set db_net [$block findNet [get_full_name $net]]
    if {$db_net ne "NULL" && [$db_net isDoNotTouch]} {
      return 1
    }
  }
  return 0
}

proc place_crossing_hold_delays {margin parasitics} {
  set cell [get_lib_cells */$::crossing_hold_cell]
  if {[llength $cell] == 0} {
    error "crossing hold: no cell $::crossing_hold_cell"
  }
  set total 0
  set left_to_repair 0
  for {set round 1} {$round <= $::crossing_hold_rounds} {incr round} {
    set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
      -endpoint_path_count 1 -sort_by_slack]
    set chosen [dict create]
    set crossing 0
    set left_to_repair 0
    foreach path $paths {
      set from [clock_name [get_property $path startpoint_clock]]
      set to [clock_name [get_property $path endpoint_clock]]
      if {$from eq "" || $to eq "" || $from eq $to} {
        continue
      }
      incr crossing
      set best ""
      set best_slack -1e30
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "input" || [get_property $pin is_port]
            || [get_property $pin is_register_clock] || [kept_pin $pin]} {
          continue
        }
        set setup [get_property $pin slack_max]
        if {$setup ne "" && $setup > $best_slack} {
          set best $pin
          set best_slack $setup
        }
      }
      if {$best eq "" || $best_slack < $::crossing_hold_setup_keep} {
        incr left_to_repair
        continue
      }
      dict set chosen [get_full_name $best] $best
    }
    if {[dict size $chosen] == 0} {
      puts [format "Crossing hold, round %d: %d crossing ends under %.3f ns, none placed, %d left to the repair" \
        $round $crossing $margin $left_to_repair]
      break
    }
    dict for {name pin} $chosen {
      insert_buffer -load_pins $pin -buffer_cell $::crossing_hold_cell \
        -buffer_name crossing_hold -net_name crossing_hold
      incr total
    }
    puts [format "Crossing hold, round %d: %d crossing ends under %.3f ns, %d delay cells placed, %d left to the repair" \
      $round $crossing $margin [dict size $chosen] $left_to_repair]
    if {$parasitics ne ""} {
      estimate_parasitics $parasitics
    }
  }
  puts "Crossing hold: $total delay cells"
  return $total
}
