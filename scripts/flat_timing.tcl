set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top_netlist $::env(FLAT_TOP_NETLIST)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set partition_spef $::env(FLAT_PARTITION_SPEF)
set constraints $::env(FLAT_CONSTRAINTS)
set top_slack $::env(FLAT_TOP_SLACK)
set name flat-$corner-$mode

# Each partition's own exceptions are read under its instance. Its clocks, port delays and loads give
# way to the top's, its ports become the instance's pins, and an exception from or to such a pin is
# taken through it, since a pin inside the netlist is no startpoint or endpoint.
namespace eval partition {
    variable instance ""
    variable channel ""

    foreach command {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_input_delay
            set_output_delay set_driving_cell set_load set_timing_derate} {
        proc $command {args} {}
    }

    proc source {file} {
        if {$file ni {/opt/signoff/sdc.tcl constraints/jvu_electrical.sdc}} {
            error "the partition constraints source $file, which the flat run does not map"
        }
    }

    proc at_mean_arrival {clock} {
        return {}
    }

    proc under {patterns} {
        variable instance
        return [lmap pattern $patterns {string cat $instance/ $pattern}]
    }

    proc get_pins {args} {
        return [::get_pins {*}[lrange $args 0 end-1] [under [lindex $args end]]]
    }

    proc get_cells {args} {
        return [::get_cells {*}[lrange $args 0 end-1] [under [lindex $args end]]]
    }

    proc get_ports {patterns} {
        return [::get_pins [under $patterns]]
    }

    proc get_clocks {patterns} {
        variable channel
        return [::get_clocks [lmap pattern $patterns {regsub {^ch_clk$} $pattern ch_clk$channel}]]
    }

    proc through {arguments} {
        set mapped {}
        while {[llength $arguments]} {
            set arguments [lassign $arguments key]
            if {$key in {-from -to -through}} {
                set arguments [lassign $arguments value]
                set pins [lmap object $value {expr {[sta::object_type $object] eq "Pin" && [$object is_hierarchical]}}]
                if {$key ne "-through" && [llength $pins] && [lsearch $pins 0] < 0} {
                    set key -through
                }
                lappend mapped $key $value
            } else {
                lappend mapped $key
            }
        }
        return $mapped
    }

    proc set_max_delay {args} {
        eval ::set_max_delay [through $args]
    }

    proc set_false_path {args} {
        eval ::set_false_path [through $args]
    }
}

# The top's port budgets count from its own flops, as in the top's sign-off and hand-off views, where
# the partitions are blocks. The flat netlist holds the partitions' registers too, so the reference is
# the top's flop nearest the mean of the top's flops alone. A clock without such flops is taken at its port.
namespace eval top {
    proc source {file} {
        if {$file eq "/opt/signoff/sdc.tcl"} {
            uplevel #0 [list ::source $file]
        } else {
            uplevel 1 [list ::source $file]
        }
    }

    proc at_mean_arrival {clock} {
        set name [get_name [::get_clocks $clock]]
        set latencies {}
        foreach pin [::all_registers -edge_triggered -clock_pins -clock $name] {
            set full_name [get_full_name $pin]
            if {[string match u_channel* $full_name]} {
                continue
            }
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {![string is double -strict $early] || ![string is double -strict $late]} {
                error "no clock arrival at $full_name"
            }
            dict set latencies $full_name [expr {($early + $late) / 2.0}]
        }
        if {![dict size $latencies]} {
            puts "top reference of $name: the clock at its port"
            return [list -clock $name]
        }
        set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
        set chosen ""
        dict for {full_name latency} $latencies {
            if {$chosen eq "" || abs($latency - $mean) < $off} {
                set chosen $full_name
                set off [expr {abs($latency - $mean)}]
            }
        }
        puts [format "top reference of %s: %s, %.1f ps, mean of %d flops %.1f ps" $name $chosen \
            [dict get $latencies $chosen] [dict size $latencies] $mean]
        return [list -clock $name -reference_pin [::get_pins $chosen]]
    }
}

# worst and total negative slack by capturing clock, or max_delay for a bounded crossing
proc slack_table {delay} {
    set table {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
        set group [path_group $path]
        if {$group ne ""} {
            dict set table $group [list [get_property $path slack] 0.0]
        }
    }
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set group [path_group $path]
        if {$group ne ""} {
            lassign [dict get $table $group] worst total
            dict set table $group [list $worst [expr {$total + [get_property $path slack]}]]
        }
    }
    return $table
}

proc one_clock {first second} {
    foreach {generated master} [list $first $second $second $first] {
        if {![$generated is_generated] || [$master is_generated]} {
            continue
        }
        set fanin [lmap pin [get_fanin -to [get_property $generated sources] -startpoints_only -flat] {get_full_name $pin}]
        foreach source [get_property $master sources] {
            if {[get_full_name $source] in $fanin} {
                return 1
            }
        }
    }
    return 0
}

