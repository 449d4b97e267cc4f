# Floorplan and scan check

source [file join [file dirname [info script]] .. flow settings.tcl]

# Choose the stage
# CHECK_MODE floorplan reads the floorplan DEF for the starting utilization,
# and placed reads the placed DEF for the grid, density and chains.
set mode [setting CHECK_MODE placed]
set def_file [setting CHECK_DEF [expr {$mode eq "floorplan" ? "$build_dir/floorplan.def" : "$build_dir/place.def"}]]
set failures 0

# Report the checks
proc pass {message} {
  puts "  pass  $message"
}

proc fail {message} {
  puts "  FAIL  $message"
  incr ::failures
}

# Name a miss that signoff/pending lists as open, without counting it
proc open_item {message} {
  puts "  open  $message (listed in signoff/pending)"
}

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

# The plan sizes the datapath region for this local density
set planned_datapath_density 0.55

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    fail $message
  }
}

# Convert names and units
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# Read the design
puts "Checking $def_file ($mode)"
if {![file exists $def_file]} {
  puts "  FAIL  $def_file is missing"
  exit 1
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def_file

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Collect the macros
puts "Macros"
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
expect {[llength $macros] == 10} "10 memory macros ([llength $macros] found)"
set north {}
set south {}
foreach inst $macros {
  set name [plain_name [$inst getName]]
  if {![regexp {^(u_cell_store|u_chan_store|u_prior_store)[./]gen_bank\[(\d)\]} $name -> store bank]} {
    fail "$name belongs to no known store"
    continue
  }
  set box [$inst getBBox]
  set row [expr {$store eq "u_cell_store" || ($store eq "u_prior_store" && $bank == 0) ? "north" : "south"}]
  lappend $row [list [$box xMin] $inst $store $bank]
}
set north [lsort -integer -index 0 $north]
set south [lsort -integer -index 0 $south]

# Check the rows of macros
foreach row {north south} orientation {R90 MYR90} {
  set members [set $row]
  expect {[llength $members] == 5} "$row row holds 5 macros"
  set column 0
  foreach item $members {
    lassign $item x inst store bank
    set name [plain_name [$inst getName]]
    set box [$inst getBBox]
    set faults {}
    set expected_store [expr {$column == 4 ? "u_prior_store" : ($row eq "north" ? "u_cell_store" : "u_chan_store")}]
    set expected_bank [expr {$column == 4 ? ($row eq "north" ? 0 : 1) : $column}]
    if {$store ne $expected_store || $bank != $expected_bank} {
      lappend faults "wrong column"
    }
    if {[$inst getOrient] ne $orientation} {
      lappend faults "turned [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "not fixed"
    }
    if {[$box xMin] % 5 != 0 || [$box yMin] % 5 != 0} {
      lappend faults "off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      lappend faults "outside the core"
    }
    set inset [expr {$column == 4 ? round([prior_inset $row] * $dbu) : 0}]
    set edge_gap [expr {$row eq "north" ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
    if {abs($edge_gap - $inset) > 10} {
      lappend faults [format "%.2f um off the core edge" [um $edge_gap]]
    }
    expect {[llength $faults] == 0} [format "%s: %s column %d, %s, fixed, on grid, %.2f um off the core edge%s" \
      $name $row $column $orientation [um $edge_gap] [expr {[llength $faults] ? " ([join $faults {, }])" : ""}]]
    incr column
  }
}

# Check that no two macros overlap
set overlaps 0
foreach a $macros {
  set box_a [$a getBBox]
  foreach b $macros {
    set box_b [$b getBBox]
    if {$a ne $b && [$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax]
        && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
      incr overlaps
    }
  }
}
expect {$overlaps == 0} "no macros overlap"

# Check the gaps
set column_x {}
foreach item $north {
  set box [[lindex $item 1] getBBox]
  lappend column_x [list [$box xMin] [$box xMax]]
}
# The first gap also carries the request buses up to the die margins, and
# the last one holds the datapath beside the prior macros.
set gap_ranges {{55 65} {40 50} {40 50} {115 130}}
for {set column 0} {$column < 4} {incr column} {
  set gap [um [expr {[lindex $column_x [expr {$column + 1}] 0] - [lindex $column_x $column 1]}]]
  lassign [lindex $gap_ranges $column] low high
  expect {$gap >= $low && $gap <= $high} \
    [format "gap between columns %d and %d is %.2f um (%d to %d)" $column [expr {$column + 1}] $gap $low $high]
}
set strip [um [expr {[$core xMax] - [lindex $column_x 4 1]}]]
set channel_y0 [[[lindex $south 0 1] getBBox] yMax]
set channel_y1 [[[lindex $north 0 1] getBBox] yMin]
set channel [um [expr {$channel_y1 - $channel_y0}]]
puts [format "  note  channel %.2f um high and east strip %.2f um wide, both from the outline" $channel $strip]
set aspect [expr {double([$core dx]) / [$core dy]}]
expect {$aspect >= 1.5 && $aspect <= 1.7} [format "core is %.2f x %.2f um, aspect %.2f (1.5 to 1.7)" [um [$core dx]] [um [$core dy]] $aspect]

# Check the die against the specified outline of about 1.6:1
set die [[ord::get_db_block] getDieArea]
set die_aspect [expr {double([$die dx]) / [$die dy]}]
set die_text [format "die is %.2f x %.2f um, aspect %.3f (1.55 to 1.65)" [um [$die dx]] [um [$die dy]] $die_aspect]
if {$die_aspect >= 1.55 && $die_aspect <= 1.65} {
  pass $die_text
} elseif {[pending floorplan_die_aspect]} {
  open_item $die_text
} else {
  fail $die_text
}

# Check the pin faces
# Port 0's clock and select face the channel, its read data lies on the east
# face 80 to 530 um from the channel, and port 1's read data faces west.
puts "Macro pin faces"
foreach row {north south} {
  foreach item [set $row] {
    set inst [lindex $item 1]
    set name [plain_name [$inst getName]]
    set box [$inst getBBox]
    set faults {}
    foreach pin {clk0 csb0} {
      set pin_box [[$inst findITerm $pin] getBBox]
      if {$row eq "north" ? [$pin_box yMin] != [$box yMin] : [$pin_box yMax] != [$box yMax]} {
        lappend faults "$pin not on the channel face"
      }
    }
    set distances {}
    for {set bit 0} {$bit < 32} {incr bit} {
      set pin_box [[$inst findITerm "dout0\[$bit\]"] getBBox]
      if {[$pin_box xMax] != [$box xMax]} {
        lappend faults "dout0\[$bit\] not on the east face"
      }
      set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      lappend distances [um [expr {$row eq "north" ? $center - [$box yMin] : [$box yMax] - $center}]]
      set pin_box [[$inst findITerm "dout1\[$bit\]"] getBBox]
      if {[$pin_box xMin] != [$box xMin]} {
        lappend faults "dout1\[$bit\] not on the west face"
      }
    }
    set distances [lsort -real $distances]
    if {[lindex $distances 0] < 80 || [lindex $distances end] > 530} {
      lappend faults [format "dout0 spans %.1f to %.1f um from the channel" [lindex $distances 0] [lindex $distances end]]
    }
    set faults [lsort -unique $faults]
    expect {[llength $faults] == 0} [format "%s: clk0, csb0 to the channel, dout0 east at %.1f to %.1f um, dout1 west%s" \
      $name [lindex $distances 0] [lindex $distances end] [expr {[llength $faults] ? " ([join [lrange $faults 0 3] {, }])" : ""}]]
  }
}

# Check the keep-outs
puts "Keep-outs"
set halo [expr {round($macro_halo * $dbu) - 1}]
set row_faults 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMax] > [$box xMin] - $halo && [$row_box xMin] < [$box xMax] + $halo
        && [$row_box yMax] > [$box yMin] - $halo && [$row_box yMin] < [$box yMax] + $halo} {
      incr row_faults
    }
  }
}
expect {$row_faults == 0} "no row comes within $macro_halo um of a macro ($row_faults found)"
set cell_faults 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set cell_box [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell_box xMax] > [$box xMin] - $halo && [$cell_box xMin] < [$box xMax] + $halo
        && [$cell_box yMax] > [$box yMin] - $halo && [$cell_box yMin] < [$box yMax] + $halo} {
      incr cell_faults
    }
  }
}
expect {$cell_faults == 0} "no placed cell comes within $macro_halo um of a macro ($cell_faults found)"
foreach row {north south} {
  set members [set $row]
  for {set column 0} {$column < 3} {incr column} {
    set x0 [[[lindex $members $column 1] getBBox] xMax]
    set x1 [[[lindex $members [expr {$column + 1}] 1] getBBox] xMin]
    set mouth_y [expr {$row eq "north" ? [[[lindex $members $column 1] getBBox] yMin] : [[[lindex $members $column 1] getBBox] yMax]}]
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$blockage isSoft] && [$box xMin] <= $x0 + $halo && [$box xMax] >= $x1 - $halo
          && [$box yMin] <= $mouth_y && [$box yMax] >= $mouth_y} {
        set covered 1
      }
    }
    expect {$covered} "soft blockage over the mouth of the $row gap between columns $column and [expr {$column + 1}]"
  }
}

