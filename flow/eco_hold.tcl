# hold after routing, by threshold flavour
# A hold miss that only the extracted wires show is mended by swapping the hold buffers of its path to
# their regular-threshold twins, which have the same layout and are slower, so nothing is placed or
# routed again. A path without hold buffers has its logic cells and its launching register swapped
# instead. A swap that leaves its endpoint less than 20 ps of setup in this session's mode is undone. The
# swaps are kept in a list that the final database applies. The functional session runs last: it undoes
# a logic cell or register swap of the shift session that leaves less than 20 ps of functional setup
# through the cell, and times every swap.
source flow/open.tcl
source flow/$block/setup.tcl
set ::clock_tree_built 1
set mode $::env(ECO_MODE)
set swaps_file $build/final_swaps.txt
# Hold inside a partition reads a few picoseconds worse in flat timing than in the partition alone, where
# its clock pins are driven ideally, so the partition keeps a larger margin.
set eco_margin [dict get {jvu_channel 6.0 jvu_top 2.0} $block]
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

# the slowest twin of the same layout whose timing is loaded: regular threshold, else low
proc regular_twin {master_name} {
    if {![regexp {^(\S+_ASAP7_75t_)(L|SL)$} $master_name -> stem vt]} {
        return ""
    }
    foreach twin [expr {$vt eq "SL" ? [list ${stem}R ${stem}L] : [list ${stem}R]}] {
        if {[llength [get_lib_cells -quiet */$twin]]} {
            return $twin
        }
    }
    return ""
}

proc is_hold_cell {inst} {
    return [expr {[string match hold* [$inst getName]] || [string match */hold* [$inst getName]]}]
}

# the worst setup slack through a cell's outputs
proc setup_through {inst} {
    set worst ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        # database names keep some brackets escaped and some not
        set name [string map {\\[ [ \\] ]} "[$inst getName]/[[$iterm getMTerm] getName]"]
        set pin [get_pins [string map {[ \\[ ] \\]} $name]]
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

# A shift session's logic cell swap that leaves less than the floor of functional setup is undone.
if {$mode eq "func" && [file exists $swaps_file]} {
    set channel [open $swaps_file]
    set kept {}
    set undone 0
    # latest swap first, so that a cell swapped twice returns step by step
    foreach line [lreverse [split [string trim [read $channel]] "\n"]] {
        if {$line eq ""} {
            continue
        }
        lassign $line name master_name before_name
        set inst [[ord::get_db_block] findInst $name]
        if {$before_name ne "" && ![is_hold_cell $inst]} {
            set setup [setup_through $inst]
            if {$setup ne "" && $setup < $eco_setup_floor} {
                $inst swapMaster [[ord::get_db] findMaster $before_name]
                puts [format "  %s: shift swap undone, functional setup through it %.1f ps" $name $setup]
                incr undone
                continue
            }
        }
        lappend kept $line
    }
    close $channel
    set channel [open $swaps_file w]
    foreach line [lreverse $kept] {
        puts $channel $line
    }
    close $channel
    puts "$undone shift swaps undone for functional setup"
}

set swaps {}
for {set round 0} {$round < $eco_rounds} {incr round} {
    # the paths are read out first, since a swap invalidates them
    set work {}
    foreach path [find_timing_paths -path_delay min -slack_max $eco_margin -group_path_count 10000 \
            -endpoint_path_count 1] {
        set cells {}
        set logic {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {[is_hold_cell $inst]} {
                lappend cells $inst
            } else {
                lappend logic $inst
            }
        }
        if {![llength $cells]} {
            set cells $logic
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
            lappend swaps [list [$inst getName] [[$inst getMaster] getName] $name]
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