proc path_group {path} {
    if {[$path is_path_delay]} {
        return max_delay
    }
    set clock [get_property $path endpoint_clock]
    return [expr {$clock eq "NULL" ? "" : [get_name $clock]}]
}

if {[catch {
    foreach file [list $top_netlist $partition_netlist $top_slack] {
        if {![file exists $file]} {
            error "no file $file"
        }
    }

    # libraries, netlists, parasitics
    source flow/kit.tcl
    suppress_msg 1212
    set fixed [lsearch -all -inline -regexp [kit_libs $corner $kit_fixed_vts] {_(SEQ|INVBUF)_}]
    foreach lib [concat [kit_libs $corner] $fixed $kit_ram_lib] {
        read_liberty $lib
    }
    read_verilog $top_netlist
    read_verilog $partition_netlist
    link_design jvu_top
    set partitions [lsort [lmap inst [get_cells -filter "ref_name == jvu_channel" u_channel*] {get_full_name $inst}]]
    if {[llength $partitions] != 4} {
        error "found [llength $partitions] partitions in $top_netlist"
    }
    if {$top_spef ne "" || $partition_spef ne ""} {
        foreach file [list $top_spef $partition_spef] {
            if {![file exists $file]} {
                error "no parasitics $file"
            }
        }
        read_spef $top_spef
        foreach instance $partitions {
            read_spef -path $instance $partition_spef
        }
        set parasitics "$::env(FLAT_PARASITICS) parasitics $top_spef and $partition_spef"
    } elseif {$::env(FLAT_PARASITICS) eq "none"} {
        set parasitics "no parasitics: estimate"
    } else {
        error "no parasitics given, and FLAT_PARASITICS is not none"
    }
    if {$::env(FLAT_CLOCK_TREE)} {
        set ::clock_tree_built 1
    }
    report_parasitic_annotation
    puts "$name: $top_netlist with $partition_netlist, $parasitics"

    # constraints
    namespace eval top [list source $constraints/jvu_top_$mode.sdc]
    foreach instance $partitions {
        set partition::instance $instance
        set partition::channel [string index $instance end]
        namespace eval partition [list ::source $constraints/jvu_channel_$mode.sdc]
    }
    if {$mode eq "shift"} {
        # OpenSTA passes no clock edge through a clock gate whose SE pin is held at 1, so scan_en is left
        # free and the gated registers are timed too
        unset_case_analysis [get_ports scan_en]
    }

    # block-level slack of the top
    set block {}
    set channel [open $top_slack]
    foreach line [split [string trim [read $channel]] "\n"] {
        if {![regexp {^\S+ (max|min) (\S+) wns (\S+) tns (\S+)$} $line -> delay group worst total]} {
            error "unparsed line in $top_slack: $line"
        }
        dict set block $delay $group "$worst $total"
    }
    close $channel

    # setup and hold by clock
    set failures {}
    puts [format "%-6s %-10s %10s %12s   %s" check group wns tns "top alone (flow, func, setup slow, hold fast)"]
    foreach {delay check} {max setup min hold} {
        set table [slack_table $delay]
        if {![dict size $table]} {
            error "no $check paths"
        }
        dict for {group figures} $table {
            lassign $figures worst total
            set alone -
            if {$mode eq "func" && (($delay eq "max" && $corner eq "slow") || ($delay eq "min" && $corner eq "fast"))
                    && [dict exists $block $delay $group]} {
                set alone [dict get $block $delay $group]
            }
            puts [format "%-6s %-10s %10.1f %12.1f   %s" $check $group $worst $total $alone]
            if {$worst < 0} {
                lappend failures "$check $group [format %.1f $worst] ps"
            }
        }
    }

    # every path between two clocks is bounded by a crossing exception
    # A generated clock and the clock at a port in its source's fan-in are one clock, such as scan_clk
    # behind the ring node's clock mux in shift.
    set unbounded 0
    foreach from [all_clocks] {
        foreach to [all_clocks] {
            if {$from eq $to || [one_clock $from $to]} {
                continue
            }
            foreach path [find_timing_paths -from $from -to $to -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1] {
                if {![$path is_path_delay] && [incr unbounded] <= 10} {
                    puts "unbounded crossing [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
                }
            }
        }
    }
    puts "crossings timed as synchronous: $unbounded"
    if {$unbounded} {
        lappend failures "$unbounded unbounded crossings"
    }
} message]} {
    puts "CHECK FAIL $name: $message"
    exit 1
}

if {[llength $failures]} {
    puts "CHECK FAIL $name: negative slack, [join $failures {, }]"
    exit 1
}
if {$::env(FLAT_PARASITICS) ne "extracted"} {
    puts "CHECK PARTIAL $name: slack on an estimate ($parasitics)"
    exit 0
}
puts "CHECK PASS $name"
exit 0
