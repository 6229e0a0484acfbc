source flow/open.tcl
source flow/jvu_channel/setup.tcl
open_stage scan

# clock trees
# core_clk and ch_clk are each built from the net behind their clock mux, with one large buffer for
# root, trunk and leaves so that insertion stays short. The clock gates' nets get trees of their own.
# Clock wires are estimated on M5 from here on (read_constraints).
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_buffer -buf_list $cts_buffer -sink_clustering_enable
repair_clock_nets
detailed_placement

# timing with the built tree
# The constraints are read again with the tree built, so that clocks are propagated and port delays
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_tree cts_tree

# gated and free sinks balanced
source flow/jvu_channel/cts_balance.tcl
foreach pass {1 2} {
    set moved 0
    foreach root {core_clock ch_clock} {
        incr moved [balance_domain $root $cts_balance_reach $cts_balance_step]
    }
    estimate_parasitics -placement
    if {!$moved} {
        break
    }
}
report_clock_tree cts_balanced

# setup and hold repair at both corners
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
unset_dont_use $cts_hold_cells
repair_timing -hold -hold_margin $cts_hold_margin
set_dont_use $cts_hold_cells

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

check_constrained
check_supplies
report_clock_tree cts
report_stage cts
save_stage cts_func

# hold in scan shift
# The shift constraints time the flops' data inputs too, with no minimum delay at the data ports, which
# the functional constraints do not see. Their hold is repaired in a session of its own, because a port
# delay that counts from a reference pin cannot be replaced by the other mode's.
puts [exec openroad -exit -no_init -threads $::env(THREADS) flow/jvu_channel/shift_hold.tcl 2>@1]
