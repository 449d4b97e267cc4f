# Layout settings

# Read a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Paths
set design gibli_eq
set root [file normalize [file join [file dirname [info script]] ..]]
set build_dir [file normalize [setting BUILD_DIR $root/build/$design]]
set netlist [file normalize [setting NETLIST $root/build/$design/synth/$design.v]]
set sdc_func [file normalize [setting SDC_FUNC $root/constraints/${design}_func.sdc]]
set report_dir $build_dir/reports
set view_dir $build_dir/views
file mkdir $build_dir $report_dir $view_dir

# Kit
set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/sky130hd]
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set cell_gds $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
set slow_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set site unithd
set row_height 2.72
set site_width 0.46
set dont_use_cells {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
  sky130_fd_sc_hd__lpflow_*
}

# Memory macro
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_kit_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$sram_master.lef
set sram_lef [file normalize [setting SRAM_LEF $view_dir/$sram_master.lef]]
set sram_lib [file normalize [setting SRAM_LIB $root/build/lib/${sram_master}_TT_1p8V_25C.lib]]
set sram_gds $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$sram_master.gds

# Supplies
set power_net VPWR
set ground_net VGND

# Floorplan
# The aspect is the die's. The request buses of the stores run from gap to
# gap through the 16 um above and below the macro rows, which is die without
# rows and holds about 70 tracks for the 50 wires of each bus. At 45%
# starting utilization the two macro rows leave the channel 200 um at 1.552,
# and 173 um at 1.6, where the global route overflowed.
set target_utilization 0.45
set aspect_ratio 1.552

# Keep release 3.0's core, derived at 45% from its netlist, so that the
# outline and pins stay as integrated. The derivation is still printed.
set core_size {2489.52 1585.76}
set core_margin_x [expr {22 * $site_width}]
set core_margin_y [expr {6 * $row_height}]
set write_corridor 0.0
set macro_halo 5.0
# The first gap also carries the request bus from the channel up to the
# die margin, and its vertical tracks overflowed at 40 um.
set column_gaps {60.0 40.0 40.0}
set datapath_gap 120.0
# The prior macros stand flush with the core edge like the others. The die
# margin reaches the six read control pins on their die-edge faces, and a
# corridor off the edge narrowed the channel between them, where it
# overflowed.
set prior_corridor 0.0

# The north prior macro stands 12 um below the core edge. The register
# block sits north in the gap before the prior column and the AXI pins above
# the east strip, so about 110 nets cross over that macro. Flush, the 16 um
# die margin above it carried 71 of them, and 38 others went round through
# the channel with 2.2 to 2.8 mm of wire, whose buffers the ECO could not
# bring under the slew limit. With 8, 12 and 16 um the detours fell to 1 to 4
# nets, none of them over this macro; at 9.04 um the margin above it still
# overflowed by 64 tracks at placement (layout-18).
set prior_corridor_north 12.0

# A prior macro's distance from its core edge: prior_corridor_north, where
# it is set, for the north one, and prior_corridor for both otherwise
proc prior_inset {row} {
  if {$row eq "north" && $::prior_corridor_north ne ""} {
    return $::prior_corridor_north
  }
  return $::prior_corridor
}
set north_orientation R90
set south_orientation MYR90
# The prior column can turn otherwise than its row, as a dict of row and
# orientation. Mirrored to MXR90 and R270, dout1 faced the strip, but the
# write wires crossed over the north prior macro and overflowed its
# corridor by 50 tracks (layout-19).
set prior_column_orientations ""

# A macro's orientation in rows
proc row_orientation {row column} {
  if {$column == 4 && $::prior_column_orientations ne ""} {
    return [dict get $::prior_column_orientations $row]
  }
  return [expr {$row eq "north" ? $::north_orientation : $::south_orientation}]
}
set mouth_depth 60.0
set split_east_pins 0
set east_pin_reach 150.0

# Rows stop 5 um further from the channel faces, where the port-0 control
# pins are. The wires that turn along a face to reach them overflowed the
# top and bottom gcells of the channel when cells stood there.
set face_keepout 5.0
set strip_min_width 80.0
set datapath_modules {u_canceller u_mmse}