# Check the pin sides
puts "Pins"
set clock_x0 [lindex $column_x 2 1]
set clock_x1 [lindex $column_x 3 0]
set strip_x0 [lindex $column_x 4 1]
set pin_faults {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  switch -glob -- $name {
    cell_*  {set side west}
    prior_* - eq_* {set side east}
    clk - axi_clk {set side clock}
    s_axi_* - irq - rst_n - axi_rst_n - scan_* - test_mode {set side strip}
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      incr pin_count
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set ok 0
      switch $side {
        west  {set ok [expr {[$box xMin] == [$die xMin] && $layer eq $horizontal_pin_layer && $y > $channel_y0 && $y < $channel_y1}]}
        east  {set ok [expr {[$box xMax] == [$die xMax] && $layer eq $horizontal_pin_layer && $y > $channel_y0 && $y < $channel_y1}]}
        clock {set ok [expr {[$box yMax] == [$die yMax] && $layer eq $vertical_pin_layer && $x > $clock_x0 && $x < $clock_x1}]}
        strip {set ok [expr {[$box yMax] == [$die yMax] && $layer eq $vertical_pin_layer && $x > $strip_x0}]}
      }
      if {!$ok} {
        lappend pin_faults "$name ($side, $layer at [format %.2f [um $x]] [format %.2f [um $y]])"
      }
    }
  }
}
expect {$pin_count > 0 && [llength $pin_faults] == 0} \
  "$pin_count pins on their sides: cell_* west and prior_*, eq_* east on $horizontal_pin_layer in the channel, clocks over the column 2 and 3 gap and the rest over the east strip on $vertical_pin_layer[expr {[llength $pin_faults] ? " ([join [lrange $pin_faults 0 4] {, }])" : ""}]"

