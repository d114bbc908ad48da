#!/usr/bin/env tclsh
# usage: check_same_abstract.tcl FIRST_LEF SECOND_LEF MACRO
# A partition hardened again must keep the outline, pins and blockage
# layers of its first abstract, so that the placed top stays legal.

proc fail {message} {
  puts stderr "check_same_abstract: FAIL: $message"
  exit 1
}

proc read_abstract {path macro_name} {
  if {[catch {open $path} channel]} { fail "can't read $path" }
  set lines [split [read $channel] \n]
  close $channel
  set abstract [dict create size {} pins {} obstructions {}]
  set in_macro 0
  set section ""
  set pin ""
  set layer ""
  foreach line $lines {
    set line [string trim [string trimright [string trim $line] ";"]]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set keyword [lindex $line 0]
    if {$keyword eq "MACRO"} { set in_macro [expr {[lindex $line 1] eq $macro_name}]; continue }
    if {!$in_macro} continue
    switch -- $keyword {
      SIZE { dict set abstract size [list [lindex $line 1] [lindex $line 3]] }
      PIN { set section pin; set pin [lindex $line 1]; dict set abstract pins $pin {} }
      OBS { set section obs }
      DIRECTION {
        dict set abstract pins $pin [concat [dict get $abstract pins $pin] [list direction [lindex $line 1]]]
      }
      LAYER { set layer [lindex $line 1] }
      RECT {
        if {$section eq "pin"} {
          dict set abstract pins $pin [concat [dict get $abstract pins $pin] [list $layer [lrange $line 1 4]]]
        } elseif {$section eq "obs"} {
          dict set abstract obstructions $layer 1
        }
      }
      END {
        if {[lindex $line 1] eq $macro_name} { set in_macro 0 }
        if {$section eq "pin" && [lindex $line 1] eq $pin} { set section "" }
        if {$section eq "obs" && [llength $line] == 1} { set section "" }
      }
    }
  }
  if {[dict get $abstract size] eq ""} { fail "no macro $macro_name in $path" }
  return $abstract
}

if {[llength $argv] != 3} { fail "usage: check_same_abstract.tcl FIRST_LEF SECOND_LEF MACRO" }
lassign $argv first_path second_path macro_name
set first [read_abstract $first_path $macro_name]
set second [read_abstract $second_path $macro_name]

set failures 0
if {[dict get $first size] ne [dict get $second size]} {
  puts stderr "check_same_abstract: size [dict get $first size] became [dict get $second size]"
  incr failures
}
set first_pins [dict get $first pins]
set second_pins [dict get $second pins]
foreach pin [lsort -unique [concat [dict keys $first_pins] [dict keys $second_pins]]] {
  if {![dict exists $first_pins $pin] || ![dict exists $second_pins $pin]} {
    puts stderr "check_same_abstract: pin $pin is in one abstract only"
    incr failures
  } elseif {[dict get $first_pins $pin] ne [dict get $second_pins $pin]} {
    puts stderr "check_same_abstract: pin $pin moved: [dict get $first_pins $pin] became [dict get $second_pins $pin]"
    incr failures
  }
}
set first_layers [lsort [dict keys [dict get $first obstructions]]]
set second_layers [lsort [dict keys [dict get $second obstructions]]]
if {$first_layers ne $second_layers} {
  puts stderr "check_same_abstract: blocked layers $first_layers became $second_layers"
  incr failures
}
if {$failures} { fail "$macro_name in $second_path differs from $first_path in $failures places" }
puts "check_same_abstract: $macro_name keeps size [dict get $first size], [dict size $first_pins] pins and blocked layers $first_layers"
