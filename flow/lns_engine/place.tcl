# lns_engine placement

set block_dir [file dirname [file normalize [info script]]]
source $block_dir/../common/setup.tcl
source $block_dir/../common/procs.tcl
source $block_dir/settings.tcl

read_db $::env(BUILD_DIR)/floorplan.odb
source $block_dir/../common/place.tcl
