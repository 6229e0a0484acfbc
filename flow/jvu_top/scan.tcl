source flow/open.tcl
source flow/jvu_top/setup.tcl
open_stage place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# flops by clock domain
# The reset synchronizers' clear flops have an asynchronous clear that no scan flop offers, so they stay
# plain flops outside the chains.
set domains {core_clk core ring_clk ring}
set flops {core {} ring {}}
foreach {clock domain} $domains {
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isBlock] || ![dict exists $scan_twins [[$inst getMaster] getName]]} {
            continue
        }
        dict lappend flops $domain $inst
    }
}
puts "scan flops: [llength [dict get $flops core]] core, [llength [dict get $flops ring]] ring"

# scan flop swap
# Each flop is created anew with its scan twin under its own name, since the masters differ in pins.
proc swap_to_scan {inst} {
    global block scan_twins scan_enable_net
    set name [$inst getName]
    set master [[ord::get_db] findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus PLACED
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable_net
    if {[[$scan findITerm QN] getNet] eq "NULL"} {
        [$scan findITerm QN] connect [odb::dbNet_create $block ${name}_scan_qn]
    }
    return $scan
}
# the scan enable after its port buffer, whose name the tool numbered
set scan_enable_net ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    if {[string match scan_en_buffer* [[$iterm getInst] getName]]} {
        set scan_enable_net [[[$iterm getInst] findITerm [lindex $kit_buffer 2]] getNet]
    }
}
if {$scan_enable_net eq ""} {
    error "scan_en has no port buffer"
}
foreach domain {core ring} {
    set swapped {}
    foreach inst [dict get $flops $domain] {
        lappend swapped [swap_to_scan $inst]
    }
    dict set flops $domain $swapped
}

# chain lengths
# Top chains 2p and 2p+1 start with partition p's chains 0 and 1. The partition's chain lengths come from
# its scan report where it exists, and are otherwise taken as equal, which gives every top chain the
# same share of the top's flops.
set partition_chain {0 0 1 0}
set channel_report [file dirname $build]/flow-jvu_channel/scan_chains.txt
if {[file exists $channel_report]} {
    set channel [open $channel_report]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\S+\s+(\d+)\s+\d+$} $line -> index]} {
            dict incr partition_chain $index
        }
    }
    close $channel
}
puts "partition chains: $partition_chain"
set top_count [expr {[llength [dict get $flops core]] + [llength [dict get $flops ring]]}]
set partition_total 0
for {set chain 0} {$chain < 8} {incr chain} {
    incr partition_total [dict get $partition_chain [expr {$chain % 2}]]
}
set target [expr {($partition_total + $top_count) / 8.0}]

# ring flops go to the chain whose share lies nearest them
proc centre_x {insts} {
    set sum 0.0
    foreach inst $insts {
        set sum [expr {$sum + [lindex [$inst getLocation] 0]}]
    }
    return [expr {$sum / [llength $insts]}]
}
set ring_x [centre_x [dict get $flops ring]]
set die_width [[$block getDieArea] xMax]
set ring_chain [expr {min(7, int(8 * $ring_x / $die_width))}]

# shares of the core flops, by position from west to east
set core_sorted [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} [dict get $flops core]]
set shares {}
set assigned 0
set start 0
for {set chain 0} {$chain < 8} {incr chain} {
    set length [expr {round(($chain + 1) * $target) - round($chain * $target)}]
    set count [expr {$length - [dict get $partition_chain [expr {$chain % 2}]]}]
    if {$chain == $ring_chain} {
        set count [expr {$count - [llength [dict get $flops ring]]}]
    }
    if {$chain == 7} {
        set count [expr {[llength $core_sorted] - $start}]
    }
    dict set shares $chain [lrange $core_sorted $start [expr {$start + $count - 1}]]
    incr start $count
}

# serpentine order in bands of 5 um, from the south
proc serpentine {insts} {
    global dbu
    set band [expr {5 * $dbu}]
    set rows {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        dict lappend rows [expr {$y / $band}] $inst
    }
    set order {}
    set index 0
    foreach row [lsort -integer [dict keys $rows]] {
        set sorted [lsort -command {apply {{a b} {
            expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
        }}} [dict get $rows $row]]
        if {$index % 2} {
            set sorted [lreverse $sorted]
        }
        lappend order {*}$sorted
        incr index
    }
    return $order
}

