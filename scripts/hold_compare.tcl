# Hold slack on the flow's extraction against sign-off's

source [file join [file dirname [info script]] .. flow settings.tcl]

set stage [setting COMPARE_STAGE eco]
set signoff_spef [setting COMPARE_SPEF $root/build/signoff/gibli_eq/parasitics/ff_n40C_1v95.spef]
set end_count [setting COMPARE_ENDS 2000]
if {![file exists $signoff_spef]} {
  error "no sign-off parasitics at $signoff_spef"
}

# Read the fast corner alone
read_liberty $fast_lib
read_liberty $sram_lib
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# Collect the hold slack of the most critical ends
proc end_slacks {count} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}

# Time on the flow's extraction
puts "Extracting $stage.odb with the flow's rules"
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set flow_spef [file join [setting COMPARE_WORK /tmp] hold_compare_flow.spef]
write_spef $flow_spef
read_spef $flow_spef
set flow [end_slacks $end_count]
puts [format "flow extraction: worst hold %.3f ns over %d ends" [tcl::mathfunc::min {*}[dict values $flow]] [dict size $flow]]

# Time on sign-off's parasitics
puts "Reading $signoff_spef"
read_spef $signoff_spef
set signoff [end_slacks $end_count]
puts [format "sign-off parasitics: worst hold %.3f ns over %d ends" [tcl::mathfunc::min {*}[dict values $signoff]] [dict size $signoff]]

# Compare the ends that both lists hold
set differences {}
dict for {end slack} $signoff {
  if {[dict exists $flow $end] && $slack < 0.2} {
    lappend differences [expr {[dict get $flow $end] - $slack}]
  }
}
if {[llength $differences] < 20} {
  error "only [llength $differences] common ends under 0.2 ns of hold slack"
}
set differences [lsort -real $differences]
set count [llength $differences]
set mean [expr {[tcl::mathop::+ {*}$differences] / $count}]
puts [format "flow minus sign-off hold slack at ff over %d ends under 0.2 ns: mean %.4f, median %.4f, 90%% %.4f, 99%% %.4f, max %.4f ns" \
  $count $mean [lindex $differences [expr {$count / 2}]] [lindex $differences [expr {int(0.9 * $count)}]] \
  [lindex $differences [expr {int(0.99 * $count)}]] [lindex $differences end]]
