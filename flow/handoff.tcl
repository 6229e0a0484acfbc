source flow/open.tcl
source flow/$block/setup.tcl
set mode $::env(HANDOFF_MODE)

# the constraints of one mode as the final layout is timed, with the port delays' reference pins resolved
# the top is timed with the partitions' views of both modes, as the sign-off command times it
if {[file exists constraints/${block}_joined_views.sdc]} {
    set block_libs [dict create slow $channel_build/jvu_channel_modes_slow.lib]
}
read_views slow
read_db $build/final.odb
set ::clock_tree_built 1
source $kit_dir/setRC.tcl
read_spef $build/final_slow.spef
read_sdc constraints/${block}_$mode.sdc
if {[file exists constraints/${block}_joined_views.sdc]} {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc constraints/${block}_joined_views.sdc
}
write_sdc -no_timestamp $::env(HANDOFF_DIR)/${block}_$mode.sdc
