# Account of the repair and hold cells

source [file join [file dirname [info script]] .. flow settings.tcl]

set part [setting REPAIR_ACCOUNT_PART setup]
set hold_corner [setting REPAIR_ACCOUNT_HOLD_CORNER ff]
set signoff_dir [file normalize [setting REPAIR_ACCOUNT_SIGNOFF $root/build/signoff/gibli_eq]]
set out_dir [file normalize [setting REPAIR_ACCOUNT_DIR $root/build/layout/repair_account]]
set database [setting REPAIR_ACCOUNT_DB $build_dir/eco.odb]
file mkdir $out_dir

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc need {file what} {
  if {![file exists $file]} {
    fail "$what: $file is missing"
  }
}

# Write a report line to the log and the part's report
set label [expr {$part eq "hold" && $hold_corner ne "ff" ? "hold_$hold_corner" : $part}]
set report [open $out_dir/$label.txt w]
proc say {{line ""}} {
  puts $line
  puts $::report $line
}

# Class of a cell by its name's prefix, as scripts/cell_count.tcl sorts them
set repair_classes {rebuffer remap load_slew max_cap macro_feed}
set classes [concat $repair_classes hold crossing_hold]
proc cell_class {name} {
  set leaf [lindex [split $name /] end]
  if {[string match crossing_hold* $leaf]} {
    return crossing_hold
  } elseif {[string match hold* $leaf]} {
    return hold
  } elseif {[regexp {^(rebuffer|remap|load_slew|max_cap|macro_feed)} $leaf -> prefix]} {
    return $prefix
  }
  return ""
}

# Value of a key, or a default where it has none
proc lookup {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

proc physical {master} {
  return [regexp {__(fill|tapvpwrvgnd|decap|diode)_} $master]
}

# Check the inputs of the part
need $database "no final database"
if {$part eq "setup"} {
  set spef $signoff_dir/parasitics/ss_100C_1v60.spef
  need $spef "no parasitics at ss"
  set stage_files [dict create global_place $build_dir/global_place.v place $build_dir/place.v cts $build_dir/cts.v]
  dict for {stage file} $stage_files {
    need $file "no netlist of the $stage stage"
  }
  need $build_dir/route.def "no DEF of the route stage"
  foreach stage {global_place place cts route eco} {
    need $build_dir/logs/$stage.log "no log of the $stage stage"
  }
  set power_table $signoff_dir/power/instances.tsv
  need $power_table "no power table of sign-off"
} elseif {$part eq "hold"} {
  set corner_names {ff ff_n40C_1v95 ss ss_100C_1v60}
  if {![dict exists $corner_names $hold_corner]} {
    fail "unknown hold corner $hold_corner, ff or ss"
  }
  set corner_name [dict get $corner_names $hold_corner]
  set spef $signoff_dir/parasitics/$corner_name.spef
  need $spef "no parasitics at $hold_corner"
} else {
  fail "unknown part $part, setup or hold"
}

# Format a table row
proc row {widths cells} {
  set line ""
  foreach width $widths cell $cells {
    if {$width < 0} {
      append line [format "%-*s " [expr {-$width}] $cell]
    } else {
      append line [format "%*s " $width $cell]
    }
  }
  return [string trimright $line]
}

# Read the repair and hold names of a stage netlist
# Every indented line that opens with a word other than a declaration must
# be an instance, or the netlist is not read as written.
proc netlist_names {file} {
  set names [dict create]
  set instances 0
  set number 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    incr number
    if {![regexp {^\s+([A-Za-z_][\w$]*)\s+(.*)$} $line -> word rest]
        || $word in {input output inout wire assign reg supply0 supply1 tri}} {
      continue
    }
    if {![regexp {^(?:\\(\S+)|([^\s(]+))\s*\(} $rest -> escaped plain]} {
      close $channel
      fail "cannot parse line $number of $file: $line"
    }
    incr instances
    set name [string map {\\ ""} "$escaped$plain"]
    if {[cell_class $name] ne ""} {
      dict set names $name 1
    }
  }
  close $channel
  if {$instances == 0} {
    fail "no instance in $file"
  }
  return $names
}

# Read the repair and hold names of a DEF's components
proc def_names {file} {
  set names [dict create]
  set channel [open $file]
  set declared -1
  set count 0
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {$declared < 0} {
      regexp {^COMPONENTS\s+(\d+)\s*;} $line -> declared
      continue
    }
    if {[string match "END COMPONENTS*" $line]} {
      break
    }
    if {[regexp {^\s*\+} $line]} {
      continue
    }
    if {![regexp {^\s*-\s+(\S+)\s+\S+} $line -> name]} {
      close $channel
      fail "cannot parse line $number of $file: $line"
    }
    incr count
    set name [string map {\\ ""} $name]
    if {[cell_class $name] ne ""} {
      dict set names $name 1
    }
  }
  close $channel
  if {$declared < 0 || $count != $declared} {
    fail "$file declares $declared components and lists $count"
  }
  return $names
}

# Sum a stage log's repair lines
# Each kind of line must read as expected, or the figures would go missing
# without notice.
proc log_repairs {file} {
  set sums [dict create design 0 setup 0 removed 0 hold 0 crossing 0 feeds 0 area 0.0]
  set patterns {
    design {RSZ-0038\] Inserted (\d+) buffers in \d+ nets}
    setup {RSZ-0040\] Inserted (\d+) buffers\.}
    removed {RSZ-0059\] Removed (\d+) buffers}
    hold {RSZ-0032\] Inserted (\d+) hold buffers}
    crossing {^Crossing hold: (\d+) delay cells}
    feeds {^Macro feed buffers: (\d+)}
    area {GPL-0107\] Timing-driven: repair_design delta area: ([-\d.]+) um}
  }
  set keys {
    design RSZ-0038 setup RSZ-0040 removed RSZ-0059 hold RSZ-0032
    crossing "Crossing hold:" feeds "Macro feed buffers" area GPL-0107
  }
  set channel [open $file]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    dict for {kind key} $keys {
      if {[string first $key $line] < 0} {
        continue
      }
      if {![regexp [dict get $patterns $kind] $line -> value]} {
        close $channel
        fail "cannot parse line $number of $file: $line"
      }
      if {$kind eq "area"} {
        dict set sums area [expr {[dict get $sums area] + $value}]
      } else {
        dict incr sums $kind $value
      }
    }
  }
  close $channel
  return $sums
}

