module jvu_rx_buffer_check #(
  parameter int WIDTH = 132,
  parameter int DEPTH = 6
) (
  input logic                         write_clock,
  input logic                         write_valid,
  input logic [2:0]                   write_index,
  input logic [3:0]                   write_gray,
  input logic                         read_clock,
  input logic                         read_reset,
  input logic                         read_valid,
  input logic                         read_take,
  input logic [2:0]                   read_index,
  input logic [3:0]                   read_gray,
  input logic                         core_reset,
  input logic                         ch_hold,
  input logic [DEPTH-1:0][WIDTH-1:0]  entry_values
);
  import jvu_pkg::pointer_gray;
  import jvu_pkg::pointer_position;
  import jvu_tb_pkg::*;

  // the constraints' bound on every crossing path
  localparam realtime CROSSING_LIMIT = 1.0;

  // entries written by the channel side and not yet taken by the slowest core side
  logic [DEPTH-1:0] unread = '0;
  logic [DEPTH-1:0] readable = '0;
  logic [DEPTH-1:0][WIDTH-1:0] previous;
  logic [3:0] previous_gray = '0;
  logic [2:0] previous_index = '0;
  bit previous_valid = 0;
  bit pointer_judged = 0;
  bit edge_seen = 0;
  bit armed = 0;
  bit reading = 0;
  bit hold_pending = 0;
  bit hold_stop = 0;
  int hold_edges = 0;
  realtime hold_deadline = 0.0;
  longint judged_entries = 0;
  longint judged_edges = 0;
  int entry_violations = 0;
  int pointer_violations = 0;
  int overruns = 0;
  string where;

  initial where = $sformatf("%m");

  // the bind below names six entries
  initial
    if (DEPTH != 6)
      error($sformatf("%s: the receive buffer has %0d entries, the check names 6", where, DEPTH));

  function automatic logic [3:0] next_gray(logic [3:0] gray);
    logic [3:0] position = pointer_position(gray);
    return pointer_gray(position == 4'd11 ? 4'd0 : position + 4'd1);
  endfunction

  // entries from the read pointer up to the write pointer
  function automatic logic [DEPTH-1:0] pointer_span(logic [3:0] from_gray, logic [3:0] to_gray);
    logic [DEPTH-1:0] span = '0;
    logic [3:0] gray = from_gray;
    for (int step = 0; step < 12 && gray != to_gray; step++) begin
      span[pointer_position(gray) % 6] = 1'b1;
      gray = next_gray(gray);
    end
    return span;
  endfunction

  // The core side stops reading at once on a core reset, and at the second core_clk edge at or after ch_hold's rise
  // plus the crossing limit on a channel reset, however early its own hold synchronizer stops it in simulation. It
  // reads again when read_reset is low, from the entries that the pointers then hold.
  function automatic void follow_core_side();
    if (reading && (core_reset || hold_stop)) begin
      reading = 0;
      unread = '0;
    end
    if (armed && !reading && !core_reset && !read_reset) begin
      reading = 1;
      hold_stop = 0;
      unread = pointer_span(read_gray, write_gray);
    end
  endfunction

  always @(posedge ch_hold) begin
    hold_pending = 1;
    hold_edges = 0;
    hold_deadline = $realtime + CROSSING_LIMIT;
  end

  // core side, values ahead of the edge's updates
  always @(posedge read_clock) begin
    follow_core_side();
    if (core_reset)
      armed = 1;
    if (reading && read_valid && read_take && int'(read_index) < DEPTH)
      unread[read_index] = 1'b0;
    if (hold_pending && $realtime >= hold_deadline - 0.0005) begin
      hold_edges++;
      if (hold_edges == 2) begin
        hold_pending = 0;
        hold_stop = 1;
      end
    end
  end

  always @(negedge read_clock) follow_core_side();

  // channel side
  always @(posedge write_clock) begin
    follow_core_side();
    previous = entry_values;
    previous_gray = write_gray;
    previous_valid = write_valid;
    previous_index = write_index;
    readable = reading ? unread : '0;
    pointer_judged = reading;
    edge_seen = 1;
  end

  // A write into an unread entry at the write pointer is an overrun, which the buffer's overflow flag and lap bit
  // report. It is counted here and left to the bench, whose pause_overrun case provokes it. Only the first three
  // violations of each kind are errors, so that the bench's own errors still print, and the final note counts all.
  always @(negedge write_clock) begin
    logic [DEPTH-1:0] changed = '0;
    logic [DEPTH-1:0] overrun = '0;
    bit stepped;
    if (edge_seen) begin
      stepped = write_gray == next_gray(previous_gray);
      for (int i = 0; i < DEPTH; i++) begin
        changed[i] = readable[i] && entry_values[i] !== previous[i];
        overrun[i] = changed[i] && previous_valid && stepped && int'(previous_index) == i;
      end
      if (!ports_ignored) begin
        judged_entries += $countones(readable);
        judged_edges += pointer_judged;
        overruns += $countones(overrun);
        if ((changed & ~overrun) != 0) begin
          entry_violations++;
          if (entry_violations <= 3)
            error($sformatf("%s: receive entries %b changed at a ch_clk edge while the core side may read them",
                            where, changed & ~overrun));
        end
        if (pointer_judged && write_gray != previous_gray && !stepped) begin
          pointer_violations++;
          if (pointer_violations <= 3)
            error($sformatf("%s: write pointer moved from %b to %b while the core side may read it", where,
                            previous_gray, write_gray));
        end
      end
      follow_core_side();
      if (reading && previous_valid && stepped && int'(previous_index) < DEPTH)
        unread[previous_index] = 1'b1;
    end
    edge_seen = 0;
  end

  // ch_hold late into the hold synchronizer (+hold_delay_ps)
  // This stands for a slow crossing path. Verilator takes a forced expression again only when the net's own driver
  // changes, so each change is forced as a constant.
  realtime hold_delay = 0.0;
  logic hold_late = 1'b0;

  initial begin
    int delay_ps;
    if ($value$plusargs("hold_delay_ps=%d", delay_ps) && delay_ps > 0) begin
      hold_delay = delay_ps / 1000.0;
      $display("NOTE %s: ch_hold reaches u_hold_sync %0d ps late", where, delay_ps);
    end
  end

  always @(ch_hold) hold_late <= #(hold_delay) ch_hold;

  always @(hold_late)
    if (hold_delay > 0.0) begin
      if (hold_late)
        force u_hold_sync.data_in = 1'b1;
      else
        force u_hold_sync.data_in = 1'b0;
    end

  final $display("NOTE %s: %0d unread entries judged at %0d ch_clk edges, %0d edges changed them, %0d %s, %0d %s",
                 where, judged_entries, judged_edges, entry_violations, pointer_violations,
                 "pointer moves not one step", overruns, "overrun writes");

endmodule

// bound by module, so that it takes the receive buffer of release 1.2 as well as the mended one
bind jvu_channel jvu_rx_buffer_check #(.WIDTH(jvu_pkg::STRIPE_BITS + 4), .DEPTH(jvu_pkg::BUFFER_DEPTH)) u_rx_entry_check (
  .write_clock(u_rx_buffer.write_clock),
  .write_valid(u_rx_buffer.write_valid),
  .write_index(u_rx_buffer.write_index),
  .write_gray(u_rx_buffer.write_gray),
  .read_clock(u_rx_buffer.read_clock),
  .read_reset(u_rx_buffer.read_reset),
  .read_valid(u_rx_buffer.read_valid),
  .read_take(u_rx_buffer.read_take),
  .read_index(u_rx_buffer.read_index),
  .read_gray(u_rx_buffer.read_gray),
  .core_reset(core_reset),
  .ch_hold(ch_hold),
  .entry_values({u_rx_buffer.g_entry[5].entry_value, u_rx_buffer.g_entry[4].entry_value,
                 u_rx_buffer.g_entry[3].entry_value, u_rx_buffer.g_entry[2].entry_value,
                 u_rx_buffer.g_entry[1].entry_value, u_rx_buffer.g_entry[0].entry_value})
);
