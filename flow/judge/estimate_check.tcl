# usage: tclsh flow/judge/estimate_check.tcl BRANCH_DIFF.tsv SHARE_PS
lassign $argv path share
if {![file exists $path]} { puts stderr "estimate_check: missing $path"; exit 1 }
set file [open $path]
set lines [split [read $file] \n]
close $file

set worst ""
set groups 0
foreach line $lines {
  if {![string match "# spread *" $line]} continue
  if {![regexp {^# spread (\S+ \S+ \S+) ([-0-9.]+) ps} $line -> group spread]} {
    puts stderr "estimate_check: unparsed line in $path: $line"
    exit 1
  }
  incr groups
  puts [format "estimate_check: %-16s %6.2f ps" $group $spread]
  if {$worst eq "" || $spread > [lindex $worst 1]} { set worst [list $group $spread] }
}

# every corner, mode and side of both corners and modes
if {$groups != 8} {
  puts stderr "estimate_check: $path holds $groups spreads, not the 8 of two corners, two modes and two sides"
  exit 1
}
lassign $worst group spread
if {$spread > $share} {
  puts stderr [format "estimate_check: spread %.2f ps at %s exceeds the extraction share of %.2f ps" $spread $group $share]
  exit 1
}
puts [format "estimate_check: worst spread %.2f ps at %s, within the extraction share of %.2f ps" $spread $group $share]
