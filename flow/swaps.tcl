# cells swapped to another master of the same layout, one 'instance master' line each
proc apply_swaps {file} {
    set block [ord::get_db_block]
    if {![file exists $file]} {
        return 0
    }
    set channel [open $file]
    set count 0
    foreach line [split [string trim [read $channel]] "\n"] {
        if {$line eq ""} {
            continue
        }
        lassign $line name master_name
        set inst [$block findInst $name]
        set master [[ord::get_db] findMaster $master_name]
        if {$inst eq "NULL" || $master eq "NULL"} {
            error "unparsed swap: $line"
        }
        $inst swapMaster $master
        incr count
    }
    close $channel
    return $count
}
