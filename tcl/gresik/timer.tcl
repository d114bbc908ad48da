namespace eval gresik {
  variable package_dir [file dirname [file normalize [info script]]]
}

proc gresik::openroad_binary {} {
  if {[info exists ::env(GRESIK_OPENROAD)]} {
    return $::env(GRESIK_OPENROAD)
  }
  set binary [auto_execok openroad]
  if {$binary eq ""} {
    fail 8 "openroad not found on PATH for the timing jobs"
  }
  return [lindex $binary 0]
}

# a job that ends without its end line fails the whole set
proc gresik::run_jobs {folder jobs parallel} {
  variable package_dir
  file mkdir $folder
  set scripts {}
  set index 0
  foreach job $jobs {
    set script [file join $folder job$index.tcl]
    dict set job output [file join $folder job$index.out]
    file delete -force [dict get $job output]
    set out [open $script w]
    puts $out [list set ::gresik_job $job]
    puts $out [list source [file join $package_dir timer_job.tcl]]
    close $out
    lappend scripts $script
    incr index
  }
  set list [file join $folder jobs.txt]
  set out [open $list w]
  puts $out [join $scripts \n]
  close $out

  set binary [openroad_binary]
  set runner "exec \"$binary\" -no_init -no_splash -exit \"\$0\" > \"\$0.log\" 2>&1"
  catch {exec xargs -P $parallel -n 1 sh -c $runner < $list} ignored

  set results {}
  foreach script $scripts {
    set output [file rootname $script].out
    if {![file exists $output]} {
      set log [file join $script.log]
      set reason "no result"
      if {[file exists $log]} {
        set in [open $log r]
        set text [read $in]
        close $in
        if {[regexp {GCTS-(\d+): ([^\n]*)} $text -> code message]} {
          fail $code "timing job [file tail $script]: $message"
        }
        set lines [split [string trimright $text] \n]
        set reason [join [lrange $lines end-4 end] "; "]
      }
      fail 8 "timing job $script failed: $reason"
    }
    lappend results [parse_result $output]
  }
  return $results
}

proc gresik::parse_result {path} {
  set in [open $path r]
  set lines [split [string trimright [read $in]] \n]
  close $in
  if {[lindex $lines end] ne "end"} {
    fail 8 "$path is cut short"
  }
  set result [dict create liberty {} layer_rc {} via_r {} clock {} clocks_at {} select {} path {} root {} arrival {}]
  foreach line [lrange $lines 0 end-1] {
    set fields [split $line " "]
    set kind [lindex $fields 0]
    switch -- $kind {
      liberty { dict lappend result liberty [lindex $fields 2] }
      layer_rc { dict lappend result layer_rc [lrange $fields 2 end] }
      via_r { dict lappend result via_r [lrange $fields 2 end] }
      clock { dict lappend result clock [lrange $fields 1 end] }
      clocks_at { dict set result clocks_at [lindex $fields 1] [lrange $fields 2 end] }
      select { dict set result select [lindex $fields 1] [lindex $fields 2] }
      path { dict lappend result path [lrange $fields 1 end] }
      root { dict set result root [lindex $fields 1] [lindex $fields 2] [lrange $fields 3 4] }
      arrival { dict set result arrival [lindex $fields 1] [lindex $fields 2] [lrange $fields 3 4] }
      default { fail 8 "$path: line '$line' can't be read" }
    }
  }
  return $result
}

# figures of the post-route estimate, read by every timing job
proc gresik::estimate_file {path} {
  if {$path eq ""} {
    return ""
  }
  check_file $path "estimate figures"
  return [file normalize $path]
}

# one job a corner and mode
proc gresik::timing_jobs {settings def changes partitions paths} {
  set jobs {}
  set index 0
  foreach corner [dict get $settings corners] {
    foreach {mode sdc} [dict get $settings modes] {
      set job [dict create corner $corner mode $mode sdc [file normalize $sdc] \
                 setup [file normalize [dict get $settings setup_script]] \
                 def [file normalize $def] changes [lmap script $changes {file normalize $script}] \
                 spef [dict get $settings spef $corner] \
                 signal_layers [dict get $settings signal_layers] \
                 clock_layers [dict get $settings clock_layer_range] \
                 derate [dict get $settings derate] layer_rc [dict get $settings layer_rc] \
                 estimate [dict get $settings estimate] \
                 starts [dict get $settings start_pins] selects [dict get $settings selects] \
                 partitions $partitions paths $paths detach $paths]
      lappend jobs $job
    }
  }
  return $jobs
}
