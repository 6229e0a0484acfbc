# slew after routing, by threshold flavour
# A driver whose extracted output slew at SS comes within 5% of the cells' 320 ps limit is swapped to its faster
# twin of the same layout, so nothing is placed or routed again. The hold sessions that follow time every swap.
source flow/open.tcl
source flow/$block/setup.tcl
set ::clock_tree_built 1
set swaps_file $build/final_swaps.txt

read_views slow
read_db $build/route.odb
read_constraints
read_spef $build/final_slow.spef
set_max_transition 304 [current_design]

proc faster_twin {master_name} {
    if {![regexp {^(\S+_ASAP7_75t_)(R|L)$} $master_name -> stem vt]} {
        return ""
    }
    return $stem[dict get {R L L SL} $vt]
}

set swaps {}
set outputs {}
report_check_types -max_slew -violators -digits 2 -no_line_splits > $build/final_slew.rpt
set channel [open $build/final_slew.rpt]
set report [read $channel]
close $channel
foreach line [split $report "\n"] {
    if {[regexp {^\s*$|^max slew|^Pin\s+Limit|^-+$} $line]} {
        continue
    }
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \(VIOLATED\)$} $line -> name limit slew]} {
        error "unparsed slew line: $line"
    }

    # Cell outputs only: the sign-off check reads the cells' limits, which the partitions' views do not have.
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "output"} {
        continue
    }
    lappend outputs $pin
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set twin [faster_twin [[$inst getMaster] getName]]
    if {$twin eq "" || [[ord::get_db] findMaster $twin] eq "NULL"} {
        puts "  $name: slew $slew ps, no faster twin of [[$inst getMaster] getName]"
        continue
    }
    $inst swapMaster [[ord::get_db] findMaster $twin]
    puts [format "  %s: slew %s ps, %.1f ps as %s" $name $slew [get_property $pin slew_max] $twin]
    lappend swaps "[$inst getName] $twin"
}
puts "[llength $swaps] drivers swapped for slew"
set channel [open $swaps_file a]
foreach line $swaps {
    puts $channel $line
}
close $channel

# drivers that are still within 5% of the limit, for a buffer by ECO routing
set left {}
foreach pin $outputs {
    set slew [get_property $pin slew_max]
    if {$slew >= 304} {
        lappend left [get_full_name $pin]
        puts [format "  %s: slew %.1f ps left" [get_full_name $pin] $slew]
    }
}
set channel [open $build/final_slew_left.txt w]
foreach name $left {
    puts $channel $name
}
close $channel
puts "[llength $left] drivers left for a buffer"
