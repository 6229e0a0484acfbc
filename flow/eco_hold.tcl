# hold after routing, by threshold flavour
# A hold miss that only the extracted wires show is mended by swapping the hold buffers of its path to
# their regular-threshold twins, which have the same layout and are slower, so nothing is placed or
# routed again. A swap that leaves its endpoint less than 20 ps of setup in this session's mode is
# undone. The swaps are kept in a list that the final database applies, and the functional session,
# which runs last, times every swap.
source flow/open.tcl
source flow/$block/setup.tcl
set ::clock_tree_built 1
set mode $::env(ECO_MODE)
set swaps_file $build/final_swaps.txt
set eco_margin 2.0
set eco_setup_floor 20.0
set eco_rounds 4

read_views
read_db $build/route.odb

source flow/swaps.tcl
puts "[apply_swaps $swaps_file] earlier swaps applied"

if {$mode eq "shift"} {
    set flow_sdc [list constraints/${block}_shift.sdc]
}
read_constraints
if {$mode eq "shift"} {
    # scan_en free, as in the flow's other shift sessions, so that the gated registers are timed
    unset_case_analysis [get_ports scan_en]
}
foreach corner {slow fast} {
    read_spef -corner $corner $build/final_$corner.spef
}

proc regular_twin {master_name} {
    if {![regexp {^((BUF|INV|HB)\S*_ASAP7_75t_)(L|SL)$} $master_name -> stem]} {
        return ""
    }
    return ${stem}R
}

set swaps {}
for {set round 0} {$round < $eco_rounds} {incr round} {
    # the paths are read out first, since a swap invalidates them
    set work {}
    foreach path [find_timing_paths -path_delay min -slack_max $eco_margin -group_path_count 10000 \
            -endpoint_path_count 1] {
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {[string match hold* [$inst getName]] || [string match */hold* [$inst getName]]} {
                lappend cells $inst
            }
        }
        lappend work [list [get_property $path endpoint] $cells]
    }
    puts "$mode round $round: [llength $work] hold endpoints under $eco_margin ps"
    set changed 0
    foreach item $work {
        lassign $item endpoint cells
        set before [dict create]
        foreach inst $cells {
            set twin [regular_twin [[$inst getMaster] getName]]
            if {$twin ne ""} {
                dict set before $inst [[$inst getMaster] getName]
                $inst swapMaster [[ord::get_db] findMaster $twin]
            }
        }
        if {![dict size $before]} {
            continue
        }
        set setup [get_property $endpoint slack_max]
        if {$setup < $eco_setup_floor} {
            dict for {inst name} $before {
                $inst swapMaster [[ord::get_db] findMaster $name]
            }
            puts [format "  %s: swap undone, setup would be %.1f ps" [get_full_name $endpoint] $setup]
            continue
        }
        dict for {inst name} $before {
            lappend swaps "[$inst getName] [[$inst getMaster] getName]"
        }
        incr changed
    }
    puts "  $changed endpoints mended"
    if {!$changed} {
        break
    }
}

set worst [get_property [lindex [find_timing_paths -path_delay min -group_path_count 1] 0] slack]
puts [format "%s hold after the swaps: %.1f ps, %d cells swapped" $mode $worst [llength $swaps]]
set channel [open $swaps_file a]
foreach line $swaps {
    puts $channel $line
}
close $channel