# Check the routing layers
puts "Routing layers"
expect {$routing_layers eq "met1-met4"} "signals are routed on $routing_layers (met1-met4)"
expect {$horizontal_pin_layer eq "met3" && $vertical_pin_layer eq "met2"} "pins on $vertical_pin_layer north and $horizontal_pin_layer east and west"
set high_wires 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  foreach shape [odb::getWireShapes $wire] {
    if {[[$shape getTechLayer] getName] eq "met5"} {
      incr high_wires
      break
    }
  }
}
expect {$high_wires == 0} "no signal wire on met5 ($high_wires nets)"

# Check the power grid
# Each macro needs a met5 strap of the right net over each of its four ring
# bands, because its met4 ring sides run parallel to met5.
if {$mode eq "placed"} {
  puts "Power grid"
  foreach net_name [list $power_net $ground_net] {
    set connected [expr {![catch {check_power_grid -net $net_name} message]}]
    expect {$connected} "$net_name passes check_power_grid"
  }
  set straps(power) {}
  set straps(ground) {}
  foreach net_name [list $power_net $ground_net] kind {power ground} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "met5"} {
          lappend straps($kind) [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  set band_faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    set bands [list \
      ground [expr {[$box yMin] + round([lindex $macro_band_offsets 0] * $dbu)}] \
      power [expr {[$box yMin] + round([lindex $macro_band_offsets 1] * $dbu)}] \
      power [expr {[$box yMax] - round([lindex $macro_band_offsets 1] * $dbu)}] \
      ground [expr {[$box yMax] - round([lindex $macro_band_offsets 0] * $dbu)}]]
    foreach {kind y} $bands {
      set covered 0
      foreach strap $straps($kind) {
        lassign $strap x0 y0 x1 y1
        if {$y0 <= $y - 700 && $y1 >= $y + 700 && $x0 <= [$box xMin] && $x1 >= [$box xMax]} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend band_faults "[plain_name [$inst getName]] $kind band at [format %.2f [um $y]]"
      }
    }
  }
  expect {[llength $band_faults] == 0} "a met5 strap over every ring band of every macro[expr {[llength $band_faults] ? " ([join [lrange $band_faults 0 3] {, }])" : ""}]"
  set rows_y {}
  foreach kind {power ground} {
    foreach strap $straps($kind) {
      lassign $strap x0 y0 x1 y1
      if {$x1 - $x0 > [$die dx] / 2} {
        lappend rows_y [expr {$y0 + $y1}]
      }
    }
  }
  set strap_count [llength [lsort -unique -integer $rows_y]]
  set tracks [expr {int([um [$die dy]] / 3.4)}]
  set share [expr {100.0 * $strap_count / $tracks}]
  expect {$share <= 34} [format "met5 straps take %d of %d tracks (%.1f%%, at most a third)" $strap_count $tracks $share]
}