# Macro arrangement
# rows puts the ten macros in two rows of five around one channel. corner
# puts the prior macros, unturned, in the east corners around the loop
# logic, and the store macros west of them in two rows of four, mirrored
# in pairs so that two columns share one gap for their port-0 pins.
set macro_arrangement [setting MACRO_ARRANGEMENT rows]
if {$macro_arrangement eq "corner"} {
  set aspect_ratio 1.63

  # The prior macros turn their write port to the die edges, and its 48
  # wires run from the loop region up the east die margin, which is widened
  # by this corridor, and along the north and south margins.
  set write_corridor 12.0

  # Shared gap, back-to-back gap, shared gap. The second shared gap also
  # carries the clock, AXI, reset and scan wires from the north edge down
  # to the channel. What is left of the core width goes to the gap before
  # the prior macros.
  set store_gaps {52.0 10.0 82.0}
  set prior_gap_min 16.0
  set store_orientations {north {R90 MXR90 R90 MXR90} south {MYR90 R270 MYR90 R270}}
  set prior_orientations {north R180 south MY}
  set shared_gap_density 25
  set north_pin_reach 80.0

  # A column's request stage stands in a band along the channel face at
  # the mouth of its shared gap, so that the request bus runs from stage
  # to stage along the channel and only the macro's own wires enter the
  # gap. The read join stands past the gap's mouth, beside the read data.
  set request_band_height 40.0
  set request_band_reach 30.0
  set join_stage_height 90.0
  set met4_pair_pitch 114.0
} elseif {$macro_arrangement ne "rows"} {
  error "unknown macro arrangement $macro_arrangement"
}

# Gaps and bus stages
# Partial blockages hold the narrow gaps to 15% and 25% of cells, so that
# they keep their vertical tracks for the port-0 wires. The cells they turn
# away raise the least density the placer can reach to about 0.60, so the
# datapath is held to that and not to 0.55.
set gap_density {15 25 25}
set stage_near_height 70.0
set stage_far_height 130.0
set datapath_density 0.60

# Canceller cells that spilled through the channel between the prior macros
# gathered in the strip beside the east pins, which overflowed vertically
# there, so the strip is held to 40% within 50 um of the channel.
set strip_band_density 40
set strip_band_reach 50.0

# Loop units can be held to a part of the east end (strip_north,
# strip_south, gap_north or gap_south, split at the channel's middle), as
# a list of unit and part. Without it the placer chooses, and the mapper
# and the output FIFO swap ends of the strip between placement seeds. Held
# where the released placement has them, the units had too little room and
# the routes overflowed by 262 to 391 tracks (layout-19). The register block
# is held to the north half of the strip, beside its AXI pins. Left free,
# it went to the north end of the gap before the prior column, and its
# nets to the channel crowded the channel's mouth at the prior macros,
# where the detailed route did not close (layout-27).
set unit_regions {u_regs strip_north}

# A band of the channel before each gap's mouth can be held to a density
# (global_place.tcl). At 40% it took the overflow at the global route
# before detailed routing from 1 to 76 tracks (layout-18), so it is off.
set mouth_channel_density ""
set mouth_channel_reach 20.0

# Pins
set horizontal_pin_layer met3
set vertical_pin_layer met2
# The AXI, irq, reset and scan pins on the north edge: over the east strip
# (strip) or over the gap before the prior column (datapath_gap). Over the
# gap they drew the register block and its buffers into the MMSE's gap,
# and the placement's global route overflowed by 2,622 tracks (layout-18).
set north_pins_over strip
# The AXI clock pin stands over the gap beside the clock pin (clock_gap) or
# over the register block (datapath_gap). Moved there, it cleared the top
# of the clock gap in every draw but one, but the default placement then
# overflowed the channel by 57 tracks elsewhere (layout-19).
set axi_clock_pin_over clock_gap
# Width of the pin range over the north prior macro's west end, for
# north_pins_over prior_west, which overflowed by 904 tracks at placement
set north_pin_span 150.0

# Power grid
# The band offsets are the centres of the macro's ring sides on met4, in
# from each short end: ground outside, power inside.
set rail_width 0.48
set met4_strap_width 1.6

# Four met4 straps a column. Each strap's vias down to the rails take the
# horizontal tracks of met1 and met3 where it crosses the channel, and at
# 16 a column they stood in every gcell column of overflow. Sign-off read
# 0.71% of drop with 16, and a rail between straps 114 um apart drops
# under 0.2 mV at the block's current.
set met4_straps_per_column 4
set met5_strap_width 1.6
set met5_pitch_range {48.0 60.0}
set macro_band_offsets {2.23 5.63}