# Read the libraries, the final database and sign-off's parasitics
puts "repair account: $part part on $database"
if {$part eq "setup" || $hold_corner eq "ss"} {
  read_liberty $slow_lib
} else {
  read_liberty $fast_lib
}
read_liberty $sram_lib
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef $spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the repair and hold cells
set cells {}
set class_of [dict create]
foreach inst [$block getInsts] {
  if {[physical [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  set class [cell_class $name]
  if {$class ne ""} {
    lappend cells $inst
    dict set class_of $inst $class
  }
}
set counts [dict create]
foreach class $classes {
  dict set counts $class 0
}
dict for {inst class} $class_of {
  dict incr counts $class
}
set repair_total [tcl::mathop::+ {*}[lmap class $repair_classes {dict get $counts $class}]]
say "Repair account of $database ($part part)"
say "Repair cells (setup, slew, load, macro feeds): $repair_total"
say "Hold buffers: [dict get $counts hold], crossing delay cells: [dict get $counts crossing_hold]"
say

# Hold part: the clock paths of the hold cells, at ff unless told otherwise
if {$part eq "hold"} {

  # Clock leaf of a register clock pin: the cell that drives its net
  proc clock_leaf {pin} {
    set net [get_nets -quiet -of_objects $pin]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0} {
      return "port [get_full_name [lindex [get_ports -quiet -of_objects $net] 0]]"
    }
    set cell [get_cells -of_objects [lindex $drivers 0]]
    return "[get_full_name $cell] ([string map {sky130_fd_sc_hd__ ""} [get_property $cell ref_name]])"
  }

  # Clock pin that times a data pin
  # An SRAM has one clock a port, and the port's digit ends its pin names.
  proc clock_pin_of {pin} {
    set cell [get_cells -of_objects $pin]
    set clocks [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
    if {[llength $clocks] > 1 && [regexp {([01])(\[\d+\])?$} [get_full_name $pin] -> port]} {
      foreach clock $clocks {
        if {[string match *clk$port [get_full_name $clock]]} {
          return $clock
        }
      }
    }
    return [lindex $clocks 0]
  }

  # Arrival of a clock pin, midway between early and late
  proc mean_arrival {pin} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  }

  # Follow the worst hold path through each cell
  # A path that starts at an input port counts from the port's own clock
  # reference, since the input budgets of the constraints are set against
  # the mean register arrival.
  set tsv [open $out_dir/${label}_cells.tsv w]
  puts $tsv "cell\tclass\tkind\tlaunch\tcapture\tskew_ns\thold_slack_ns\twithout_cell_ns\twithout_path_cells_ns"
  set groups [dict create]
  set spare [dict create]
  set kinds [dict create]
  set skews [dict create]
  foreach inst $cells {
    set class [dict get $class_of $inst]
    if {$class ni {hold crossing_hold}} {
      continue
    }
    set name [$inst getName]
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set paths [find_timing_paths -through $output -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      dict lappend kinds $class unconstrained
      puts $tsv [join [list $name $class unconstrained - - - -] \t]
      continue
    }
    set path [lindex $paths 0]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set from [get_name [get_property $path startpoint_clock]]
    set to [get_name [get_property $path endpoint_clock]]
    if {[get_property $start is_port]} {
      set launch "port"
      set launch_arrival [get_property $start arrival_min_rise]
      set kind "port to register"
    } else {
      set launch_pin [clock_pin_of $start]
      set launch [clock_leaf $launch_pin]
      set launch_arrival [mean_arrival $launch_pin]
      set kind "register to register"
    }
    if {[get_property $end is_port]} {
      set capture "port"
      set capture_arrival ""
      set kind "register to port"
    } else {
      set capture_pin [clock_pin_of $end]
      set capture [clock_leaf $capture_pin]
      set capture_arrival [mean_arrival $capture_pin]
    }
    if {$from ne $to} {
      set kind "crossing $from to $to"
    }
    set slack [get_property $path slack]
    dict lappend kinds $class $kind

    # Take the cell's own delay off the path's slack, then every hold cell's
    # This leaves out the load the cell takes off its driver.
    set previous ""
    set own 0.0
    set every 0.0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        set owner [get_full_name [get_cells -of_objects $pin]]
        if {[cell_class $owner] in {hold crossing_hold}} {
          set every [expr {$every + $arrival - $previous}]
          if {$owner eq $name} {
            set own [expr {$arrival - $previous}]
          }
        }
      }
      set previous $arrival
    }
    set alone [expr {$slack - $own}]
    set without [expr {$slack - $every}]
    dict incr spare $class,alone,[expr {$alone < 0 ? 0 : $alone < 0.05 ? 1 : 2}]
    dict incr spare $class,every,[expr {$without < 0 ? 0 : $without < 0.05 ? 1 : 2}]

    # Group by launch and capture leaf
    set key [list $class $launch $capture]
    set group [lookup $groups $key [dict create cells 0 skew 0.0 slack 1e30]]
    dict incr group cells
    dict set group slack [expr {min([dict get $group slack], $slack)}]
    if {$capture_arrival ne ""} {
      set skew [expr {$capture_arrival - $launch_arrival}]
      dict lappend skews $class,$kind $skew
      dict set group skew [expr {[dict get $group skew] + $skew}]
      set skew [format %.3f $skew]
    } else {
      set skew -
      dict set group skew ""
    }
    dict set groups $key $group
    puts $tsv [join [list $name $class $kind $launch $capture $skew [format %.3f $slack] [format %.3f $alone] [format %.3f $without]] \t]
  }
  close $tsv

  # Sum the cells by kind of path
  say "e. Hold cells by the clock path of their worst hold path at $corner_name (sign-off's parasitics)"
  say "   Skew is the capture clock pin's arrival less the launch one's, each midway between early and late."
  set widths {-40 6 9 9 9 9}
  say [row $widths {"class, path" cells "skew min" "mean" "max" "over 0.1"}]
  foreach class {hold crossing_hold} {
    if {![dict exists $kinds $class]} {
      continue
    }
    set tally [dict create]
    foreach kind [dict get $kinds $class] {
      dict incr tally $kind
    }
    foreach kind [lsort [dict keys $tally]] {
      if {[dict exists $skews $class,$kind]} {
        set values [dict get $skews $class,$kind]
        set over [llength [lsearch -all -inline -not [lmap value $values {expr {$value > 0.1}}] 0]]
        say [row $widths [list "$class, $kind" [dict get $tally $kind] \
          [format %.3f [tcl::mathfunc::min {*}$values]] \
          [format %.3f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] \
          [format %.3f [tcl::mathfunc::max {*}$values]] $over]]
      } else {
        say [row $widths [list "$class, $kind" [dict get $tally $kind] - - - -]]
      }
    }
  }
  say

  # Skew of the hold buffers between registers
  set bins {-1e30 0.0 0.05 0.1 0.2 1e30}
  set labels {"under 0" "0-0.05" "0.05-0.1" "0.1-0.2" "over 0.2"}
  say "   Skew of hold buffers on register-to-register paths of one clock (ns)"
  set values [expr {[dict exists $skews "hold,register to register"] ? [dict get $skews "hold,register to register"] : {}}]
  set tally [lrepeat [llength $labels] 0]
  foreach value $values {
    for {set index 0} {$index < [llength $labels]} {incr index} {
      if {$value >= [lindex $bins $index] && $value < [lindex $bins [expr {$index + 1}]]} {
        lset tally $index [expr {[lindex $tally $index] + 1}]
      }
    }
  }
  say [row {9 9 9 9 9} $labels]
  say [row {9 9 9 9 9} $tally]
  say

  # List the largest groups
  set ranked [lsort -integer -decreasing -stride 2 -index {1 1} $groups]
  set widths {-14 -48 -48 6 7 7}
  say "   The 25 largest groups by launch and capture clock leaf"
  say [row $widths {class launch capture cells skew slack}]
  set shown 0
  foreach {key group} $ranked {
    lassign $key class launch capture
    set cells_in [dict get $group cells]
    set skew [dict get $group skew]
    if {$skew ne ""} {
      set skew [format %.3f [expr {$skew / $cells_in}]]
    } else {
      set skew -
    }
    say [row $widths [list $class $launch $capture $cells_in $skew [format %.3f [dict get $group slack]]]]
    if {[incr shown] == 25} {
      break
    }
  }
  say "   [expr {[llength $ranked] / 2}] groups in all, every cell in $out_dir/${label}_cells.tsv"
  say

  # Hold slack without the cells
  say "   Hold slack at $hold_corner of each cell's path less the cell's own delay, and less the delay of every hold"
  say "   and crossing cell on that path (ns)"
  set widths {-38 9 9 9}
  say [row $widths {"class, taken off" "under 0" "0-0.05" "over 0.05"}]
  foreach class {hold crossing_hold} {
    foreach {key label} {alone "the cell alone" every "every cell of the path"} {
      say [row $widths [list "$class, $label" {*}[lmap bin {0 1 2} {lookup $spare $class,$key,$bin 0}]]]
    }
  }
  close $report
  exit 0
}

