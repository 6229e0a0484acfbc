# core_clk balance between the levels
# The partitions' registers see the arrival at their core_clk pins plus the latency inside, which each
# corner's view gives. The top's register tree and the partition trunk scale differently from SS to FF,
# so both corners are judged, from each sink's arrival midway between early and late. A buffer goes
# ahead of the root on the early side for as long as the worse corner gains by it.

# arrival of a pin's rising clock edge at one corner, midway between early and late
proc corner_arrival {pin corner} {
    sta::redirect_string_begin
    report_arrival -scene $corner $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no rising core_clk arrival at [get_full_name $pin] at $corner:\n$text"
    }
    return [expr {($early + $late) / 2.0}]
}

# latency inside the partition at one corner, from its view
proc internal_latency {corner} {
    global block_libs channel_build
    set file $channel_build/jvu_channel_$corner.latency
    if {[file exists $file]} {
        set channel [open $file]
        set figures [read $channel]
        close $channel
        if {![regexp {core_clk ([\d.]+)} $figures -> latency]} {
            error "unparsed file $file"
        }
        return $latency
    }
    set channel [open [dict get $block_libs $corner]]
    set text [read $channel]
    close $channel
    set start [string first {pin("core_clk")} $text]
    set body [string range $text $start [expr {$start + 2000}]]
    set pattern {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
    set latency {}
    foreach kind {min max} {
        if {![regexp $kind$pattern $body -> value]} {
            error "the $corner view gives no $kind clock tree latency at core_clk"
        }
        lappend latency $value
    }
    return [expr {([lindex $latency 0] + [lindex $latency 1]) / 2.0}]
}

# the top's register and macro clock pins on core_clk
proc top_sinks {} {
    set sinks {}
    foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
        if {![sta::is_clock $pin] || "core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
            continue
        }
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match SDFH* $master] || [string match fakeram* $master]} {
            lappend sinks $pin
        }
    }
    return $sinks
}

# the buffers on core_clock that start the register tree and the partition trunk
proc balance_roots {} {
    set block [ord::get_db_block]
    set partition_root [[[[$block findInst u_channel0] findITerm core_clk] getNet] getFirstOutput]
    while {[[[[$partition_root getInst] findITerm A] getNet] getName] ne "core_clock"} {
        set partition_root [[[[$partition_root getInst] findITerm A] getNet] getFirstOutput]
    }
    set partition_root [$partition_root getInst]
    set register_root ""
    foreach iterm [[$block findNet core_clock] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $partition_root} {
            set register_root [$iterm getInst]
        }
    }
    return [list $register_root $partition_root]
}

# partition registers less top registers, in ps, for each corner
proc level_offsets {sinks} {
    set offsets {}
    foreach corner {slow fast} {
        set sum 0.0
        foreach pin $sinks {
            set sum [expr {$sum + [corner_arrival $pin $corner]}]
        }
        set registers [expr {$sum / [llength $sinks]}]
        set sum 0.0
        foreach pin [get_pins u_channel*/core_clk] {
            set sum [expr {$sum + [corner_arrival $pin $corner]}]
        }
        set partitions [expr {$sum / 4.0 + [internal_latency $corner]}]
        puts [format "%s: partition registers %.1f ps, top registers %.1f ps" $corner $partitions $registers]
        dict set offsets $corner [expr {$partitions - $registers}]
    }
    return $offsets
}

proc balance_cost {offsets} {
    return [expr {max(abs([dict get $offsets slow]), abs([dict get $offsets fast]))}]
}

# With trial set, a buffer that brings no gain is taken out again. Without it, as under incremental
# global routing, where a removed net upsets the parasitics, a buffer goes in only while both corners
# lean the same way by more than half a buffer's delay.
proc balance_levels {buffer_cell steps estimate trial} {
    set block [ord::get_db_block]
    set sinks [top_sinks]
    set offsets [level_offsets $sinks]
    for {set step 0} {$step < $steps} {incr step} {
        lassign [balance_roots] register_root partition_root
        set late_partitions [expr {[dict get $offsets slow] + [dict get $offsets fast] > 0}]
        if {!$trial && ([dict get $offsets slow] * [dict get $offsets fast] <= 0 ||
                min(abs([dict get $offsets slow]), abs([dict get $offsets fast])) < 10.0)} {
            break
        }
        set root [expr {$late_partitions ? $register_root : $partition_root}]
        set load [$root findITerm A]
        insert_buffer -buffer_cell $buffer_cell -net core_clock -load_pins [get_pins [$root getName]/A] \
            -buffer_name clock_balance_buffer -net_name clock_balance
        {*}$estimate
        set trial_offsets [level_offsets $sinks]
        if {$trial && [balance_cost $trial_offsets] >= [balance_cost $offsets]} {
            # no gain: the buffer comes out again
            set buffer [[[$load getNet] getFirstOutput] getInst]
            set net [$load getNet]
            $load disconnect
            $load connect [$block findNet core_clock]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            {*}$estimate
            break
        }
        set offsets $trial_offsets
    }
    puts [format "levels balanced to %.1f ps at SS and %.1f ps at FF" [dict get $offsets slow] [dict get $offsets fast]]
}