# Taps and ties
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set tie_master sky130_fd_sc_hd__conb_1

# Keep a free site beside some cells
# and2_0 broke the kit's npc.2 spacing beside o21ai, buf and clkbuf cells
# at sign-off, as conb_1 does beside others, so every legalization leaves a
# site on both sides of them.
set padded_masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}

# Spare modules
# Each module is tied low by its own conb_1, and its flip-flops sit on the
# root of one clock. Sites follow the logic's density first and then the
# cells farthest from any module.
set spare_cells {
  sky130_fd_sc_hd__sdfxtp_1 2
  sky130_fd_sc_hd__nand2_2 2
  sky130_fd_sc_hd__nand3_1 1
  sky130_fd_sc_hd__nor2_2 2
  sky130_fd_sc_hd__nor3_1 1
  sky130_fd_sc_hd__a21oi_2 1
  sky130_fd_sc_hd__o21ai_2 1
  sky130_fd_sc_hd__inv_2 2
  sky130_fd_sc_hd__mux2_2 1
  sky130_fd_sc_hd__xor2_1 1
  sky130_fd_sc_hd__buf_2 1
  sky130_fd_sc_hd__buf_8 1
  sky130_fd_sc_hd__dlygate4sd3_1 1
  sky130_fd_sc_hd__diode_2 2
}
set spare_core_density_sites 36
set spare_core_edge_sites 8
set spare_register_pattern {u_regs/*}
# Four register sites go among the slave's address, handshake and read
# data cells, where a register change lands, and two over the whole block,
# which the coefficient sets fill. With two among the slave's cells, a
# register change of release 1.4 had to reach 50 to 90 um from weak decode
# gates and missed the slew limit.
set spare_register_port_sites 4
set spare_register_block_sites 2
set spare_register_ports {s_axi_araddr* s_axi_awaddr* s_axi_*valid s_axi_*ready s_axi_rdata* s_axi_bresp* s_axi_rresp* irq}
set spare_kmeans_rounds 20
# Density of cells around a core site, over a window of 7 by 7 bins of
# 10 um in the global placement. Sites in the east strip and in the gap
# east of column 3 read 77 to 89%.
set spare_density_bin 10.0
set spare_density_window 3
set spare_density_limit 0.7
set spare_site_spacing 60.0
set spare_site_reach 100.0
set spare_rows 3

# Scan
set scan_chains_clk 7
set scan_balance 0.05
set sync_first_stage_patterns {u_core_rst?sampled* u_axi_rst?sampled* *?first_stage*}

# Name the scan twin of a flop
proc scan_master_name {name} {
  if {[regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9])$} $name -> prefix rest]} {
    return ${prefix}s$rest
  }
  return ""
}

# Placement
# Global placement takes extra options from GLOBAL_PLACEMENT_ARGS. With the
# gaps thinned and the bus stages penned, the placer's room for routes
# lowered the global route overflow by a fifth, so leave it on.
set routing_layers met1-met4
set clock_layers met3-met4
set place_density 0.60
set place_options [setting GLOBAL_PLACEMENT_ARGS ""]

# Global route capacity
# The router already takes the macros' obstructions, the rails and the
# straps out of its tracks (scripts/track_budget.tcl measures them: 74%,
# 7% and 5% of met1 to met4 over the core). What is left for the layer
# adjustments is pin access. Each of the 169,000 standard-cell pins takes
# a via landing on met1 and about half of them one on met2, 4.4% and 2.1%
# of those layers' free tracks, and up to 1.5 times that where the cells
# stand at 60%. Tracks closer than the pitch, which the router offers on
# an overfull die, are refused, so that overflow counts real tracks.
set global_route_adjustments {met1 0.07 met2 0.03 met3 0.0 met4 0.0}
set global_route_options {-keep_to_tracks}
# After the routed hold repair: incremental (the touched nets) or full
set routed_repair_reroute [setting ROUTED_REPAIR_REROUTE full]

# Repair settings
# set_opt_config options for every stage that repairs, the extra options of
# each stage's setup repair, and a power recovery after it where a stage
# has one (repair_timing -recover_power with its options). On the global
# routes the setup repair changes only the cells of paths under its margin
# (ROUTE_SETUP_ARGS, tools/). Sizing every cell together there took release
# 2.1's placement to 513,900 um2 of cells at 0.29 ns of slack, and the
# failing paths alone, with 0.2 ns in hand, to 506,000 um2 at 0.32 ns
# (layout-22). In the ECO it only sizes cells (ECO_SETUP_ARGS, tools/),
# so that the routed nets keep their wires (layout-27).
set optimization_config {}
set setup_repair_options [dict create place {} cts {} route [setting ROUTE_SETUP_ARGS ""] \
  eco [concat -skip_pin_swap [setting ECO_SETUP_ARGS ""]]]
set place_design_repair_options {}
set power_recovery {}
# Stages that take back repair cells on paths with more setup slack than
# the value given, before repairing slew, load and setup again
set recovery {}
# Stages that merge the repairs' inverter pairs into buffers, with the
# setup slack that a pair must have
set pair_merge {}

# Repair margins
# Sign-off extracts with the kit's maximum RC at the slow corner, about 11%
# over the flow's estimates, so slew and load keep 15% in hand.
set slew_margin 15
set cap_margin 15

# Read the functional constraints
# scan_en and test_mode come out of their case analysis, because they
# switch in shift mode and the repairs must see the slew of their nets.
# scan_en also gets the shift mode's hold budget, so that hold is repaired
# at the scan enables.
proc read_constraints {} {
  read_sdc $::sdc_func
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports scan_en]
}

# Corners
# The SRAMs have a typical view only, and the constraints derate it for
# each corner.
set corner_libs [dict create ss [list $slow_lib $sram_lib] ff [list $fast_lib $sram_lib]]

# Clock tree
# builder builds the trees with the tool's tree builder, own with
# flow/clock_tree.tcl (specification, section Clock distribution), which
# release 2.0 tried and did not release (layout-21).
set clock_tree_method [setting CLOCK_TREE_METHOD builder]

# The builder's settings
# The builder holds every net of its tree to four fifths of the slew set on
# the clock paths, which spaced its buffers about 300 um apart at 0.15 ns.
# 0.4 ns on the inner nets, with the register pins held to 0.2 ns by the
# builder's sink limit (CTS_ARGS), took 450 buffers and 0.6 ns of insertion
# off (layout-21). 0.2 ns at ss gives about 0.13 ns at tt, under the 150 ps
# that sign-off allows. Leaves of up to 64 sinks within 250 um took one
# level off the branch of the canceller and MMSE gate, which spans the die;
# within 300 um, with 0.3 ns of skew allowed (CTS_ARGS), the tree of
# release 2.0's placement fell from 1,107 to 897 cells and its mean arrival
# on estimates from 5.14 to 4.32 ns, at 0.29 ns of skew (layout-21).
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_max_slew 0.4
set cts_cluster_size 64
set cts_cluster_diameter 300
# The top clock gates (clock_top_gates) take this cell before the tree is
# built; empty leaves them as synthesis chose them.
set top_clock_gate_cell sky130_fd_sc_hd__sdlclkp_4

# The own network's settings
# Regions start from 20 k-means seeds and split above 420 sinks. A gate
# copy drives its leaves alone, because the largest gate cell is as weak
# as a clkbuf_4, and a top gate copy drives two second-level cells.
set clock_top_gates u_gate_*
set clock_region_seeds 20
set clock_region_sinks 420
set clock_axi_regions 2
set clock_leaf_sinks 24
set clock_gate_leaves 1
set clock_second_fanout 3
set clock_first_fanout 8
set clock_top_gate_fanout 2
set clock_tap_fanout 6
set clock_taps_per_spine [setting CLOCK_TAPS_PER_SPINE 3]
set clock_half_fanout [setting CLOCK_HALF_FANOUT 4]
set clock_centre {1380.0 800.0}
set clock_macro_keepout 6.0
set clock_max_wire [setting CLOCK_MAX_WIRE 0]
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_4
set clock_trunk_cell sky130_fd_sc_hd__clkbuf_16
set clock_first_cell sky130_fd_sc_hd__clkbuf_4
set clock_second_cell sky130_fd_sc_hd__clkbuf_4
set clock_leaf_cell sky130_fd_sc_hd__clkbuf_16
set clock_buffer_sizes {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_equalize_rounds 3
set clock_equalize_tolerance 0.04
set clock_trim_rounds 2
set clock_trim_tolerance 0.05

# Hold margin before routing
# The tree stage and the global routes mend only the ends that miss hold on
# estimates. At 0.05 ns they padded 827 ends of release 2.0, and sign-off
# found 845 of those paths over 0.05 ns without their buffers (layout-22).
# The routed repair and the ECO keep their margins on extracted wires.
set hold_margin -0.001

# Hold margins after routing
# On the signed-off layout-15, the flow's extraction read hold at ff 0.006 ns
# better than sign-off's parasitics on average at the ends within 0.2 ns,
# 99% of them within 0.029 ns and one 0.062 ns. Repaired to 0.04 ns on its
# own extraction, the routed design of release 2.1 took 422 hold buffers
# with no end missing, so it mends only misses, and the ECO, which times
# on sign-off's parasitics, pads the rest to its own margin (layout-22).
set routed_hold_margin -0.001
set eco_hold_margin 0.01

# Setup margins of the ECO
# Its slew repair put a buffer on a canceller path of release 2.1 and took
# sign-off's setup from 0.428 to 0.300 ns, under the aim of 0.35 ns. Its
# setup repair keeps 0.35 ns on sign-off's parasitics, and 0.25 ns in the
# later rounds on its own extraction, which read setup 0.09 ns below
# sign-off's on that layout.
set eco_setup_margin 0.35
set eco_round_setup_margin 0.25
# Rounds of the ECO: the first on sign-off's parasitics, the others mend
# slew, load, setup and hold on the ECO's own extraction
set eco_rounds 4

# Clock branch balance at the ECO's start (clock_balance.tcl)
# On sign-off's parasitics of the route, a clk branch whose earliest sink
# lies over spread before the latest sink gets up to most_delays delay
# cells in front (about delay_gain each at ss), as many as bring it toward
# the latest without passing it. A clock gate whose net breaks the ECO's
# slew limit takes a larger size where its row has room, else gate_buffer
# behind it. In ns of late arrival at ss, derates included; an empty dict
# turns the balance off.
set clock_balance [dict create spread 0.38 most_delays 2 delay_cell sky130_fd_sc_hd__clkbuf_2 delay_gain 0.17 \
  gate_buffer sky130_fd_sc_hd__clkbuf_4]
if {[setting CLOCK_BALANCE 1] eq "0"} {
  set clock_balance [dict create]
}

# Hold delay on the clock crossings (crossing_hold.tcl)
# One delay cell takes about 1.3 ns at ss and 0.38 ns at ff. A pin gets one
# only if 3 ns of setup slack stay: the cell, and room for the routed wires
# and the repairs that follow.
set crossing_hold_cell sky130_fd_sc_hd__dlygate4sd3_1
set crossing_hold_rounds 3
set crossing_hold_setup_keep 3.0
# Delay cells at the AXI clock's root, each kind while the lag is over its
# value. The own network leaves axi_clk about 1.8 ns ahead of clk at ss.
set axi_delay_cells {sky130_fd_sc_hd__clkdlybuf4s25_1 0.55 sky130_fd_sc_hd__clkbuf_2 0.1}

# Routing
# Signals stay on met1 to met4, because met5 carries the grid and the
# chip's own wires.
set bottom_routing_layer met1
set top_routing_layer met4
set detailed_route_calls 3
# Nets routed again first when their wire is over twice their span plus
# 200 um (detours.tcl)
set detour_factor 2.0
set detour_allowance 200.0
# One pass: on release 2.0 a second pass over seven register block nets at
# the north-east corner of the north prior macro left seven shorts after
# three calls of the router (layout-21).
set detour_passes 1
set diode_master sky130_fd_sc_hd__diode_2
set antenna_margin 30
# Antennas are mended with diodes and metal bridges only. The router's own
# repairs also hang inverters and buffers with an open output on a long
# net, which serve no function.
set antenna_repair_args -diode_only
set detailed_route_antenna_args -bridge_antennas
set antenna_rounds 3
set macro_feed_buffer sky130_fd_sc_hd__buf_4
set macro_feed_reach 150.0
# Input buffer put back where a repair removed one (place.tcl)
set input_buffer_cell sky130_fd_sc_hd__buf_2
set fill_masters {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Local override
if {[setting SETTINGS_OVERRIDE ""] ne ""} {
  source $::env(SETTINGS_OVERRIDE)
}
