# Hand-off view check

source [file join [file dirname [info script]] .. flow settings.tcl]

set step [setting CHECK_STEP pins]
set signoff_dir [file normalize [setting SIGNOFF_DIR $root/build/signoff/$design]]
set handoff_dir [file normalize [setting HANDOFF_DIR $build_dir/handoff]]
set check_dir [file normalize [setting CHECK_DIR $root/build/views/check]]
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
file mkdir $check_dir

# Tolerances (ns)
# The flat run reads the netlist, parasitics and timer that sign-off reads. It
# departs from sign-off only where the hand-off SDC's reference register, one
# for all corners, stands in for the register that sign-off picks at each
# corner alone. That departure is measured at each corner and allowed on top
# of the tolerance. The models interpolate their tables between the writer's
# slew points and see each pin's wire as a lumped load, which moves ports
# driven with slow edges by a few tens of picoseconds.
set flat_tolerance 0.005
set model_tolerance 0.050

# Report a result line
proc result {verdict text} {
  puts "check_views: $verdict $text"
}

# Read a text file into a list of lines
proc read_lines {path} {
  if {![file exists $path]} {
    error "$path is missing"
  }
  set channel [open $path r]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  return $lines
}

# Give the ports and the directions of the netlist's module
# Every line up to the first wire must be a port list or a declaration.
proc netlist_ports {path} {
  set ports {}
  foreach line [read_lines $path] {
    if {[regexp {^\s*wire\s} $line]} {
      return $ports
    }
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;\s*$} $line -> direction range name]} {
      lappend ports [list $direction [string trim $range] $name]
    } elseif {![regexp {^\s*(module\s+\w+\s*\(\s*)?\w*\s*[,);]*\s*$} $line]} {
      error "unparsed line in the header of $path: $line"
    }
  }
  error "$path has no wire after its ports"
}

# Give the die edges that a box touches
proc edges {box width height} {
  lassign $box x0 y0 x1 y1
  set found {}
  if {$x0 <= 0} { lappend found W }
  if {$x1 >= $width} { lappend found E }
  if {$y0 <= 0} { lappend found S }
  if {$y1 >= $height} { lappend found N }
  return $found
}

# Read the reference registers of the hand-off SDC
proc sdc_references {path} {
  set found {}
  foreach line [read_lines $path] {
    if {[regexp {^set (\w+) \[list -clock (\w+) -reference_pin \[get_pins \{([^\}]+)\}\]\]$} $line -> name clock pin]} {
      dict set found $name [list $clock $pin]
    } elseif {[regexp {reference_pin} $line]} {
      error "unparsed reference in $path: $line"
    }
  }
  return $found
}

# Give the early and late rising arrival of a clock at a pin
proc clock_arrival {clock pin} {
  with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at $pin: $text"
  }
  list $early $late
}

# Give each port's worst setup and hold slack, or open where no path is timed
proc port_slacks {} {
  set found {}
  foreach {ports direction} [list [all_inputs -no_clocks] -from [all_outputs] -to] {
    foreach port $ports {
      set slacks {}
      foreach side {max min} {
        set path [lindex [find_timing_paths $direction $port -path_delay $side -group_path_count 1] 0]
        lappend slacks [expr {$path eq "" ? "open" : [get_property $path slack]}]
      }
      dict set found [get_full_name $port] $slacks
    }
  }
  return $found
}

# Give the worst slack, its endpoint and its two clocks on one side
proc worst_path {side} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "no $side path"
  }
  set clocks {}
  foreach property {startpoint_clock endpoint_clock} {
    set clock [get_property $path $property]
    if {$clock ne "" && $clock ne "NULL"} {
      lappend clocks [get_name $clock]
    }
  }
  list [get_property $path slack] [get_full_name [get_property $path endpoint]] $clocks
}

# Read sign-off's worst path of one report
proc report_worst {path} {
  set worst ""
  set endpoint ""
  foreach line [read_lines $path] {
    if {[regexp {^Endpoint: (\S+)} $line -> endpoint]} {
      continue
    }
    if {[regexp {^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
      if {$endpoint eq ""} {
        error "$path gives a slack with no endpoint before it"
      }
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $endpoint]
      }
    }
  }
  if {$worst eq ""} {
    error "$path has no path"
  }
  return $worst
}

