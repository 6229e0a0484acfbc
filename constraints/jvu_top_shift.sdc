source /opt/signoff/sdc.tcl

# clocks
# In shift every register of both levels takes scan_clk, the partitions' channel registers through
# their clock muxes, so every data and scan port is timed against scan_clk. The channel clock ports
# clock nothing and carry no clock here.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
# The ring node's registers take scan_clk through a clock mux of their own. This clock at the mux
# output gives the ring ports a reference at those registers.
create_generated_clock -name scan_ring_clk -source [get_ports scan_clk] -combinational \
    [get_pins -of_objects [get_nets ring_clock] -filter "direction == output"]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan shift mode
# test_mode high selects scan_clk at every clock mux and holds the reset synchronizers released.
set_case_analysis 1 [get_ports test_mode]
# scan_en high selects the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source constraints/jvu_electrical.sdc

# register file macros
# Their one view is typical-like and serves every corner, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

set scan [at_mean_arrival scan_clk]
set ring [at_mean_arrival scan_ring_clk]

# scan chain ports
set_input_delay {*}$scan -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan -min 0 [get_ports {scan_out[*]}]

# other data ports
# The flops time their data inputs with scan_en high too, so every data port keeps a budget in shift.
set link_inputs [get_ports {ins_valid ins_data[*] res_ready}]
set link_outputs [get_ports {ins_ready res_valid res_data[*]}]
set_input_delay {*}$scan -max 2000 $link_inputs
set_input_delay {*}$scan -min 0 $link_inputs
set_output_delay {*}$scan -max 2000 $link_outputs
set_output_delay {*}$scan -min 0 $link_outputs
set_input_delay {*}$ring -max 2000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 2000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]
set phy_inputs [get_ports {phy*_rd_valid phy*_rd_word[*]}]
set phy_outputs [get_ports {phy*_cmd_valid phy*_cmd[*] phy*_wr_valid phy*_wr_word[*]}]
set_input_delay {*}$scan -max 2000 $phy_inputs
set_input_delay {*}$scan -min 0 $phy_inputs
set_output_delay {*}$scan -max 2000 $phy_outputs
set_output_delay {*}$scan -min 0 $phy_outputs

# resets
# Every reset is asserted asynchronously and released through a reset synchronizer. The partitions'
# views have no check at their ch_rst_n pins, so those bounds end there.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
foreach channel {0 1 2 3} {
    set_max_delay -ignore_clock_latency 1000 -from [get_ports ch_rst_n$channel] -to [get_pins u_channel$channel/ch_rst_n]
    set_false_path -hold -from [get_ports ch_rst_n$channel] -to [get_pins u_channel$channel/ch_rst_n]
}

# crossings
# With scan_en high every flop takes its scan input, so the data inputs that cross between the ring node
# and the core domain, or from the top into a partition's channel domain, carry nothing in shift. They
# keep the bound of the functional mode and have no hold check. The scan paths between the domains
# pass through lockup latches and keep theirs.
set ring_to_core [get_pins {u_ring_node/u_request_sync/stage1*/D u_ring_node/u_removed_sync/stage1*/D}]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks scan_ring_clk] -to $ring_to_core
set_false_path -hold -from [get_clocks scan_ring_clk] -to $ring_to_core
set core_to_ring [get_pins {u_ring_node/u_acknowledge_sync/stage1*/D u_ring_node/u_core_reset_sync/stage1*/D}]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks scan_clk] -to $core_to_ring
set_false_path -hold -from [get_clocks scan_clk] -to $core_to_ring
# The bound on the held request ends at the core registers, since the ring flops at the end of a scan
# chain drive its scan output, which is an ordinary shift path here.
set held_request [get_cells {u_ring_node/access_write* u_ring_node/access_address* u_ring_node/access_data*}]
set core_registers [all_registers -clock scan_clk]
set_max_delay -ignore_clock_latency 1000 -from $held_request -to $core_registers
set_false_path -hold -from $held_request -to $core_registers
set_max_delay -ignore_clock_latency 1000 -from [get_cells {u_ring_node/held_*}] -to [get_clocks scan_ring_clk]
set_false_path -hold -from [get_cells {u_ring_node/held_*}] -to [get_clocks scan_ring_clk]
