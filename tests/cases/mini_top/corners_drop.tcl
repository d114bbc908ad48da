foreach corner {slow fast} {
  set partition_libs($corner) [file join [file dirname [file normalize [info script]]] partitions_drop_$corner.lib]
}
source [file join [file dirname [file normalize [info script]]] corners.tcl]
