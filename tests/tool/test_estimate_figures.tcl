source [file join [file dirname [file normalize [info script]]] common.tcl]
set trunk_dir [file normalize $::env(TRUNK_DIR)]
load_placed
replay $trunk_dir/changes.tcl
package require gresik

proc write_figures {path scale {leave {}}} {
  set out [open $path w]
  puts $out "# figures of this test"
  puts $out "reach_um\t0.5"
  puts $out "layer_rc\tM6\t0.0119\t0.12"
  puts $out "layer_rc\tM7\t0.0119\t0.12"
  foreach {kind term value} {cap clock 0.12 cap lower 0.15 cap over 0.01 cap beside 0.02 cap neighbour 0.005 cap net 0.2
                             res clock 11.9 res lower 30.0 res over 0.0 res beside 0.0 res neighbour 0.0 res net 20.0} {
    if {"$kind $term" eq $leave} continue
    if {$kind eq "cap"} {
      set value [expr {$value * $scale}]
    }
    puts $out "$kind\t$term\t$value"
  }
  close $out
}

proc arrivals {path figures} {
  global modes mini_dir
  set options {}
  if {$figures ne ""} {
    set options [list -estimate $figures]
  }
  report_trunk_arrivals -clock_ports {clk ref_clk} -modes $modes -corners {slow fast} \
    -setup_script $mini_dir/corners.tcl -jobs 3 -out $path {*}$options
  set result {}
  foreach line [lrange [read_lines $path] 1 end] {
    if {[string match "#*" $line]} continue
    lassign [split $line \t] instance corner mode side arrival
    dict set result [list $instance $corner $mode $side] $arrival
  }
  return $result
}

# every trunk net's wire taken from the figures, so doubling their
# capacitance makes every partition pin later, and the figures differ from
# the estimator's own
write_figures $test_out/figures.tsv 1.0 [expr {$bad ? "cap beside" : ""}]
write_figures $test_out/doubled.tsv 2.0
set plain [arrivals $test_out/plain.tsv ""]
set single [arrivals $test_out/single.tsv $test_out/figures.tsv]
set doubled [arrivals $test_out/doubled_arrivals.tsv $test_out/doubled.tsv]
set moved 0
dict for {key arrival} $single {
  if {[dict get $doubled $key] <= $arrival} {
    error "doubled capacitance figures leave $key at [dict get $doubled $key] ps against $arrival ps"
  }
  if {abs([dict get $plain $key] - $arrival) > 0.01} {
    incr moved
  }
}
if {!$moved} {
  error "the figures changed no arrival against the estimator's own"
}
puts "[dict size $single] arrivals later with doubled figures, $moved moved by the figures"
pass test_estimate_figures
