source flow/open.tcl
source flow/jvu_channel/setup.tcl
set ::clock_tree_built 1

# parasitics
# The kit has one set of extraction rules, so the three corners' files have the same content.
exec openroad -exit -no_init -threads $::env(THREADS) flow/extract.tcl >@stdout 2>@1

# hold misses of the extracted layout, shift mode first
file delete -force $build/final_swaps.txt
foreach mode {shift func} {
    exec env ECO_MODE=$mode openroad -exit -no_init -threads $::env(THREADS) flow/eco_hold.tcl >@stdout 2>@1
}

# final database, DEF and netlist, with the swaps
read_views {slow fast typical}
read_db $build/route.odb
source flow/swaps.tcl
puts "[apply_swaps $build/final_swaps.txt] cells swapped to their regular-threshold twins"
read_constraints
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
foreach corner {slow fast typical} {
    read_spef -corner $corner $build/final_$corner.spef
}

report_clock_tree final
report_stage final
