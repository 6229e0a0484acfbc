source flow/open.tcl
source flow/jvu_channel/setup.tcl
set ::clock_tree_built 1
open_stage cts
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers 0.25

# global route
global_route -congestion_iterations 50 -congestion_report_file $build/route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# repair on global-route parasitics
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
unset_dont_use $cts_hold_cells
repair_timing -hold -hold_margin $cts_hold_margin
set_dont_use $cts_hold_cells

detailed_placement
global_route -end_incremental -congestion_report_file $build/route.congestion.rpt
estimate_parasitics -global_routing
report_stage global_route_repaired

save_stage route_global

# hold in scan shift, after the last functional repair
# Functional setup repair on global-route parasitics can undo the shift hold buffers of the clock-tree
# stage (the first full run read -24.8 ps of shift hold at the bank read inputs), so shift hold is
# repaired again here, on global-route parasitics, in a session of its own.
puts [exec openroad -exit -no_init -threads $::env(THREADS) flow/jvu_channel/route_shift.tcl 2>@1]

# detailed route, in a session of its own from the repaired database
puts [exec openroad -exit -no_init -threads $::env(THREADS) flow/jvu_channel/route_detail.tcl 2>@1]
