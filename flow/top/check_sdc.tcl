set mode $::env(CHECK_MODE)
set main_period $::env(MAIN_PERIOD)
set ref_period $::env(REF_PERIOD)
set ::env(TOP_CORNERS) slow
source flow/top/corners.tcl
read_verilog $::env(NETLIST)
link_design chip_a
read_sdc $::env(CHECK_SDC)

set failures 0
proc expect {what got want} {
  global failures
  if {$got ne $want} {
    puts "check_sdc: FAIL $what is '$got', expected '$want'"
    incr failures
  } else {
    puts "check_sdc: ok $what $got"
  }
}

# source clock and select
if {$mode eq "func"} {
  set source clk
  set period $main_period
  set select 0
} else {
  set source ref_clk
  set period $ref_period
  set select 1
}
expect "$mode period of $source" [format %.1f [get_property [get_clocks $source] period]] [format %.1f $period]
expect "$mode select at u_clk_mux/B2" [sta::pin_sim_logic_value [get_pins u_clk_mux/B2]] $select
expect "$mode select at u_clk_mux/A2" [sta::pin_sim_logic_value [get_pins u_clk_mux/A2]] [expr {1 - $select}]

# generated clocks
# a generated clock has no period until the timer has run once
report_checks -path_delay max -group_path_count 1 > /dev/null
expect "$mode period of clk_main" [format %.1f [get_property [get_clocks clk_main] period]] [format %.1f $period]
expect "$mode period of clk_half" [format %.1f [get_property [get_clocks clk_half] period]] \
  [format %.1f [expr {2 * $period}]]
expect "$mode source of clk_half" [get_full_name [get_property [get_clocks clk_half] sources]] u_clk_half/Y
expect "$mode source of clk_main" [get_full_name [get_property [get_clocks clk_main] sources]] u_clk_mux/Y

# clock at each partition pin
foreach inst [get_cells -filter "ref_name =~ link_ctrl || ref_name =~ hub || ref_name =~ crypto_engine"] {
  set name [get_full_name $inst]
  set want clk_main
  if {[get_property $inst ref_name] eq "crypto_engine"} { set want clk_half }
  expect "$mode clock at $name/clk" [get_full_name [get_property [get_pins $name/clk] clocks]] $want
}

# lane budgets
# The constraints take the link's latency from its view summary. Here it is
# read from the Liberty files instead, the rising clock tree paths of the
# link's clock pin, and every lane delay is checked against it at both
# corners. A delay that is optimistic by any amount, or pessimistic by more
# than a picosecond, fails.
proc tree_path {file type} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pattern {timing_type\s*:\s*TYPE\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)}
  if {![regexp [string map [list TYPE $type] $pattern] $text -> value]} {
    error "check_sdc: no $type arc in $file"
  }
  return $value
}
set tree_min {}
set tree_max {}
foreach corner {slow fast} {
  set lib $::env(PARTITIONS_DIR)/link_ctrl/views/link_ctrl_$corner.lib
  lappend tree_min [tree_path $lib min_clock_tree_path]
  lappend tree_max [tree_path $lib max_clock_tree_path]
}
set latency_min [tcl::mathfunc::min {*}$tree_min]
set latency_max [tcl::mathfunc::max {*}$tree_max]
set lane_width [expr {[llength [get_ports {lane_rx_data[*]}]] / 4}]
array set bound [list \
  input,min [expr {$latency_min + 20}] input,max [expr {$latency_max + 0.4 * $period}] \
  output,min [expr {-$latency_max}] output,max [expr {0.4 * $period - $latency_min}]]
# hold delays must not exceed their bound, setup delays must not fall below it
array set sign {input,min 1 input,max -1 output,min 1 output,max -1}

set written $::env(CHECK_WRITTEN)
write_sdc -no_timestamp $written
set channel [open $written]
set seen 0
set misses 0
foreach line [split [read $channel] \n] {
  if {![regexp {^set_(input|output)_delay (\S+) .* -(min|max) .*-reference_pin \[get_pins \{u_link(\d)/clk\}\] \[get_ports \{(lane_[rt]x_(data|valid))\[(\d+)\]\}\]} \
          $line -> direction value side link port kind bit]} {
    if {[string match "set_*put_delay*lane_*" $line]} {
      puts "check_sdc: FAIL $mode unparsed lane delay: $line"
      incr failures
    }
    continue
  }
  incr seen
  set owner [expr {$kind eq "valid" ? $bit : $bit / $lane_width}]
  set excess [expr {$sign($direction,$side) * ($value - $bound($direction,$side))}]
  if {$owner != $link || $excess > 0.001 || $excess < -1.0} {
    if {$misses < 5} {
      puts "check_sdc: FAIL $mode $port\[$bit\] $side $direction delay $value against u_link$link/clk, bound [format %.4f $bound($direction,$side)] from u_link$owner"
    }
    incr misses
  }
}
close $channel
puts "check_sdc: note $mode link clock tree paths slow and fast, min $tree_min, max $tree_max"
expect "$mode lane delays outside their bounds" $misses 0
expect "$mode lane delays found" $seen [expr {2 * 2 * ($lane_width + 1) * 4}]

# unconstrained endpoints
# A partition input fed by a partition output that has no timing arc (a
# constant bit of its view) is only noted. An unconstrained top port fails.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
set ports 0
foreach line [split $setup_report \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "Warning: There are * unconstrained endpoints." $line]} { continue }
  if {[string match "Warning:*" $line]} {
    puts "check_sdc: FAIL $mode check_setup: $line"
    incr failures
  } elseif {[string first / $line] < 0} {
    incr ports
  } else {
    puts "check_sdc: note $mode unconstrained partition pin $line"
  }
}
expect "$mode unconstrained top ports" $ports 0

if {$failures > 0} {
  puts "check_sdc: $failures failures in $mode"
  exit 1
}
puts "check_sdc: $mode passed"
