source flow/open.tcl
source flow/jvu_top/setup.tcl
set ::clock_tree_built 1
set flow_sdc {constraints/jvu_top_shift.sdc}

# partition views
# The partitions' shift views time their pins against the scan_clk pin, as their registers are clocked
# in shift.
set block_libs [dict create slow $channel_build/jvu_channel_shift_slow.lib fast $channel_build/jvu_channel_shift_fast.lib]
open_stage route_global

# partitions' hold views
# Each arc of a partition's view has one delay table, which follows a long path, so hold is timed with a
# second view whose clock-to-output arcs follow each output's earliest path.
foreach corner $::flow_corners {
    read_liberty -corner $corner -min $channel_build/jvu_channel_shift_min_$corner.lib
}
# The clock gates' SE pins are held high in shift, and OpenSTA passes no clock edge through an ICG whose
# SE is held at 1, so every gated register would go untimed. The sign-off command times them, so
# scan_en is left free here, which times both the scan and the data inputs of every flop.
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_adjustment

# hold in scan shift on global-route parasitics
# Plain buffers and a small margin serve here, since the hold cells' delay on a link input broke
# functional setup there by 125 ps in a trial.
set shift_hold_margin 8
global_route -congestion_iterations 100 -verbose
estimate_parasitics -global_routing

# The port budgets count from the register whose clock arrival lies nearest the mean, found from the
# timing when the constraints are read, so they are read again on the routed estimate.
read_constraints
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
report_stage route_shift_before
global_route -start_incremental
repair_timing -hold -hold_margin $shift_hold_margin -max_buffer_percent $cts_hold_buffer_percent

# slew after the last hold repair
# Hold buffers that the repair places far from a register file macro's pins drive long wires, and one
# read 306 ps at SS on this estimate and 378 ps extracted (run signoff-top-d). The hold buffers keep
# their cells, so that a slow net gets a buffer on its wire and its delay stays.
set hold_cells [lsearch -all -inline -regexp [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] {(^|/)hold[0-9]+$}]
set_dont_touch [get_cells [lmap name $hold_cells {string map {[ \\[ ] \\]} $name}]]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
unset_dont_touch [get_cells [lmap name $hold_cells {string map {[ \\[ ] \\]} $name}]]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement -verbose
report_stage route_shift
save_stage route_shift
