# setup after routing, by threshold flavour
# A setup miss of the extracted layout is mended by swapping the logic cells of its path to their faster twins
# of the same layout, so nothing is placed or routed again. Hold cells and registers keep their cells. The hold
# sessions that follow time every swap at FF, and leave these in place, since the list names no earlier cell for them.
source flow/open.tcl
source flow/$block/setup.tcl
set ::clock_tree_built 1
set swaps_file $build/final_swaps.txt
set eco_setup_margin 10.0
set eco_rounds 4

read_views slow
read_db $build/route.odb
source flow/swaps.tcl
puts "[apply_swaps $swaps_file] earlier swaps applied"
read_constraints
read_spef $build/final_slow.spef

proc faster_twin {master_name} {
    if {![regexp {^(\S+_ASAP7_75t_)(R|L)$} $master_name -> stem vt]} {
        return ""
    }
    set twin $stem[dict get {R L L SL} $vt]
    return [expr {[llength [get_lib_cells -quiet */$twin]] ? $twin : ""}]
}

set swaps {}
for {set round 0} {$round < $eco_rounds} {incr round} {
    # the paths are read out first, since a swap invalidates them
    set work {}
    foreach path [find_timing_paths -path_delay max -slack_max $eco_setup_margin -group_path_count 10000 \
            -endpoint_path_count 1] {
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]
                    || [regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
                continue
            }
            lappend cells $inst
        }
        lappend work [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $cells]
    }
    puts [format "round %d: %d setup endpoints under %.1f ps" $round [llength $work] $eco_setup_margin]
    set changed 0
    foreach item $work {
        lassign $item endpoint slack cells
        set count 0
        foreach inst $cells {
            set twin [faster_twin [[$inst getMaster] getName]]
            if {$twin ne ""} {
                lappend swaps [list [$inst getName] $twin]
                $inst swapMaster [[ord::get_db] findMaster $twin]
                incr count
            }
        }
        if {$count} {
            puts [format "  %s: %.1f ps, %d cells swapped" $endpoint $slack $count]
            incr changed
        }
    }
    if {!$changed} {
        break
    }
}

set worst [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay max -group_path_count 1] {get_property $path slack}]]
puts [format "setup after the swaps: %.1f ps, %d cells swapped" $worst [llength $swaps]]
set channel [open $swaps_file a]
foreach line $swaps {
    puts $channel $line
}
close $channel
