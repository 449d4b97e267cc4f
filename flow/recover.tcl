# Recovery of repair cells

# Worst setup slack through an instance's output
# Repair cells have plain names, without brackets to escape.
proc output_slack {inst} {
  set pins [get_pins -quiet -of_objects [get_cells -quiet [$inst getName]] -filter "direction == output"]
  if {[llength $pins] == 0} {
    return ""
  }
  set slack [get_property [lindex $pins 0] slack_max]
  if {$slack eq "INF" || $slack > 1e20} {
    return ""
  }
  return $slack
}

# Whether a cell was added by a repair and may go again
proc recoverable {inst} {
  return [expr {![$inst isDoNotTouch] && [regexp {(^|/)(rebuffer|load_slew|max_cap)[0-9]+$} [$inst getName]]}]
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Take out the repair buffers and inverter pairs on paths with slack to spare
# A cell stays if its output has less than slack_floor of setup slack. An
# inverter pair goes as a whole: the first inverter with every inverter that
# it drives, whose loads move to the first one's input net. Nets with a port
# stay as they are. The slew and load repair that follows buffers again
# only what the limits need.
proc recover_repair_cells {slack_floor} {
  set block [ord::get_db_block]
  set buffers {}
  set firsts {}
  foreach inst [$block getInsts] {
    if {![recoverable $inst]} {
      continue
    }
    set slack [output_slack $inst]
    if {$slack ne "" && $slack < $slack_floor} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {__(buf|clkbuf)_} $master]} {
      lappend buffers $inst
    } elseif {[regexp {__(inv|clkinv)_} $master]} {
      lappend firsts [$inst getName]
    }
  }

  # Buffers
  set removed_buffers 0
  set names {}
  foreach inst $buffers {
    set output [signal_output $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [llength [[$output getNet] getBTerms]] > 0} {
      continue
    }
    lappend names [$inst getName]
  }
  if {[llength $names] > 0} {
    remove_buffers [get_cells $names]
    set removed_buffers [llength $names]
  }

  # Inverter pairs
  set removed_inverters 0
  foreach name $firsts {
    set first [$block findInst $name]
    if {$first eq "NULL"} {
      continue
    }
    set input [signal_input $first]
    set output [signal_output $first]
    if {$input eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set middle [$output getNet]
    if {[llength [$middle getBTerms]] > 0} {
      continue
    }
    set seconds {}
    set pair 1
    foreach iterm [$middle getITerms] {
      if {$iterm eq $output} {
        continue
      }
      set load [$iterm getInst]
      set slack [output_slack $load]
      if {![recoverable $load] || ![regexp {__(inv|clkinv)_} [[$load getMaster] getName]]
          || ($slack ne "" && $slack < $slack_floor)} {
        set pair 0
        break
      }
      set second_output [signal_output $load]
      if {$second_output eq "NULL" || [$second_output getNet] eq "NULL" || [llength [[$second_output getNet] getBTerms]] > 0} {
        set pair 0
        break
      }
      lappend seconds $load
    }
    if {!$pair || [llength $seconds] == 0} {
      continue
    }
    set source [$input getNet]
    foreach second $seconds {
      set net [[signal_output $second] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $second} {
          $iterm disconnect
          $iterm connect $source
        }
      }
      odb::dbInst_destroy $second
      odb::dbNet_destroy $net
      incr removed_inverters
    }
    odb::dbInst_destroy $first
    odb::dbNet_destroy $middle
    incr removed_inverters
  }
  puts "Recovery: $removed_buffers buffers and $removed_inverters inverters taken out with at least $slack_floor ns of slack"
}

# Merge inverter pairs of the repairs into buffers
# Where a repair inverter drives nothing but one or two other repair
# inverters, each of these becomes a buffer of its own drive, fed from the
# first one's input, and the first one goes. The function and the loads
# stay, and each pair leaves one cell. The buffer stands where the first
# inverter stood, so that its driver keeps the short wire. A buffer is
# slower than the pair, so pairs on paths with less than slack_floor of
# setup slack stay.
proc merge_inverter_pairs {slack_floor} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set inverters {}
  foreach inst [$block getInsts] {
    if {[recoverable $inst] && [regexp {__(inv|clkinv)_} [[$inst getMaster] getName]]} {
      lappend inverters [$inst getName]
    }
  }
  set merged 0
  foreach name $inverters {
    set first [$block findInst $name]
    if {$first eq "NULL" || ![regexp {__(inv|clkinv)_} [[$first getMaster] getName]]} {
      continue
    }
    set input [signal_input $first]
    set output [signal_output $first]
    if {$input eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set middle [$output getNet]
    if {[llength [$middle getBTerms]] > 0} {
      continue
    }
    set seconds {}
    set masters {}
    set pair 1
    foreach iterm [$middle getITerms] {
      if {$iterm eq $output} {
        continue
      }
      set load [$iterm getInst]
      set load_master [[$load getMaster] getName]
      set slack [output_slack $load]
      if {![recoverable $load] || ![regexp {__(?:inv|clkinv)_([0-9]+)$} $load_master -> drive]
          || ($slack ne "" && $slack < $slack_floor)} {
        set pair 0
        break
      }
      set buffer [$db findMaster sky130_fd_sc_hd__buf_$drive]
      if {$buffer eq "NULL"} {
        set pair 0
        break
      }
      lappend seconds $load
      lappend masters $buffer
    }
    if {!$pair || [llength $seconds] == 0 || [llength $seconds] > 2} {
      continue
    }
    set source [$input getNet]
    lassign [$first getLocation] x y
    set orient [$first getOrient]
    odb::dbInst_destroy $first
    foreach second $seconds buffer $masters {
      set second_name [$second getName]
      set net [[signal_output $second] getNet]
      odb::dbInst_destroy $second
      set inst [odb::dbInst_create $block $buffer $second_name]
      [$inst findITerm A] connect $source
      [$inst findITerm X] connect $net
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    odb::dbNet_destroy $middle
    incr merged
  }
  global_connect
  puts "Inverter pairs merged into buffers: $merged, with at least $slack_floor ns of slack"
}
