set name $::env(RESET_TOP)
set design $::env(RESET_DESIGN)
set platform $::env(FLOW_HOME)/platforms/asap7

if {![file exists $design]} {
  puts "check_reset: FAIL $name has no design file $design"
  exit 1
}

# cells and design
source [file join [file dirname [info script]] read_partition.tcl]
create_clock -name clk -period 1000 [get_ports clk]

set failures 0
proc fail {message} {
  global failures name
  puts "check_reset: FAIL $name $message"
  incr failures
}

proc cell_of {pin} {
  return [get_cells -of_objects $pin]
}

proc lib_cell_of {pin} {
  return [get_property [cell_of $pin] liberty_cell]
}

proc is_repeater {pin} {
  set lib_cell [lib_cell_of $pin]
  if {$lib_cell eq ""} { return 0 }
  return [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}]
}

proc output_of {pin} {
  return [get_pins -of_objects [cell_of $pin] -filter "direction == output"]
}

# timing checks that end on a pin, by role
proc check_roles {pin} {
  set lib_cell [lindex [lib_cell_of $pin] 0]
  set roles {}
  if {$lib_cell eq ""} { return $roles }
  set port_name [get_property $pin lib_pin_name]
  foreach arc_set [$lib_cell timing_arc_sets] {
    if {[[$arc_set to] name] eq $port_name} { lappend roles [$arc_set role] }
  }
  return [lsort -unique $roles]
}

proc tie_value {pin} {
  set lib_cell [lindex [lib_cell_of $pin] 0]
  if {$lib_cell eq ""} { return "" }
  set function [[$lib_cell find_liberty_port [get_property $pin lib_pin_name]] function]
  return [expr {$function in {0 1} ? $function : ""}]
}

proc pin_line {pin} {
  return "[get_full_name $pin] ([get_property [cell_of $pin] ref_name])"
}

# follows a pin back through buffers and inverters to the cell that drives it
proc source_of {pin} {
  while 1 {
    set net [get_nets -of_objects $pin]
    if {$net eq ""} { return "" }
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} { return "" }
    set driver [lindex $drivers 0]
    if {![is_repeater $driver]} { return $driver }
    set pin [get_pins -of_objects [cell_of $driver] -filter "direction == input"]
  }
}

# forward cone of rst_n through buffers and inverters
set block [ord::get_db_block]
set port [$block findBTerm rst_n]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  puts "check_reset: FAIL $name has no connected rst_n port"
  exit 1
}
set pending [list [get_nets [[$port getNet] getName]]]
set seen {}
set async_pins {}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[get_full_name $net] in $seen} { continue }
  lappend seen [get_full_name $net]
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set roles [check_roles $load]
    if {[is_repeater $load]} {
      lappend pending [get_nets -of_objects [output_of $load]]
    } elseif {"recovery" in $roles && "removal" in $roles} {
      lappend async_pins $load
    } elseif {"setup" in $roles} {
      fail "rst_n reaches the data pin [pin_line $load]"
    } elseif {[get_property $load is_register_clock]} {
      fail "rst_n reaches the clock pin [pin_line $load]"
    } else {
      fail "rst_n reaches the input [pin_line $load]"
    }
  }
  foreach bterm [[$block findNet [get_full_name $net]] getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      fail "rst_n reaches the port [$bterm getName]"
    }
  }
}

# two registers in a chain on clk
proc pin_with_role {cell role} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {$role in [check_roles $pin]} { return $pin }
  }
  return ""
}

set flops [lsort -unique [lmap pin $async_pins {cell_of $pin}]]
set flop_names [lmap flop $flops {get_full_name $flop}]
if {[llength $flops] != 2} {
  fail "rst_n reaches the reset pins of [llength $flops] registers ([join $flop_names {, }]), expected 2"
} else {
  set first ""
  set second ""
  foreach flop $flops {
    set data [pin_with_role $flop setup]
    set source [expr {$data eq "" ? "" : [source_of $data]}]
    if {$source ne "" && [tie_value $source] ne ""} {
      set first $flop
    } else {
      set second $flop
    }
  }
  if {$first eq "" || $second eq ""} {
    fail "not exactly one of [join $flop_names {, }] has its data pin tied to a constant"
  } else {
    set data [pin_with_role $second setup]
    set source [expr {$data eq "" ? "" : [source_of $data]}]
    if {$source eq "" || [get_full_name [cell_of $source]] ne [get_full_name $first]} {
      fail "the data pin of [get_full_name $second] is not driven from [get_full_name $first]"
    }
    foreach flop [list $first $second] {
      set clocks {}
      foreach pin [get_pins -of_objects $flop] {
        if {![get_property $pin is_register_clock]} { continue }
        foreach clock [get_property $pin clocks] {
          lappend clocks [get_full_name $clock]
        }
      }
      if {$clocks ne "clk"} {
        fail "[get_full_name $flop] is clocked by '$clocks', expected clk"
      }
    }
    puts "check_reset: $name synchronizer [get_full_name $first] then [get_full_name $second]"
  }
}

if {$failures > 0} {
  puts "check_reset: $name failed"
  exit 1
}
puts "check_reset: $name passed, [llength $seen] nets in the reset cone"
