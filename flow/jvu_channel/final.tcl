source flow/open.tcl
source flow/jvu_channel/setup.tcl
set ::clock_tree_built 1

# parasitics
# The kit has one set of extraction rules, so the three corners' files have the same content.
exec openroad -exit -no_init -threads $::env(THREADS) flow/extract.tcl >@stdout 2>@1

# smaller hold buffers on the scan paths, by ECO routing
# The resized layout is extracted again in a folder of its own.
set eco_build $build/eco
file delete -force $eco_build
file mkdir $eco_build
foreach step {shift func route} {
    exec env ECO_BUILD=$eco_build ECO_STEP=$step openroad -exit -no_init -threads $::env(THREADS) \
        flow/jvu_channel/eco_size.tcl >@stdout 2>@1
}
if {[file exists $eco_build/route.odb]} {
    exec env BUILD=$eco_build openroad -exit -no_init -threads $::env(THREADS) flow/extract.tcl >@stdout 2>@1
} else {
    set eco_build $build
}

# hold misses of the extracted layout, shift mode first
file delete -force $eco_build/final_swaps.txt
foreach mode {shift func} {
    exec env BUILD=$eco_build ECO_MODE=$mode openroad -exit -no_init -threads $::env(THREADS) flow/eco_hold.tcl \
        >@stdout 2>@1
}
if {$eco_build ne $build} {
    foreach corner {slow fast typical} {
        file copy -force $eco_build/final_$corner.spef $build/final_$corner.spef
    }
    file copy -force $eco_build/final_swaps.txt $build/final_swaps.txt
}

# final database, DEF and netlist, with the swaps
read_views {slow fast typical}
read_db $eco_build/route.odb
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
