module jvu_rx_buffer #(
  parameter int WIDTH = 131
) (
  input  logic             scan_en,

  // channel side
  input  logic             write_clock,
  input  logic             write_hold,
  output logic             write_clear,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_overflow,
  output logic             write_nonempty,

  // core side
  input  logic             read_clock,
  input  logic             read_reset,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_take,
  output logic             read_lap_error
);

  import jvu_pkg::*;

  localparam int DEPTH = BUFFER_DEPTH;

  // The write side is cleared only while the core side is seen stopped, so that no entry or pointer that the core side
  // may still read changes. write_clear is that side's read_reset through a synchronizer.
  logic       read_held;

  jvu_sync u_read_held_sync (
    .clock(write_clock),
    .reset(1'b0),
    .data_in(read_held),
    .data_out(write_clear)
  );

  // write pointer
  logic [3:0] read_gray;
  logic [2:0] write_index;
  logic       write_lap;
  logic [3:0] write_gray;
  logic [3:0] write_position;
  logic [3:0] write_position_next;
  logic [3:0] read_gray_sync;
  logic [3:0] read_position_sync;
  logic [3:0] write_distance;

  assign write_position = write_lap ? {1'b0, write_index} + 4'd6 : {1'b0, write_index};
  assign write_position_next = (write_position == 4'd11) ? 4'd0 : write_position + 4'd1;

  always_ff @(posedge write_clock) begin
    if (write_clear) begin
      write_index <= 3'd0;
      write_lap <= 1'b0;
      write_gray <= 4'd0;
    end else if (write_valid) begin
      write_index <= (write_index == 3'd5) ? 3'd0 : write_index + 3'd1;
      write_lap <= (write_index == 3'd5) ? ~write_lap : write_lap;
      write_gray <= pointer_gray(write_position_next);
    end
  end

  jvu_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clock(write_clock),
    .reset(write_clear),
    .data_in(read_gray),
    .data_out(read_gray_sync)
  );

  // overflow, ten or more ahead, not judged while the channel side holds, since the core side then clears its pointer
  assign read_position_sync = pointer_position(read_gray_sync);
  assign write_distance = (write_position >= read_position_sync) ? write_position - read_position_sync : write_position + 4'd12 - read_position_sync;
  assign write_nonempty = write_distance != 4'd0;

  always_ff @(posedge write_clock) begin
    if (write_clear || write_hold) begin
      write_overflow <= 1'b0;
    end else if (write_distance >= 4'd10) begin
      write_overflow <= 1'b1;
    end
  end

  // entries, each behind its own clock gate
  logic [WIDTH:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic           entry_clock;
    logic [WIDTH:0] entry_value;

    jvu_clock_gate u_clock_gate (
      .clock(write_clock),
      .enable(write_valid && write_index == 3'(i)),
      .scan_en(scan_en),
      .gated_clock(entry_clock)
    );

    // no reset, since the core side may still read an entry while the channel side is in reset
    always_ff @(posedge entry_clock) begin
      entry_value <= {write_lap, write_data};
    end

    assign entry[i] = entry_value;
  end

  // read pointer
  logic [2:0] read_index;
  logic       read_lap;
  logic [3:0] read_position;
  logic [3:0] read_position_next;
  logic [3:0] write_gray_sync;
  logic [WIDTH:0] head;

  assign read_position = read_lap ? {1'b0, read_index} + 4'd6 : {1'b0, read_index};
  assign read_position_next = (read_position == 4'd11) ? 4'd0 : read_position + 4'd1;

  jvu_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clock(read_clock),
    .reset(read_reset),
    .data_in(write_gray),
    .data_out(write_gray_sync)
  );

  // entry data is held, qualified by the synchronized pointer
  assign head = entry[read_index];
  assign read_valid = ~read_reset && read_gray != write_gray_sync;
  assign read_data = head[WIDTH-1:0];

  always_ff @(posedge read_clock) begin
    if (read_reset) begin
      read_index <= 3'd0;
      read_lap <= 1'b0;
      read_gray <= 4'd0;
    end else if (read_valid && read_take) begin
      read_index <= (read_index == 3'd5) ? 3'd0 : read_index + 3'd1;
      read_lap <= (read_index == 3'd5) ? ~read_lap : read_lap;
      read_gray <= pointer_gray(read_position_next);
    end
  end

  // high from the first edge of read_reset, when the read pointer is cleared, until reading may start again
  always_ff @(posedge read_clock) begin
    read_held <= read_reset;
  end

  always_ff @(posedge read_clock) begin
    if (read_reset) begin
      read_lap_error <= 1'b0;
    end else if (read_valid && read_take && head[WIDTH] != read_lap) begin
      read_lap_error <= 1'b1;
    end
  end

endmodule
