source flow/open.tcl
source flow/$block/setup.tcl
set mode $::env(HANDOFF_MODE)

# the constraints of one mode as the final layout is timed, with the port delays' reference pins resolved
read_views slow
read_db $build/final.odb
set ::clock_tree_built 1
source $kit_dir/setRC.tcl
read_spef $build/final_slow.spef
read_sdc constraints/${block}_$mode.sdc
write_sdc -no_timestamp $::env(HANDOFF_DIR)/${block}_$mode.sdc
