# Routing track budget

source [file join [file dirname [info script]] .. flow settings.tcl]

set stage [setting BUDGET_STAGE place]
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

# Sum the track length that a box takes on a layer
# A shape takes every track that it covers or that passes within the
# layer's spacing of it, over its length along the track.
proc track_length {box layer} {
  upvar #0 pitch_of pitch_of spacing_of spacing_of horizontal_of horizontal_of
  set name [$layer getName]
  set pitch $pitch_of($name)
  set spacing $spacing_of($name)
  set x0 [expr {max([$box xMin], $::core_x0)}]
  set x1 [expr {min([$box xMax], $::core_x1)}]
  set y0 [expr {max([$box yMin], $::core_y0)}]
  set y1 [expr {min([$box yMax], $::core_y1)}]
  if {$x1 <= $x0 || $y1 <= $y0} {
    return 0.0
  }
  if {$horizontal_of($name)} {
    set across [expr {$y1 - $y0 + 2 * $spacing}]
    set along [expr {$x1 - $x0}]
  } else {
    set across [expr {$x1 - $x0 + 2 * $spacing}]
    set along [expr {$y1 - $y0}]
  }
  return [expr {double($along) * max(1.0, double($across) / $pitch)}]
}

# Read the routing layers
set layers {}
foreach name {met1 met2 met3 met4} {
  set layer [$tech findLayer $name]
  lappend layers $layer
  set grid [$block findTrackGrid $layer]
  set horizontal_of($name) [expr {[$layer getDirection] eq "HORIZONTAL"}]
  if {$horizontal_of($name)} {
    set pitch_of($name) [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]
    set tracks [expr {($core_y1 - $core_y0) / double($pitch_of($name))}]
    set raw($name) [expr {$tracks * ($core_x1 - $core_x0)}]
  } else {
    set pitch_of($name) [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
    set tracks [expr {($core_x1 - $core_x0) / double($pitch_of($name))}]
    set raw($name) [expr {$tracks * ($core_y1 - $core_y0)}]
  }
  set spacing_of($name) [$layer getSpacing]
  set macro($name) 0.0
  set grid_use($name) 0.0
  set pins($name) 0.0
}

# Measure the macros' obstructions
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set transform [$inst getTransform]
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer eq "NULL" || [lsearch -exact {met1 met2 met3 met4} [$layer getName]] < 0} {
      continue
    }
    set rect [$obstruction getBox]
    $transform apply $rect
    set macro([$layer getName]) [expr {$macro([$layer getName]) + [track_length $rect $layer]}]
  }
}

# Measure the grid
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        foreach via_box [$sbox getViaBoxes] {
          set layer [$via_box getTechLayer]
          if {$layer ne "NULL" && [lsearch -exact {met1 met2 met3 met4} [$layer getName]] >= 0} {
            set grid_use([$layer getName]) [expr {$grid_use([$layer getName]) + [track_length $via_box $layer]}]
          }
        }
        continue
      }
      set layer [$sbox getTechLayer]
      if {[lsearch -exact {met1 met2 met3 met4} [$layer getName]] >= 0} {
        set grid_use([$layer getName]) [expr {$grid_use([$layer getName]) + [track_length $sbox $layer]}]
      }
    }
  }
}

# Estimate the pin access
# Each signal pin of a standard cell is reached through a via from li1 to
# met1, and about half of them go on up through a via to met2, because met1
# over a row is crowded by the rails and the neighbours' pins. A landing
# takes its track for the landing's length and the spacing at both ends.
set signal_pins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        incr signal_pins
      }
    }
  }
}
set met1_landing [expr {0.17 + 2 * 0.06 + 2 * 0.14}]
set met2_landing [expr {0.15 + 2 * 0.055 + 2 * 0.14}]
set pins(met1) [expr {$signal_pins * $met1_landing * $dbu}]
set pins(met2) [expr {0.5 * $signal_pins * $met2_landing * $dbu}]

# Report the shares
puts "Track budget of $stage.odb over the core, $signal_pins signal pins of standard cells"
puts [format "  %-6s %12s %8s %8s %8s %8s" layer "tracks (mm)" macros grid pins free]
foreach layer $layers {
  set name [$layer getName]
  set free [expr {$raw($name) - $macro($name) - $grid_use($name)}]
  puts [format "  %-6s %12.0f %7.1f%% %7.1f%% %7.1f%% %7.1f%%" $name [expr {$raw($name) / $dbu / 1000.0}] \
    [expr {100.0 * $macro($name) / $raw($name)}] [expr {100.0 * $grid_use($name) / $raw($name)}] \
    [expr {100.0 * $pins($name) / $free}] [expr {100.0 * $free / $raw($name)}]]
}
puts "  pins is a share of the tracks left beside the macros and the grid"