# Setup part
# a. Stage that added each cell
# A name absent from a stage's netlist and present again later was given
# anew by a later repair, because each session counts its names from one.
# Such a cell is counted at the stage after the gap.
puts "repair account: reading the stage netlists and the route stage's DEF"
set stage_names [dict create]
dict for {stage file} $stage_files {
  dict set stage_names $stage [netlist_names $file]
}
dict set stage_names route [def_names $build_dir/route.def]
set stages {global_place place cts route eco}
set stage_of [dict create]
set renamed 0
foreach inst $cells {
  set name [string map {\\ ""} [$inst getName]]
  set stage eco
  foreach earlier {route cts place global_place} {
    if {![dict exists $stage_names $earlier $name]} {
      break
    }
    set stage $earlier
  }
  set first [lsearch $stages $stage]
  foreach earlier [lrange $stages 0 [expr {$first - 2}]] {
    if {[dict exists $stage_names $earlier $name]} {
      incr renamed
      break
    }
  }
  dict set stage_of $inst $stage
}

# Tally by stage and class
set tally [dict create]
dict for {inst stage} $stage_of {
  dict incr tally $stage,[dict get $class_of $inst]
}
proc tally_of {key} {
  return [expr {[dict exists $::tally $key] ? [dict get $::tally $key] : 0}]
}
say "a. Repair and hold cells of the final database by the stage that added them"
set widths [concat -13 [lrepeat [expr {[llength $classes] + 1}] 9]]
say [row $widths [concat stage $classes total]]
foreach stage $stages {
  set line [list $stage]
  foreach class $classes {
    lappend line [tally_of $stage,$class]
  }
  lappend line [tcl::mathop::+ {*}[lrange $line 1 end]]
  say [row $widths $line]
}
set line [list all]
foreach class $classes {
  lappend line [dict get $counts $class]
}
lappend line [tcl::mathop::+ {*}[lrange $line 1 end]]
say [row $widths $line]
say "   $renamed names stood in an earlier netlist, left it and came back, and count at the later stage."
say

