include = "signoff/jvu_channel.limits.toml"
design = "designs/jvu_channel.json"
patience = 3

[vars]
stage = "final"

[files]
synth = "build/flow-jvu_channel/synth.v"
odb = "build/flow-jvu_channel/$stage.odb"
gds = "build/flow-jvu_channel/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jvu_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jvu_channel_shift.sdc"]

# port budgets of the partition, given by the top's floorplan
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["phy_rd_valid", "phy_rd_word*"]
modes = ["func"]
input_ns = [0.040, 0.560]
against = "pin"

[[timing.port]]
name = ["phy_cmd*", "phy_wr_valid", "phy_wr_word*"]
modes = ["func"]
output_ns = [0.0, 0.500]
against = "pin"

[[timing.port]]
name = ["bank_rd0_data*", "bank_rd1_data*"]
modes = ["func"]
input_ns = [0.150, 0.400]

[[timing.port]]
name = "bank_wr_data*"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["seq_*", "cmd_valid", "cmd_data*", "phy_latency*", "fill_flush", "fill_lead", "core_reset", "scan_in*"]
modes = ["func"]
input_ns = [0.020, 0.350]

[[timing.port]]
name = "fill_take"
modes = ["func"]
input_ns = [0.020, 0.450]

[[timing.port]]
name = ["cmd_ready", "fill_word", "store_room", "acc_*", "stat_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.500]

# scan, added to the netlist after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, the two chains with their lockup latches and the scan port buffers are added in the layout, where scan_in is first read and scan_out leaves its tie"

[[allow]]
what = "latch"
names = ["*scan_lockup*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock domain to the next"

# clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_buffer.write_gray", "u_rx_buffer.read_gray", "u_tx_buffer.write_gray", "u_tx_buffer.read_gray"]
gated_by = ["u_rx_buffer.u_read_held_sync.data_out", "u_hold_sync.data_out"]
reason = "Gray-coded buffer pointers, of which one bit changes at each step; each side clears its pointer synchronizers while it sees the other side held, the core side through u_hold_sync and the channel side through u_read_held_sync"

[[crossing]]
scheme = "synchroniser"
from = ["ch_active", "ch_flush_seen", "u_phy_rx.dropped_toggle", "u_rx_buffer.write_overflow"]
reason = "channel-domain status levels and toggles, sampled by the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_buffer.read_held"]
reason = "the receive buffer's core side held with its read pointer cleared, sampled by the channel side, which clears the write side only while it sees it"

[[crossing]]
scheme = "synchroniser"
from = ["fill_lead", "fill_flush"]
to = ["u_lead_sync.stage1", "u_flush_sync.stage1"]
modes = ["func"]
reason = "fill controls from the top's core-domain registers, sampled by the channel domain"

[[crossing]]
scheme = "reset"
from = ["ch_rst_n"]
to = ["u_ch_reset_sync.release_q"]
modes = ["func"]
reason = "channel reset port, asserted asynchronously and released by the channel reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_reset"]
to = ["u_core_reset_sync.stage1"]
modes = ["func"]
reason = "synchronous core reset, carried into the channel domain to flush its buffers"

[[crossing]]
scheme = "reset"
from = ["ch_hold", "ch_in_reset"]
modes = ["func"]
reason = "channel reset state, carried into the core domain to hold the buffers' core sides in reset"

[[crossing]]
scheme = "qualified"
from = ["u_rx_buffer.entry"]
reason = "receive buffer entries, read only after the synchronized write pointer has passed them; they have no reset, and the write pointer is cleared only while the core side is seen held"

[[crossing]]
scheme = "qualified"
from = ["u_tx_buffer.entry"]
reason = "transmit buffer entries, read only after the synchronized write pointer has passed them"
