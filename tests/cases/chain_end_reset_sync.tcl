# Chains ending on the reset synchronizers' first stages

source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build_dir/place.def
set block [ord::get_db_block]

proc find_flop {pattern} {
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      return $inst
    }
  }
  error "no flop matches $pattern"
}

# Move each first stage to the end of a chain of its clock
# The flop leaves its own chain, whose next scan input takes the net that
# fed it, and then takes the net that fed the scan output, which it drives.
foreach {pattern chain} {u_core_rst?sampled* 0 u_axi_rst?sampled* 7} {
  set flop [find_flop $pattern]
  set scan_in_pin [$flop findITerm SCD]
  set feed [$scan_in_pin getNet]
  set output [[$flop findITerm Q] getNet]
  $scan_in_pin disconnect
  foreach pin [$output getITerms] {
    if {[[$pin getMTerm] getName] eq "SCD"} {
      $pin disconnect
      $pin connect $feed
    }
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tail [$port getNet]
  $port disconnect
  $scan_in_pin connect $tail
  $port connect $output
  puts "case: [$flop getName] now ends chain $chain"
}

write_def [setting CASE_DEF $build_dir/chain_end_reset_sync.def]