# Tally by the stage's call, beside what its log says it inserted
proc repair_call {stage class} {
  switch -- $class {
    rebuffer { return [expr {$stage eq "global_place" ? "global_placement -timing_driven" : "repair_timing -setup"}] }
    remap { return "repair_timing -setup" }
    load_slew - max_cap { return "repair_design" }
    macro_feed { return "macro feed buffers" }
    hold { return "repair_timing (hold)" }
    crossing_hold { return "crossing hold delays" }
  }
}
set log_key {
  "repair_design" design "repair_timing -setup" setup "repair_timing (hold)" hold
  "crossing hold delays" crossing "macro feed buffers" feeds "global_placement -timing_driven" area
}
say "   By the stage's call, with the buffers its log reports inserted (setup repair: inserted/removed)"
set widths {-13 -32 -26 7 14}
say [row $widths {stage call classes kept "log"}]
foreach stage $stages {
  set logged [log_repairs $build_dir/logs/$stage.log]
  set kept [dict create]
  set kinds [dict create]
  foreach class $classes {
    set count [tally_of $stage,$class]
    if {$count == 0} {
      continue
    }
    set call [repair_call $stage $class]
    dict incr kept $call $count
    dict lappend kinds $call $class
  }
  dict for {call count} $kept {
    set key [dict get $log_key $call]
    set value [dict get $logged $key]
    if {$key eq "area"} {
      set value [format "%.0f um2" $value]
    } elseif {$key eq "setup"} {
      set value "$value/[dict get $logged removed]"
    }
    say [row $widths [list $stage $call [join [dict get $kinds $call] ,] $count $value]]
  }
}
say

