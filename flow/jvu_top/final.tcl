source flow/open.tcl
source flow/jvu_top/setup.tcl
set ::clock_tree_built 1

# parasitics
# The kit has one set of extraction rules, so the three corners share one extraction.
exec openroad -exit -no_init -threads $::env(THREADS) flow/extract.tcl >@stdout 2>@1

# slew, setup and hold misses of the extracted layout, shift mode first for hold
file delete -force $build/final_swaps.txt
exec openroad -exit -no_init -threads $::env(THREADS) flow/eco_slew.tcl >@stdout 2>@1

# slow wires that no twin mends, and slow clock pins
# They get buffers by ECO routing, and the layout, with the swaps built in, is extracted and mended again
# in a folder of its own. Its sessions find the partition's views beside that folder.
set eco_build $build/eco
file delete -force $eco_build
file mkdir $eco_build
exec env ECO_BUILD=$eco_build openroad -exit -no_init -threads $::env(THREADS) flow/jvu_top/eco_buffer.tcl >@stdout 2>@1
if {[file exists $eco_build/route.odb]} {
    exec ln -sfn ../flow-jvu_channel $build/flow-jvu_channel
    exec env BUILD=$eco_build openroad -exit -no_init -threads $::env(THREADS) flow/extract.tcl >@stdout 2>@1
    exec env BUILD=$eco_build openroad -exit -no_init -threads $::env(THREADS) flow/eco_slew.tcl >@stdout 2>@1
} else {
    set eco_build $build
}
exec env BUILD=$eco_build openroad -exit -no_init -threads $::env(THREADS) flow/eco_setup.tcl >@stdout 2>@1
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

# database, DEF and netlist, with the swaps
read_views {slow fast typical}
read_db $eco_build/route.odb
source flow/swaps.tcl
puts "[apply_swaps $build/final_swaps.txt] cells swapped to their twins of another threshold"
read_constraints
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_power.v
foreach corner {slow fast typical} {
    read_spef -corner $corner $build/final_$corner.spef
}
report_clock_tree final
report_stage final
file delete -force $build/final.skew.txt
foreach corner {slow fast} {
    report_clock_latency -include_internal_latency -scenes $corner >> $build/final.skew.txt
    report_clock_skew -setup -include_internal_latency -scenes $corner >> $build/final.skew.txt
    report_clock_skew -hold -include_internal_latency -scenes $corner >> $build/final.skew.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final.electrical.txt

# static drop at the supply bumps
# Each rail's bumps lie on a square grid over its M9 straps. The platform gives M8 and M9 no
# resistance, which stops the drop analysis, so they get the extraction rules' values.
proc write_bumps {net_name volts file_name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set columns {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            if {[[$box getTechLayer] getName] eq "M9"} {
                lappend columns [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
        }
    }
    # the bumps' rows have the same offset as their columns
    set columns [lsort -unique -real $columns]
    set first [lindex $columns 0]
    set height [expr {[[$block getDieArea] yMax] / double($dbu)}]
    set rows {}
    for {set y [expr {fmod($first, $::pdn_bump_pitch)}]} {$y < $height} {set y [expr {$y + $::pdn_bump_pitch}]} {
        lappend rows $y
    }
    set channel [open $file_name w]
    foreach x $columns {
        foreach y $rows {
            puts $channel [format "%.3f, %.3f, %.1f, %.3f" $x $y $::pdn_bump_size $volts]
        }
    }
    close $channel
}
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
foreach {net volts} [list VDD $pdn_typical_volts VSS 0.0] {
    write_bumps $net $volts $build/final_bumps_$net.loc
    analyze_power_grid -net $net -corner typical -vsrc $build/final_bumps_$net.loc \
        -voltage_file $build/final_ir_$net.csv
}
