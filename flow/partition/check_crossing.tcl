set name $::env(CROSSING_NAME)
set design $::env(CROSSING_DESIGN)
set list $::env(CROSSING_LIST)
set platform $::env(FLOW_HOME)/platforms/asap7

proc stop {message} {
  global name
  puts "check_crossing: FAIL $name $message"
  exit 1
}

# crossing outputs of this partition
if {![file exists $list]} {
  stop "has no list of crossing outputs $list"
}
set stream [open $list]
set outputs {}
set once {}
set listed 0
foreach line [split [read $stream] "\n"] {
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq "" || [lindex $line 0] ne $name} { continue }
  incr listed
  switch -- [lindex $line 1] {
    edge    { lappend outputs {*}[lrange $line 2 end] }
    once    {
      if {[llength $line] ni {4 5} || ![string is integer -strict [lindex $line 3]]} {
        stop "has an unreadable line in $list: $line"
      }
      lappend once [lrange $line 2 end]
    }
    none    {}
    default { stop "has an unreadable line in $list: $line" }
  }
}
close $stream
if {$listed == 0} {
  stop "has no entry in $list"
}

if {![file exists $design]} {
  stop "has no design file $design"
}

# cells and design
source [file join [file dirname [info script]] read_partition.tcl]

foreach port {clk rst_n} {
  if {[get_ports -quiet $port] eq ""} {
    stop "has no port $port"
  }
}
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 0 -clock clk [get_ports rst_n]

# listed ports, one bit each
set failures 0
proc fail {message} {
  global failures name
  puts "check_crossing: FAIL $name $message"
  incr failures
}

set bits {}
foreach output $outputs {
  set found [get_ports -quiet -regexp [string map [list NAME $output] {NAME(\[[0-9]+\])?}]]
  if {$found eq ""} {
    fail "has no port $output"
    continue
  }
  foreach port $found {
    if {[get_property $port direction] ne "output"} {
      fail "port [get_full_name $port] is not an output"
    } else {
      lappend bits $port
    }
  }
}
if {$outputs ne "" && $bits eq ""} {
  stop "has none of its crossing outputs"
}
if {$bits ne ""} {
  set_output_delay 0 -clock clk $bits
}

# paths through preset and clear arcs
# The timer skips these arcs by default, so a reset assertion reaches no
# output through a register without this variable.
set sta_preset_clear_arcs_enabled 1

# input pins at which a path takes a preset or clear arc
proc clear_pins {path} {
  set pins [lreverse [$path pins]]
  set result {}
  for {set index 0} {$index + 1 < [llength $pins]} {incr index} {
    set from [lindex $pins $index]
    set to [lindex $pins [expr {$index + 1}]]
    if {[get_property $from direction] ne "input" || [get_property $to direction] ne "output"} { continue }
    set cell [get_cells -quiet -of_objects $from]
    if {$cell eq "" || [get_full_name $cell] ne [get_full_name [get_cells -quiet -of_objects $to]]} { continue }
    set lib_cell [lindex [get_property $cell liberty_cell] 0]
    if {$lib_cell eq ""} { continue }
    foreach arc_set [$lib_cell timing_arc_sets] {
      if {[[$arc_set from] name] eq [get_property $from lib_pin_name]
          && [[$arc_set to] name] eq [get_property $to lib_pin_name]
          && [$arc_set role] eq "Reg Set/Clr"} {
        lappend result $from
        break
      }
    }
  }
  return $result
}

# The synchronizer's first register always passes the assertion on through
# its clear arc, so a run that finds no such path has not timed the arcs.
set timed 0
foreach path_end [find_timing_paths -from [get_ports rst_n] -path_delay max \
                    -group_path_count 1000 -endpoint_path_count 1] {
  if {[clear_pins [$path_end path]] ne ""} {
    set timed 1
    break
  }
}
if {!$timed} {
  stop "has no path from rst_n through a preset or clear arc, so the arcs were not timed"
}

# rst_n to the crossing outputs
set reported {}
set paths {}
if {$bits ne ""} {
  set paths [find_timing_paths -from [get_ports rst_n] -to $bits -path_delay max \
               -group_path_count [expr {8 * [llength $bits]}] -endpoint_path_count 8 \
               -unique_paths_to_endpoint]
}
foreach path_end $paths {
  set steps [list rst_n]
  foreach pin [clear_pins [$path_end path]] {
    lappend steps [get_full_name $pin]
  }
  lappend steps [get_full_name [$path_end pin]]
  set line [join $steps " -> "]
  if {$line in $reported} { continue }
  lappend reported $line
  fail "path $line"
}

# ready inputs that the other domain drops at once
# Each must be taken in as few registers as listed, all of one pointer or
# one transfer register, so that a transfer at the assertion is seen whole.
set taken {}
foreach rule $once {
  lassign $rule input most pattern
  if {$pattern eq ""} { set pattern . }
  set port [get_ports -quiet $input]
  if {$port eq "" || [get_property $port direction] ne "input"} {
    fail "has no input port $input"
    continue
  }
  set_input_delay 0 -clock clk $port
  set registers {}
  foreach path_end [find_timing_paths -from $port -path_delay max -group_path_count 1000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [$path_end pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      fail "input $input reaches the output [get_full_name $pin] without a register"
      continue
    }
    lappend registers [get_full_name $cell]
  }
  set registers [lsort -unique $registers]
  if {$registers eq ""} {
    fail "input $input reaches no register"
  } elseif {[llength $registers] > $most} {
    fail "input $input reaches [llength $registers] registers ([join $registers {, }]), at most $most"
  }
  foreach register $registers {
    if {![regexp -- $pattern $register]} {
      fail "input $input reaches $register, outside $pattern"
    }
  }
  lappend taken "$input in [join $registers {, }]"
}

if {$failures > 0} {
  puts "check_crossing: $name failed, $failures findings"
  exit 1
}
set found {}
if {$bits ne ""} {
  lappend found "no path from rst_n to [llength $bits] output bits ([join $outputs {, }])"
}
foreach item $taken {
  lappend found $item
}
if {$found eq ""} {
  lappend found "nothing listed"
}
puts "check_crossing: $name passed, [join $found {; }]"