# b. Place: the units a cell joins
# A cell named at the top level belongs to no unit, so a chain of such
# cells counts as one, and its neighbours stand for it.
proc unit_of {inst} {
  set name [string map {\\ ""} [$inst getName]]
  if {[string first / $name] > 0} {
    return [lindex [split $name /] 0]
  }
  if {[regexp {^(input|output)\d+$|^input_restored} $name]} {
    return port
  }
  return top
}
proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}
proc top_named {inst} {
  return [expr {[dict exists $::class_of $inst] && [string first / [$inst getName]] < 0}]
}

# Join the top-level cells that share a net
set parent [dict create]
proc root_of {inst} {
  while {[dict get $::parent $inst] ne $inst} {
    set inst [dict get $::parent $inst]
  }
  return $inst
}
foreach inst $cells {
  if {[top_named $inst]} {
    dict set parent $inst $inst
  }
}
dict for {inst -} $parent {
  foreach net [signal_nets $inst] {
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other ne $inst && [dict exists $parent $other]} {
        dict set parent [root_of $other] [root_of $inst]
      }
    }
  }
}

# Units at the edge of each group of top-level cells
proc neighbour_units {inst} {
  set units [dict create]
  foreach net [signal_nets $inst] {
    if {[llength [$net getBTerms]] > 0} {
      dict set units port 1
    }
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other eq $inst || [physical [[$other getMaster] getName]]} {
        continue
      }
      if {[dict exists $::parent $other]} {
        dict set units group:[root_of $other] 1
      } else {
        dict set units [unit_of $other] 1
      }
    }
  }
  return $units
}
set group_units [dict create]
dict for {inst -} $parent {
  set root [root_of $inst]
  dict for {unit -} [neighbour_units $inst] {
    if {![string match group:* $unit]} {
      dict set group_units $root $unit 1
    }
  }
}

