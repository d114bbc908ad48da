set platform $::env(FLOW_HOME)/platforms/asap7
set partitions_dir $::env(PARTITIONS_DIR)
set partition_masters $::env(TOP_MASTERS)

# A session may load one corner alone (TOP_CORNERS=fast), because with both
# loaded a divided clock gets the slow latency up to its divider at the fast
# corner too.
set top_corners {slow fast}
if {[info exists ::env(TOP_CORNERS)] && $::env(TOP_CORNERS) ne ""} {
  set top_corners $::env(TOP_CORNERS)
}
define_corners {*}$top_corners

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL SRAM} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $partition_masters {
  read_lef $partitions_dir/$master/views/$master.lef
}

# liberty per corner
array set kit_corner {slow SS fast FF}
foreach corner $top_corners {
  set tag $kit_corner($corner)
  foreach vt {RVT LVT SLVT SRAM} {
    foreach pattern [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                         OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                         SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$pattern
    }
  }
  foreach master $partition_masters {
    read_liberty -corner $corner $partitions_dir/$master/views/${master}_$corner.lib
  }
}

# layer rc, one set for both corners
# Only the platform's set_layer_rc lines are taken here, because its
# set_wire_rc lines need a linked design. Flows source the whole file later.
set rc_file [open $platform/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[string match "set_layer_rc *" $line]} { eval $line }
}
close $rc_file
