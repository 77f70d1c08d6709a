# ASAP7 technology, cells, macros and timing corners

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set flow_dir [file dirname [file dirname [file normalize [info script]]]]

set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads

# Libraries of every threshold flavour are read, because synthesis may mix them.
set vt_tags {R L SL}
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x256}

set lef_files [list $lef_dir/asap7_tech_1x_201209.lef]
foreach vt $vt_tags {
  lappend lef_files $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
  lappend lef_files $lef_dir/$master.lef
}

# hardened partitions that a level instantiates
if {[info exists ::env(BLOCK_LEFS)]} {
  lappend lef_files {*}$::env(BLOCK_LEFS)
}

foreach lef $lef_files {
  read_lef $lef
}

# corners
set corner_names [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
array set corner_process {slow SS fast FF typical TT}
define_corners {*}$corner_names

foreach corner $corner_names {
  set process $corner_process($corner)
  foreach vt $vt_tags {
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$date.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  }

  # The SRAMs have only a typical view, so it stands in at every corner.
  foreach master $sram_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
  }

  set view_var BLOCK_LIBS_[string toupper $corner]
  if {[info exists ::env($view_var)]} {
    foreach lib $::env($view_var) {
      read_liberty -corner $corner $lib
    }
  }
}
