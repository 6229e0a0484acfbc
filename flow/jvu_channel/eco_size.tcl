# hold buffers on scan paths, smallest that holds
# The hold repair takes one delay cell for every path, sized for the longest need, so most buffers
# ahead of a scan input give far more delay than their path needs. Each of them goes down to the smallest
# delay cell that keeps the hold margin at every scan input it drives. The shift session proposes, the
# functional session checks and grows a buffer again where its mode needs more, and the last session
# routes the block again.
source flow/open.tcl
source flow/jvu_channel/setup.tcl
set ::clock_tree_built 1
set step $::env(ECO_STEP)
set eco_build $::env(ECO_BUILD)
set sizes_file $eco_build/sizes.txt
set size_margin 10.0
set size_setup_floor 20.0
set size_slew_limit 288.0
set size_cells [list HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R]

read_views
read_db $build/route.odb
set block [ord::get_db_block]
set db [ord::get_db]

# database names keep some brackets escaped and some not
proc sta_pin {inst_name pin_name} {
    set name [string map {\\[ [ \\] ]} $inst_name]
    return [get_pins [string map {[ \\[ ] \\]} $name]/$pin_name]
}

proc area {master} {
    return [expr {[$master getWidth] * [$master getHeight]}]
}

# the scan input pins that a hold buffer drives, empty unless it drives nothing else
proc scan_loads {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            return {}
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set load_inst [$load getInst]
            if {![[$load_inst getMaster] isSequential] || [[$load getMTerm] getName] ne "SI"} {
                return {}
            }
            lappend pins [sta_pin [$load_inst getName] SI]
        }
    }
    return $pins
}

proc holds {inst pins} {
    global size_margin size_setup_floor size_slew_limit
    foreach pin $pins {
        if {[get_property $pin slack_min] < $size_margin || [get_property $pin slack_max] < $size_setup_floor} {
            return 0
        }
    }
    set output [sta_pin [$inst getName] Y]
    return [expr {[get_property $output slew_max] < $size_slew_limit}]
}

if {$step eq "route"} {
    if {![file exists $sizes_file]} {
        puts "nothing to route"
        exit
    }
    set channel [open $sizes_file]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    if {![llength $lines]} {
        puts "nothing to route"
        exit
    }
    set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
    set_global_routing_layer_adjustment $route_signal_layers 0.25
    remove_fillers
    global_route -start_incremental
    set touched {}
    foreach line $lines {
        lassign $line name master_name
        set inst [$block findInst $name]
        set master [$db findMaster $master_name]
        if {$inst eq "NULL" || $master eq "NULL"} {
            error "unparsed size: $line"
        }
        $inst swapMaster $master
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend touched $net
            }
        }
    }
    check_placement -verbose

    # the touched nets' wires go, and the router takes them again
    foreach net [lsort -unique $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental

    # Every other signal wire goes too, and the router takes all nets again along their guides. With the
    # untouched wires kept, the router stopped on a pin beside a resized cell that had no access point left
    # (DRT-1231 at g_lane[1].u_fp_lane/partial[1][15]/D).
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    detailed_route -output_drc $eco_build/route.drc.rpt -droute_end_iter 64 -verbose 1

    set fill_cells {}
    foreach cell $route_fill_cells {
        foreach vt [concat $kit_vts $kit_fixed_vts] {
            lappend fill_cells [regsub {_[A-Z]+$} $cell _[dict get $kit_tag $vt]]
        }
    }
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
    check_supplies
    write_db $eco_build/route.odb
    puts "[llength $lines] hold buffers resized, every signal net routed again"
    exit
}

if {$step eq "shift"} {
    set flow_sdc {constraints/jvu_channel_shift.sdc}
}
read_constraints
if {$step eq "shift"} {
    # scan_en free, as in the flow's other shift sessions, so that the gated registers are timed
    unset_case_analysis [get_ports scan_en]
}
foreach corner {slow fast} {
    read_spef -corner $corner $build/final_$corner.spef
}

# candidates, largest first
set candidates {}
foreach inst [$block getInsts] {
    if {![string match hold* [lindex [split [$inst getName] /] end]]} {
        continue
    }
    set master [$inst getMaster]
    if {![regexp {^HB[2-4]xp67_} [$master getName]]} {
        continue
    }
    set pins [scan_loads $inst]
    if {[llength $pins]} {
        lappend candidates [list $inst $pins [$master getName]]
    }
}
set sizes [dict create]
if {$step eq "func"} {
    set channel [open $sizes_file]
    foreach line [split [string trim [read $channel]] "\n"] {
        lassign $line name master_name before_name
        dict set sizes $name [list $master_name $before_name]
        [$block findInst $name] swapMaster [$db findMaster $master_name]
    }
    close $channel
}

# The shift session walks up from the smallest cell. The functional one starts at the shift session's
# choice and grows the cell until its own mode holds, up to the cell that the hold repair placed.
set kept {}
set grown 0
set saved 0.0
foreach candidate $candidates {
    lassign $candidate inst pins before_name
    set name [$inst getName]
    if {$step eq "func"} {
        if {![dict exists $sizes $name]} {
            continue
        }
        set before_name [lindex [dict get $sizes $name] 1]
    }
    set before [$db findMaster $before_name]
    set chosen ""
    foreach cell_name [concat $size_cells [list $before_name]] {
        set master [$db findMaster $cell_name]
        if {$master eq "NULL"} {
            error "no master $cell_name"
        }
        if {[area $master] > [area $before] || ($step eq "func" && [area $master] < [area [$inst getMaster]])} {
            continue
        }
        $inst swapMaster $master
        if {$cell_name eq $before_name || [holds $inst $pins]} {
            set chosen $cell_name
            break
        }
    }
    if {$chosen eq $before_name} {
        if {$step eq "func"} {
            incr grown
        }
        continue
    }
    if {$step eq "func" && $chosen ne [lindex [dict get $sizes $name] 0]} {
        incr grown
    }
    lappend kept "$name $chosen $before_name"
    set saved [expr {$saved + ([area $before] - [area [$inst getMaster]]) / 1e6}]
}

set worst [get_property [lindex [find_timing_paths -path_delay min -group_path_count 1] 0] slack]
puts [format "%s: %d of %d scan hold buffers smaller, %d grown back, %.1f um2 less, hold %.1f ps" $step \
    [llength $kept] [llength $candidates] $grown $saved $worst]
set channel [open $sizes_file w]
foreach line $kept {
    puts $channel $line
}
close $channel
