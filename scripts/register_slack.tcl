# Register-to-register setup slack

source [file join [file dirname [info script]] .. flow settings.tcl]

# Read the final database at ss on sign-off's parasitics
set spef [setting REGISTER_SLACK_SPEF $root/build/signoff/gibli_eq/parasitics/ss_100C_1v60.spef]
if {![file exists $spef]} {
  puts "FAIL no parasitics: $spef is missing"
  exit 1
}
read_liberty $slow_lib
read_liberty $sram_lib
read_db $build_dir/eco.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef $spef

# Report the worst paths that start and end at registers or macros
# Port paths are left out, because their budgets are the chip's. A later
# speed grade is judged on this slack.
set paths [find_timing_paths -from [all_registers] -to [all_registers] -path_delay max -group_path_count 1]
if {[llength $paths] == 0} {
  puts "FAIL no register-to-register path found"
  exit 1
}
set worst [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
report_checks -from [all_registers] -to [all_registers] -path_delay max -format end -group_path_count 5 -digits 3
puts [format "Worst register-to-register setup slack at ss_100C_1v60: %.3f ns" $worst]
