source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name ch_clk -period 1250 [get_ports ch_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -setup 38 [get_clocks ch_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ch_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional mode
# test_mode low selects the functional clocks at the clock muxes and lets the reset synchronizers act.
set_case_analysis 0 [get_ports test_mode]
# scan_en low selects the functional data of every flop and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

source constraints/jvu_electrical.sdc

set core [at_mean_arrival core_clk]
set ch [at_mean_arrival ch_clk]

# phy link, south edge
# The PHY launches each read word with the strobe whose copy is ch_clk, so these ports are timed from the
# clock edge at the ch_clk pin, not from the registers' arrival. Hold repair puts the delay that this needs
# beside the PHY registers, inside the partition.
set phy_inputs [get_ports {phy_rd_valid phy_rd_word[*]}]
set phy_outputs [get_ports {phy_cmd_valid phy_cmd[*] phy_wr_valid phy_wr_word[*]}]
set_input_delay -clock ch_clk -max 560 $phy_inputs
set_input_delay -clock ch_clk -min 40 $phy_inputs
set_output_delay -clock ch_clk -max 500 $phy_outputs
set_output_delay -clock ch_clk -min 0 $phy_outputs

# bank read data, north edge
# The top's macros launch it 218 ps after their clock (240 ps with the typical-only derate),
# and the drop from the macro channel to the pin takes up to 160 ps more.
set bank_read [get_ports {bank_rd0_data[*] bank_rd1_data[*]}]
set_input_delay {*}$core -max 400 $bank_read
set_input_delay {*}$core -min 150 $bank_read

# bank write data, north edge
# It must reach the macros' write pins (55 ps of setup with derate) through the top's drop and hold buffers.
set_output_delay {*}$core -max 450 [get_ports {bank_wr_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {bank_wr_data[*]}]

# sequencer and fill controls, north edge
set controls [get_ports {seq_* cmd_valid cmd_data[*] phy_latency[*] fill_flush fill_lead core_reset}]
set_input_delay {*}$core -max 350 $controls
set_input_delay {*}$core -min 20 $controls
# fill_take leaves the top's bank control register in the band north of the macros and reaches all four partitions.
set_input_delay {*}$core -max 450 [get_ports fill_take]
set_input_delay {*}$core -min 20 [get_ports fill_take]

# registered status and results, north edge
set results [get_ports {cmd_ready fill_word store_room acc_valid acc_data[*] stat_*}]
set_output_delay {*}$core -max 500 $results
set_output_delay {*}$core -min 0 $results

# scan chain ports
# Both chains begin in the channel domain and end in the core domain.
set_input_delay {*}$ch -max 350 [get_ports {scan_in[*]}]
set_input_delay {*}$ch -min 20 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# channel reset
# ch_rst_n is asserted asynchronously and released through the channel's reset synchronizer.
set_max_delay -ignore_clock_latency 1000 -from [get_ports ch_rst_n]
set_false_path -hold -from [get_ports ch_rst_n]

# crossings
# Every crossing between the two domains is bounded to 1000 ps of data path and has no hold check:
# a synchronizer's first stage may sample either value, and buffer entries are read only after the
# synchronized write pointer has passed them and change only while the other side cannot read them.

# Gray-coded pointers of the receive buffer
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ch_clk] \
    -to [get_pins {u_rx_buffer/u_write_pointer_sync/stage1*/D}]
set_false_path -hold -from [get_clocks ch_clk] -to [get_pins {u_rx_buffer/u_write_pointer_sync/stage1*/D}]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] \
    -to [get_pins {u_rx_buffer/u_read_pointer_sync/stage1*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_rx_buffer/u_read_pointer_sync/stage1*/D}]

# the receive buffer's core side held, into the channel side, which clears its write side only while it sees it
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] \
    -to [get_pins {u_rx_buffer/u_read_held_sync/stage1*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_rx_buffer/u_read_held_sync/stage1*/D}]

# Gray-coded pointers of the transmit buffer
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] \
    -to [get_pins {u_tx_buffer/u_write_pointer_sync/stage1*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_tx_buffer/u_write_pointer_sync/stage1*/D}]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ch_clk] \
    -to [get_pins {u_tx_buffer/u_read_pointer_sync/stage1*/D}]
set_false_path -hold -from [get_clocks ch_clk] -to [get_pins {u_tx_buffer/u_read_pointer_sync/stage1*/D}]

# buffer entries, held while the other side reads them
set_max_delay -ignore_clock_latency 1000 -from [get_cells {u_rx_buffer/entry*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {u_rx_buffer/entry*}] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_cells {u_tx_buffer/entry*}] -to [get_clocks ch_clk]
set_false_path -hold -from [get_cells {u_tx_buffer/entry*}] -to [get_clocks ch_clk]

# core reset, flush and fill lead into the channel domain, from the top's core registers
set core_to_channel [get_pins {u_core_reset_sync/stage1*/D u_flush_sync/stage1*/D u_lead_sync/stage1*/D}]
set_max_delay -ignore_clock_latency 1000 -from [get_ports {core_reset fill_flush fill_lead}] -to $core_to_channel
set_false_path -hold -from [get_ports {core_reset fill_flush fill_lead}] -to $core_to_channel

# channel status into the core domain
set channel_to_core [get_pins {u_hold_sync/stage1*/D u_ch_reset_status_sync/stage1*/D u_flush_ack_sync/stage1*/D
    u_active_sync/stage1*/D u_dropped_sync/stage1*/D u_overflow_sync/stage1*/D}]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ch_clk] -to $channel_to_core
set_false_path -hold -from [get_clocks ch_clk] -to $channel_to_core

# scan lockup latches
# The scan input checks of SDFH have no condition on scan_en, so the step of each chain from its channel
# lockup latch into the first core flop is timed in this mode as a crossing like the others. The latches
# exist from the scan stage of the flow on.
set lockups [get_cells -quiet *scan_lockup*]
if {[llength $lockups]} {
    # lockup latch to the first core flop of its chain, bounded like every crossing
    set_max_delay -ignore_clock_latency 1000 -from $lockups -to [get_clocks core_clk]
    # no hold check on that crossing, as for the others
    set_false_path -hold -from $lockups -to [get_clocks core_clk]
}
