module jvu_channel (
  // clocks, resets, test
  input  logic         core_clk,
  input  logic         scan_clk,
  input  logic         core_reset,
  input  logic         ch_clk,
  input  logic         ch_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out,

  // bank read and write
  input  logic [127:0] bank_rd0_data,
  input  logic [127:0] bank_rd1_data,
  output logic [127:0] bank_wr_data,

  // operation control
  input  logic         seq_capture_a,
  input  logic         seq_a_sel,
  input  logic         seq_capture_b,
  input  logic         seq_b_sel,
  input  logic         seq_store,
  input  logic         seq_alu_valid,
  input  logic [2:0]   seq_alu_op,
  input  logic [31:0]  seq_scalar,
  input  logic         seq_fp_valid,
  input  logic [2:0]   seq_fp_eop,
  input  logic [1:0]   seq_fp_aop,
  input  logic         seq_run_start,
  input  logic         seq_run_end,
  input  logic         seq_wb_alu,

  // burst commands
  input  logic         cmd_valid,
  input  logic [31:0]  cmd_data,
  output logic         cmd_ready,
  input  logic [5:0]   phy_latency,

  // fill and store
  output logic         fill_word,
  input  logic         fill_take,
  input  logic         fill_lead,
  input  logic         fill_flush,
  output logic         store_room,

  // accumulators
  output logic         acc_valid,
  output logic [31:0]  acc_data,

  // status
  output logic         stat_ecc_corrected,
  output logic         stat_ecc_uncorrectable,
  output logic         stat_missing,
  output logic         stat_dropped,
  output logic         stat_overflow,
  output logic         stat_ch_reset,
  output logic         stat_drained,

  // phy
  input  logic         phy_rd_valid,
  input  logic [143:0] phy_rd_word,
  output logic         phy_cmd_valid,
  output logic [31:0]  phy_cmd,
  output logic         phy_wr_valid,
  output logic [143:0] phy_wr_word
);

  import jvu_pkg::*;

  // chains are stitched in the netlist
  assign scan_out = 2'b00;

  // clocks
  logic core_clock;
  logic ch_clock;

  jvu_clock_mux u_core_clock_mux (
    .clock_function(core_clk),
    .clock_scan(scan_clk),
    .select_scan(test_mode),
    .clock(core_clock)
  );

  jvu_clock_mux u_ch_clock_mux (
    .clock_function(ch_clk),
    .clock_scan(scan_clk),
    .select_scan(test_mode),
    .clock(ch_clock)
  );

  // channel resets
  logic ch_reset;
  logic ch_reset_early;
  logic ch_core_reset;
  logic ch_flush;
  logic ch_lead;
  logic ch_buffer_reset;
  logic ch_discard;
  logic ch_hold;

  jvu_reset_sync u_ch_reset_sync (
    .clock(ch_clock),
    .reset_n(ch_rst_n),
    .test_mode(test_mode),
    .reset(ch_reset),
    .reset_early(ch_reset_early)
  );

  jvu_sync #(.RESET_VALUE(1'b1)) u_core_reset_sync (
    .clock(ch_clock),
    .reset(ch_reset),
    .data_in(core_reset),
    .data_out(ch_core_reset)
  );

  jvu_sync u_flush_sync (
    .clock(ch_clock),
    .reset(ch_reset),
    .data_in(fill_flush),
    .data_out(ch_flush)
  );

  jvu_sync u_lead_sync (
    .clock(ch_clock),
    .reset(ch_reset),
    .data_in(fill_lead),
    .data_out(ch_lead)
  );

  assign ch_buffer_reset = ch_reset | ch_core_reset;
  assign ch_discard = ch_flush | ch_core_reset;

  // receive path
  logic         rx_word_valid;
  logic [143:0] rx_word;
  logic         rx_word_missing;
  logic         rx_dropped_toggle;
  logic         rx_busy;
  logic         issue_valid;
  logic [3:0]   issue_length;
  logic [5:0]   issue_latency;
  logic         decoded_valid;
  logic [127:0] decoded_data;
  logic         decoded_corrected;
  logic         decoded_uncorrectable;
  logic         decoded_missing;
  logic         rx_overflow;
  logic         rx_write_nonempty;

  jvu_phy_rx u_phy_rx (
    .clock(ch_clock),
    .reset(ch_reset),
    .discard(ch_discard),
    .issue_valid(issue_valid),
    .issue_length(issue_length),
    .issue_latency(issue_latency),
    .phy_rd_valid(phy_rd_valid),
    .phy_rd_word(phy_rd_word),
    .word_valid(rx_word_valid),
    .word(rx_word),
    .word_missing(rx_word_missing),
    .dropped_toggle(rx_dropped_toggle),
    .busy(rx_busy)
  );

  jvu_ecc_decode u_ecc_decode (
    .clock(ch_clock),
    .reset(ch_reset),
    .word_valid(rx_word_valid),
    .word(rx_word),
    .word_missing(rx_word_missing),
    .decoded_valid(decoded_valid),
    .decoded_data(decoded_data),
    .decoded_corrected(decoded_corrected),
    .decoded_uncorrectable(decoded_uncorrectable),
    .decoded_missing(decoded_missing)
  );

  logic         core_buffer_reset;
  logic         tx_write_reset;
  logic         buffer_hold;
  logic         rx_read_valid;
  logic [130:0] rx_read_data;
  logic         rx_read_take;
  logic         rx_lap_error;
  logic         rx_write_clear;

  assign core_buffer_reset = core_reset | buffer_hold;

  // The transmit buffer's write side is cleared only once the core reset is over, while buffer_hold shows that
  // the channel side has stopped reading it. Until then that side may still send entries written before the reset.
  assign tx_write_reset = buffer_hold & ~core_reset;

  jvu_rx_buffer u_rx_buffer (
    .scan_en(scan_en),
    .write_clock(ch_clock),
    .write_hold(ch_buffer_reset | ch_hold),
    .write_clear(rx_write_clear),
    .write_valid(decoded_valid),
    .write_data({decoded_missing, decoded_uncorrectable, decoded_corrected, decoded_data}),
    .write_overflow(rx_overflow),
    .write_nonempty(rx_write_nonempty),
    .read_clock(core_clock),
    .read_reset(core_buffer_reset),
    .read_valid(rx_read_valid),
    .read_data(rx_read_data),
    .read_take(rx_read_take),
    .read_lap_error(rx_lap_error)
  );

  logic [127:0] fill_head;

  jvu_deskew u_deskew (
    .clock(core_clock),
    .reset(core_reset),
    .scan_en(scan_en),
    .flush(fill_flush),
    .push_valid(rx_read_valid),
    .push_data(rx_read_data),
    .push_take(rx_read_take),
    .fill_take(fill_take),
    .fill_word(fill_word),
    .head_data(fill_head),
    .popped_corrected(stat_ecc_corrected),
    .popped_uncorrectable(stat_ecc_uncorrectable),
    .popped_missing(stat_missing)
  );

  // operands, integer and floating-point units
  logic [127:0]          operand_a;
  logic                  lane_valid;
  logic [FP_LANES*32-1:0] lane_a;
  logic [FP_LANES*32-1:0] lane_b;

  jvu_operand u_operand (
    .clock(core_clock),
    .reset(core_reset),
    .scan_en(scan_en),
    .bank_rd0_data(bank_rd0_data),
    .bank_rd1_data(bank_rd1_data),
    .capture_a(seq_capture_a),
    .a_select(seq_a_sel),
    .capture_b(seq_capture_b),
    .b_select(seq_b_sel),
    .fp_valid(seq_fp_valid),
    .operand_a(operand_a),
    .lane_valid(lane_valid),
    .lane_a(lane_a),
    .lane_b(lane_b)
  );

  logic         alu_valid;
  logic [2:0]   alu_op;
  logic [31:0]  alu_scalar;
  logic [127:0] alu_result;
  logic         alu_clock;

  jvu_clock_gate u_alu_clock_gate (
    .clock(core_clock),
    .enable(alu_valid | core_reset),
    .scan_en(scan_en),
    .gated_clock(alu_clock)
  );

  for (genvar e = 0; e < 4; e++) begin : g_alu
    jvu_int_alu u_int_alu (
      .clock(alu_clock),
      .reset(core_reset),
      .operation(alu_op),
      .operand(operand_a[32*e +: 32]),
      .scalar(alu_scalar),
      .result(alu_result[32*e +: 32])
    );
  end

  logic                   lanes_enable;
  logic                   run_start;
  logic [2:0]             element_op;
  logic [1:0]             accumulate_op;
  logic                   fold_first;
  logic                   fold_second;
  logic [FP_LANES*32-1:0] lane_values;

  for (genvar l = 0; l < FP_LANES; l++) begin : g_lane
    logic lane_clock;

    jvu_clock_gate u_clock_gate (
      .clock(core_clock),
      .enable(lanes_enable),
      .scan_en(scan_en),
      .gated_clock(lane_clock)
    );

    jvu_fp_lane u_fp_lane (
      .clock(lane_clock),
      .reset(core_reset),
      .run_start(run_start),
      .element_op(element_op),
      .accumulate_op(accumulate_op),
      .operand_valid(lane_valid),
      .operand_a(lane_a[32*l +: 32]),
      .operand_b(lane_b[32*l +: 32]),
      .fold_first(fold_first),
      .fold_second(fold_second),
      .value(lane_values[32*l +: 32])
    );
  end

  // store path
  logic [143:0] store_word;
  logic         tx_write_valid;
  logic [144:0] tx_write_data;
  logic [3:0]   tx_count;
  logic         tx_freed;
  logic         tx_head_valid;
  logic [144:0] tx_head_data;
  logic         tx_head_take;

  jvu_ecc_encode u_ecc_encode (
    .data(operand_a),
    .word(store_word)
  );

  jvu_tx_buffer u_tx_buffer (
    .scan_en(scan_en),
    .write_clock(core_clock),
    .write_reset(tx_write_reset),
    .write_valid(tx_write_valid),
    .write_data(tx_write_data),
    .write_count(tx_count),
    .write_freed(tx_freed),
    .read_clock(ch_clock),
    .read_reset(ch_buffer_reset),
    .read_valid(tx_head_valid),
    .read_data(tx_head_data),
    .read_take(tx_head_take)
  );

  logic tx_busy;

  jvu_phy_tx u_phy_tx (
    .clock(ch_clock),
    .reset(ch_reset),
    .flush(ch_flush),
    .core_flush(ch_core_reset),
    .fill_lead(ch_lead),
    .head_valid(tx_head_valid),
    .head_data(tx_head_data),
    .head_take(tx_head_take),
    .phy_cmd_valid(phy_cmd_valid),
    .phy_cmd(phy_cmd),
    .phy_wr_valid(phy_wr_valid),
    .phy_wr_word(phy_wr_word),
    .issue_valid(issue_valid),
    .issue_length(issue_length),
    .issue_latency(issue_latency),
    .busy(tx_busy)
  );

  // channel status toward the core side
  logic       ch_in_reset;
  logic       ch_flush_seen;
  logic       ch_active;
  logic [1:0] rx_cleared;

  // ch_hold stays high until the receive buffer's write side has been cleared for two edges in this hold, so that its
  // cleared pointer reaches the core side's synchronizer before the release does.
  always_ff @(posedge ch_clock) begin
    if (ch_reset) begin
      ch_hold <= 1'b1;
      ch_in_reset <= 1'b1;
      ch_flush_seen <= 1'b0;
      ch_active <= 1'b0;
      rx_cleared <= 2'b00;
    end else begin
      ch_hold <= ch_reset_early | ch_core_reset | (ch_hold & ~rx_cleared[1]);
      rx_cleared <= ch_hold ? {rx_cleared[0], rx_cleared[0] | rx_write_clear} : 2'b00;
      ch_in_reset <= ch_reset_early;
      ch_flush_seen <= ch_flush;
      ch_active <= rx_busy | rx_word_valid | decoded_valid | rx_write_nonempty | tx_busy | tx_head_valid;
    end
  end

  logic core_ch_in_reset;
  logic core_flush_ack;
  logic core_ch_active;
  logic core_dropped_toggle;
  logic core_overflow;

  // Copies that gate a transfer read as held, in reset and active until the synchronizer has seen the channel side.
  jvu_sync #(.RESET_VALUE(1'b1)) u_hold_sync (
    .clock(core_clock),
    .reset(core_reset),
    .data_in(ch_hold),
    .data_out(buffer_hold)
  );

  jvu_sync #(.RESET_VALUE(1'b1)) u_ch_reset_status_sync (
    .clock(core_clock),
    .reset(core_reset),
    .data_in(ch_in_reset),
    .data_out(core_ch_in_reset)
  );

  jvu_sync u_flush_ack_sync (
    .clock(core_clock),
    .reset(core_reset),
    .data_in(ch_flush_seen),
    .data_out(core_flush_ack)
  );

  jvu_sync #(.RESET_VALUE(1'b1)) u_active_sync (
    .clock(core_clock),
    .reset(core_reset),
    .data_in(ch_active),
    .data_out(core_ch_active)
  );

  jvu_sync u_dropped_sync (
    .clock(core_clock),
    .reset(core_reset),
    .data_in(rx_dropped_toggle),
    .data_out(core_dropped_toggle)
  );

  jvu_sync u_overflow_sync (
    .clock(core_clock),
    .reset(core_reset),
    .data_in(rx_overflow),
    .data_out(core_overflow)
  );

  // core control
  jvu_channel_control u_channel_control (
    .clock(core_clock),
    .reset(core_reset),
    .buffer_hold(buffer_hold),
    .seq_store(seq_store),
    .seq_alu_valid(seq_alu_valid),
    .seq_alu_op(seq_alu_op),
    .seq_scalar(seq_scalar),
    .seq_fp_eop(seq_fp_eop),
    .seq_fp_aop(seq_fp_aop),
    .seq_run_start(seq_run_start),
    .seq_run_end(seq_run_end),
    .seq_wb_alu(seq_wb_alu),
    .alu_valid(alu_valid),
    .alu_op(alu_op),
    .alu_scalar(alu_scalar),
    .lanes_enable(lanes_enable),
    .run_start(run_start),
    .element_op(element_op),
    .accumulate_op(accumulate_op),
    .fold_first(fold_first),
    .fold_second(fold_second),
    .alu_result(alu_result),
    .fill_head(fill_head),
    .bank_wr_data(bank_wr_data),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_ready(cmd_ready),
    .phy_latency(phy_latency),
    .store_word(store_word),
    .tx_write_valid(tx_write_valid),
    .tx_write_data(tx_write_data),
    .tx_count(tx_count),
    .tx_freed(tx_freed),
    .store_room(store_room),
    .lane_values(lane_values),
    .acc_valid(acc_valid),
    .acc_data(acc_data),
    .fill_flush(fill_flush),
    .rx_nonempty(rx_read_valid),
    .rx_lap_error(rx_lap_error),
    .ch_in_reset(core_ch_in_reset),
    .ch_flush_ack(core_flush_ack),
    .ch_active(core_ch_active),
    .ch_dropped_toggle(core_dropped_toggle),
    .ch_overflow(core_overflow),
    .stat_dropped(stat_dropped),
    .stat_overflow(stat_overflow),
    .stat_ch_reset(stat_ch_reset),
    .stat_drained(stat_drained)
  );

endmodule