switch $step {
  pins {
    # Load the routed DEF and the abstract side by side
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_def $build_dir/final.def
    read_lef -library $handoff_dir/$design.lef
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      error "$handoff_dir/$design.lef has no macro $design"
    }
    set die [$block getDieArea]
    set width [$die xMax]
    set height [$die yMax]
    if {[$die xMin] != 0 || [$die yMin] != 0 || [$master getWidth] != $width || [$master getHeight] != $height} {
      result FAIL "abstract size [$master getWidth] x [$master getHeight] against the die $width x $height"
    }

    # Gather the ports of both
    set def_pins {}
    foreach bterm [$block getBTerms] {
      set layers {}
      set sides {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
          lappend sides {*}[edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $width $height]
        }
      }
      dict set def_pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort -unique $layers] [lsort -unique $sides]]
    }
    set lef_pins {}
    foreach mterm [$master getMTerms] {
      set layers {}
      set sides {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
          lappend sides {*}[edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $width $height]
        }
      }
      dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort -unique $layers] [lsort -unique $sides]]
    }

    # Compare name, direction, use, layer and edge
    set mismatches 0
    foreach name [lsort -unique [concat [dict keys $def_pins] [dict keys $lef_pins]]] {
      if {![dict exists $lef_pins $name]} {
        puts "check_views:   $name: in the DEF only"
        incr mismatches
      } elseif {![dict exists $def_pins $name]} {
        puts "check_views:   $name: in the LEF only"
        incr mismatches
      } elseif {[dict get $lef_pins $name] ne [dict get $def_pins $name]} {
        puts "check_views:   $name: LEF [dict get $lef_pins $name], DEF [dict get $def_pins $name]"
        incr mismatches
      } elseif {[llength [lindex [dict get $def_pins $name] 3]] == 0} {
        puts "check_views:   $name: on no edge"
        incr mismatches
      }
    }
    set count [dict size $def_pins]
    if {$mismatches == 0 && $count > 0} {
      result PASS "pins: $count LEF pins equal the DEF ports in name, direction, use, layer and edge"
    } else {
      result FAIL "pins: $mismatches of $count pins differ between the LEF and the DEF"
    }

    # Check the obstructions
    # met1 to met4 must be closed over the die, and met5 left open for the
    # chip's own wires between the supply straps.
    set closed {}
    set met5 0
    foreach box [$master getObstructions] {
      set layer [[$box getTechLayer] getName]
      if {$layer eq "met5"} {
        incr met5
      }
      if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
        lappend closed $layer
      }
    }
    set open [lmap layer {met1 met2 met3 met4} { if {$layer in $closed} continue; set layer }]
    if {[llength $open] == 0 && $met5 == 0} {
      result PASS "obstructions: met1 to met4 closed over the die, met5 free"
    } else {
      result FAIL "obstructions: open over the die on {$open}, $met5 boxes on met5"
    }
  }

  flat {
    # Load the routed netlist with its parasitics and the hand-off SDC alone
    set mode [setting CHECK_MODE func]
    set corner [setting CHECK_CORNER ss_100C_1v60]
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
    read_liberty $sram_lib
    read_verilog $handoff_dir/$design.v
    link_design $design
    read_spef $handoff_dir/${design}_$corner.spef
    read_sdc $handoff_dir/${design}_$mode.sdc
    if {[info commands at_mean_arrival] ne ""} {
      error "the hand-off SDC brought in the sign-off helper"
    }

    # Compare the worst slacks with sign-off's
    # report.json holds the figures, and the timing reports show where the
    # worst paths end.
    package require json
    set figures [dict get [json::json2dict [join [read_lines $signoff_dir/report.json] \n]] figures]
    set results [open $check_dir/flat_${mode}_$corner.txt w]
    set compared {}
    foreach {side kind} {max setup min hold} {
      set figure ${kind}_slack_${mode}_${corner}_ns
      if {![dict exists $figures $figure]} {
        error "$signoff_dir/report.json has no figure $figure"
      }
      set signed [dict get $figures $figure]
      lassign [report_worst $signoff_dir/timing/$mode/$corner/$kind.rpt] report_slack report_end
      lassign [worst_path $side] slack endpoint clocks
      puts $results "worst $side $slack $endpoint"
      lappend compared [list $kind $slack $endpoint $clocks $signed $report_slack $report_end]
    }

    # Note the port slacks and the reference registers' arrivals for the models
    if {$mode eq "func"} {
      dict for {port slacks} [port_slacks] {
        puts $results "port $port $slacks"
      }
      dict for {name reference} [sdc_references $handoff_dir/${design}_$mode.sdc] {
        lassign $reference clock pin
        lassign [clock_arrival $clock $pin] early late
        puts $results "reference $name $clock $early $late"
      }
    }
    close $results

    # Measure the reference registers against sign-off's picks
    # Sign-off's helper, sourced only now, picks the register nearest the
    # mean arrival at this corner. A budget moves by the difference of the two
    # registers' arrivals, early or late, so a worst path may depart by the
    # largest difference of the references of its two clocks.
    set helper ""
    foreach line [read_lines $root/constraints/${design}_$mode.sdc] {
      regexp {^source (\S+sdc\.tcl)$} $line -> helper
    }
    if {$helper eq ""} {
      error "constraints/${design}_$mode.sdc sources no sign-off helper"
    }
    source $helper
    set offsets {}
    dict for {name reference} [sdc_references $handoff_dir/${design}_$mode.sdc] {
      lassign $reference clock pin
      set picked [get_full_name [lindex [at_mean_arrival $clock] 3]]
      lassign [clock_arrival $clock $pin] early late
      lassign [clock_arrival $clock $picked] picked_early picked_late
      set offset [expr {max(abs($early - $picked_early), abs($late - $picked_late))}]
      if {![dict exists $offsets $clock] || $offset > [dict get $offsets $clock]} {
        dict set offsets $clock $offset
      }
      puts [format "check_views:  \$%s: %s against sign-off's %s, arrivals differ by %.1f ps" \
        $name $pin $picked [expr {$offset * 1000}]]
    }

    # Compare the worst slacks with sign-off's
    foreach item $compared {
      lassign $item kind slack endpoint clocks signed report_slack report_end
      set allowance 0.0
      foreach clock $clocks {
        if {[dict exists $offsets $clock]} {
          set allowance [expr {max($allowance, [dict get $offsets $clock])}]
        }
      }
      set limit [expr {$flat_tolerance + $allowance}]
      set difference [expr {$slack - $signed}]
      set text [format "%s %s %s: %.4f ns at %s, sign-off %.4f ns at %s, difference %+.1f ps (tolerance %.0f ps and %.1f ps of reference offset)" \
        $mode $corner $kind $slack $endpoint $signed $report_end [expr {$difference * 1000}] \
        [expr {$flat_tolerance * 1000}] [expr {$allowance * 1000}]]
      if {abs($difference) <= $limit && abs($report_slack - $signed) <= 0.0001} {
        result PASS $text
      } else {
        result FAIL "$text, report $report_slack"
      }
    }
  }

  model {
    # Load the abstract, the model and a shell around it
    set corner [setting CHECK_CORNER ss_100C_1v60]
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $handoff_dir/$design.lef
    read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
    read_liberty $handoff_dir/${design}_func_$corner.lib
    set ports [netlist_ports $handoff_dir/$design.v]
    set shell [open $check_dir/shell.v w]
    puts $shell "module ${design}_shell ([join [lmap port $ports { lindex $port 2 }] {, }]);"
    foreach port $ports {
      lassign $port direction range name
      puts $shell "  $direction $range $name;"
    }
    puts $shell "  $design u_block ([join [lmap port $ports { format .%s(%s) [lindex $port 2] [lindex $port 2] }] {, }]);"
    puts $shell "endmodule"
    close $shell
    read_verilog $check_dir/shell.v
    link_design ${design}_shell

    # Read the flat run's results at this corner
    set flat {}
    set references {}
    foreach line [read_lines $check_dir/flat_func_$corner.txt] {
      switch [lindex $line 0] {
        port { dict set flat [lindex $line 1] [lrange $line 2 3] }
        reference { dict set references [lindex $line 1] [lrange $line 3 4] }
        worst {}
        default { error "unparsed line in flat_func_$corner.txt: $line" }
      }
    }

    # Time the model with the budgets of the hand-off SDC
    # Each budget counts from its reference register, so it moves by that
    # register's late arrival on the setup side and its early one on the hold
    # side, as the flat run times it. The derates are left out, because the
    # model holds them already.
    set excluded {}
    set lines {}
    set clock_words {}
    foreach line [read_lines $handoff_dir/${design}_func.sdc] {
      if {[regexp {^set (\w+) \[list -clock (\w+)( -reference_pin .*)?\]$} $line -> name clock reference]} {
        lappend lines "set $name \[list -clock $clock\]"
        dict set clock_words $name [expr {$reference ne ""}]
      } elseif {[regexp {^(set_(input|output)_delay) \{\*\}\$(\w+) -(max|min) ([-0-9.]+) (.*)$} $line -> command kind name side value rest]} {
        if {![dict exists $clock_words $name]} {
          error "no clock words for \$$name: $line"
        }
        set shift 0.0
        if {[dict get $clock_words $name]} {
          if {![dict exists $references $name]} {
            error "no reference arrival for \$$name: $line"
          }
          set shift [lindex [dict get $references $name] [expr {$side eq "max"}]]
        }
        set sign [expr {$kind eq "input" ? 1 : -1}]
        lappend lines [format "%s {*}\$%s -%s %.6f %s" $command $name $side [expr {$value + $sign * $shift}] $rest]
      } elseif {[regexp {^\s*set_timing_derate\s} $line]} {
        continue
      } elseif {[regexp {reference_pin|\{\*\}\$} $line]} {
        error "unparsed line in ${design}_func.sdc: $line"
      } else {
        if {[regexp {^set_max_delay .*-ignore_clock_latency .*-from \[get_ports \{([^\}]+)\}\]} $line -> names]} {
          lappend excluded {*}$names
        }
        lappend lines $line
      }
    }
    set channel [open $check_dir/model_func_$corner.sdc w]
    puts $channel [join $lines \n]
    close $channel
    read_sdc $check_dir/model_func_$corner.sdc

    # Compare the port slacks
    # A max delay that ignores clock latency cannot see the latency inside the
    # model's checks, so the ports it starts from are left out.
    set compared 0
    set worst {0 ""}
    set failed {}
    dict for {port slacks} [port_slacks] {
      if {$port in $excluded} {
        continue
      }
      if {![dict exists $flat $port]} {
        lappend failed "$port is not a port of the flat run"
        continue
      }
      foreach model_slack $slacks flat_slack [dict get $flat $port] side {setup hold} {
        set model_open [expr {$model_slack eq "open"}]
        set flat_open [expr {$flat_slack eq "open"}]
        if {$model_open && $flat_open} {
          continue
        }
        if {$model_open != $flat_open} {
          lappend failed "$port $side is timed in one run only (model $model_slack, flat $flat_slack)"
          continue
        }
        incr compared
        set difference [expr {$model_slack - $flat_slack}]
        if {abs($difference) > abs([lindex $worst 0])} {
          set worst [list $difference "$port $side"]
        }
        if {abs($difference) > $model_tolerance} {
          lappend failed [format "%s %s: model %.4f, flat %.4f ns" $port $side $model_slack $flat_slack]
        }
      }
    }
    foreach line [lrange $failed 0 19] {
      puts "check_views:   $line"
    }
    set text [format "model %s: %d port slacks compared, largest difference %+.1f ps (%s), %d over %.0f ps, %s left out" \
      $corner $compared [expr {[lindex $worst 0] * 1000}] [lindex $worst 1] [llength $failed] \
      [expr {$model_tolerance * 1000}] [join $excluded {, }]]
    if {[llength $failed] == 0 && $compared > 0} {
      result PASS $text
    } else {
      result FAIL $text
    }
  }

  default {
    error "CHECK_STEP is $step, not one of pins, flat and model"
  }
}
puts "check_views: $step done"