# Sort each cell inside one unit or between units
set place_of [dict create]
set units_of [dict create]
set joins [dict create]
set insides [dict create]
foreach inst $cells {
  set units [dict create]
  dict for {unit -} [neighbour_units $inst] {
    if {[string match group:* $unit]} {
      set root [string range $unit 6 end]
      if {[dict exists $group_units $root]} {
        set units [dict merge $units [dict get $group_units $root]]
      }
    } else {
      dict set units $unit 1
    }
  }
  set names [lsort [dict keys $units]]
  if {[llength $names] == 0} {
    set place open
  } elseif {[llength $names] == 1 && $names ne "port"} {
    set place inside
    dict incr insides $names
  } else {
    set place between
    dict incr joins [join $names " + "]
  }
  dict set place_of $inst $place
  dict set units_of $inst [join $names ,]
}
set places [dict create]
foreach inst $cells {
  set naming [expr {[top_named $inst] ? "top" : "unit"}]
  dict incr places [dict get $class_of $inst],[dict get $place_of $inst],$naming
}
proc place_count {key} {
  return [expr {[dict exists $::places $key] ? [dict get $::places $key] : 0}]
}
say "b. Repair and hold cells inside one unit or between units (or a port), by where they are named"
set widths {-14 11 11 11 11 6}
say [row $widths {class "inside,top" "inside,unit" "between,top" "between,unit" open}]
set sums [lrepeat 5 0]
foreach class $classes {
  set line [list $class]
  foreach key {inside,top inside,unit between,top between,unit} {
    lappend line [place_count $class,$key]
  }
  lappend line [expr {[place_count $class,open,top] + [place_count $class,open,unit]}]
  for {set index 0} {$index < 5} {incr index} {
    lset sums $index [expr {[lindex $sums $index] + [lindex $line [expr {$index + 1}]]}]
  }
  say [row $widths $line]
}
say [row $widths [concat all $sums]]
say "   Units with the most cells inside them:"
foreach {unit count} [lrange [lsort -integer -decreasing -stride 2 -index 1 $insides] 0 31] {
  say "     [row {-16 6} [list $unit $count]]"
}
say "   The commonest joins between units:"
foreach {units count} [lrange [lsort -integer -decreasing -stride 2 -index 1 $joins] 0 39] {
  say "     [row {-60 6} [list $units $count]]"
}
say

# c. Worst setup slack through each cell at ss
# The power of each cell is sign-off's, at tt on the sustained workload.
puts "repair account: reading sign-off's power table"
set power_of [dict create]
set channel [open $power_table]
gets $channel header
if {[lrange [split $header \t] 0 1] ne {instance cell}} {
  fail "cannot parse the header of $power_table: $header"
}
set number 1
while {[gets $channel line] >= 0} {
  incr number
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    close $channel
    fail "cannot parse line $number of $power_table: $line"
  }
  dict set power_of [lindex $fields 0] [lindex $fields 5]
}
close $channel

puts "repair account: timing at ss"
set bins {0.5 1.0 2.0 4.0}
set labels {"under 0.5" "0.5-1" "1-2" "2-4" "over 4" "unconstrained"}
set slack_of [dict create]
set binned [dict create]
set easy [dict create]
foreach inst $cells {
  set name [$inst getName]
  set worst Inf
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  dict set slack_of $inst $worst
  if {$worst == Inf} {
    set bin 5
  } else {
    set bin 0
    while {$bin < 4 && $worst >= [lindex $bins $bin]} {
      incr bin
    }
  }
  set class [dict get $class_of $inst]
  set stripped [string map {\\ ""} $name]
  if {![dict exists $power_of $stripped]} {
    fail "$stripped has no row in $power_table"
  }
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  dict incr binned $class,$bin
  if {$worst != Inf && $worst > 1.0} {
    dict incr easy $class,cells
    dict set easy $class,power [expr {[lookup $easy $class,power 0.0] + [dict get $power_of $stripped]}]
    dict set easy $class,area [expr {[lookup $easy $class,area 0.0] + $area}]
  }
  dict set easy $class,all_power [expr {[lookup $easy $class,all_power 0.0] + [dict get $power_of $stripped]}]
  dict set easy $class,all_area [expr {[lookup $easy $class,all_area 0.0] + $area}]
}
say "c. Worst setup slack through each cell at ss_100C_1v60 (sign-off's parasitics, propagated clocks), ns"
set widths [concat -14 [lrepeat 7 9]]
say [row $widths [list class {*}$labels "over 1"]]
set sums [lrepeat 7 0]
foreach class $classes {
  set line [list $class]
  for {set bin 0} {$bin < 6} {incr bin} {
    lappend line [lookup $binned $class,$bin 0]
  }
  lappend line [lookup $easy $class,cells 0]
  for {set index 0} {$index < 7} {incr index} {
    lset sums $index [expr {[lindex $sums $index] + [lindex $line [expr {$index + 1}]]}]
  }
  say [row $widths $line]
}
say [row $widths [concat all $sums]]
say "   Over 1 ns: cells whose every path keeps more than 1 ns of setup slack."
say

