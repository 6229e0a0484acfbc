module rx_buffer_tb;

  localparam realtime WRITE_PERIOD = 1.25;
  localparam realtime READ_PERIOD = 1.176;
  localparam realtime DRIVE_DELAY = 0.2;
  localparam int WIDTH = 131;

  logic write_clock = 0;
  logic read_clock = 0;
  logic write_hold = 1;
  logic write_clear;
  logic read_reset = 1;
  logic write_valid = 0;
  logic [WIDTH-1:0] write_data = '0;
  logic write_overflow;
  logic write_nonempty;
  logic read_valid;
  logic [WIDTH-1:0] read_data;
  logic read_take = 0;
  logic read_lap_error;

  jvu_rx_buffer dut (
    .scan_en(1'b0),
    .write_clock(write_clock),
    .write_hold(write_hold),
    .write_clear(write_clear),
    .write_valid(write_valid),
    .write_data(write_data),
    .write_overflow(write_overflow),
    .write_nonempty(write_nonempty),
    .read_clock(read_clock),
    .read_reset(read_reset),
    .read_valid(read_valid),
    .read_data(read_data),
    .read_take(read_take),
    .read_lap_error(read_lap_error)
  );

  always #(WRITE_PERIOD / 2.0) write_clock = !write_clock;
  initial begin
    #(0.37);
    forever #(READ_PERIOD / 2.0) read_clock = !read_clock;
  end

  int errors;
  int checks;
  bit reading;
  bit lap_error_seen;
  logic [WIDTH-1:0] taken [$];

  function automatic void error(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic logic [WIDTH-1:0] word(int run, int index);
    return {3'(run), 64'(index * 32'h9E37_79B9 + run), 64'(index)};
  endfunction

  // the reader takes the head in every cycle in which it is shown
  always @(posedge read_clock) begin
    if (read_valid && read_take)
      taken.push_back(read_data);
    if (read_lap_error)
      lap_error_seen = 1;
    #(DRIVE_DELAY);
    read_take = reading && read_valid;
  end

  task automatic reset_both();
    reading = 0;
    write_valid = 0;
    @(posedge write_clock);
    #(DRIVE_DELAY);
    write_hold = 1;
    read_reset = 1;
    repeat (8) @(posedge write_clock);
    repeat (8) @(posedge read_clock);
    if (write_clear !== 1'b1)
      error("write side not cleared while the read side is in reset");
    #(DRIVE_DELAY);
    write_hold = 0;
    read_reset = 0;
    repeat (12) @(posedge write_clock);
    taken.delete();
    lap_error_seen = 0;
  endtask

  task automatic write_words(int run, int count);
    for (int i = 0; i < count; i++) begin
      @(posedge write_clock);
      #(DRIVE_DELAY);
      write_valid = 1;
      write_data = word(run, i);
    end
    @(posedge write_clock);
    #(DRIVE_DELAY);
    write_valid = 0;
  endtask

  // the writer runs ahead of a stalled reader by count words
  task automatic overrun(int count);
    bit flagged;
    reset_both();
    write_words(count, count);
    repeat (12) @(posedge write_clock);
    if (count <= 6 && !write_nonempty)
      error($sformatf("%0d words written: write_nonempty low", count));
    if (write_overflow != (count >= 10))
      error($sformatf("%0d words ahead of a stalled reader: write_overflow %0d, expected %0d", count, write_overflow,
                      count >= 10));
    reading = 1;
    repeat (30) @(posedge read_clock);
    reading = 0;
    repeat (12) @(posedge write_clock);
    flagged = write_overflow || lap_error_seen;
    checks++;
    if (count <= 6) begin
      if (flagged)
        error($sformatf("%0d words in a six-entry buffer flagged as an overflow", count));
      if (taken.size() != count)
        error($sformatf("%0d words written, %0d read", count, taken.size()));
      foreach (taken[i])
        if (taken[i] != word(count, i))
          error($sformatf("%0d words written: word %0d read as %h", count, i, taken[i]));
      if (write_nonempty)
        error($sformatf("%0d words written and read: write_nonempty still high", count));
    end
    else begin
      if (!flagged)
        error($sformatf("overrun by %0d words not flagged", count));
      if (count <= 11 && !lap_error_seen)
        error($sformatf("overrun by %0d words: no lap error on reading", count));
      if (count >= 10 && !write_overflow)
        error($sformatf("overrun by %0d words: write_overflow not held after reading", count));
    end
    $display("NOTE overrun by %0d: write_overflow %0d, lap error %0d, %0d words read", count, write_overflow,
             lap_error_seen, taken.size());
  endtask

  // a reader that takes every word keeps up with a writer at the channel rate, and a stall overruns it
  task automatic streaming(int words, int stall_start, int stall_length);
    reset_both();
    reading = 1;
    fork
      write_words(100 + stall_length, words);
      begin
        if (stall_length > 0) begin
          repeat (stall_start) @(posedge read_clock);
          reading = 0;
          repeat (stall_length) @(posedge read_clock);
          reading = 1;
        end
      end
    join
    repeat (30) @(posedge read_clock);
    reading = 0;
    checks++;
    if (stall_length == 0) begin
      if (write_overflow || lap_error_seen)
        error($sformatf("streaming %0d words flagged an overflow", words));
      if (taken.size() != words)
        error($sformatf("streaming %0d words, %0d read", words, taken.size()));
      foreach (taken[i])
        if (taken[i] != word(100, i)) begin
          error($sformatf("streaming: word %0d read as %h", i, taken[i]));
          break;
        end
    end
    else if (!write_overflow && !lap_error_seen)
      error($sformatf("reader stalled for %0d cycles under a full-rate writer: no overflow flagged", stall_length));
    $display("NOTE streaming %0d words, reader stalled %0d cycles: write_overflow %0d, lap error %0d, %0d read", words,
             stall_length, write_overflow, lap_error_seen, taken.size());
  endtask

  initial begin
    #(20000.0);
    error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    for (int count = 1; count <= 17; count++)
      overrun(count);
    streaming(300, 0, 0);
    streaming(100, 40, 10);
    streaming(100, 40, 16);
    $display("NOTE %0d cases, %0d errors", checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
