source flow/open.tcl
source flow/$block/setup.tcl
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set mode $::env(VIEW_MODE)

# one corner a session, so that each view gets its own corner's clock-to-output
# The constraints leave out the port drivers, which write_timing_model would count into every arc.
# Shift views time every pin against scan_clk, and a top's shift view reads its partitions' shift views.
set suffix [expr {$mode eq "shift" ? "_shift" : ""}]
if {$mode eq "shift" && $block eq "jvu_top"} {
    set block_libs [dict create $corner $channel_build/jvu_channel_shift_$corner.lib]
}
read_views $corner
read_db $build/$stage.odb
set ::clock_tree_built [expr {$stage ni {floorplan pdn place scan}}]
read_sdc constraints/${block}${suffix}_views.sdc
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {$stage eq "final"} {
    read_spef $build/final_$corner.spef
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name ${block}${suffix}_$corner -cell_name $block $build/${block}${suffix}_$corner.lib

# hold view
# Each arc of the view has one delay table, which follows a long path, so a second view moves every
# clock-to-output table down to the output's earliest arrival. The top's hold repair reads it.
set channel [open $build/${block}${suffix}_$corner.earliest w]
foreach port [all_outputs] {
    set path [find_timing_paths -to $port -path_delay min -group_path_count 1]
    if {[llength $path]} {
        puts $channel "[get_full_name $port] [get_property [lindex [get_property $path points] end] arrival]"
    }
}
close $channel
exec python3 flow/min_view.py --lib $build/${block}${suffix}_$corner.lib --earliest $build/${block}${suffix}_$corner.earliest \
    --load 5 --library ${block}${suffix}_min_$corner --out $build/${block}${suffix}_min_$corner.lib >@stdout 2>@1
if {$mode ne "func"} {
    exit
}

# core_clk latency inside the block
# The median arrival at the registers, each midway between early and late, from the core_clk pin. The
# top balances its own registers against the partitions' with it.
set arrivals {}
foreach pin [all_registers -clock_pins -clock core_clk] {
    lappend arrivals [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}
set arrivals [lsort -real $arrivals]
set channel [open $build/${block}_$corner.latency w]
puts $channel [format "core_clk %.1f" [lindex $arrivals [expr {[llength $arrivals] / 2}]]]
close $channel
if {$corner ne "slow"} {
    exit
}

# abstract
# write_abstract_lef covers M6 over the whole partition, so M6 is redrawn there. Every track is closed
# apart from the reserved ones, which the layout keeps free under one-track obstructions. The closed bands
# stand for single wires, so they get one wire's width as their design rule width. At their drawn width
# the wide-metal spacing would leave no room for a wire on the open track.
set draft $build/$block.lef.draft
write_abstract_lef $draft
set channel [open $draft]
set lines [split [read $channel] "\n"]
close $channel
file delete $draft

set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer M6]
set spacing [$layer getSpacing]
set regions {}
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] eq "jvu_channel"} {
        set box [$inst getBBox]
        lappend regions [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {![llength $regions]} {
    set box [$db_block getDieArea]
    lappend regions [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set regions [odb::orSets $regions]

# reserved tracks, with the spacing to the wires beside them
set strips {}
foreach obstruction [$db_block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box getDY] == [$layer getWidth]} {
        lappend strips [odb::newSetFromRect [$box xMin] [expr {[$box yMin] - $spacing}] [$box xMax] \
            [expr {[$box yMax] + $spacing}]]
    }
}
if {![llength $strips]} {
    error "$block has no reserved M6 tracks"
}
set strips [odb::orSets $strips]

# M6 obstructions of the draft
set obstruction_start [lsearch -exact $lines "  OBS"]
set obstruction_end [lsearch -exact -start [expr {max($obstruction_start, 0)}] $lines "  END"]
if {$obstruction_start < 0 || $obstruction_end < 0} {
    error "no obstructions in the abstract of $block"
}
set kept {}
set drawn {}
set position -1
set on_layer 0
foreach line [lrange $lines [expr {$obstruction_start + 1}] [expr {$obstruction_end - 1}]] {
    if {[regexp {^\s+LAYER (\S+)} $line -> name]} {
        set on_layer [expr {$name eq "M6"}]
        if {$on_layer && $position < 0} {
            set position [llength $kept]
        }
    }
    if {!$on_layer} {
        lappend kept $line
    } elseif {[regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> x1 y1 x2 y2]} {
        lappend drawn [odb::newSetFromRect {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]]
    } elseif {![regexp {^\s+LAYER M6 ;$} $line]} {
        error "unparsed M6 obstruction in the abstract of $block: $line"
    }
}
if {$position < 0} {
    set position [llength $kept]
}

# closed bands over the partitions, the rest as drawn
set closed [odb::subtractSet [odb::orSets [concat $drawn [list $regions]]] $strips]
proc microns {value} {
    global dbu
    return [string trimright [string trimright [format %.3f [expr {$value / double($dbu)}]] 0] .]
}
proc rects {set} {
    set lines {}
    foreach rect [odb::getRectangles $set] {
        set values [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {microns $value}]
        lappend lines "     RECT  [join $values { }] ;"
    }
    return $lines
}
set outside [rects [odb::subtractSet $closed $regions]]
set inside [rects [odb::andSet $closed $regions]]
set redrawn {}
if {[llength $outside]} {
    lappend redrawn "    LAYER M6 ;" {*}$outside
}
lappend redrawn "    LAYER M6 DESIGNRULEWIDTH [microns [$layer getWidth]] ;" {*}$inside
set lines [concat [lrange $lines 0 $obstruction_start] [linsert $kept $position {*}$redrawn] \
    [lrange $lines $obstruction_end end]]
set channel [open $build/$block.lef.part w]
puts -nonewline $channel [join $lines "\n"]
close $channel
file rename -force $build/$block.lef.part $build/$block.lef
puts "[llength $inside] closed M6 bands over the partitions, [llength $outside] M6 obstructions elsewhere"
