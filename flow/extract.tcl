source flow/open.tcl
source flow/$block/setup.tcl
read_views {slow fast typical}
read_db $build/route.odb

# One set of extraction rules serves every corner. Extraction drops the router's patches, so nothing
# is written from this session but the parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/final_slow.spef
foreach corner {fast typical} {
    file copy -force $build/final_slow.spef $build/final_$corner.spef
}
