# Clock report

source [file join [file dirname [info script]] .. flow settings.tcl]

# Choose the stage, the corner and the limits
# One corner is read in each session, because with several corners loaded
# a generated clock's latency mixes them. The final database is timed on
# sign-off's parasitics of the corner; an earlier stage on estimates.
set stage [expr {[info exists clock_report_stage] ? $clock_report_stage : [setting CLOCK_REPORT_STAGE eco]}]
set corner [setting CLOCK_REPORT_CORNER ss]
set corner_names {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}
set corner_name [dict get $corner_names $corner]
set spef_dir [setting CLOCK_REPORT_SPEF_DIR $root/build/signoff/gibli_eq/parasitics]
set axi_skew_limit 0.30
set lag_limit 0.30
set failures 0

# Limits and aims
# Sign-off holds the registers on port paths within 0.3 ns of their clock's
# mean and the macros within 0.5 ns, so a tree may spread over 0.6 ns at
# most, and a macro clock pin lie 0.5 ns from the registers' mean. The
# release 2.0 aims are tighter; an aim listed in signoff/pending is reported
# as open instead of failed.
set skew_limit 0.60
set macro_limit 0.50
set skew_aim 0.30
set mean_aim 4.0
set tree_cell_aim 900

# Count and print a failed check
proc fail {message} {
  puts "  FAIL  $message"
  incr ::failures
}

# Tell whether an item is listed in signoff/pending
proc pending {key} {
  set path [file join [file dirname [info script]] .. signoff pending]
  if {![file exists $path]} {
    return 0
  }
  set handle [open $path]
  set rows [split [read $handle] "\n"]
  close $handle
  foreach row $rows {
    if {[lindex [split [string trim $row]] 0] eq $key} {
      return 1
    }
  }
  return 0
}

# Report a missed aim, open where it is pending
proc miss {key message} {
  if {[pending $key]} {
    puts "  open  $message (listed in signoff/pending)"
  } else {
    fail $message
  }
}

# Read the stage at the corner
puts "Clock report of $build_dir/$stage.odb at $corner_name"
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner_name.lib
read_liberty $sram_lib
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {$stage in {route eco final}} {
  set spef $spef_dir/$corner_name.spef
  if {![file exists $spef]} {
    puts "  FAIL  no parasitics for $corner_name: $spef is missing"
    exit 1
  }
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# Apply a test case's edit
if {[info exists clock_report_edit]} {
  eval $clock_report_edit
}

# Walk a clock's network from its port
# Buffers, inverters and delay cells count as tree cells, by the level in
# their name where they have one; clock gates are counted apart.
proc walk {port} {
  set cells [dict create]
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_} $master]} {
        if {![regexp {^(?:clk|axi_clk)_(root|centre|half|quarter|spine|tap|first|second|leaf)_} [$inst getName] -> level]} {
          set level other
        }
        dict incr cells $level
        foreach pin {X Y} {
          set output [$inst findITerm $pin]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[string match *dlclkp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict incr cells gates
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $cells
}

# Arrival midway between early and late, which takes the derates out
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
    return ""
  }
  return [expr {($late + $early) / 2}]
}

# Report each clock
puts [format "%-8s %-13s %6s %6s %8s %8s %8s %7s" clock corner regs macros min mean max skew]
set tree_cells 0
foreach clock {clk axi_clk} {
  set cells [walk $clock]
  set buffers 0
  dict for {level count} $cells {
    if {$level ne "gates"} {
      incr buffers $count
    }
  }
  if {$buffers == 0} {
    fail "$clock has no tree: its port drives the registers directly"
    continue
  }
  incr tree_cells $buffers
  set registers {}
  set macros {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master} {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }
  set register_times {}
  set macro_times {}
  set missing {}
  foreach pin $registers {
    set time [arrival $pin]
    if {$time eq ""} {
      lappend missing [get_full_name $pin]
    } else {
      lappend register_times $time
    }
  }

  # Leave out the macro clock pins that are tied, such as clk1 of a
  # single-port store macro
  set clocked_macros {}
  foreach pin $macros {
    set time [arrival $pin]
    if {$time ne ""} {
      lappend macro_times $time
      lappend clocked_macros $pin
    }
  }
  set macros $clocked_macros
  if {[llength $missing] > 0} {
    fail "$clock has [llength $missing] sinks without an arrival, such as [lrange $missing 0 2]"
  }
  set register_times [lsort -real $register_times]
  set macro_times [lsort -real $macro_times]
  set times [lsort -real [concat $register_times $macro_times]]
  if {[llength $times] == 0} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {[lindex $times end] - [lindex $times 0]}]
  dict set means $clock $mean
  puts [format "%-8s %-13s %6d %6d %8.3f %8.3f %8.3f %7.3f" $clock $corner_name [llength $registers] [llength $macros] \
    [lindex $times 0] $mean [lindex $times end] $skew]
  puts "$clock tree: $buffers buffers and delay cells ([dict remove $cells gates]), [expr {[dict exists $cells gates] ? [dict get $cells gates] : 0}] gates"
  if {$clock eq "clk"} {
    if {$skew > $skew_limit} {
      fail [format "clk has %.3f ns of skew over its registers and macros (at most %.3f)" $skew $skew_limit]
    } elseif {$skew > $skew_aim} {
      miss clock_skew [format "clk has %.3f ns of skew, over the aim of %.2f" $skew $skew_aim]
    }
    if {$mean > $mean_aim} {
      miss clock_mean_insertion [format "clk has a mean arrival of %.3f ns, over the aim of %.1f" $mean $mean_aim]
    }
    foreach pin $macros {
      set offset [expr {[arrival $pin] - $mean}]
      puts [format "  %-48s %+.3f" [get_full_name $pin] $offset]
      if {abs($offset) > $macro_limit} {
        fail [format "%s is %+.3f ns off the registers' mean (at most %.2f)" [get_full_name $pin] $offset $macro_limit]
      }
    }
  } elseif {$skew > $axi_skew_limit} {
    fail [format "axi_clk has %.3f ns of skew (at most %.3f)" $skew $axi_skew_limit]
  }
}

# Compare the two clocks
if {[dict exists $means clk] && [dict exists $means axi_clk]} {
  set lag [expr {[dict get $means axi_clk] - [dict get $means clk]}]
  puts [format "axi_clk against clk: %+.3f ns" $lag]
  if {abs($lag) > $lag_limit} {
    fail [format "axi_clk is %+.3f ns off clk (at most %.3f)" $lag $lag_limit]
  }
}

# Count the tree and the hold cells
set hold 0
set crossing 0
foreach inst [$block getInsts] {
  set name [lindex [split [$inst getName] /] end]
  if {[string match crossing_hold* $name]} {
    incr crossing
  } elseif {[string match hold* $name]} {
    incr hold
  }
}
puts "Tree cells of both clocks: $tree_cells"
puts "Hold buffers: $hold, crossing delay cells: $crossing"
if {$tree_cells > $tree_cell_aim} {
  miss clock_tree_cells "the clock trees have $tree_cells cells, over the aim of $tree_cell_aim"
}

if {$failures > 0} {
  puts "$failures check(s) failed"
  exit 1
}
puts "Clock report passed"
