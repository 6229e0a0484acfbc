set top_netlist $::env(GRAY_TOP_NETLIST)
set partition_netlist $::env(GRAY_PARTITION_NETLIST)
set top_spef $::env(GRAY_TOP_SPEF)
set partition_spef $::env(GRAY_PARTITION_SPEF)
set parasitics $::env(GRAY_PARASITICS)
set constraints $::env(GRAY_CONSTRAINTS)
set report $::env(GRAY_REPORT)
set name gray-pointers
set corners {slow fast}
set partitions {u_channel0 u_channel1 u_channel2 u_channel3}
set bits {0 1 2 3}

# every pointer bus of one partition: its first synchronizer stage, launch register and the clocks of both ends
set buses {
    "rx write pointer" u_rx_buffer/u_write_pointer_sync u_rx_buffer/write_gray channel core
    "rx read pointer" u_rx_buffer/u_read_pointer_sync u_rx_buffer/read_gray core channel
    "tx write pointer" u_tx_buffer/u_write_pointer_sync u_tx_buffer/write_gray core channel
    "tx read pointer" u_tx_buffer/u_read_pointer_sync u_tx_buffer/read_gray channel core
}

# latest arrival at a pin after the rising edge of one clock, from the timer's own report
proc latest {pin clock corner transitions} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 3 $pin
    set text [sta::redirect_string_end]
    set latest ""
    foreach line [split [string trim $text] "\n"] {
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> edge_clock edge -> rise -> fall]} {
            error "unparsed arrival at [get_full_name $pin]: $line"
        }
        if {$edge_clock ne $clock || $edge ne "^"} {
            continue
        }
        foreach transition $transitions {
            set value [set $transition]
            if {$value ne "---" && ($latest eq "" || $value > $latest)} {
                set latest $value
            }
        }
    }
    if {$latest eq ""} {
        error "no arrival of $clock at [get_full_name $pin] at $corner"
    }
    return $latest
}

# Parasitics that fail to reach a scene leave its wires at zero and raise no error, so a net of each
# level is looked at in each corner.
proc wired {path corner} {
    sta::redirect_string_begin
    report_net -scene $corner $path
    set text [sta::redirect_string_end]
    if {![regexp {Wire capacitance: ([\d.]+)} $text -> capacitance]} {
        error "no wire capacitance of $path at $corner in the timer's report:\n$text"
    }
    if {$capacitance <= 0.0} {
        error "no parasitics on $path at $corner"
    }
}

proc same_content {first second} {
    if {[file size $first] != [file size $second]} {
        return 0
    }
    set channels [list [open $first] [open $second]]
    set same [expr {[read [lindex $channels 0]] eq [read [lindex $channels 1]]}]
    foreach channel $channels {
        close $channel
    }
    return $same
}

proc one_cell {pattern what} {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] != 1} {
        error "[llength $cells] cells for $what ($pattern)"
    }
    return $cells
}

proc clock_pin {cell} {
    return [get_pins -of_objects $cell -filter "is_register_clock"]
}