# Power and area of the cells, and of those over 1 ns
say "   Power at tt on the sustained workload (sign-off) and area, all cells and those over 1 ns"
set widths {-14 7 9 8 7 9 8}
say [row $widths {class cells mW um2 "over 1" mW um2}]
set sums [lrepeat 6 0]
foreach class $classes {
  set line [list $class [dict get $counts $class] \
    [expr {1e3 * [lookup $easy $class,all_power 0.0]}] [lookup $easy $class,all_area 0.0] \
    [lookup $easy $class,cells 0] [expr {1e3 * [lookup $easy $class,power 0.0]}] [lookup $easy $class,area 0.0]]
  for {set index 0} {$index < 6} {incr index} {
    lset sums $index [expr {[lindex $sums $index] + [lindex $line [expr {$index + 1}]]}]
  }
  set line [lreplace $line 2 3 [format %.3f [lindex $line 2]] [format %.0f [lindex $line 3]]]
  set line [lreplace $line 5 6 [format %.3f [lindex $line 5]] [format %.0f [lindex $line 6]]]
  say [row $widths $line]
}
say [row $widths [list all [lindex $sums 0] [format %.3f [lindex $sums 1]] [format %.0f [lindex $sums 2]] \
  [lindex $sums 3] [format %.3f [lindex $sums 4]] [format %.0f [lindex $sums 5]]]]
say

# Tally the slack by stage as well
set widths [concat -13 [lrepeat 6 9] 9]
say [row $widths [list stage {*}$labels "over 1"]]
set by_stage [dict create]
foreach inst $cells {
  set worst [dict get $slack_of $inst]
  set bin [expr {$worst == Inf ? 5 : 0}]
  while {$bin < 4 && $worst >= [lindex $bins $bin]} {
    incr bin
  }
  set stage [dict get $stage_of $inst]
  dict incr by_stage $stage,$bin
  if {$worst != Inf && $worst > 1.0} {
    dict incr by_stage $stage,easy
  }
}
foreach stage $stages {
  set line [list $stage]
  for {set bin 0} {$bin < 6} {incr bin} {
    lappend line [lookup $by_stage $stage,$bin 0]
  }
  lappend line [lookup $by_stage $stage,easy 0]
  say [row $widths $line]
}
say

# d. The nets behind the buffers
# A buffer or inverter of a repair, one input and one output, is walked
# through back to the first other driver, whose net is the one the repair
# split. The rebuilt logic (remap) is not walked through.
proc walkable {inst} {
  if {![dict exists $::class_of $inst] && ![string match wire* [lindex [split [$inst getName] /] end]]} {
    return 0
  }
  if {[dict exists $::class_of $inst] && [dict get $::class_of $inst] eq "remap"} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}
proc pin_net {inst input} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [expr {$input ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc original_net {inst} {
  set seen 0
  while {[walkable $inst]} {
    set net [pin_net $inst 1]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [incr seen] > 10000} {
      return $net
    }
    set inst [$driver getInst]
  }
  return [pin_net $inst 0]
}

# Sinks, span and buffers of a split net
proc grow {box x y} {
  if {$box eq ""} {
    return [list $x $y $x $y]
  }
  lassign $box x0 y0 x1 y1
  return [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}
proc net_tree {net} {
  set box {}
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] - x y
    set box [grow $box $x $y]
  }
  set sinks 0
  set buffers [dict create]
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach bterm [$net getBTerms] {
      set shape [$bterm getBBox]
      set box [grow $box [$shape xMin] [$shape yMin]]
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr sinks
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [physical [[$inst getMaster] getName]]} {
        continue
      }
      if {[walkable $inst]} {
        dict incr buffers [lookup $::class_of $inst wire]
        set next [pin_net $inst 0]
        if {$next ne "NULL"} {
          lappend nets $next
        }
        continue
      }
      incr sinks
      lassign [$iterm getAvgXY] - x y
      set box [grow $box $x $y]
    }
  }
  set span 0.0
  if {$box ne ""} {
    lassign $box x0 y0 x1 y1
    set span [expr {($x1 - $x0 + $y1 - $y0) / double($::dbu)}]
  }
  return [dict create sinks $sinks span $span buffers $buffers]
}

