# Cell counts by the step that added them

source [file join [file dirname [info script]] .. flow settings.tcl]

# Read a database
set database [setting CELL_COUNT_DB $build_dir/eco.odb]
if {![file exists $database]} {
  puts "FAIL $database is missing"
  exit 1
}
read_db $database

# Sort the cells by their name's prefix
# The repairs name their cells: rebuffer and remap for setup, load_slew and
# max_cap for slew and load, macro_feed for far macro pins, crossing_hold
# and hold for hold. Fill, taps, decaps and diodes are left out.
set counts [dict create placed 0 repair 0 hold 0 crossing_hold 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {__(fill|tapvpwrvgnd|decap|diode)_} $master]} {
    continue
  }
  dict incr counts placed
  set name [lindex [split [$inst getName] /] end]
  if {[string match crossing_hold* $name]} {
    dict incr counts crossing_hold
  } elseif {[string match hold* $name]} {
    dict incr counts hold
  } elseif {[regexp {^(rebuffer|remap|load_slew|max_cap|macro_feed)} $name]} {
    dict incr counts repair
  }
}
# Find cells whose outputs drive nothing but antenna diodes
# Spare cells are left open on purpose and are not counted.
set open {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {__(fill|tapvpwrvgnd|decap|diode)_} $master] || [string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  set outputs 0
  set driving 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![string match *diode* [[[$load getInst] getMaster] getName]]} {
        incr driving
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      incr driving
    }
  }
  if {$outputs > 0 && $driving == 0} {
    lappend open [$inst getName]
  }
}

puts "Cells of $database: [dict get $counts placed] placed without fill, taps, decaps and diodes"
puts "Cells with an open output, spares aside: [llength $open] [lrange $open 0 9]"
puts "Repair cells (setup, slew, load, macro feeds): [dict get $counts repair]"
puts "Hold buffers: [dict get $counts hold], crossing delay cells: [dict get $counts crossing_hold]"