if {[catch {
    foreach corner $corners {
        foreach file [list $top_netlist $partition_netlist [string map [list %c $corner] $top_spef] \
                [string map [list %c $corner] $partition_spef]] {
            if {![file exists $file]} {
                error "no file $file"
            }
        }
    }

    # libraries, netlists and parasitics, one scene for each corner
    source flow/kit.tcl
    suppress_msg 1212
    # Clocks of the two sides are timed as synchronous here, and the timer warns of their uncommon
    # periods on every search. Slack is not used, so the warning is dropped.
    suppress_msg 1010
    set libraries {}
    foreach corner $corners {
        set fixed [lsearch -all -inline -regexp [kit_libs $corner $kit_fixed_vts] {_(SEQ|INVBUF)_}]
        dict set libraries $corner [concat [kit_libs $corner] $fixed $kit_ram_lib]
        foreach lib [concat [kit_libs $corner] $fixed] {
            read_liberty $lib
        }
    }
    read_liberty $kit_ram_lib
    read_verilog $top_netlist
    read_verilog $partition_netlist
    link_design jvu_top
    set found [lsort [lmap inst [get_cells -filter "ref_name == jvu_channel" u_channel*] {get_full_name $inst}]]
    if {$found ne $partitions} {
        error "partitions in $top_netlist are {$found}, expected {$partitions}"
    }
    foreach corner $corners {
        read_spef -name $corner [string map [list %c $corner] $top_spef]
        foreach partition $partitions {
            read_spef -name $corner -path $partition [string map [list %c $corner] $partition_spef]
        }
        define_scene $corner -liberty [dict get $libraries $corner] -spef $corner
        report_parasitic_annotation -name $corner
    }
    set ::clock_tree_built $::env(GRAY_CLOCK_TREE)
    read_sdc $constraints/jvu_top_func.sdc
    foreach corner $corners {
        wired core_clk $corner
    }

    set lines {}
    set failures {}
    set worst {}
    lappend lines "Gray pointer buses of jvu_top, flat over both levels, written by scripts/gray_report.tcl"
    lappend lines "Netlists: $top_netlist, with $partition_netlist under [join $partitions {, }]."
    lappend lines "Wires: $parasitics parasitics [string map {%c CORNER} $top_spef] and\
        [string map {%c CORNER} $partition_spef]."
    set same 1
    foreach spef [list $top_spef $partition_spef] {
        set same [expr {$same && [same_content {*}[lmap corner $corners {string map [list %c $corner] $spef}]]}]
    }
    if {$same} {
        lappend lines "Both corners read the same parasitics, so they differ in their cells only."
    }
    lappend lines "Clocks: [expr {$::clock_tree_built ? "propagated" : "ideal, before the clock tree"}] from the top's\
        clock ports, functional mode of $constraints/jvu_top_func.sdc."
    lappend lines ""
    lappend lines "Delay is the latest data path from the launch register's clock pin to the first synchronizer stage"
    lappend lines "(bound 1000 ps). Arrival is the latest arrival at that stage after the launch clock's edge at its"
    lappend lines "port, less the latest arrival of the capture clock at the stage's clock pin. Spread is the largest"
    lappend lines "difference of arrival between the bits of one bus (bound 200 ps)."
    lappend lines ""
    lappend lines [format "%-6s %-10s %-16s %-18s %-4s %-40s %8s %8s" corner partition bus clocks bit launch delay arrival]

    foreach corner $corners {
        foreach partition $partitions {
            set clocks [dict create core core_clk channel ch_clk[string index $partition end]]
            foreach {bus sync launch_base from to} $buses {
                set launch_clock [dict get $clocks $from]
                set capture_clock [dict get $clocks $to]
                set stages [get_cells -quiet $partition/$sync/stage1*]
                if {[llength $stages] != [llength $bits]} {
                    error "$partition $bus has [llength $stages] first synchronizer stages, expected [llength $bits]"
                }
                set arrivals {}
                foreach bit $bits {
                    set stage [one_cell "$partition/$sync/stage1\\\[$bit\\\]*" "$partition $bus bit $bit"]
                    set data [get_pins -of_objects $stage -filter "lib_pin_name == D"]
                    wired [get_full_name $data] $corner

                    # the launch register is the one startpoint of the other clock, and holds the same bit
                    set starts {}
                    foreach path [find_timing_paths -from [get_clocks $launch_clock] -to $data -path_delay max \
                            -scenes $corner -group_path_count 100 -endpoint_path_count 100 -unique_paths_to_endpoint] {
                        dict set starts [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
                    }
                    set expected [one_cell "$partition/$launch_base\\\[$bit\\\]*" "$partition $bus launch bit $bit"]
                    if {[dict keys $starts] ne [list [get_full_name $expected]]} {
                        error "$partition $bus bit $bit is launched from [join [dict keys $starts] {, }],\
                            expected [get_full_name $expected]"
                    }

                    set launch_edge [latest [clock_pin $expected] $launch_clock $corner rise]
                    set capture_edge [latest [clock_pin $stage] $capture_clock $corner rise]
                    set end [latest $data $launch_clock $corner {rise fall}]
                    set delay [expr {$end - $launch_edge}]
                    set arrival [expr {$end - $capture_edge}]
                    lappend arrivals $arrival
                    set launch [string range [get_full_name $expected] [string length $partition/] end]
                    lappend lines [format "%-6s %-10s %-16s %-18s %-4d %-40s %8.1f %8.1f" $corner $partition $bus \
                        "$launch_clock > $capture_clock" $bit $launch $delay $arrival]
                    if {$delay > 1000.0} {
                        lappend failures "$partition $bus bit $bit at $corner [format %.1f $delay] ps"
                    }
                    incr bit_count($corner)
                    if {![dict exists $worst $corner delay] || $delay > [lindex [dict get $worst $corner delay] 0]} {
                        dict set worst $corner delay [list $delay "$partition $bus bit $bit"]
                    }
                }
                set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
                lappend lines [format "%-6s %-10s %-16s %-18s spread %59.1f" $corner $partition $bus \
                    "$launch_clock > $capture_clock" $spread]
                if {$spread > 200.0} {
                    lappend failures "$partition $bus spread at $corner [format %.1f $spread] ps"
                }
                incr bus_count($corner)
                if {![dict exists $worst $corner spread] || $spread > [lindex [dict get $worst $corner spread] 0]} {
                    dict set worst $corner spread [list $spread "$partition $bus"]
                }
            }
        }
    }

    lappend lines ""
    lappend lines [format "%-6s %-14s %8s  %-34s %8s  %s" corner "buses, bits" delay "worst bit" spread "worst bus"]
    foreach corner $corners {
        lassign [dict get $worst $corner delay] delay where_delay
        lassign [dict get $worst $corner spread] spread where_spread
        lappend lines [format "%-6s %-14s %8.1f  %-34s %8.1f  %s" $corner \
            "$bus_count($corner), $bit_count($corner)" $delay $where_delay $spread $where_spread]
    }
    set channel [open $report w]
    puts $channel [join $lines "\n"]
    close $channel
    puts [join $lines "\n"]
} message]} {
    puts "CHECK FAIL $name: $message"
    exit 1
}

if {[llength $failures]} {
    puts "CHECK FAIL $name: [join $failures {, }]"
    exit 1
}
if {$parasitics ne "extracted" || !$::clock_tree_built} {
    puts "CHECK PARTIAL $name: $parasitics parasitics, clock tree [expr {$::clock_tree_built ? "built" : "not built"}]"
    exit 0
}
puts "CHECK PASS $name"
exit 0