puts "repair account: walking the buffered nets"
set split_nets [dict create]
foreach inst $cells {
  set class [dict get $class_of $inst]
  if {$class ni {load_slew max_cap rebuffer}} {
    continue
  }
  set net [original_net $inst]
  if {$net eq "NULL"} {
    fail "[$inst getName] has no net to walk back on"
  }
  dict set split_nets [$net getName] $net
}
# Name the driver of a split net, or the port behind an input buffer
proc driver_of {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set bterms [$net getBTerms]
    return [expr {[llength $bterms] ? "port [[lindex $bterms 0] getName]" : "none"}]
  }
  set inst [$driver getInst]
  set name [$inst getName]
  if {[regexp {^input\d+$|^input_restored} $name]} {
    set input [pin_net $inst 1]
    if {$input ne "NULL" && [llength [$input getBTerms]] > 0} {
      return "port [[lindex [$input getBTerms] 0] getName]"
    }
  }
  return "$name/[[$driver getMTerm] getName]"
}
set trees [dict create]
dict for {name net} $split_nets {
  dict set trees $name [dict merge [net_tree $net] [dict create driver [driver_of $net]]]
}
set tsv [open $out_dir/split_nets.tsv w]
puts $tsv "net\tdriver\tsinks\tspan_um\trebuffer\tload_slew\tmax_cap\thold\tother_buffers"
dict for {name tree} $trees {
  set buffers [dict get $tree buffers]
  set other 0
  dict for {class count} $buffers {
    if {$class ni {rebuffer load_slew max_cap hold}} {
      incr other $count
    }
  }
  puts $tsv [join [list [string map {\\ ""} $name] [string map {\\ ""} [dict get $tree driver]] [dict get $tree sinks] [format %.1f [dict get $tree span]] \
    [lookup $buffers rebuffer 0] [lookup $buffers load_slew 0] [lookup $buffers max_cap 0] \
    [lookup $buffers hold 0] $other] \t]
}
close $tsv

# Rank the nets by their slew and load buffers, and by their setup ones
proc ranked {trees classes} {
  set list {}
  dict for {name tree} $trees {
    set count 0
    foreach class $classes {
      incr count [lookup [dict get $tree buffers] $class 0]
    }
    if {$count > 0} {
      lappend list [list $name $count [dict get $tree sinks] [dict get $tree span] [dict get $tree driver]]
    }
  }
  return [lsort -integer -decreasing -index 1 $list]
}
proc span_bins {list} {
  set tally [dict create]
  foreach item $list {
    lassign $item - - sinks span
    set fanout [expr {$sinks <= 8 ? "8 or fewer" : $sinks <= 32 ? "9-32" : $sinks <= 128 ? "33-128" : "over 128"}]
    set reach [expr {$span < 200 ? "under 200" : $span < 500 ? "200-500" : $span < 1000 ? "500-1000" : "over 1000"}]
    dict incr tally $fanout,$reach
  }
  return $tally
}
proc say_nets {title list shown} {
  say $title
  set tally [span_bins $list]
  set spans {"under 200" "200-500" "500-1000" "over 1000"}
  set widths {-12 10 10 10 10}
  say "     [row $widths [concat "sinks/span" $spans]]"
  foreach fanout {"8 or fewer" "9-32" "33-128" "over 128"} {
    say "     [row $widths [concat [list $fanout] [lmap span $spans {lookup $tally $fanout,$span 0}]]]"
  }
  set widths {-40 -40 8 6 8}
  say "     [row $widths {net driver buffers sinks "span um"}]"
  foreach item [lrange $list 0 [expr {$shown - 1}]] {
    lassign $item name count sinks span driver
    say "     [row $widths [list [string map {\\ ""} $name] [string map {\\ ""} $driver] $count $sinks [format %.0f $span]]]"
  }
}
set slew_nets [ranked $trees {load_slew max_cap}]
set setup_nets [ranked $trees {rebuffer}]
say "d. Nets split by the repairs, named at their first driver that no repair added"
say_nets "   Slew and load buffers (load_slew, max_cap): [llength $slew_nets] nets, the 20 with the most" $slew_nets 20
say_nets "   Setup buffers (rebuffer): [llength $setup_nets] nets, the 20 with the most" $setup_nets 20
say "   Span: width and height of the box round the driver and its sinks. Every net in $out_dir/split_nets.tsv."
say

# Keep every cell's figures
set tsv [open $out_dir/cells.tsv w]
puts $tsv "cell\tclass\tmaster\tstage\tplace\tunits\tslack_ns\tpower_mw"
foreach inst $cells {
  set name [string map {\\ ""} [$inst getName]]
  set slack [dict get $slack_of $inst]
  puts $tsv [join [list $name [dict get $class_of $inst] [[$inst getMaster] getName] [dict get $stage_of $inst] \
    [dict get $place_of $inst] [dict get $units_of $inst] [expr {$slack == Inf ? "-" : [format %.3f $slack]}] \
    [format %.6f [expr {1e3 * [dict get $power_of $name]}]]] \t]
}
close $tsv
say "Every cell in $out_dir/cells.tsv"
close $report
