source flow/open.tcl
source flow/jvu_top/setup.tcl
open_stage scan

# partitions' hold views
# Each arc of a partition's view has one delay table, which follows a long path, so hold is timed with a
# second view whose clock-to-output arcs follow each output's earliest path.
foreach corner $::flow_corners {
    read_liberty -corner $corner -min $channel_build/jvu_channel_min_$corner.lib
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

# clock port buffers
# Each channel clock goes from its port on the south edge straight up to its partition's pin, through
# one buffer placed between the two.
foreach port [port_names core_clk ring_clk ch_clk*] {
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set y [expr {$y < 10 ? 2.0 : $y - 3.0}]
    insert_buffer -buffer_cell $cts_port_buffer -net $port -location [list $x $y] \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# macro and partition clock pins off the tree
# The tree builder puts macros and hardened blocks on one tree of their own, which it ran down to the
# south edge and back (420 ps to the partitions' pins at SS). The register file's macros are clocked from
# the register tree after it is built, so that they see the edge of the flops that drive and capture
# them, and the partitions from a trunk of their own along their north edges.
set rams {}
set partitions {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $kit_ram} {
        set iterm [$inst findITerm clk]
        dict set rams $inst [$iterm getNet]
        $iterm disconnect
    } elseif {$master eq "jvu_channel"} {
        set iterm [$inst findITerm core_clk]
        dict set partitions [$inst getName] $iterm
        $iterm disconnect
    }
}

# trees
set_placement_padding -global -left $place_padding -right $place_padding
clock_tree_synthesis -clk_nets {core_clock ring_clock} -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -balance_levels -obstruction_aware

# partition trunk
# One buffer at the middle of the row drives one buffer between each pair of partitions, which drives
# the two core_clk pins. All of them stand in the rows between the partitions and the macro row.
proc add_clock_buffer {name input_net x y} {
    global block dbu cts_root_buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] $name]
    set output [odb::dbNet_create $block [string map {clkbuf_ clock_} $name]]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    return $output
}
set pin_x {}
set pin_y 0
foreach name [lsort [dict keys $partitions]] {
    set box [[dict get $partitions $name] getBBox]
    lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {max($pin_y, [$box yMax] / double($dbu))}]
}
set trunk_y [expr {$pin_y + 1.0}]
set centre [expr {([lindex $pin_x 0] + [lindex $pin_x 3]) / 2}]
set trunk [add_clock_buffer clkbuf_partition_trunk [$block findNet core_clock] $centre $trunk_y]
set west [add_clock_buffer clkbuf_partition_west $trunk [expr {([lindex $pin_x 0] + [lindex $pin_x 1]) / 2}] $trunk_y]
set east [add_clock_buffer clkbuf_partition_east $trunk [expr {([lindex $pin_x 2] + [lindex $pin_x 3]) / 2}] $trunk_y]
foreach name [lsort [dict keys $partitions]] net [list $west $west $east $east] {
    [dict get $partitions $name] connect $net
}

# register file clock pins on the nearest register leaf
proc leaf_buffers {root_name} {
    set leaves {}
    set nets [list [[ord::get_db_block] findNet $root_name]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set flops 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            set output [[$iterm getInst] getFirstOutput]
            if {[string match BUF* [$master getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            } elseif {[string match SDFH* [$master getName]]} {
                incr flops
            }
        }
        if {$flops} {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                lappend leaves [$driver getInst]
            }
        }
    }
    return $leaves
}
# Each macro gets a buffer of its own beside its clock pin, driven by the net that feeds the nearest leaf
# buffer, so that it sees the leaf level's edge without loading a leaf net with its pin and wire.
set leaves [leaf_buffers core_clock]
dict for {ram net} $rams {
    set pin [[$ram findITerm clk] getBBox]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set name [string map {/ _} [$ram getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $cts_buffers 0]] clkbuf_${name}]
    set ram_clock [odb::dbNet_create $block clk_${name}]
    $ram_clock setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $ram_clock
    [$ram findITerm clk] connect $ram_clock
    set side [expr {[$ram getOrient] eq "MY" ? [$pin xMin] + round(1.0 * $dbu) : [$pin xMin] - round(2.0 * $dbu)}]
    $buffer setLocation $side [$pin yMin]
    $buffer setPlacementStatus PLACED
    puts [format "%s clocked beside %s, %.1f um away" [$ram getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# propagated clocks and constraints as after the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# balance between the levels
source flow/jvu_top/balance.tcl
balance_levels $cts_root_buffer $cts_balance_steps {estimate_parasitics -placement} 1
report_clock_latency -clocks core_clk -include_internal_latency > $build/cts.latency_balanced.txt

# setup and hold repair at both corners
# The hold buffers (HB) are freed for this repair alone.
repair_timing -setup -repair_tns 100 -setup_margin $cts_setup_margin
unset_dont_use $cts_hold_cells
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent
set_dont_use $cts_hold_cells

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

check_constrained
check_supplies
report_clock_tree cts
report_stage cts
file delete -force $build/cts.skew.txt
foreach corner {slow fast} {
    report_clock_latency -include_internal_latency -scenes $corner >> $build/cts.skew.txt
    report_clock_skew -setup -include_internal_latency -scenes $corner >> $build/cts.skew.txt
}
save_stage cts
