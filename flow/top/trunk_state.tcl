read_db $::env(TRUNK_DB)

set block [ord::get_db_block]
set lines {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} continue
  lappend lines "cell [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [$inst getLocation]"
}
foreach net [$block getNets] {
  if {![$net isDoNotTouch]} continue
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  lappend lines "net [$net getName] [lsort $pins]"
}
set lines [lsort $lines]

set out [open $::env(TRUNK_OUT) w]
puts $out [join $lines \n]
close $out
puts "trunk_state: [llength $lines] dont-touch cells and nets"

# against the tree step's trunk
if {[info exists ::env(TRUNK_REFERENCE)]} {
  set file [open $::env(TRUNK_REFERENCE)]
  set reference [lsearch -all -inline -not [split [read $file] \n] {}]
  close $file
  set changed 0
  foreach line $reference {
    if {$line ni $lines} { puts "trunk_state: lost: $line"; incr changed }
  }
  foreach line $lines {
    if {$line ni $reference} { puts "trunk_state: new: $line"; incr changed }
  }
  if {$changed} { error "trunk_state: $changed lines of the trunk differ from $::env(TRUNK_REFERENCE)" }
}
