# Global route overflow check

# Usage: tclsh scripts/check_congestion.tcl REPORT KEY
# REPORT is a congestion report of the global router, KEY the name under
# which signoff/pending may list the overflow as open.
lassign $argv report key
if {$report eq "" || $key eq ""} {
  puts "usage: tclsh scripts/check_congestion.tcl REPORT KEY"
  exit 2
}
if {![file exists $report]} {
  puts "  FAIL  no congestion report at $report"
  exit 1
}

# Sum the tracks over capacity
# Each entry names its capacity, usage and overflow, and an empty report
# means no gcell edge is over.
set handle [open $report]
set text [read $handle]
close $handle
set entries 0
set tracks 0
set worst ""
set worst_tracks 0
foreach line [split $text "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr entries
  } elseif {[regexp {comment: capacity:(\d+) usage:(\d+) congestion:(\d+)} $line -> capacity usage over]} {
    incr tracks $over
    set last_over $over
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\)} $line -> x y]} {
    if {[info exists last_over] && $last_over > $worst_tracks} {
      set worst_tracks $last_over
      set worst "($x, $y) um"
    }
  }
}
set counted [regexp -all {comment: capacity:\d+ usage:\d+ congestion:\d+} $text]
if {$counted != $entries} {
  puts "  FAIL  $report: $entries entries, but $counted with a capacity line"
  exit 1
}

# Report against the pending list
set message "global route of [file tail $report]: $tracks tracks over at $entries gcell edges"
if {$entries > 0} {
  append message ", the most ($worst_tracks) at $worst"
}
if {$tracks == 0} {
  puts "  pass  $message"
  exit 0
}
set pending [file join [file dirname [info script]] .. signoff pending]
if {[file exists $pending]} {
  set handle [open $pending]
  foreach row [split [read $handle] "\n"] {
    if {[lindex [split [string trim $row]] 0] eq $key} {
      close $handle
      puts "  open  $message (listed in signoff/pending as $key)"
      exit 0
    }
  }
  close $handle
}
puts "  FAIL  $message"
exit 1
