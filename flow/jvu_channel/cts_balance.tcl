# clock gates and stray sinks moved to the tree level that suits them
# The tree builder hangs each clock gate on the root tree as a sink, but its subtree ends up to 50 ps
# from the free registers, and a few registers are left on trunk nets. Each gate is moved to the root
# tree net whose arrival plus the gate's own subtree delay lands nearest the domain's median, and each
# stray register to a nearby leaf net near that median. Arrivals are the slow corner's late ones.

proc tree_walk {net_names} {
    set block [ord::get_db_block]
    set tree_nets {}
    set gates {}
    set registers {}
    set queue [lmap name $net_names {$block findNet $name}]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend tree_nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                lappend gates $inst
            } elseif {[string match BUF* $master] || [string match INV* $master]} {
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend registers $iterm
            }
        }
    }
    return [list $tree_nets $gates $registers]
}

proc pin_arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc net_arrival {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    return [pin_arrival $driver]
}

proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc net_distance {net x y} {
    set best ""
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

proc balance_domain {root_net reach gain_limit} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [tree_walk [list $root_net]] tree_nets gates free_registers
    set registers $free_registers
    set subtree {}
    foreach gate $gates {
        lassign [tree_walk [list [[[$gate findITerm GCLK] getNet] getName]]] - - gated
        dict set subtree $gate $gated
        set registers [concat $registers $gated]
    }
    set target [median [lmap iterm $registers {pin_arrival $iterm}]]
    set candidates {}
    foreach net $tree_nets {
        set arrival [net_arrival $net]
        if {$arrival ne ""} {
            lappend candidates [list $net $arrival]
        }
    }
    puts [format "%s: %d registers, %d gates, %d tree nets, median arrival %.1f ps" $root_net \
        [llength $registers] [llength $gates] [llength $candidates] $target]

    # gates
    set moved 0
    foreach gate $gates {
        set clock_pin [$gate findITerm CLK]
        set gated [dict get $subtree $gate]
        if {![llength $gated]} {
            continue
        }
        set depth [expr {[mean [lmap iterm $gated {pin_arrival $iterm}]] - [pin_arrival $clock_pin]}]
        set wanted [expr {$target - $depth}]
        set now [pin_arrival $clock_pin]
        lassign [$gate getLocation] x y
        set best ""
        set best_error [expr {abs($now - $wanted)}]
        foreach candidate $candidates {
            lassign $candidate net arrival
            if {$net eq [$clock_pin getNet] || [net_distance $net $x $y] > $reach * $dbu} {
                continue
            }
            # a little wire is added from the new net to the gate
            set error [expr {abs($arrival + 3.0 - $wanted)}]
            if {$error + $gain_limit < $best_error} {
                set best $net
                set best_error $error
            }
        }
        if {$best ne ""} {
            puts [format "  %s: subtree %.1f ps, clock pin at %.1f ps, wanted %.1f ps, moved to %s" [$gate getName] \
                $depth $now $wanted [$best getName]]
            $clock_pin disconnect
            $clock_pin connect $best
            incr moved
        }
    }

    # stray registers on trunk nets
    set leaves {}
    foreach candidate $candidates {
        lassign $candidate net arrival
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend loads [pin_arrival $iterm]
            }
        }
        if {[llength $loads] >= 4 && abs([mean $loads] - $target) < $gain_limit} {
            lappend leaves $net
        }
    }
    set added {}
    foreach iterm $free_registers {
        set arrival [pin_arrival $iterm]
        set neighbours 0
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isInputSignal] && [[$other getMTerm] getName] eq "CLK"} {
                incr neighbours
            }
        }
        if {$neighbours > 2 || abs($arrival - $target) < 3 * $gain_limit} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set best ""
        set best_distance ""
        foreach net $leaves {
            if {[dict exists $added $net] && [dict get $added $net] >= 4} {
                continue
            }
            set distance [net_distance $net $x $y]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best ne "" && $best_distance <= $reach * $dbu} {
            puts [format "  %s at %.1f ps moved to %s, %.1f um away" [[$iterm getInst] getName] $arrival [$best getName] \
                [expr {$best_distance / double($dbu)}]]
            $iterm disconnect
            $iterm connect $best
            dict incr added $best
            incr moved
        }
    }
    return $moved
}
