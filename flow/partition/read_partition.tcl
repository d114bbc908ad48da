# the partition's final database, or a netlist in the kit's cells, read at
# the slow corner with each macro's Liberty; name, design and platform are
# set by the caller
# standard cells, slow corner
proc read_cells {} {
  global platform
  foreach vt {RVT LVT SLVT} {
    foreach pattern [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                         OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                         SEQ_${vt}_SS_nldm_220123.lib] {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$pattern
    }
  }
}

# design
if {[string match *.odb $design]} {
  read_db $design
  read_cells
  foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
      if {[$cell isBlock] && [file exists $platform/lib/NLDM/[$cell getName].lib]} {
        read_liberty $platform/lib/NLDM/[$cell getName].lib
      }
    }
  }
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_cells
  read_verilog $design
  link_design $name
}