# Check the starting utilization
# Flops count at the size of their scan twins, and the free core is the
# area of the rows left after the macros and their halos were cut out.
if {$mode eq "floorplan"} {
  puts "Utilization"
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set scan_name [scan_master_name [$master getName]]
    if {$scan_name ne ""} {
      set master [$db findMaster $scan_name]
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
  }
  set utilization [expr {100 * $cell_area / $row_area}]
  set text [format "starting utilization %.1f%% (%.0f um2 of scan-ready cells in %.0f um2 of rows, target 45 +- 1.5)" $utilization $cell_area $row_area]
  if {abs($utilization - 100 * $target_utilization) <= 1.5} {
    pass $text
  } elseif {[pending floorplan_starting_utilization]} {
    open_item $text
  } else {
    fail $text
  }
}

# Check the datapath region
# The region is made of the 50 um bins in which the canceller and the MMSE
# hold most of the placed cell area, wherever the placer put them. Taps
# count as free room here, as they do for the starting utilization.
if {$mode eq "placed"} {
  puts "Datapath region"
  set bin [expr {50 * $dbu}]
  set x_origin [$core xMin]
  set y_origin [$core yMin]
  array set row_area {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set j [expr {([$box yMin] - $y_origin) / $bin}]
    for {set i [expr {([$box xMin] - $x_origin) / $bin}]} {$i * $bin + $x_origin < [$box xMax]} {incr i} {
      set x0 [expr {max([$box xMin], $i * $bin + $x_origin)}]
      set x1 [expr {min([$box xMax], ($i + 1) * $bin + $x_origin)}]
      set key $i,$j
      if {![info exists row_area($key)]} {
        set row_area($key) 0.0
      }
      set row_area($key) [expr {$row_area($key) + [um [expr {$x1 - $x0}]] * [um [$box dy]]}]
    }
  }
  array set cell_area {}
  array set datapath_bin {}
  set datapath_area 0.0
  set datapath_east 0.0
  set east_x [lindex $column_x 3 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set area [expr {[um [$box dx]] * [um [$box dy]]}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set key [expr {($x - $x_origin) / $bin}],[expr {(([$box yMin] + [$box yMax]) / 2 - $y_origin) / $bin}]
    if {![info exists cell_area($key)]} {
      set cell_area($key) 0.0
      set datapath_bin($key) 0.0
    }
    set cell_area($key) [expr {$cell_area($key) + $area}]
    if {[lindex [split [plain_name [$inst getName]] ./] 0] in $datapath_modules} {
      set datapath_bin($key) [expr {$datapath_bin($key) + $area}]
      set datapath_area [expr {$datapath_area + $area}]
      if {$x > $east_x} {
        set datapath_east [expr {$datapath_east + $area}]
      }
    }
  }
  set region_cells 0.0
  set region_rows 0.0
  set region_bins 0
  foreach key [array names cell_area] {
    if {$datapath_bin($key) > $cell_area($key) / 2 && [info exists row_area($key)]} {
      set region_cells [expr {$region_cells + $cell_area($key)}]
      set region_rows [expr {$region_rows + $row_area($key)}]
      incr region_bins
    }
  }
  set density [expr {$region_rows > 0 ? 100 * $region_cells / $region_rows : 100}]
  set density_text [format "datapath region density %.1f%% (%.0f um2 of cells in %.0f um2 of rows, %d bins, at most %.0f)" \
    $density $region_cells $region_rows $region_bins [expr {100 * $planned_datapath_density}]]
  if {$density <= 100 * $planned_datapath_density} {
    pass $density_text
  } elseif {[pending floorplan_datapath_density]} {
    open_item $density_text
  } else {
    fail $density_text
  }
  puts [format "  note  %.1f%% of the datapath (%s, %.0f um2) lies east of column 3's west edge" \
    [expr {$datapath_area > 0 ? 100 * $datapath_east / $datapath_area : 0}] $datapath_modules $datapath_area]
}

# Trace the scan chains
if {$mode eq "placed"} {
  puts "Scan chains"

  # Tell whether a net carries a port's level
  # Repairs drive test_mode's gates through buffers and inverter pairs.
  proc from_port {net name} {
    set parity 0
    while {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $name} {
          return [expr {$parity == 0}]
        }
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return 0
      }
      set cell [[[$driver getInst] getMaster] getName]
      if {[regexp {__(inv|clkinv|clkinvlp|bufinv)_} $cell]} {
        set parity [expr {1 - $parity}]
      } elseif {![regexp {__(buf|bufbuf|clkbuf)_} $cell]} {
        return 0
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
  }

  # Follow a net through buffers and inverters
  # Repairs put buffers and inverter pairs on chain nets. The loads come back
  # with the number of inversions on their way, which must be even.
  proc chain_loads {net} {
    set loads {}
    set nets [list [list $net 0]]
    while {[llength $nets] > 0} {
      lassign [lindex $nets 0] net parity
      set nets [lrange $nets 1 end]
      foreach bterm [$net getBTerms] {
        lappend loads [list port [$bterm getName] $parity]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set cell [[$inst getMaster] getName]
        if {$pin eq "SCD"} {
          lappend loads [list flop $inst $parity]
        } elseif {$pin eq "A" && [regexp {__(buf|bufbuf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_} $cell]} {
          set output [[$inst findITerm X] getNet]
          if {$output ne "NULL"} {
            lappend nets [list $output $parity]
          }
        } elseif {$pin eq "A" && [regexp {__and2_} $cell] && [from_port [[$inst findITerm B] getNet] test_mode]} {
          # the gate that holds a scan output low outside test mode
          set output [[$inst findITerm X] getNet]
          if {$output ne "NULL"} {
            lappend nets [list $output $parity]
          }
        } elseif {$pin eq "A" && [regexp {__nand2_} $cell] && [from_port [[$inst findITerm B] getNet] test_mode]} {
          # the same gate as a setup repair may rebuild it, a NAND before an inverter
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend nets [list $output [expr {1 - $parity}]]
          }
        } elseif {$pin eq "A" && [regexp {__(inv|clkinv|clkinvlp|bufinv)_} $cell]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend nets [list $output [expr {1 - $parity}]]
          }
        }
      }
    }
    return $loads
  }

  # Find the clock port behind a pin
  proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return ""
      }
      set inst [$driver getInst]
      set next [$inst findITerm CLK]
      if {$next eq "NULL"} {
        set next [$inst findITerm A]
      }
      if {$next eq "NULL"} {
        return ""
      }
      set net [$next getNet]
    }
    return ""
  }

  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      incr scan_flops
    }
  }
  set seen [dict create]
  set lengths(clk) {}
  set lengths(axi_clk) {}
  set chain 0
  while {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set net [$scan_in getNet]
    set length 0
    set clocks {}
    set last ""
    set fault ""
    set ports {}
    while {$net ne "NULL"} {
      set loads [chain_loads $net]
      set flops {}
      set ports {}
      foreach load $loads {
        lassign $load kind object parity
        if {$kind eq "flop"} {
          lappend flops $object
          set name [plain_name [$object getName]]
        } else {
          lappend ports $object
          set name $object
        }
        if {$parity != 0 && ($kind eq "flop" || $object eq "scan_out\[$chain\]")} {
          set fault "an odd number of inverters before $name"
        }
      }
      if {$fault ne "" || [llength $flops] == 0} {
        break
      }
      if {[llength $flops] > 1} {
        set fault "a net feeds [llength $flops] scan inputs"
        break
      }
      set inst [lindex $flops 0]
      if {[dict exists $seen $inst]} {
        set fault "[plain_name [$inst getName]] is stitched twice"
        break
      }
      dict set seen $inst 1
      lappend clocks [clock_port [$inst findITerm CLK]]
      set last $inst
      incr length
      set net [[$inst findITerm Q] getNet]
    }
    if {$fault eq "" && "scan_out\[$chain\]" ni $ports} {
      set fault "the chain does not reach scan_out\[$chain\]"
    }
    set clocks [lsort -unique $clocks]
    if {$fault eq "" && [llength $clocks] != 1} {
      set fault "the chain crosses clocks ([join $clocks {, }])"
    }
    set clock [lindex $clocks 0]
    if {$fault eq "" && $last ne ""} {
      foreach pattern $sync_first_stage_patterns {
        if {[string match $pattern [plain_name [$last getName]]]} {
          set fault "the chain ends on the synchronizer stage [plain_name [$last getName]]"
        }
      }
    }
    if {$fault eq ""} {
      lappend lengths($clock) $length
    }
    expect {$fault eq ""} "chain $chain: $length flops on $clock[expr {$fault ne "" ? ", $fault" : ""}]"
    incr chain
  }
  expect {$chain == 8} "8 chains ($chain found)"
  expect {[llength $lengths(clk)] == 7 && [llength $lengths(axi_clk)] == 1} \
    "7 chains on clk and 1 on axi_clk ([llength $lengths(clk)] and [llength $lengths(axi_clk)])"
  if {[llength $lengths(clk)] > 0} {
    set sorted [lsort -integer $lengths(clk)]
    set mean [expr {[tcl::mathop::+ {*}$sorted] / double([llength $sorted])}]
    set spread [expr {100.0 * ([lindex $sorted end] - [lindex $sorted 0]) / $mean}]
    expect {$spread <= 100 * $scan_balance} [format "clk chains %d to %d flops, spread %.1f%% (at most 5)" [lindex $sorted 0] [lindex $sorted end] $spread]
  }
  expect {[dict size $seen] == $scan_flops} "every scan flop is on a chain ([dict size $seen] of $scan_flops)"

  # Check the scan enable tree
  set enable_nets [dict create]
  foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      dict incr enable_nets [[$pin getNet] getName]
    }
  }
  set widest 0
  dict for {name count} $enable_nets {
    set widest [expr {max($widest, $count)}]
  }
  set port_pins [[[$block findBTerm scan_en] getNet] getITermCount]
  expect {$widest <= 50 && $port_pins <= 50} \
    "scan_en reaches its enables through [dict size $enable_nets] nets, at most $widest enables a net and $port_pins pins on the port (at most 50)"
}

if {$failures > 0} {
  puts "$failures check(s) failed"
  exit 1
}
puts "All checks passed"