# lockup latch, transparent while the launching clock is low
proc add_lockup {name clock_net from_net near} {
    global block kit_primary
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_$kit_primary] $name]
    $latch setLocation {*}[$near getLocation]
    $latch setPlacementStatus PLACED
    [$latch findITerm CLK] connect $clock_net
    [$latch findITerm D] connect $from_net
    set out [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $out
    return $out
}

# stitching
set core_clock_net [[[lindex [dict get $flops core] 0] findITerm CLK] getNet]
set report [open $build/scan_chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
    set channel [expr {$chain / 2}]
    set port_index [expr {$chain % 2}]
    set partition [$block findInst u_channel$channel]
    set partition_out [$partition findITerm scan_out\[$port_index\]]
    set link [odb::dbNet_create $block scan_partition_out_$chain]
    $partition_out connect $link

    # The ring flops come first in their chain, after the partition's core-domain end, so that every
    # chain ends on a core flop and the scan output never crosses from the ring domain.
    set order [serpentine [dict get $shares $chain]]
    set lockups {}
    if {$chain == $ring_chain} {
        set ring_order [serpentine [dict get $flops ring]]
        set link [add_lockup scan_lockup_${chain}_partition $core_clock_net $link [lindex $ring_order 0]]
        lappend lockups scan_lockup_${chain}_partition
        foreach inst $ring_order {
            [$inst findITerm SI] connect $link
            set link [[$inst findITerm QN] getNet]
        }
        # The ring lockup stands by the last ring flop, among the ring clock's sinks, since a lone sink
        # among the core flops left the ring tree a long leaf wire over the clock slew limit.
        set ring_clock_net [[[lindex $ring_order 0] findITerm CLK] getNet]
        set link [add_lockup scan_lockup_${chain}_ring $ring_clock_net $link [lindex $ring_order end]]
        lappend lockups scan_lockup_${chain}_ring
    } else {
        set ring_order {}
        set link [add_lockup scan_lockup_${chain}_partition $core_clock_net $link [lindex $order 0]]
        lappend lockups scan_lockup_${chain}_partition
    }
    foreach inst $order {
        [$inst findITerm SI] connect $link
        set link [[$inst findITerm QN] getNet]
    }
    set last [concat $ring_order $order]
    if {[string match *stage1* [[lindex $last end] getName]]} {
        error "chain $chain ends on the synchronizer stage [[lindex $last end] getName]"
    }

    # scan output, tied low in the RTL, with a port buffer of its own
    set bterm [$block findBTerm scan_out\[$chain\]]
    set tie_net [$bterm getNet]
    $bterm disconnect
    set port_net [odb::dbNet_create $block scan_out_port_$chain]
    $bterm connect $port_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $kit_buffer 0]] scan_out_buffer_$chain]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 3 * $dbu}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm [lindex $kit_buffer 1]] connect $link
    [$buffer findITerm [lindex $kit_buffer 2]] connect $port_net
    set tie_iterms [$tie_net getITerms]
    if {![llength [$tie_net getBTerms]] && [llength $tie_iterms] == 1 &&
        [string match TIELO* [[[[lindex $tie_iterms 0] getInst] getMaster] getName]]} {
        odb::dbInst_destroy [[lindex $tie_iterms 0] getInst]
        odb::dbNet_destroy $tie_net
    }

    set length [expr {[dict get $partition_chain $port_index] + [llength $last]}]
    puts $report "chain $chain length $length scan_in\[$chain\] u_channel$channel/scan_in\[$port_index\] u_channel$channel/scan_out\[$port_index\] [llength $last] top flops scan_out\[$chain\]"
    puts $report "  partition u_channel$channel chain $port_index length [dict get $partition_chain $port_index]"
    puts $report "  lockup [lindex $lockups 0]"
    if {[llength $ring_order]} {
        foreach inst $ring_order {
            puts $report "  flop [$inst getName]"
        }
        puts $report "  lockup [lindex $lockups 1]"
    }
    foreach inst $order {
        puts $report "  flop [$inst getName]"
    }
    puts "chain $chain: [dict get $partition_chain $port_index] partition flops, [llength $last] top flops, lockups $lockups"
}
close $report

# scan enable and test mode trees
# The repair leaves alone a net that case analysis holds, so scan_en and test_mode are freed while their
# loads are buffered. The test mode net reaches every clock mux, reset synchronizer and partition.
estimate_parasitics -placement
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# constraints again, since their exceptions named the flops that were replaced
read_constraints

# legal placement and electrical repair
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

check_constrained
check_supplies
report_stage scan
save_stage scan
