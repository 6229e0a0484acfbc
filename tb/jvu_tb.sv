module jvu_tb;
  import jvu_tb_pkg::*;

  localparam realtime CORE_INPUT_DELAY = 0.3;
  localparam realtime RING_PERIOD = 10.0;
  localparam realtime SCAN_PERIOD = 10.0;
  localparam realtime CORE_RESET_LENGTH = 50.0;
  localparam realtime CORE_RESET_MINIMUM = 10.0;
  localparam int CHANNEL_RESET_CYCLES = 16;
  localparam int CHANNEL_RESET_MINIMUM = 7;
  localparam realtime RING_RESET_LENGTH = 40.0;
  localparam int CORE_RESET_EDGES = 6;
  localparam int PIN_TO_BANK_LIMIT = 14;
  localparam int MAX_ROWS = 128;

  // run settings
  string test_name = "";
  real core_period = 1.176;
  real channel_period [4] = '{1.25, 1.25, 1.25, 1.25};
  real channel_phase [4] = '{0.0, 0.0, 0.0, 0.0};
  int seed = 1;
  bit configured = 0;
  bit case_run = 0;
  realtime watchdog_ns = 60000.0;

  // clocks and resets
  logic core_clk = 0;
  logic ch_clk0 = 0;
  logic ch_clk1 = 0;
  logic ch_clk2 = 0;
  logic ch_clk3 = 0;
  logic ring_clk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 1;
  logic ch_rst_n0 = 1;
  logic ch_rst_n1 = 1;
  logic ch_rst_n2 = 1;
  logic ch_rst_n3 = 1;
  logic ring_rst_n = 1;
  int pause_cycles [4] = '{default: 0};
  realtime stretch [4] = '{default: 0.0};
  bit clock_halted [4] = '{default: 0};

  // ports
  logic ins_valid = 0;
  logic ins_ready;
  logic [127:0] ins_data = '0;
  logic res_valid;
  logic res_ready = 0;
  logic [63:0] res_data;
  logic ring_in_valid;
  logic [47:0] ring_in_data;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic phy0_rd_valid;
  logic [143:0] phy0_rd_word;
  logic phy0_cmd_valid;
  logic [31:0] phy0_cmd;
  logic phy0_wr_valid;
  logic [143:0] phy0_wr_word;
  logic phy1_rd_valid;
  logic [143:0] phy1_rd_word;
  logic phy1_cmd_valid;
  logic [31:0] phy1_cmd;
  logic phy1_wr_valid;
  logic [143:0] phy1_wr_word;
  logic phy2_rd_valid;
  logic [143:0] phy2_rd_word;
  logic phy2_cmd_valid;
  logic [31:0] phy2_cmd;
  logic phy2_wr_valid;
  logic [143:0] phy2_wr_word;
  logic phy3_rd_valid;
  logic [143:0] phy3_rd_word;
  logic phy3_cmd_valid;
  logic [31:0] phy3_cmd;
  logic phy3_wr_valid;
  logic [143:0] phy3_wr_word;
  logic [7:0] scan_out;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;

  jvu_top dut (
    .core_clk(core_clk),
    .ch_clk0(ch_clk0),
    .ch_clk1(ch_clk1),
    .ch_clk2(ch_clk2),
    .ch_clk3(ch_clk3),
    .ring_clk(ring_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .ch_rst_n0(ch_rst_n0),
    .ch_rst_n1(ch_rst_n1),
    .ch_rst_n2(ch_rst_n2),
    .ch_rst_n3(ch_rst_n3),
    .ring_rst_n(ring_rst_n),
    .ins_valid(ins_valid),
    .ins_ready(ins_ready),
    .ins_data(ins_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .phy0_rd_valid(phy0_rd_valid),
    .phy0_rd_word(phy0_rd_word),
    .phy0_cmd_valid(phy0_cmd_valid),
    .phy0_cmd(phy0_cmd),
    .phy0_wr_valid(phy0_wr_valid),
    .phy0_wr_word(phy0_wr_word),
    .phy1_rd_valid(phy1_rd_valid),
    .phy1_rd_word(phy1_rd_word),
    .phy1_cmd_valid(phy1_cmd_valid),
    .phy1_cmd(phy1_cmd),
    .phy1_wr_valid(phy1_wr_valid),
    .phy1_wr_word(phy1_wr_word),
    .phy2_rd_valid(phy2_rd_valid),
    .phy2_rd_word(phy2_rd_word),
    .phy2_cmd_valid(phy2_cmd_valid),
    .phy2_cmd(phy2_cmd),
    .phy2_wr_valid(phy2_wr_valid),
    .phy2_wr_word(phy2_wr_word),
    .phy3_rd_valid(phy3_rd_valid),
    .phy3_rd_word(phy3_rd_word),
    .phy3_cmd_valid(phy3_cmd_valid),
    .phy3_cmd(phy3_cmd),
    .phy3_wr_valid(phy3_wr_valid),
    .phy3_wr_word(phy3_wr_word),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  jvu_phy_model u_phy0 (
    .channel(0),
    .clock(ch_clk0),
    .reset_n(ch_rst_n0),
    .rd_valid(phy0_rd_valid),
    .rd_word(phy0_rd_word),
    .cmd_valid(phy0_cmd_valid),
    .cmd(phy0_cmd),
    .wr_valid(phy0_wr_valid),
    .wr_word(phy0_wr_word)
  );

  jvu_phy_model u_phy1 (
    .channel(1),
    .clock(ch_clk1),
    .reset_n(ch_rst_n1),
    .rd_valid(phy1_rd_valid),
    .rd_word(phy1_rd_word),
    .cmd_valid(phy1_cmd_valid),
    .cmd(phy1_cmd),
    .wr_valid(phy1_wr_valid),
    .wr_word(phy1_wr_word)
  );

  jvu_phy_model u_phy2 (
    .channel(2),
    .clock(ch_clk2),
    .reset_n(ch_rst_n2),
    .rd_valid(phy2_rd_valid),
    .rd_word(phy2_rd_word),
    .cmd_valid(phy2_cmd_valid),
    .cmd(phy2_cmd),
    .wr_valid(phy2_wr_valid),
    .wr_word(phy2_wr_word)
  );

  jvu_phy_model u_phy3 (
    .channel(3),
    .clock(ch_clk3),
    .reset_n(ch_rst_n3),
    .rd_valid(phy3_rd_valid),
    .rd_word(phy3_rd_word),
    .cmd_valid(phy3_cmd_valid),
    .cmd(phy3_cmd),
    .wr_valid(phy3_wr_valid),
    .wr_word(phy3_wr_word)
  );

  jvu_ring_master u_ring (
    .clock(ring_clk),
    .reset_n(ring_rst_n),
    .in_valid(ring_in_valid),
    .in_data(ring_in_data),
    .out_valid(ring_out_valid),
    .out_data(ring_out_data)
  );

  // clocks

  function automatic void set_channel_clock(int channel, logic value);
    case (channel)
      0: ch_clk0 = value;
      1: ch_clk1 = value;
      2: ch_clk2 = value;
      default: ch_clk3 = value;
    endcase
  endfunction

  function automatic logic channel_reset(int channel);
    case (channel)
      0: return ch_rst_n0;
      1: return ch_rst_n1;
      2: return ch_rst_n2;
      default: return ch_rst_n3;
    endcase
  endfunction

  function automatic void set_channel_reset(int channel, logic value);
    if (!value && channel_reset(channel))
      reset_asserted[channel] = $realtime;
    case (channel)
      0: ch_rst_n0 = value;
      1: ch_rst_n1 = value;
      2: ch_rst_n2 = value;
      default: ch_rst_n3 = value;
    endcase
  endfunction

  task automatic run_channel_clock(int channel);
    realtime high;
    wait (configured);
    #(channel_phase[channel]);
    forever begin
      // delays round to whole ps, so an odd period in ps gives the low phase the extra one
      high = $floor(channel_period[channel] * 500.0 + 0.001) / 1000.0;
      set_channel_clock(channel, 1);
      #(high);
      set_channel_clock(channel, 0);
      #(channel_period[channel] - high);
      if (pause_cycles[channel] > 0) begin
        #(pause_cycles[channel] * channel_period[channel]);
        pause_cycles[channel] = 0;
      end
      if (stretch[channel] > 0.0) begin
        #(stretch[channel]);
        stretch[channel] = 0.0;
      end
      while (clock_halted[channel])
        #(channel_period[channel]);
    end
  endtask

  // every reset is asserted by an edge, so that the synchronizers' asynchronous clear acts
  initial begin
    #(0.05);
    core_rst_n = 0;
    ring_rst_n = 0;
    for (int c = 0; c < 4; c++)
      set_channel_reset(c, 0);
  end

  initial run_channel_clock(0);
  initial run_channel_clock(1);
  initial run_channel_clock(2);
  initial run_channel_clock(3);

  initial begin
    wait (configured);
    forever begin
      #(core_period / 2.0);
      core_clk = 1;
      #(core_period / 2.0);
      core_clk = 0;
    end
  end

  initial begin
    wait (configured);
    #(3.3);
    forever begin
      ring_clk = 1;
      #(RING_PERIOD / 2.0);
      ring_clk = 0;
      #(RING_PERIOD / 2.0);
    end
  end

  // scan_clk runs only in the run that checks scan shift, so that the workload's activity leaves it out
  bit scan_clock_on = 0;

  initial begin
    wait (scan_clock_on);
    #(7.1);
    forever begin
      scan_clk = 1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 0;
      #(SCAN_PERIOD / 2.0);
    end
  end

  // edge times, for the rule that outputs change only at their clock's edges
  realtime core_edge = 0.0;
  realtime ring_edge = 0.0;
  realtime channel_edge [4] = '{default: 0.0};
  longint core_cycles = 0;

  // core edge times, kept while a case measures a latency in edges
  bit core_edges_kept = 0;
  realtime core_edge_times [$];
  realtime ins_ready_rise = 0.0;

  always @(posedge ins_ready) ins_ready_rise = $realtime;

  always @(posedge core_clk) begin
    core_edge = $realtime;
    core_cycles++;
    if (core_edges_kept)
      core_edge_times.push_back($realtime);
  end
  always @(posedge ring_clk) ring_edge = $realtime;
  always @(posedge ch_clk0) channel_edge[0] = $realtime;
  always @(posedge ch_clk1) channel_edge[1] = $realtime;
  always @(posedge ch_clk2) channel_edge[2] = $realtime;
  always @(posedge ch_clk3) channel_edge[3] = $realtime;

  realtime scan_edge = 0.0;
  bit shift_mode = 0;
  bit outputs_judged = 0;
  int output_change_errors = 0;

  always @(posedge scan_clk) scan_edge = $realtime;

  // in scan shift every register is clocked by scan_clk
  function automatic void output_changed(string group, realtime edge_time);
    if (shift_mode)
      edge_time = scan_edge;
    if (outputs_judged && $realtime != edge_time) begin
      output_change_errors++;
      if (output_change_errors <= 5)
        error($sformatf("%s outputs changed between clock edges (last edge %0.3f ns)", group, edge_time));
    end
  endfunction

  always @(ins_ready or res_valid or res_data) output_changed("core", core_edge);
  always @(ring_out_valid or ring_out_data) output_changed("ring", ring_edge);
  always @(phy0_cmd_valid or phy0_cmd or phy0_wr_valid or phy0_wr_word) output_changed("phy0", channel_edge[0]);
  always @(phy1_cmd_valid or phy1_cmd or phy1_wr_valid or phy1_wr_word) output_changed("phy1", channel_edge[1]);
  always @(phy2_cmd_valid or phy2_cmd or phy2_wr_valid or phy2_wr_word) output_changed("phy2", channel_edge[2]);
  always @(phy3_cmd_valid or phy3_cmd or phy3_wr_valid or phy3_wr_word) output_changed("phy3", channel_edge[3]);
  always @(scan_out) if (shift_mode) output_changed("scan", scan_edge);

  // reset windows, counted in edges of the reset's own clock
  int core_low_edges = 0;
  int core_release_edges = 1000;

  realtime first_reset_acted = 1.0e12;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_edges++;
      if (core_low_edges == CORE_RESET_EDGES && first_reset_acted > $realtime)
        first_reset_acted = $realtime;
      core_release_edges = 0;
    end
    else begin
      core_low_edges = 0;
      if (core_release_edges < 1000)
        core_release_edges++;
    end
    if (!shift_mode
        && (core_low_edges >= CORE_RESET_EDGES || (core_rst_n && core_release_edges <= CORE_RESET_EDGES))) begin
      if (ins_ready)
        error("ins_ready high while the core domain is in reset");
      if (res_valid)
        error("res_valid high while the core domain is in reset");
    end
  end

  // instruction driver
  logic [127:0] offer_queue [$];
  int offer_gap_max = 0;
  int gap_left = 0;

  typedef struct {
    realtime stamp;
    logic [127:0] bits;
  } acceptance_t;

  acceptance_t acceptances [$];
  int accepted_count = 0;

  always @(posedge core_clk) begin
    acceptance_t entry;
    if (ins_valid && ins_ready) begin
      entry.stamp = $realtime;
      entry.bits = ins_data;
      acceptances.push_back(entry);
      accepted_count++;
      if (offer_queue.size() > 0)
        void'(offer_queue.pop_front());
      gap_left = offer_gap_max > 0 ? random_range(0, offer_gap_max) : 0;
    end
    #(CORE_INPUT_DELAY);
    if (offer_queue.size() > 0 && gap_left == 0) begin
      ins_valid = 1;
      ins_data = offer_queue[0];
    end
    else begin
      ins_valid = 0;
      if (gap_left > 0)
        gap_left--;
    end
  end

  // result monitor
  typedef struct {
    realtime stamp;
    realtime shown;
    logic [63:0] data;
    longint ready_low_cycles;
  } result_t;

  result_t results [$];
  logic [63:0] result_by_id [int];
  int ready_mode = 0;
  int ready_percent = 100;
  int ready_low_length = 0;
  int ready_high_length = 0;
  int ready_phase = 0;
  bit ready_hold = 0;
  longint ready_low_cycles = 0;
  realtime result_shown = 0.0;
  bit result_showing = 0;

  // the first edge at which each result is offered
  always @(posedge core_clk) begin
    result_t entry;
    if (res_valid && !result_showing) begin
      result_showing = 1;
      result_shown = $realtime;
    end
    if (!res_valid)
      result_showing = 0;
    if (res_valid && res_ready) begin
      entry.stamp = $realtime;
      entry.shown = result_shown;
      entry.data = res_data;
      entry.ready_low_cycles = ready_low_cycles;
      results.push_back(entry);
      result_showing = 0;
    end
    if (!res_ready)
      ready_low_cycles++;
    #(CORE_INPUT_DELAY);
    if (ready_hold || !core_rst_n)
      res_ready = 0;
    else if (ready_mode == 1)
      res_ready = random_range(1, 100) <= ready_percent;
    else if (ready_mode == 2) begin
      ready_phase++;
      if (ready_phase >= ready_low_length + ready_high_length)
        ready_phase = 0;
      res_ready = ready_phase >= ready_low_length;
    end
    else
      res_ready = 1;
  end

  // instructions as the bench tracks them
  typedef struct {
    int id;
    logic [127:0] bits;
    int opcode;
    int vd;
    int va;
    int vb;
    int op;
    int aop;
    int first;
    int rows;
    int address;
    logic [7:0] tag;
    logic [31:0] scalar;
    bit legal;
    bit writes_rows;
    realtime accept_stamp;
    int program_index;
    bit unsure;
    bit lost;
    int writes;
    int next_row;
    logic [127:0] written;
    bit extra_attributed;
  } instruction_t;

  instruction_t ins [int];
  int instruction_count = 0;
  int outstanding [$];
  int plan [$];

  // per-run expected results of case files
  logic [63:0] case_results [int];
  logic [127:0] case_program [$];

  // what each instruction touched
  logic [511:0] row_log [int];
  logic [143:0] load_word [int];
  bit load_missing [int];
  logic [143:0] store_log [int];
  int store_count [int];

  // channels on which a channel reset discarded the words of a STORE whose result had already returned
  logic [3:0] store_lost [int];
  realtime last_store_stamp [4] = '{default: 0.0};

  // expected phy commands
  typedef struct {
    int id;
    bit write;
    logic [26:0] address;
    int length;
    int row;
  } expected_burst_t;

  typedef struct {
    int id;
    int row;
  } owner_t;

  expected_burst_t expected_bursts [4][$];
  owner_t burst_owner [4][int];

  // due time of the last word of each channel's read bursts, and of those issued before the last core reset
  realtime read_due_end [4] = '{default: 0.0};
  realtime drain_reset_stamp = 1.0e12;
  realtime drain_due_end = 0.0;

  // words waiting for their bank write
  typedef struct {
    int id;
    int row;
    logic [127:0] data;
    bit care;
    realtime stamp;
  } pairing_t;

  pairing_t pairing [4][$];

  // register file model, with a care mask, and the contents seen through the macro model
  logic [511:0] model_data [4][128] = '{default: '{default: 0}};
  logic [511:0] model_care [4][128] = '{default: '{default: 0}};
  logic [511:0] shadow [4][128] = '{default: '{default: 0}};
  logic [15:0] shadow_written [4][128] = '{default: '{default: 0}};

  // reset events
  localparam int CORE_ASSERT = 0;
  localparam int CORE_LOST = 1;
  localparam int CORE_RELEASED = 2;
  localparam int CHANNEL_ASSERT = 3;

  typedef struct {
    realtime stamp;
    int kind;
    int channel;
  } reset_event_t;

  reset_event_t reset_events [$];

  // channel reset windows at the ports, for the quiet time that follows each
  typedef struct {
    realtime asserted;
    realtime released;
  } reset_window_t;

  reset_window_t channel_windows [4][$];

  // statistics and figures
  longint rows_checked = 0;
  longint words_paired = 0;
  longint fill_rows_written = 0;
  longint results_checked = 0;
  longint store_words_checked = 0;
  real worst_pin_to_bank = 0.0;
  bit pin_to_bank_measured = 0;
  real worst_pause_latency = 0.0;
  realtime pause_window_end [4] = '{default: 0.0};
  int fred_worst = 0;
  int fred_measured = 0;
  realtime last_result_stamp = 0.0;
  longint last_result_ready_low = 0;
  int corrected_words_plain = 0;
  int corrected_words_mixed = 0;
  int uncorrectable_words = 0;
  logic [3:0] error_corrected_must = 0;
  logic [3:0] error_corrected_may = 0;
  logic [3:0] error_uncorrectable = 0;
  logic [3:0] error_missing = 0;
  logic [3:0] error_dropped = 0;
  logic [3:0] error_dropped_may = 0;
  bit error_illegal = 0;
  int word_error_events = 0;
  int word_error_events_uncertain = 0;
  int illegal_results = 0;
  int aborted_results = 0;
  int lost_instructions = 0;
  bit counters_uncertain = 0;
  bit overrun_loads [int];
  logic [3:0] overrun_corrupted = 0;

  function automatic string hex128(logic [127:0] value);
    return $sformatf("%032h", value);
  endfunction

  function automatic int row_key(int id, int row);
    return id * 128 + row;
  endfunction

  function automatic int word_key(int id, int row, int channel);
    return (id * 128 + row) * 4 + channel;
  endfunction

  function automatic logic [26:0] address_of(int value);
    return value[26:0];
  endfunction

  // instruction fields
  function automatic instruction_t decode_instruction(logic [127:0] bits);
    instruction_t entry;
    entry.id = 0;
    entry.accept_stamp = 0.0;
    entry.unsure = 0;
    entry.lost = 0;
    entry.writes = 0;
    entry.next_row = 0;
    entry.extra_attributed = 0;
    entry.bits = bits;
    entry.opcode = int'(bits[3:0]);
    entry.vd = int'(bits[5:4]);
    entry.va = int'(bits[7:6]);
    entry.vb = int'(bits[9:8]);
    entry.op = int'(bits[12:10]);
    entry.aop = int'(bits[14:13]);
    entry.first = int'(bits[22:16]);
    entry.rows = int'(bits[30:24]) + 1;
    entry.tag = bits[39:32];
    entry.scalar = bits[95:64];
    entry.address = int'(bits[122:96]);
    entry.legal = entry.opcode >= 1 && entry.opcode <= 4 && entry.first + entry.rows <= MAX_ROWS;
    if (entry.opcode == 3 && entry.op > 6)
      entry.legal = 0;
    if (entry.opcode == 4 && entry.op > 5)
      entry.legal = 0;
    entry.writes_rows = entry.legal && (entry.opcode == 1 || entry.opcode == 3);
    entry.program_index = -1;
    entry.written = '0;
    return entry;
  endfunction

  function automatic logic [127:0] instruction_bits(int opcode, int vd, int va, int vb, int op, int aop, int first,
                                                    int rows, int tag, int scalar, int address);
    logic [127:0] bits = '0;
    bits[3:0] = opcode[3:0];
    bits[5:4] = vd[1:0];
    bits[7:6] = va[1:0];
    bits[9:8] = vb[1:0];
    bits[12:10] = op[2:0];
    bits[14:13] = aop[1:0];
    bits[22:16] = first[6:0];
    bits[30:24] = 7'(rows - 1);
    bits[39:32] = tag[7:0];
    bits[95:64] = scalar;
    bits[122:96] = address[26:0];
    return bits;
  endfunction

  function automatic string describe(int id);
    string names [5] = '{"illegal", "LOAD", "STORE", "IOP", "FRED"};
    int opcode = ins[id].opcode;
    return $sformatf("#%0d %s tag %02h V%0d/V%0d/V%0d rows %0d+%0d address 0x%0h", id,
                     opcode >= 1 && opcode <= 4 ? names[opcode] : names[0], ins[id].tag, ins[id].vd, ins[id].va,
                     ins[id].vb, ins[id].first, ins[id].rows, ins[id].address);
  endfunction

  // an accepted instruction, with the phy bursts and bank rows it is expected to produce
  function automatic void accept(acceptance_t accepted);
    instruction_t entry = decode_instruction(accepted.bits);
    int address;
    int remaining;
    int row;
    expected_burst_t burst;
    entry.id = instruction_count;
    entry.accept_stamp = accepted.stamp;

    // a channel reset takes up to its minimum length to reach the top, which can start this instruction before then
    // and abort it
    for (int c = 0; c < 4; c++)
      if (channel_windows[c].size() > 0 && channel_windows[c][$].asserted <= accepted.stamp
          && accepted.stamp - channel_windows[c][$].asserted < CHANNEL_RESET_MINIMUM * channel_period[c])
        entry.unsure = 1;

    if (case_run)
      entry.program_index = instruction_count;
    instruction_count++;
    ins[entry.id] = entry;
    outstanding.push_back(entry.id);
    if (entry.writes_rows)
      plan.push_back(entry.id);

    if (entry.legal && (entry.opcode == 1 || entry.opcode == 2)) begin
      address = entry.address;
      remaining = entry.rows;
      row = 0;
      while (remaining > 0) begin
        burst.id = entry.id;
        burst.write = entry.opcode == 2;
        burst.address = address_of(address);
        burst.length = 16 - address % 16;
        if (burst.length > remaining)
          burst.length = remaining;
        burst.row = row;
        for (int c = 0; c < 4; c++)
          expected_bursts[c].push_back(burst);
        address = (address + burst.length) % (1 << 27);
        row += burst.length;
        remaining -= burst.length;
      end
    end
  endfunction

  // match a phy command to the oldest expected burst, past bursts that a reset may have cut short
  function automatic void take_command(command_t command);
    int channel = command.channel;
    owner_t owner;
    owner.id = -1;
    owner.row = 0;
    for (int i = 0; i < expected_bursts[channel].size(); i++) begin
      expected_burst_t burst = expected_bursts[channel][i];
      if (burst.write == command.write && burst.address == command.address && burst.length == command.length) begin
        for (int j = 0; j < i; j++)
          if (!ins[expected_bursts[channel][j].id].unsure)
            error($sformatf("phy %0d: burst at 0x%0h of %s skipped by a %s command at 0x%0h", channel,
                            expected_bursts[channel][j].address, describe(expected_bursts[channel][j].id),
                            command.write ? "write" : "read", command.address));
        owner.id = burst.id;
        owner.row = burst.row;
        for (int j = 0; j <= i; j++)
          void'(expected_bursts[channel].pop_front());
        break;
      end
      if (!ins[burst.id].unsure)
        break;
    end
    if (!command.write) begin
      realtime due_end = command.stamp + (phy_latency + command.length - 2) * channel_period[channel];
      if (owner.id >= 0 && ins[owner.id].accept_stamp > drain_reset_stamp && command.stamp <= drain_due_end)
        error($sformatf("phy %0d: read command of %s before the last word of a burst issued before the core reset was due (%0.3f ns)",
                        channel, describe(owner.id), drain_due_end));
      if (due_end > read_due_end[channel])
        read_due_end[channel] = due_end;
    end
    if (owner.id < 0)
      error($sformatf("phy %0d: unexpected %s command at 0x%0h for %0d words%s", channel,
                      command.write ? "write" : "read", command.address, command.length,
                      expected_bursts[channel].size() > 0 ? $sformatf(", expected 0x%0h for %0d words of %s",
                      expected_bursts[channel][0].address, expected_bursts[channel][0].length,
                      describe(expected_bursts[channel][0].id)) : ""));
    burst_owner[channel][command.serial] = owner;
  endfunction

  function automatic int oldest_outstanding_load();
    foreach (outstanding[i])
      if (ins[outstanding[i]].opcode == 1 && ins[outstanding[i]].legal)
        return outstanding[i];
    return -1;
  endfunction

  function automatic void take_delivery(delivery_t delivery);
    int channel = delivery.channel;
    owner_t owner;
    int id;
    int row;
    int key;
    pairing_t entry;
    bit corrected;
    bit uncorrectable;

    if (delivery.kind == EXTRA && delivery.serial == -2) begin
      error_dropped_may[channel] = 1;
      word_error_events_uncertain = 1;
      note($sformatf("phy %0d: word driven in the first cycle after the channel reset", channel));
      return;
    end
    if (delivery.kind == EXTRA) begin
      id = oldest_outstanding_load();
      if (id >= 0 && !ins[id].unsure)
        ins[id].extra_attributed = 1;
      error_dropped[channel] = 1;
      word_error_events++;
      note($sformatf("phy %0d: extra word injected%s", channel, id >= 0 ? {" while ", describe(id), " fills"} :
                     " with no LOAD filling"));
      return;
    end

    note_fill(delivery);
    if (!burst_owner[channel].exists(delivery.serial))
      return;
    owner = burst_owner[channel][delivery.serial];
    id = owner.id;
    if (id < 0)
      return;
    row = owner.row + delivery.index;
    key = word_key(id, row, channel);
    if (delivery.kind == MISSING) begin
      load_missing[key] = 1;
      error_missing[channel] = 1;
      word_error_events++;
      note($sformatf("phy %0d: word of row %0d of %s withheld", channel, ins[id].first + row, describe(id)));
    end
    else
      load_word[key] = delivery.word;

    if (ins[id].unsure || ins[id].lost)
      return;
    entry.id = id;
    entry.row = row;
    entry.stamp = delivery.stamp;
    if (delivery.kind == MISSING) begin
      entry.data = '0;
      entry.care = 0;
    end
    else begin
      decode(delivery.word, entry.data, corrected, uncorrectable);
      entry.care = !uncorrectable;
    end
    pairing[channel].push_back(entry);
  endfunction

  function automatic void take_store_word(store_word_t word);
    owner_t owner;
    int key;
    if (!burst_owner[word.channel].exists(word.serial))
      return;
    owner = burst_owner[word.channel][word.serial];
    if (owner.id < 0)
      return;
    key = word_key(owner.id, owner.row + word.index, word.channel);
    store_log[key] = word.word;
    last_store_stamp[word.channel] = word.stamp;
    if (store_count.exists(key))
      store_count[key]++;
    else
      store_count[key] = 1;
  endfunction

  // one row write: all eight macros of one sub-bank at one address in one cycle
  function automatic void take_row_write(jvu_bank_log_pkg::bank_write_t group [$]);
    logic [15:0] seen = '0;
    logic [511:0] data = '0;
    int sub_bank = group[0].macro >= 0 ? (group[0].macro >> 1) & 1 : 0;
    logic [7:0] address = group[0].address;
    int register_number;
    int row;
    bit complete = 1;
    int taker = -1;

    foreach (group[i]) begin
      int macro = group[i].macro;
      if (macro < 0)
        continue;
      seen[macro] = 1;
      data[(macro >> 2) * 128 + (macro & 1) * 64 +: 64] = group[i].data;
      if (((macro >> 1) & 1) != sub_bank || group[i].address != address)
        complete = 0;
    end
    for (int c = 0; c < 4; c++)
      for (int h = 0; h < 2; h++)
        if (!seen[c * 4 + sub_bank * 2 + h])
          complete = 0;
    if (group.size() != 8)
      complete = 0;
    if (!complete) begin
      string list = "";
      foreach (group[i])
        list = {list, $sformatf(" macro %0d address %0d", group[i].macro, group[i].address)};
      error($sformatf("bank write that is not one whole row of one sub-bank in one cycle:%s", list));
    end

    register_number = sub_bank * 2 + address[7];
    row = int'(address[6:0]);
    foreach (group[i])
      if (group[i].macro >= 0) begin
        int macro = group[i].macro;
        int r = ((macro >> 1) & 1) * 2 + group[i].address[7];
        shadow[r][group[i].address[6:0]][(macro >> 2) * 128 + (macro & 1) * 64 +: 64] = group[i].data;
        shadow_written[r][group[i].address[6:0]][macro >> 2 << 2 | (macro & 1)] = 1;
      end

    // the write belongs to the oldest instruction in the plan that can take it
    for (int i = 0; i < plan.size(); i++) begin
      int id = plan[i];
      bit complete_rows = ins[id].writes >= ins[id].rows;
      bit fits = 0;
      if (!complete_rows) begin
        if (ins[id].opcode == 1)
          fits = ins[id].vd == register_number && ins[id].first + ins[id].next_row == row;
        else
          fits = ins[id].vd == register_number && row >= ins[id].first && row < ins[id].first + ins[id].rows
                 && !ins[id].written[row - ins[id].first];
      end
      if (fits) begin
        taker = id;
        break;
      end
      if (!complete_rows && !ins[id].unsure && !ins[id].lost) begin
        error($sformatf("bank write of V%0d row %0d while %s still has rows %s", register_number, row, describe(id),
                        ins[id].opcode == 1 ? $sformatf("from row %0d", ins[id].first + ins[id].next_row) : "to write"));
        break;
      end
    end
    if (taker < 0) begin
      error($sformatf("bank write of V%0d row %0d outside every LOAD and IOP in progress", register_number, row));
      return;
    end

    ins[taker].writes++;
    ins[taker].written[row - ins[taker].first] = 1;
    if (ins[taker].opcode == 1)
      ins[taker].next_row++;
    row_log[row_key(taker, row - ins[taker].first)] = data;
    if (ins[taker].opcode == 1)
      fill_rows_written++;

    if (ins[taker].opcode == 1 && !ins[taker].unsure && !ins[taker].lost)
      pair_row(taker, row - ins[taker].first, data, group[0].stamp);
  endfunction

  // the words of a LOAD row against what the phys delivered, in arrival order
  function automatic void pair_row(int id, int relative_row, logic [511:0] data, realtime stamp);
    real latency;
    real worst = 0.0;
    bit paused = 0;
    realtime launch_first = 1.0e12;
    realtime launch_last = 0.0;
    int launches = 0;
    for (int c = 0; c < 4; c++) begin
      pairing_t entry;
      while (pairing[c].size() > 0 && pairing[c][0].id != id && ins[pairing[c][0].id].unsure)
        void'(pairing[c].pop_front());
      if (pairing[c].size() == 0) begin
        error($sformatf("row %0d of %s written before its channel %0d word reached the phy pins",
                        ins[id].first + relative_row, describe(id), c));
        continue;
      end
      entry = pairing[c].pop_front();
      if (entry.id != id || entry.row != relative_row) begin
        error($sformatf("row %0d of %s written with channel %0d word for row %0d of #%0d", ins[id].first + relative_row,
                        describe(id), c, entry.row, entry.id));
        continue;
      end
      words_paired++;
      launches++;
      if (entry.stamp < launch_first)
        launch_first = entry.stamp;
      if (entry.stamp > launch_last)
        launch_last = entry.stamp;
      if (entry.care && data[c * 128 +: 128] != entry.data && overrun_loads.exists(id))
        overrun_corrupted[c] = 1;
      else if (entry.care && data[c * 128 +: 128] != entry.data)
        error($sformatf("row %0d of %s channel %0d: written %s, delivered %s", ins[id].first + relative_row,
                        describe(id), c, hex128(data[c * 128 +: 128]), hex128(entry.data)));
      latency = (stamp - entry.stamp) / core_period;
      if (entry.stamp < pause_window_end[0] || entry.stamp < pause_window_end[1] || entry.stamp < pause_window_end[2]
          || entry.stamp < pause_window_end[3])
        paused = 1;
      if (latency > worst)
        worst = latency;
    end
    rows_checked++;
    if (launches == 4 && !paused)
      judge_launch_spread(id, relative_row, launch_last - launch_first);
    if (paused) begin
      if (worst > worst_pause_latency)
        worst_pause_latency = worst;
      return;
    end
    pin_to_bank_measured = 1;
    if (worst > worst_pin_to_bank)
      worst_pin_to_bank = worst;
    if (worst > PIN_TO_BANK_LIMIT)
      error($sformatf("row %0d of %s reached the bank %0.2f core cycles after its word was launched at the phy",
                      ins[id].first + relative_row, describe(id), worst));
  endfunction

  // model of the instructions, applied in result order
  function automatic logic [31:0] integer_operation(int op, logic [31:0] a, logic [31:0] scalar);
    case (op)
      0: return a + scalar;
      1: return a - scalar;
      2: return a & scalar;
      3: return a | scalar;
      4: return a ^ scalar;
      5: return $signed(a) <= $signed(scalar) ? a : scalar;
      default: return $signed(a) >= $signed(scalar) ? a : scalar;
    endcase
  endfunction

  function automatic void compare_row(string what, int id, int relative_row, logic [511:0] expected,
                                      logic [511:0] care);
    logic [511:0] written;
    if (!row_log.exists(row_key(id, relative_row))) begin
      error($sformatf("row %0d of %s never written", ins[id].first + relative_row, describe(id)));
      return;
    end
    written = row_log[row_key(id, relative_row)];
    rows_checked++;
    if (((written ^ expected) & care) != 0)
      for (int c = 0; c < 4; c++)
        if (((written[c * 128 +: 128] ^ expected[c * 128 +: 128]) & care[c * 128 +: 128]) != 0)
          error($sformatf("%s row %0d of %s channel %0d: written %s, expected %s", what, ins[id].first + relative_row,
                          describe(id), c, hex128(written[c * 128 +: 128]), hex128(expected[c * 128 +: 128])));
  endfunction

  function automatic void apply_load(int id, bit aborted, bit check);
    int vd = ins[id].vd;
    for (int r = 0; r < ins[id].rows; r++) begin
      int row = ins[id].first + r;
      logic [511:0] data = '0;
      logic [511:0] care = '1;
      if (aborted || overrun_loads.exists(id)) begin
        model_care[vd][row] = '0;
        continue;
      end
      for (int c = 0; c < 4; c++) begin
        int key = word_key(id, r, c);
        bit corrected;
        bit uncorrectable;
        logic [127:0] stripe;
        if (load_missing.exists(key))
          care[c * 128 +: 128] = '0;
        else if (!load_word.exists(key)) begin
          error($sformatf("row %0d of %s: no word was delivered on channel %0d", row, describe(id), c));
          care[c * 128 +: 128] = '0;
        end
        else begin
          decode(load_word[key], stripe, corrected, uncorrectable);
          data[c * 128 +: 128] = stripe;
          if (uncorrectable)
            care[c * 128 +: 128] = '0;
        end
      end
      if (check)
        compare_row("LOAD", id, r, data, care);
      model_data[vd][row] = data;
      model_care[vd][row] = care;
    end
  endfunction

  function automatic void apply_iop(int id);
    int vd = ins[id].vd;
    int va = ins[id].va;
    for (int r = 0; r < ins[id].rows; r++) begin
      int row = ins[id].first + r;
      logic [511:0] source = model_data[va][row];
      logic [511:0] source_care = model_care[va][row];
      logic [511:0] data = '0;
      logic [511:0] care = '0;
      for (int e = 0; e < 16; e++) begin
        data[e * 32 +: 32] = integer_operation(ins[id].op, source[e * 32 +: 32], ins[id].scalar);
        care[e * 32 +: 32] = &source_care[e * 32 +: 32] ? 32'hFFFF_FFFF : 32'h0;
      end
      compare_row("IOP", id, r, data, care);
      model_data[vd][row] = data;
      model_care[vd][row] = care;
    end
  endfunction

  // a STORE's words can still be on their way to the phys when its result returns
  logic [511:0] store_expected [int];
  logic [511:0] store_care [int];
  int pending_stores [$];

  function automatic void snapshot_store(int id);
    for (int r = 0; r < ins[id].rows; r++) begin
      store_expected[row_key(id, r)] = model_data[ins[id].va][ins[id].first + r];
      store_care[row_key(id, r)] = model_care[ins[id].va][ins[id].first + r];
    end
    pending_stores.push_back(id);
  endfunction

  function automatic bit store_lost_on(int id, int channel);
    return store_lost.exists(id) && store_lost[id][channel];
  endfunction

  function automatic bit store_arrived(int id);
    for (int r = 0; r < ins[id].rows; r++)
      for (int c = 0; c < 4; c++)
        if (!store_count.exists(word_key(id, r, c)) && !store_lost_on(id, c))
          return 0;
    return 1;
  endfunction

  function automatic void check_store(int id);
    for (int r = 0; r < ins[id].rows; r++)
      for (int c = 0; c < 4; c++) begin
        int key = word_key(id, r, c);
        logic [127:0] expected = store_expected[row_key(id, r)][c * 128 +: 128];
        logic [127:0] care = store_care[row_key(id, r)][c * 128 +: 128];
        if (store_lost_on(id, c))
          continue;
        if (!store_count.exists(key)) begin
          error($sformatf("row %0d of %s: no write word reached phy %0d", ins[id].first + r, describe(id), c));
          continue;
        end
        if (store_count[key] != 1)
          error($sformatf("row %0d of %s: %0d write words at phy %0d", ins[id].first + r, describe(id),
                          store_count[key], c));
        store_words_checked++;
        if (((store_log[key][127:0] ^ expected) & care) != 0)
          error($sformatf("row %0d of %s: phy %0d got %s, expected %s", ins[id].first + r, describe(id), c,
                          hex128(store_log[key][127:0]), hex128(expected)));
      end
  endfunction

  function automatic void check_arrived_stores(bit final_check);
    for (int i = 0; i < pending_stores.size(); i++)
      if (final_check || store_arrived(pending_stores[i])) begin
        check_store(pending_stores[i]);
        pending_stores.delete(i);
        i--;
      end
  endfunction

  // status a LOAD must report, from the words the phys delivered
  function automatic logic [63:0] expected_result(int id);
    logic [63:0] result = '0;
    result[7:0] = ins[id].tag;
    result[11:8] = ins[id].bits[3:0];
    if (!ins[id].legal) begin
      result[16] = 1;
      return result;
    end
    if (ins[id].opcode == 1) begin
      for (int r = 0; r < ins[id].rows; r++)
        for (int c = 0; c < 4; c++) begin
          int key = word_key(id, r, c);
          logic [127:0] data;
          bit corrected;
          bit uncorrectable;
          if (load_missing.exists(key)) begin
            result[13] = 1;
            result[14] = 1;
          end
          else if (load_word.exists(key)) begin
            decode(load_word[key], data, corrected, uncorrectable);
            result[12] = result[12] | corrected;
            result[13] = result[13] | uncorrectable;
          end
        end
      if (ins[id].extra_attributed)
        result[14] = 1;
      if (overrun_loads.exists(id) && overrun_corrupted != 0)
        result[14] = 1;
    end
    return result;
  endfunction

  function automatic void count_load_words(int id);
    for (int r = 0; r < ins[id].rows; r++)
      for (int c = 0; c < 4; c++) begin
        int key = word_key(id, r, c);
        logic [127:0] data;
        bit corrected;
        bit uncorrectable;
        if (load_missing.exists(key)) begin
          uncorrectable_words++;
          error_uncorrectable[c] = 1;
          continue;
        end
        if (!load_word.exists(key))
          continue;
        decode(load_word[key], data, corrected, uncorrectable);
        if (uncorrectable) begin
          uncorrectable_words++;
          error_uncorrectable[c] = 1;
          if (corrected) begin
            corrected_words_mixed++;
            error_corrected_may[c] = 1;
          end
        end
        else if (corrected) begin
          corrected_words_plain++;
          error_corrected_must[c] = 1;
        end
      end
  endfunction

  function automatic void remove_from(ref int list [$], input int id);
    for (int i = 0; i < list.size(); i++)
      if (list[i] == id) begin
        list.delete(i);
        return;
      end
  endfunction

  function automatic void purge_bursts(int id, bit complain);
    for (int c = 0; c < 4; c++)
      for (int i = expected_bursts[c].size() - 1; i >= 0; i--)
        if (expected_bursts[c][i].id == id) begin
          if (complain && !clock_halted[c])
            error($sformatf("phy %0d: burst at 0x%0h of %s never issued", c, expected_bursts[c][i].address,
                            describe(id)));
          expected_bursts[c].delete(i);
        end
  endfunction

  function automatic void purge_pairing(int id);
    for (int c = 0; c < 4; c++)
      for (int i = pairing[c].size() - 1; i >= 0; i--)
        if (pairing[c][i].id == id)
          pairing[c].delete(i);
  endfunction

  // an aborted instruction completes only once every partition is drained, and a partition stays not drained for the
  // quiet time after its channel reset ends
  // The drain ends two core edges before its first aborted result is offered, and the results that the same drain
  // ends follow one another. A reset asserted less than its minimum length before the drain ended is left out,
  // because the top may have ended the drain before that reset reached it.
  realtime drain_end = 0.0;
  bit last_result_aborted = 0;

  function automatic void check_abort_timing(result_t result, int id);
    if (!last_result_aborted || result.shown - last_result_stamp > 1.5 * core_period)
      drain_end = result.shown - 2 * core_period;
    for (int c = 0; c < 4; c++)
      foreach (channel_windows[c][i]) begin
        reset_window_t window = channel_windows[c][i];
        if (window.asserted >= drain_end - CHANNEL_RESET_MINIMUM * channel_period[c])
          continue;
        if (window.released > drain_end)
          error($sformatf("aborted result of %s from a drain that ended while channel %0d was still in reset",
                          describe(id), c));
        else if (drain_end - window.released < CHANNEL_QUIET_CYCLES * channel_period[c])
          error($sformatf("aborted result of %s from a drain that ended %0.1f channel cycles after the reset of channel %0d ended, within its %0d-cycle quiet time",
                          describe(id), (drain_end - window.released) / channel_period[c], c, CHANNEL_QUIET_CYCLES));
      end
  endfunction

  // results arrive in instruction order
  function automatic void take_result(result_t result);
    int id;
    logic [63:0] expected;
    bit aborted = result.data[15];
    realtime start;
    int cycles;
    int opcode;

    results_checked++;
    if (outstanding.size() == 0) begin
      error($sformatf("result %016h with no instruction outstanding", result.data));
      return;
    end
    id = outstanding.pop_front();
    result_by_id[id] = result.data;

    if (case_run && ins[id].program_index >= 0 && case_results.exists(ins[id].program_index))
      expected = case_results[ins[id].program_index];
    else
      expected = expected_result(id);

    if (aborted) begin
      aborted_results++;
      if (!ins[id].unsure || !ins[id].legal || !(ins[id].opcode == 1 || ins[id].opcode == 2))
        error($sformatf("result %016h of %s aborted with no channel reset during it", result.data, describe(id)));
      if (result.data[11:0] != expected[11:0] || result.data[16] || result.data[63:17] != 0)
        error($sformatf("aborted result %016h of %s has a wrong tag, opcode or field (expected %016h but for status)",
                        result.data, describe(id), expected));
      check_abort_timing(result, id);
    end
    else if (result.data != expected)
      error($sformatf("result %016h of %s, expected %016h", result.data, describe(id), expected));
    if (result.data[16])
      illegal_results++;
    if (!ins[id].legal)
      error_illegal = 1;

    opcode = ins[id].opcode;
    if (ins[id].legal) begin
      case (opcode)
        1: begin
          if (!aborted) begin
            if (ins[id].writes != ins[id].rows)
              error($sformatf("%s completed with %0d of its rows written", describe(id), ins[id].writes));
            count_load_words(id);
          end
          apply_load(id, aborted, ins[id].unsure && !aborted);
        end
        2: begin
          if (!aborted)
            snapshot_store(id);
        end
        3: apply_iop(id);
        default: begin
          if (!ins[id].unsure && result.ready_low_cycles == last_result_ready_low && ins[id].rows == MAX_ROWS
              && (ins[id].va >> 1) != (ins[id].vb >> 1)) begin
            start = ins[id].accept_stamp > last_result_stamp ? ins[id].accept_stamp : last_result_stamp;
            cycles = int'((result.stamp - start) / core_period + 0.5);
            fred_measured++;
            if (cycles > fred_worst)
              fred_worst = cycles;
            if (cycles > (jvu_pkg::FP_LANES == 4 ? 200 : 330))
              error($sformatf("%s took %0d core cycles from issue to result", describe(id), cycles));
          end
        end
      endcase
    end
    purge_bursts(id, !aborted && ins[id].legal);
    purge_pairing(id);
    remove_from(plan, id);
    last_result_stamp = result.stamp;
    last_result_ready_low = result.ready_low_cycles;
    last_result_aborted = aborted;
  endfunction

  function automatic void mark_unsure(realtime stamp);
    foreach (outstanding[i])
      if (ins[outstanding[i]].accept_stamp < stamp) begin
        ins[outstanding[i]].unsure = 1;
        purge_pairing(outstanding[i]);
      end
  endfunction

  function automatic void lose_outstanding(realtime stamp);
    while (outstanding.size() > 0) begin
      int id = outstanding.pop_front();
      ins[id].lost = 1;
      ins[id].unsure = 1;
      lost_instructions++;
      purge_pairing(id);
      if (ins[id].writes_rows)
        for (int r = 0; r < ins[id].rows; r++)
          model_care[ins[id].vd][ins[id].first + r] = '0;
    end
  endfunction

  function automatic void release_lost();
    for (int i = plan.size() - 1; i >= 0; i--)
      if (ins[plan[i]].lost)
        plan.delete(i);
    foreach (ins[id])
      if (ins[id].lost)
        purge_bursts(id, 0);
  endfunction

  function automatic void take_reset(reset_event_t event_entry);
    case (event_entry.kind)
      CORE_ASSERT: begin
        mark_unsure(event_entry.stamp);
        drain_reset_stamp = event_entry.stamp;
        drain_due_end = 0.0;
        for (int c = 0; c < 4; c++)
          if (read_due_end[c] > drain_due_end)
            drain_due_end = read_due_end[c];
      end
      CORE_LOST: lose_outstanding(event_entry.stamp);
      CORE_RELEASED: release_lost();
      default: mark_unsure(event_entry.stamp);
    endcase
  endfunction

  // every event before now, in the order in which they can depend on one another
  function automatic void process_events(realtime now);
    jvu_bank_log_pkg::bank_write_t group [$];
    while (acceptances.size() > 0 && acceptances[0].stamp < now)
      accept(acceptances.pop_front());
    while (commands.size() > 0 && commands[0].stamp < now)
      take_command(commands.pop_front());
    while (deliveries.size() > 0 && deliveries[0].stamp < now)
      take_delivery(deliveries.pop_front());
    while (store_words.size() > 0 && store_words[0].stamp < now)
      take_store_word(store_words.pop_front());
    while (jvu_bank_log_pkg::writes.size() > 0 && jvu_bank_log_pkg::writes[0].stamp < now) begin
      group.delete();
      group.push_back(jvu_bank_log_pkg::writes.pop_front());
      while (jvu_bank_log_pkg::writes.size() > 0 && jvu_bank_log_pkg::writes[0].stamp == group[0].stamp)
        group.push_back(jvu_bank_log_pkg::writes.pop_front());
      if (group[0].stamp > first_reset_acted)
        take_row_write(group);
    end
    while (results.size() > 0 && results[0].stamp < now)
      take_result(results.pop_front());
    if (pending_stores.size() > 0)
      check_arrived_stores(0);
    while (reset_events.size() > 0 && reset_events[0].stamp < now)
      take_reset(reset_events.pop_front());
  endfunction

  always @(negedge core_clk) if (!shift_mode) process_events($realtime);

  // hex files with // comments, @ addresses and x digits for bits that are not checked
  logic [511:0] hex_values [int];
  logic [511:0] hex_cares [int];

  function automatic int hex_digit(byte character);
    if (character >= "0" && character <= "9")
      return character - "0";
    if (character >= "a" && character <= "f")
      return character - "a" + 10;
    if (character >= "A" && character <= "F")
      return character - "A" + 10;
    if (character == "x" || character == "X")
      return 16;
    return -1;
  endfunction

  function automatic int read_hex(string path);
    int handle;
    string line;
    int index = 0;
    int count = 0;
    hex_values.delete();
    hex_cares.delete();
    handle = $fopen(path, "r");
    if (handle == 0) begin
      error($sformatf("cannot open %s", path));
      return -1;
    end
    while ($fgets(line, handle) > 0) begin
      logic [511:0] value = '0;
      logic [511:0] care = '0;
      int digits = 0;
      bit is_address = 0;
      for (int i = 0; i < line.len(); i++) begin
        byte character = line[i];
        int digit;
        if (character == "/")
          break;
        if (character == "@") begin
          is_address = 1;
          continue;
        end
        digit = hex_digit(character);
        if (digit < 0)
          continue;
        value = value << 4;
        care = care << 4;
        if (digit < 16) begin
          value[3:0] = digit[3:0];
          care[3:0] = 4'hF;
        end
        digits++;
      end
      if (digits == 0)
        continue;
      if (is_address)
        index = int'(value[31:0]);
      else begin
        hex_values[index] = value;
        hex_cares[index] = care;
        index++;
        count++;
      end
    end
    $fclose(handle);
    return count;
  endfunction

  // case files of the reference model
  int case_meta [4] = '{default: 0};
  logic [127:0] expected_dram_out [int];
  logic [511:0] expected_regs [int];
  logic [511:0] expected_regs_care [int];

  task automatic load_case(string name);
    string base = {"tests/cases/", name};
    int count;
    count = read_hex({base, ".meta.hex"});
    if (count < 4) begin
      error($sformatf("case %s: meta file has %0d words", name, count));
      return;
    end
    for (int i = 0; i < 4; i++)
      case_meta[i] = int'(hex_values[i][31:0]);
    if (case_meta[2] != jvu_pkg::FP_LANES)
      error($sformatf("case %s was written for %0d FP lanes, the design has %0d", name, case_meta[2],
                      jvu_pkg::FP_LANES));

    count = read_hex({base, ".program.hex"});
    if (count != case_meta[0])
      error($sformatf("case %s: %0d instructions, meta says %0d", name, count, case_meta[0]));
    case_program.delete();
    for (int i = 0; i < count; i++)
      case_program.push_back(hex_values[i][127:0]);

    count = read_hex({base, ".dram.hex"});
    foreach (hex_values[index]) begin
      if (index < 0 || index >= 4 * DRAM_WORDS)
        error($sformatf("case %s: dram index 0x%0h outside the model", name, index));
      else
        dram[index / DRAM_WORDS][index % DRAM_WORDS] = hex_values[index][143:0];
    end
    note($sformatf("case %s: %0d instructions, %0d dram words, phy latency %0d", name, case_meta[0], count,
                   case_meta[1]));

    count = read_hex({base, ".results.hex"});
    if (count != case_meta[3])
      error($sformatf("case %s: %0d results, meta says %0d", name, count, case_meta[3]));
    case_results.delete();
    foreach (hex_values[index])
      case_results[index] = hex_values[index][63:0];

    void'(read_hex({base, ".regs.hex"}));
    foreach (hex_values[index]) begin
      expected_regs[index] = hex_values[index];
      expected_regs_care[index] = hex_cares[index];
    end
    if (expected_regs.size() != 512)
      error($sformatf("case %s: register file image has %0d rows", name, expected_regs.size()));

    void'(read_hex({base, ".dram_out.hex"}));
    foreach (hex_values[index])
      expected_dram_out[index] = hex_values[index][127:0];
  endtask

  // ring accesses
  int ring_request_count = 0;

  task automatic ring_wait(int request_id, output ring_response_t response);
    int cycles = 0;
    forever begin
      @(posedge ring_clk);
      foreach (ring_responses[i])
        if (ring_responses[i].request == request_id) begin
          response = ring_responses[i];
          ring_responses.delete(i);
          return;
        end
      cycles++;
      if (cycles > 800) begin
        error($sformatf("ring: request %0d got nothing back", request_id));
        response.stamp = $realtime;
        response.request = request_id;
        response.kind = -1;
        response.own_slot = 0;
        response.lost = 1;
        response.data = '0;
        return;
      end
    end
  endtask

  task automatic ring_access(input int kind, input logic [7:0] address, input logic [31:0] data,
                             output ring_response_t response);
    slot_t slot;
    slot.valid = 1;
    slot.data = ring_slot(kind, 0, 5, address, data);
    slot.request = ring_request_count++;
    ring_script.push_back(slot);
    ring_wait(slot.request, response);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    ring_response_t response;
    ring_access(0, address, '0, response);
    if (response.lost || response.kind != 2)
      error($sformatf("ring: read of 0x%02h answered with kind %0d%s", address, response.kind,
                      response.lost ? " (lost)" : ""));
    data = response.data[31:0];
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    ring_response_t response;
    ring_access(1, address, data, response);
    if (response.lost || response.kind != 2)
      error($sformatf("ring: write of 0x%02h answered with kind %0d%s", address, response.kind,
                      response.lost ? " (lost)" : ""));
    else if (response.data[31:0] != data)
      error($sformatf("ring: write response to 0x%02h carries 0x%08h, written 0x%08h", address, response.data[31:0],
                      data));
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    ring_read(address, value);
    if (((value ^ expected) & mask) != 0)
      error($sformatf("register 0x%02h (%s) reads 0x%08h, expected 0x%08h under mask 0x%08h", address, what, value,
                      expected, mask));
  endtask

  // waits
  task automatic core_cycles_wait(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic bit phys_idle();
    for (int c = 0; c < 4; c++)
      if (pending_bursts[c] != 0 || write_open[c])
        return 0;
    return 1;
  endfunction

  bit idle_timeout = 0;

  task automatic wait_idle(string what, int limit = 200000);
    int cycles = 0;
    while (offer_queue.size() > 0 || acceptances.size() > 0 || outstanding.size() > 0 || results.size() > 0
           || !phys_idle() || res_valid) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > limit) begin
        error($sformatf("%s: not idle after %0d core cycles (%0d to offer, %0d outstanding)", what, cycles,
                        offer_queue.size(), outstanding.size()));
        idle_timeout = 1;
        return;
      end
    end
    core_cycles_wait(8);
  endtask

  task automatic wait_words(int channel, int count);
    int target = delivered_count[channel] + count;
    int cycles = 0;
    while (delivered_count[channel] < target) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > 50000) begin
        error($sformatf("phy %0d never delivered %0d more words", channel, count));
        return;
      end
    end
  endtask

  // resets at their minimum lengths
  realtime core_reset_asserted = 0.0;

  task automatic pulse_core_reset(real phase, realtime length = CORE_RESET_LENGTH);
    reset_event_t entry;
    ready_hold = 1;
    core_cycles_wait(1);
    #(0.05 + phase * (core_period - 0.1));
    core_rst_n = 0;
    core_reset_asserted = $realtime;
    entry.stamp = $realtime;
    entry.kind = CORE_ASSERT;
    entry.channel = -1;
    reset_events.push_back(entry);
    ring_busy_allowed = 1;
    fork
      begin
        repeat (CORE_RESET_EDGES) @(posedge core_clk);
        entry.stamp = $realtime;
        entry.kind = CORE_LOST;
        reset_events.push_back(entry);
      end
    join_none
    #(length);
    core_rst_n = 1;
    repeat (CORE_RESET_EDGES + 2) @(posedge core_clk);
    entry.stamp = $realtime;
    entry.kind = CORE_RELEASED;
    reset_events.push_back(entry);
    ready_hold = 0;
    counters_uncertain = 1;
    fork
      begin
        #(200.0);
        ring_busy_allowed = 0;
      end
    join_none
  endtask

  task automatic pulse_channel_reset(int channel, realtime offset, int cycles = CHANNEL_RESET_CYCLES);
    reset_event_t entry;
    reset_window_t window;
    #(offset);
    set_channel_reset(channel, 0);
    entry.stamp = $realtime;
    entry.kind = CHANNEL_ASSERT;
    entry.channel = channel;
    reset_events.push_back(entry);

    // fill the window field by field, because the simulator rounds $realtime to whole ns in an assignment pattern
    window.asserted = $realtime;
    window.released = 1.0e12;
    channel_windows[channel].push_back(window);
    #(cycles * channel_period[channel]);
    set_channel_reset(channel, 1);
    channel_windows[channel][$].released = $realtime;
  endtask

  // outputs are judged from the end of the first reset, which every domain has seen by then
  task automatic start_run();
    configured = 1;
    #(100.0);
    outputs_judged = 1;
    ring_rst_n = 1;
    #(3.1);
    for (int c = 0; c < 4; c++) begin
      set_channel_reset(c, 1);
      #(1.7);
    end
    core_rst_n = 1;
    core_cycles_wait(30);
    expect_register(8'h00, 32'h4A56_5501, '1, "ID");
    expect_register(8'h01, 32'd12, '1, "CONTROL after reset");
    ring_write(8'h01, phy_latency);
    expect_register(8'h01, phy_latency, '1, "CONTROL");
  endtask

  // dram image of random clean words
  function automatic void fill_dram(int base, int count);
    for (int a = base; a < base + count; a++)
      for (int c = 0; c < 4; c++)
        dram[c][a] = encode(random128());
  endfunction

  function automatic void offer(logic [127:0] bits);
    offer_queue.push_back(bits);
  endfunction

  // instructions are numbered in the order in which they are accepted, which is the order of offers
  function automatic int next_instruction_id();
    return accepted_count + offer_queue.size();
  endfunction

  // a LOAD that must end without abort or error, after wait_idle has taken its result
  function automatic void expect_clean_load(int id, string what);
    if (!result_by_id.exists(id))
      error($sformatf("%s: LOAD #%0d returned no result", what, id));
    else if (result_by_id[id][16:12] != 0)
      error($sformatf("%s: %s returned %016h, expected no abort and no error status", what, describe(id),
                      result_by_id[id]));
  endfunction

  int tag_counter = 0;

  function automatic void offer_load(int vd, int address, int first, int rows);
    offer(instruction_bits(1, vd, 0, 0, 0, 0, first, rows, tag_counter++, 0, address));
  endfunction

  function automatic void offer_store(int va, int address, int first, int rows);
    offer(instruction_bits(2, 0, va, 0, 0, 0, first, rows, tag_counter++, 0, address));
  endfunction

  function automatic void offer_iop(int vd, int va, int op, int scalar, int first, int rows);
    offer(instruction_bits(3, vd, va, 0, op, 0, first, rows, tag_counter++, scalar, 0));
  endfunction

  // final checks
  function automatic void check_register_file();
    for (int r = 0; r < 4; r++)
      for (int row = 0; row < 128; row++) begin
        int index = r * 128 + row;
        if (case_run) begin
          logic [511:0] care = expected_regs_care[index];
          for (int c = 0; c < 4; c++)
            if (care[c * 128 +: 128] != 0 && shadow_written[r][row][c * 4 +: 2] != 2'b11)
              error($sformatf("V%0d row %0d channel %0d: never written, the case expects data", r, row, c));
          if (((shadow[r][row] ^ expected_regs[index]) & care) != 0)
            error($sformatf("V%0d row %0d: register file holds %0128h, the case expects %0128h (x where not checked)",
                            r, row, shadow[r][row], expected_regs[index]));
          if (((model_data[r][row] ^ expected_regs[index]) & care & model_care[r][row]) != 0)
            error($sformatf("V%0d row %0d: the bench's model and the case file disagree", r, row));
        end
        else if (((shadow[r][row] ^ model_data[r][row]) & model_care[r][row]) != 0)
          error($sformatf("V%0d row %0d: register file holds %0128h, expected %0128h", r, row, shadow[r][row],
                          model_data[r][row]));
      end
  endfunction

  function automatic void check_dram_out();
    int compared = 0;
    foreach (expected_dram_out[index]) begin
      int c = index / DRAM_WORDS;
      int a = index % DRAM_WORDS;
      compared++;
      if (dram[c][a][127:0] != expected_dram_out[index])
        error($sformatf("dram channel %0d word 0x%04h holds %s, the case expects %s", c, a, hex128(dram[c][a][127:0]),
                        hex128(expected_dram_out[index])));
    end
    note($sformatf("%0d stored dram words compared with the case", compared));
  endfunction

  function automatic void check_accounting();
    check_arrived_stores(1);
    if (jvu_bank_log_pkg::unidentified != 0)
      error($sformatf("%0d register file macros not named u_sram_cC_bS_hH, first %s", jvu_bank_log_pkg::unidentified,
                      jvu_bank_log_pkg::unidentified_paths[0]));
    for (int m = 0; m < 16; m++)
      if (jvu_bank_log_pkg::instances[m] != 1)
        error($sformatf("register file macro c%0d_b%0d_h%0d found %0d times", m >> 2, (m >> 1) & 1, m & 1,
                        jvu_bank_log_pkg::instances[m]));
    if (offer_queue.size() != 0)
      error($sformatf("%0d instructions never accepted", offer_queue.size()));
    if (outstanding.size() != 0)
      error($sformatf("%0d instructions without a result, first %s", outstanding.size(), describe(outstanding[0])));
    for (int c = 0; c < 4; c++) begin
      foreach (expected_bursts[c][i])
        if (!ins[expected_bursts[c][i].id].unsure)
          error($sformatf("phy %0d: burst at 0x%0h of %s never issued", c, expected_bursts[c][i].address,
                          describe(expected_bursts[c][i].id)));
      if (pairing[c].size() != 0)
        error($sformatf("phy %0d: %0d delivered words never written to the banks", c, pairing[c].size()));
      if (write_open[c])
        error($sformatf("phy %0d: write burst left incomplete", c));
      if (pending_bursts[c] != 0)
        error($sformatf("phy %0d: read bursts still due at the end", c));
    end
  endfunction

  // registers at the end of a run, against what the bench saw
  task automatic check_registers_at_end();
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] mask;
    int corrected_count;

    expect_register(8'h00, 32'h4A56_5501, '1, "ID");
    expect_register(8'h02, {12'h0, 4'h0, 4'hF, 4'h0, 3'h0, 4'h0, 1'b1}, 32'h000F_FF1F, "STATUS at idle");
    ring_read(8'h03, value);
    expected = {10'h0, error_illegal, 1'b0, 4'h0, error_dropped, error_missing, error_uncorrectable,
                error_corrected_must};
    mask = 32'h003F_FFFF & ~{28'h0, error_corrected_may & ~error_corrected_must};
    mask &= ~{16'h0, error_dropped_may, 12'h0};
    if (counters_uncertain)
      mask &= 32'hFFFF_0000;
    if (((value ^ expected) & mask) != 0)
      error($sformatf("ERROR register reads 0x%08h, expected 0x%08h under mask 0x%08h", value, expected, mask));
    if (!counters_uncertain) begin
      expect_register(8'h04, 32'(results_checked), '1, "COUNT_INSTRUCTIONS");
      expect_register(8'h05, 32'(fill_rows_written), '1, "COUNT_FILL_ROWS");
      expect_register(8'h07, 32'(uncorrectable_words), '1, "COUNT_UNCORRECTABLE");
      ring_read(8'h06, value);
      if (value < corrected_words_plain || value > corrected_words_plain + corrected_words_mixed)
        error($sformatf("COUNT_CORRECTED reads %0d, expected %0d plus up to %0d words with one half uncorrectable",
                        value, corrected_words_plain, corrected_words_mixed));
      if (word_error_events_uncertain == 0)
        expect_register(8'h08, 32'(word_error_events), '1, "COUNT_WORD_ERRORS");
      ring_read(8'h09, value);
      if (value == 0 || longint'(value) > core_cycles)
        error($sformatf("COUNT_BUSY_CYCLES reads %0d after %0d core cycles", value, core_cycles));
    end
  endtask

  function automatic void print_figures();
    if (pin_to_bank_measured)
      $display("FIGURE pin_to_bank_cycles %0.2f", worst_pin_to_bank);
    $display("FIGURE cycles %0d", core_cycles);
  endfunction

  task automatic run_case(string name);
    case_run = 1;
    load_case(name);
    phy_latency = case_meta[1];
    start_run();
    foreach (case_program[i])
      offer(case_program[i]);
    wait_idle(name);
    check_register_file();
    check_dram_out();
  endtask

  // gapless fill rate over the longest run of back-to-back LOADs, measured at the phy pins
  realtime delivery_first [int];
  realtime delivery_last [int];
  longint delivery_words [int];

  function automatic void note_fill(delivery_t delivery);
    owner_t owner;
    if (delivery.kind != DELIVERED || !burst_owner[delivery.channel].exists(delivery.serial))
      return;
    owner = burst_owner[delivery.channel][delivery.serial];
    if (owner.id < 0)
      return;
    if (!delivery_words.exists(owner.id)) begin
      delivery_words[owner.id] = 0;
      delivery_first[owner.id] = delivery.stamp;
      delivery_last[owner.id] = delivery.stamp;
    end
    delivery_words[owner.id]++;
    if (delivery.stamp < delivery_first[owner.id])
      delivery_first[owner.id] = delivery.stamp;
    if (delivery.stamp > delivery_last[owner.id])
      delivery_last[owner.id] = delivery.stamp;
  endfunction

  function automatic void report_fill_rate();
    int best_first = -1;
    int best_last = -1;
    int best_words = 0;
    int i = 0;
    realtime first;
    realtime last;
    longint words;
    real rate;
    while (i < instruction_count) begin
      int j = i;
      int words_in_run = 0;
      while (j < instruction_count && ins[j].opcode == 1 && ins[j].legal) begin
        words_in_run += ins[j].rows;
        j++;
      end
      if (words_in_run > best_words) begin
        best_words = words_in_run;
        best_first = i;
        best_last = j - 1;
      end
      i = j > i ? j : i + 1;
    end
    if (best_first < 0) begin
      error("no LOAD to measure the fill rate on");
      return;
    end
    first = 1.0e12;
    last = 0.0;
    words = 0;
    for (int id = best_first; id <= best_last; id++) begin
      if (!delivery_words.exists(id)) begin
        error($sformatf("%s delivered no words", describe(id)));
        return;
      end
      words += delivery_words[id];
      if (delivery_first[id] < first)
        first = delivery_first[id];
      if (delivery_last[id] > last)
        last = delivery_last[id];
    end
    rate = 16.0 * words / (last - first + channel_period[0]);
    note($sformatf("fill of instructions %0d to %0d: %0d words from %0.3f to %0.3f ns", best_first, best_last, words,
                   first, last));
    $display("FIGURE fill_gbps %0.2f", rate);
  endfunction

  // skew_1pct, long fills with the channel clocks up to 1% apart at staggered phases
  task automatic run_skew();
    int address;
    logic [31:0] value;
    channel_period = '{1.244, 1.250, 1.254, 1.256};
    channel_phase = '{0.0, 0.37, 0.71, 1.02};
    phy_latency = 20;
    fill_dram(0, 4096);
    start_run();
    launch_spread_judged = 1;
    offer_gap_max = 2;
    for (int i = 0; i < 24; i++) begin
      address = random_range(0, 4096 - 128);
      if (i % 3 == 0)
        address = address & ~15;
      offer_load(i % 4, address, 0, 128);
    end
    wait_idle("skew_1pct");
    ring_read(8'h02, value);
    if (value[19:16] != 0)
      error($sformatf("STATUS shows receive buffer overflow 0x%0h", value[19:16]));
    ring_read(8'h03, value);
    if (value != 0)
      error($sformatf("ERROR register 0x%08h after the skewed fill", value));
    note($sformatf("skew_1pct done, worst pin-to-bank %0.2f core cycles", worst_pin_to_bank));
    // the fill runs at the slowest channel's word rate, so each channel is held back by no more than its clock gains
    // on the slowest, with four cycles allowed for the phases at the start of a fill
    for (int c = 0; c < 4; c++) begin
      real advantage = delivered_count[c] * (1.0 - channel_period[c] / channel_period[3]);
      note($sformatf("skew_1pct: channel %0d delayed its read commands by %0d cycles over %0d words (clock advantage %0.1f)",
                     c, gap_cycles[c], delivered_count[c], advantage));
      if (gap_cycles[c] > advantage + 4.0)
        error($sformatf("skew_1pct: channel %0d delayed its read commands by %0d cycles, %0.1f more than its clock gains",
                        c, gap_cycles[c], gap_cycles[c] - advantage));
    end

    // lead_after_abort
    for (int i = 0; i < 4; i++) begin
      offer_load(i % 4, random_range(0, 4096 - 128), 0, 128);
      wait_words(0, 40 + 13 * i);
      pulse_channel_reset(1 + i % 3, (i * 0.29));
      offer_load((i + 1) % 4, random_range(0, 4096 - 128), 0, 128);
      wait_idle("lead_after_abort");
    end
    error_dropped_may = 4'hF;
    word_error_events_uncertain = 1;
    note("lead_after_abort done");
    report_launch_spread("skew");
  endtask

  task automatic run_fred_latency();
    run_case("fred_latency");
    if (fred_measured == 0)
      error("no FRED of 128 rows on two sub-banks was measured");
    $display("FIGURE fred_cycles %0d", fred_worst);
  endtask


  // back-pressure, with results held back until the result queue and then the instruction queue fill
  int saturated_cycles = 0;
  int saturations = 0;
  longint accepted_at_saturation = 0;

  // after 900 cycles without a result taken every issued instruction has finished, so nothing more may be accepted
  task automatic watch_saturation();
    logic [31:0] value;
    forever begin
      @(posedge core_clk);
      if (!res_ready)
        saturated_cycles++;
      else
        saturated_cycles = 0;
      if (saturated_cycles == 900 && ins_valid && res_valid) begin
        accepted_at_saturation = accepted_count;
        if (ins_ready)
          error("ins_ready high after 900 cycles in which no result was taken");
        ring_read(8'h02, value);
        if (value[4:1] != 4'd8)
          error($sformatf("STATUS shows %0d instructions queued while no result is taken", value[4:1]));
        saturations++;
        while (!res_ready) begin
          @(posedge core_clk);
          if (accepted_count != accepted_at_saturation) begin
            error($sformatf("%0d instructions accepted while the queues were full and no result was taken",
                            accepted_count - accepted_at_saturation));
            accepted_at_saturation = accepted_count;
          end
        end
      end
    end
  endtask

  task automatic run_backpressure();
    ready_mode = 2;
    ready_low_length = 1200;
    ready_high_length = 150;
    offer_gap_max = 0;
    fork
      watch_saturation();
    join_none
    run_case("basic");
    if (saturations == 0)
      error("the instruction queue never filled under back-pressure");
    note($sformatf("queues found full %0d times", saturations));
  endtask

  // register ring
  task automatic ring_raw(int kind, int hops, int return_hops, logic [7:0] address, logic [31:0] data);
    slot_t slot;
    slot.valid = 1;
    slot.data = ring_slot(kind, hops, return_hops, address, data);
    slot.request = -1;
    ring_script.push_back(slot);
  endtask

  task automatic ring_empty(int count);
    slot_t slot;
    slot.valid = 0;
    slot.data = '0;
    slot.request = -1;
    repeat (count) ring_script.push_back(slot);
  endtask

  task automatic ring_drain();
    while (ring_script.size() > 0)
      @(posedge ring_clk);
    repeat (4) @(posedge ring_clk);
  endtask

  task automatic run_ring();
    ring_response_t first;
    ring_response_t second;
    ring_response_t response;
    logic [31:0] value;
    slot_t slot;
    int request_a;
    int request_b;
    logic [7:0] unlisted [6] = '{8'h0A, 8'h0F, 8'h10, 8'h7F, 8'h80, 8'hFF};
    logic [31:0] patterns [3] = '{32'hA5A5_5A5A, 32'hFFFF_FFFF, 32'h0000_0004};

    phy_latency = 16;
    fill_dram(0, 1024);
    scan_clock_on = 1;
    start_run();

    // every register after reset
    expect_register(8'h02, {12'h0, 4'h0, 4'hF, 4'h0, 3'h0, 4'h0, 1'b1}, 32'h000F_FF1F, "STATUS after reset");
    expect_register(8'h03, 0, 32'h003F_FFFF, "ERROR after reset");
    for (int a = 4; a <= 9; a++)
      expect_register(a[7:0], 0, '1, "counter after reset");

    // unlisted addresses read zero and ignore writes
    foreach (unlisted[i]) begin
      expect_register(unlisted[i], 0, '1, "unlisted address");
      ring_write(unlisted[i], 32'hFFFF_FFFF);
      expect_register(unlisted[i], 0, '1, "unlisted address after a write");
    end

    // read-only registers ignore writes
    ring_write(8'h00, 32'h0);
    expect_register(8'h00, 32'h4A56_5501, '1, "ID after a write");
    ring_write(8'h02, 32'h0);
    expect_register(8'h02, 32'h0000_F001, 32'h000F_FF1F, "STATUS after a write");

    // CONTROL and the counters keep what is written while idle
    foreach (patterns[i]) begin
      ring_write(8'h01, patterns[i]);
      expect_register(8'h01, patterns[i], 32'h3F, "CONTROL");
      for (int a = 4; a <= 9; a++) begin
        ring_write(a[7:0], patterns[i] ^ a);
        expect_register(a[7:0], patterns[i] ^ a, '1, "counter written while idle");
      end
    end
    ring_write(8'h01, phy_latency);
    for (int a = 4; a <= 9; a++)
      ring_write(a[7:0], 0);

    // slots for other nodes pass with one hop less, of every kind
    for (int kind = 0; kind < 4; kind++)
      for (int hops = 1; hops < 8; hops++)
        ring_raw(kind, hops, random_range(0, 7), random32() & 8'hFF, random32());
    ring_drain();

    // a response addressed here is removed and flagged, and ERROR clears by writing ones
    ring_raw(2, 0, 3, 8'h04, 32'h1234_5678);
    ring_raw(3, 0, 1, 8'h01, 32'h0);
    ring_drain();
    if (ring_removed != 2)
      error($sformatf("ring: %0d of 2 responses with hop count zero were removed", ring_removed));
    expect_register(8'h03, 32'h0010_0000, 32'h003F_FFFF, "ERROR after removed responses");
    ring_write(8'h03, 32'h0);
    expect_register(8'h03, 32'h0010_0000, 32'h003F_FFFF, "ERROR after writing zero");
    ring_write(8'h03, 32'h0010_0000);
    expect_register(8'h03, 32'h0, 32'h003F_FFFF, "ERROR after writing one");

    // ring_busy
    request_a = ring_request_count++;
    request_b = ring_request_count++;
    slot.valid = 1;
    slot.data = ring_slot(0, 0, 2, 8'h00, 32'h0);
    slot.request = request_a;
    ring_script.push_back(slot);
    slot.data = ring_slot(0, 0, 6, 8'h01, 32'h0);
    slot.request = request_b;
    ring_script.push_back(slot);
    ring_wait(request_a, first);
    ring_wait(request_b, second);
    if (first.lost || first.kind != 2 || first.data[31:0] != 32'h4A56_5501)
      error($sformatf("ring_busy: first request answered with kind %0d data 0x%08h", first.kind, first.data[31:0]));
    if (second.lost || second.kind != 3 || !second.own_slot)
      error($sformatf("ring_busy: second request answered with kind %0d%s", second.kind,
                      second.own_slot ? "" : " outside its own slot"));

    // a response waits for an empty slot while the ring is full
    slot.data = ring_slot(0, 0, 4, 8'h00, 32'h0);
    slot.request = ring_request_count++;
    ring_script.push_back(slot);
    for (int i = 0; i < 40; i++)
      ring_raw(random_range(0, 3), random_range(1, 7), 0, 8'hEE, random32());
    ring_wait(slot.request, response);
    if (response.lost || response.kind != 2 || response.data[31:0] != 32'h4A56_5501)
      error($sformatf("ring: read behind a full ring answered with kind %0d", response.kind));
    ring_drain();

    // an illegal instruction sets its error bit
    offer(instruction_bits(7, 1, 0, 0, 0, 0, 0, 4, tag_counter++, 0, 0));
    wait_idle("illegal instruction");
    expect_register(8'h03, 32'h0020_0000, 32'h003F_FFFF, "ERROR after an illegal instruction");
    ring_write(8'h03, 32'h0020_0000);
    error_illegal = 0;

    // registers while a LOAD fills
    offer_load(0, 16, 0, 128);
    offer_load(2, 300, 0, 128);
    wait_words(0, 20);
    ring_read(8'h02, value);
    if (value[0])
      error("STATUS shows idle while a LOAD fills");
    ring_access(1, 8'h01, 32'd30, response);
    if (response.lost || response.kind != 3)
      error($sformatf("write of CONTROL while busy answered with kind %0d, not refused", response.kind));
    expect_register(8'h01, phy_latency, '1, "CONTROL after a refused write");
    ring_write(8'h09, 32'h8000_0000);
    ring_write(8'h05, 32'h4000_0000);
    wait_idle("fill during register writes");
    ring_read(8'h09, value);
    if (value < 32'h8000_0000 || value > 32'h8000_0000 + 32'(core_cycles))
      error($sformatf("COUNT_BUSY_CYCLES written during a LOAD reads 0x%08h, not the written value plus busy cycles",
                      value));
    ring_read(8'h05, value);
    if (value < 32'h4000_0000 || value > 32'h4000_0000 + 256)
      error($sformatf("COUNT_FILL_ROWS written during a fill reads 0x%08h, not the written value plus rows", value));
    ring_write(8'h05, 32'(fill_rows_written));
    ring_write(8'h09, 32'd1);
  endtask

  // word faults at the phy
  task automatic offer_after_gap(int cycles, logic [127:0] first, logic [127:0] second);
    int accepted = accepted_count;
    offer(first);
    while (accepted_count == accepted)
      @(posedge core_clk);
    core_cycles_wait(cycles);
    offer(second);
  endtask

  task automatic run_faults();
    longint gaps [4];
    int long_pauses [2] = '{4, 5};
    int store_pauses [2] = '{12, 40};
    phy_latency = 16;
    fill_dram(0, 4096);
    start_run();
    offer_gap_max = 0;

    // load_gap_load, with long and short gaps
    offer_load(0, 256, 0, 128);
    wait_idle("load_gap_load");
    core_cycles_wait(40);
    offer_load(2, 515, 5, 100);
    wait_idle("load_gap_load");
    for (int gap = 0; gap < 12; gap++)
      offer_after_gap(gap, instruction_bits(1, gap % 4, 0, 0, 0, 0, 10 * (gap % 8), 3, tag_counter++, 0, 1000 + 7 * gap),
                      instruction_bits(1, (gap + 1) % 4, 0, 0, 0, 0, 90, 2, tag_counter++, 0, 1500 + 5 * gap));
    wait_idle("load_gap_load short gaps");
    note("load_gap_load done");

    // gap_two_cycles, where the other channels must be held back
    for (int c = 0; c < 4; c++)
      gaps[c] = gap_cycles[c];
    offer_load(1, 2048, 0, 128);
    wait_words(1, 40);
    pause_cycles[1] = 2;
    for (int c = 0; c < 4; c++)
      pause_window_end[c] = $realtime + 120 * channel_period[c];
    wait_idle("gap_two_cycles");
    for (int c = 0; c < 4; c++)
      if (c != 1 && gap_cycles[c] == gaps[c])
        error($sformatf("gap_two_cycles: channel %0d never delayed a read command after channel 1 fell behind", c));
    note($sformatf("gap_two_cycles done, worst pin-to-bank in the pause window %0.2f core cycles", worst_pause_latency));
    // the pause leaves the other channels two words ahead, and one correction of one cycle brings the lead under two;
    // a second correction while the first is still in the loop from command to count would over-correct
    for (int c = 0; c < 4; c++)
      if (c != 1 && gap_cycles[c] - gaps[c] > 1)
        error($sformatf("gap_two_cycles: channel %0d delayed its read commands by %0d cycles for a lead of two words",
                        c, gap_cycles[c] - gaps[c]));

    // lead_window: with a PHY latency of 40 the loop from a delayed command to the counts spans several bursts, in
    // which the partition must ignore fill_lead; a pause of two cycles on channel 0 then costs each other channel at
    // most two cycles of delay, one for each word of lead
    ring_write(8'h01, 32'd40);
    phy_latency = 40;
    for (int c = 0; c < 4; c++)
      gaps[c] = gap_cycles[c];
    offer_load(3, 3072, 0, 128);
    wait_words(0, 24);
    pause_cycles[0] = 2;
    for (int c = 0; c < 4; c++)
      pause_window_end[c] = $realtime + 120 * channel_period[c];
    wait_idle("lead_window");
    for (int c = 1; c < 4; c++) begin
      note($sformatf("lead_window: channel %0d delayed its read commands by %0d cycles", c, gap_cycles[c] - gaps[c]));
      if (gap_cycles[c] == gaps[c])
        error($sformatf("lead_window: channel %0d never delayed a read command after channel 0 fell behind", c));
      if (gap_cycles[c] - gaps[c] > 2)
        error($sformatf("lead_window: channel %0d delayed its read commands by %0d cycles for a lead of two words", c,
                        gap_cycles[c] - gaps[c]));
    end
    ring_write(8'h01, 32'd16);
    phy_latency = 16;
    note("lead_window done");

    // deskew_full: a longer pause of one channel fills the other partitions' deskew queues, which then leave words in
    // their receive buffers until the paused channel catches up; no word is lost and no buffer overflows
    foreach (long_pauses[i]) begin
      logic [31:0] value;
      offer_load(i % 4, 2560 + 256 * i, 0, 128);
      wait_words(2, 30 + 9 * i);
      pause_cycles[2] = long_pauses[i];
      for (int c = 0; c < 4; c++)
        pause_window_end[c] = $realtime + 140 * channel_period[c];
      wait_idle("deskew_full");
      ring_read(8'h02, value);
      if (value[19:16] != 0)
        error($sformatf("deskew_full: STATUS shows receive buffer overflow 0x%0h after a pause of %0d cycles",
                        value[19:16], long_pauses[i]));
    end
    note("deskew_full done");

    // store_pause: channel 0's clock stops in mid-STORE, so its transmit buffer stays full and the top must wait for
    // its credits; every row reaches each PHY exactly once
    foreach (store_pauses[i]) begin
      offer_store(i % 4, 4096 + 256 * i, 0, 128);
      await_write_words(0, 20 + 7 * i);
      pause_cycles[0] = store_pauses[i];
      wait_idle("store_pause");
    end
    note("store_pause done");

    // drain_latency: a four-row STORE, then one-row LOADs that fill the instruction queue behind it; the first LOAD
    // waits only for the drain, so it leaves the queue at the seventh core edge after the last PHY takes the STORE's
    // last word; each trial pauses one channel once its PHY has the write command, so that it drains last, and moves
    // that channel's phase
    for (int trial = 0; trial < 8; trial++) begin
      int last = trial % 4;
      int cycles = 0;
      int edges = 0;
      bit coincident = 0;
      realtime taken = 0.0;
      realtime freed;
      stretch[last] = 0.05 + 0.29 * trial;
      wait_idle("drain_latency");
      last_store_stamp = '{default: 0.0};
      core_edge_times.delete();
      core_edges_kept = 1;
      offer_store(trial % 4, 5120 + 16 * trial, 0, 4);
      for (int i = 0; i < 9; i++)
        offer_load((trial + 1 + i) % 4, random_range(0, 4000), 8 * i + trial, 1);
      while (!write_open[last] && cycles < 2000) begin
        @(posedge core_clk);
        cycles++;
      end
      pause_cycles[last] = 6;
      while (ins_ready && cycles < 2000) begin
        @(posedge core_clk);
        cycles++;
      end
      while (!ins_ready && cycles < 2000) begin
        @(posedge core_clk);
        cycles++;
      end
      freed = ins_ready_rise;
      core_cycles_wait(2);
      core_edges_kept = 0;
      if (cycles >= 2000) begin
        error("drain_latency: the instruction queue never filled and emptied behind the STORE");
        continue;
      end
      for (int c = 0; c < 4; c++)
        if (last_store_stamp[c] > taken)
          taken = last_store_stamp[c];
      foreach (core_edge_times[i]) begin
        if (core_edge_times[i] > taken + 0.0005 && core_edge_times[i] < freed + 0.0005)
          edges++;
        if (core_edge_times[i] > taken - 0.0005 && core_edge_times[i] < taken + 0.0005)
          coincident = 1;
      end
      if (edges != 7 && !(coincident && edges == 6))
        error($sformatf("drain_latency: the LOAD that waited for the drain left the queue at core edge %0d after phy %0d took the STORE's last word, expected 7",
                        edges, last));
    end
    wait_idle("drain_latency");
    note("drain_latency done");

    // store_credits: a channel reset while a finished STORE's entries wait in a stopped partition's transmit buffer
    // must refund every discarded entry, so that with that clock stopped again a STORE of 16 rows sends exactly five
    // rows (six credits less the command) to each other PHY; the reset is asserted while the clock is still stopped so
    // that no entry leaves first, and the second STORE starts from buffers that the first reset emptied
    for (int k = 0; k < 4; k++) begin
      int counts [4];
      for (int rows = 2; rows <= 4; rows += 2) begin
        int id;
        wait_idle("store_credits");
        id = instruction_count;
        clock_halted[k] = 1;
        offer_store(k, 6144 + 64 * k + 16 * rows, 0, rows);
        wait_idle("store_credits");
        store_lost[id] = 4'b0001 << k;
        fork
          pulse_channel_reset(k, 0.0);
        join_none
        #(0.01);
        clock_halted[k] = 0;
        #(1.0);
        while (!channel_reset(k))
          @(posedge core_clk);
      end
      wait_idle("store_credits");
      clock_halted[k] = 1;
      for (int c = 0; c < 4; c++)
        counts[c] = write_word_count[c];
      offer_store((k + 1) % 4, 7168 + 16 * k, 0, 16);
      core_cycles_wait(150);
      for (int c = 0; c < 4; c++)
        if (c != k && write_word_count[c] - counts[c] != 5)
          error($sformatf("store_credits: phy %0d took %0d words of a STORE while channel %0d was stopped, expected 5",
                          c, write_word_count[c] - counts[c], k));
      clock_halted[k] = 0;
      wait_idle("store_credits");
    end
    note("store_credits done");

    // extra_word before a fill's first word, with no LOAD filling, and in a lead gap in mid-stream
    offer_load(3, 700, 0, 64);
    wait_idle("extra_word");
    extra_after[2] = delivered_count[2];
    offer_load(0, 800, 0, 128);
    wait_idle("extra_word");
    offer_load(1, 1100, 40, 32);
    wait_idle("extra_word");
    extra_when_idle[1] = 1;
    extra_after[1] = delivered_count[1];
    core_cycles_wait(20);
    extra_when_idle[1] = 0;
    offer_load(2, 1200, 0, 16);
    wait_idle("extra_word");
    offer_load(3, 1300, 0, 128);
    wait_words(3, 30);
    pause_cycles[3] = 2;
    for (int c = 0; c < 4; c++)
      pause_window_end[c] = $realtime + 120 * channel_period[c];
    extra_after[0] = delivered_count[0];
    wait_idle("extra_word");
    if (extra_after[0] >= 0) begin
      error("extra_word: channel 0 delivered no gap in mid-stream after channel 3 fell behind");
      extra_after[0] = -1;
    end
    note("extra_word done");

    // missing_word in mid-burst and as the last word of a fill
    missing_at[3] = delivered_count[3] + 50;
    offer_load(3, 1500, 0, 128);
    wait_idle("missing_word");
    missing_at[0] = delivered_count[0] + 15;
    offer_load(0, 1700, 100, 16);
    wait_idle("missing_word");
    offer_load(1, 1800, 0, 64);
    wait_idle("missing_word");
    note("missing_word done");
  endtask

  // resets at their minimum lengths, swept across the phases of the clocks
  task automatic await_write_words(int channel, int count);
    int target = write_word_count[channel] + count;
    int cycles = 0;
    while (write_word_count[channel] < target) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > 50000) begin
        error($sformatf("phy %0d never took %0d more write words", channel, count));
        return;
      end
    end
  endtask

  task automatic run_resets();
    ring_response_t response;
    int channel;
    phy_latency = 12;
    fill_dram(0, 8192);
    start_run();
    offer_gap_max = 0;

    // reset_channel_mid_load, with the assertion swept over a channel period
    for (int k = 0; k < 8; k++) begin
      channel = k % 4;
      return_after_reset[channel] = k[0];
      offer_load(k % 4, random_range(0, 4000), 0, 128);
      wait_words(channel, 30 + 3 * k);
      extra_at_release[channel] = k[1];
      pulse_channel_reset(channel, k * channel_period[channel] / 8.0);
      offer_load((k + 1) % 4, random_range(0, 4000), 0, 128);
      wait_idle("reset_channel_mid_load");
    end
    return_after_reset = '{1, 1, 1, 1};
    note("reset_channel_mid_load done");

    // reset_core_mid_load, with a ring request while the core is in reset
    for (int k = 0; k < 6; k++) begin
      offer_load(k % 4, random_range(0, 4000), 0, 128);
      wait_words(k % 4, 30 + 5 * k);
      fork
        pulse_core_reset(k / 6.0);
        begin
          realtime asked;
          #(k[0] ? 30.0 : 12.0);
          asked = $realtime;
          ring_access(0, 8'h00, '0, response);
          if (!response.lost && response.kind != 3)
            error($sformatf("ring request sent %0.1f ns after core_rst_n fell answered %0.1f ns after it with kind %0d, %s",
                            asked - core_reset_asserted, response.stamp - core_reset_asserted, response.kind,
                            "not busy"));
        end
      join_none
      #(1.0);
      wait (!core_rst_n);
      wait (core_rst_n);
      offer_load((k + 2) % 4, random_range(0, 4000), 0, 128);
      wait_idle("reset_core_mid_load");
      #(200.0);
      expect_register(8'h01, 12, 32'h3F, "CONTROL after a core reset");
    end
    note("reset_core_mid_load done");

    // reset_core_mid_store
    for (int k = 0; k < 4; k++) begin
      offer_load(1, random_range(0, 4000), 0, 128);
      offer_store(1, 4096 + 256 * k + 3 * k, 0, 128);
      await_write_words(k % 4, 20 + 9 * k);
      pulse_core_reset(k / 4.0);
      offer_load(2, random_range(0, 4000), 0, 128);
      offer_store(2, 6144 + 256 * k, 0, 128);
      offer_load(3, 6144 + 256 * k, 0, 128);
      wait_idle("reset_core_mid_store");
    end
    note("reset_core_mid_store done");

    // reset_core_minimum: a core reset of minimum length just after a read command, so that bursts issued before it
    // are still due when it ends, and a LOAD offered in the first cycle after it, which must wait for the drain
    for (int k = 0; k < 4; k++) begin
      int commands;
      channel = k % 4;
      offer_load(k % 4, 16 * random_range(0, 240), 0, 128);
      commands = read_command_count[channel] + 2 + k % 3;
      while (read_command_count[channel] < commands)
        @(posedge core_clk);
      fork
        pulse_core_reset(k / 4.0, CORE_RESET_MINIMUM);
      join_none
      #(1.0);
      wait (!core_rst_n);
      wait (core_rst_n);
      offer_load((k + 1) % 4, random_range(0, 4000), 0, 128);
      wait_idle("reset_core_minimum");
    end
    note("reset_core_minimum done");


    // reset_channel_mid_store
    for (int k = 0; k < 4; k++) begin
      channel = (k + 1) % 4;
      offer_load(1, random_range(0, 4000), 0, 128);
      offer_store(1, 4096 + 256 * k, 0, 128);
      await_write_words(channel, 25 + 11 * k);
      pulse_channel_reset(channel, k * channel_period[channel] / 4.0);
      offer_store(1, 7168 + 128 * k + k, 0, 128);
      offer_load(0, 7168 + 128 * k + k, 0, 128);
      wait_idle("reset_channel_mid_store");
    end

    // the same with channel 0's transmit buffer empty in mid-burst when the flush reaches it
    // a pause of channel 2 holds back the STORE's credits, so channel 0 runs dry while it still owes words, and only
    // filler words sent under the flush can complete its burst and let the partitions drain
    begin
      int taken;
      offer_load(1, random_range(0, 4000), 0, 128);
      offer_store(1, 7700, 0, 128);
      await_write_words(2, 31);
      pause_cycles[2] = 60;
      repeat (16) @(posedge ch_clk0);
      taken = write_word_count[0];
      repeat (8) @(posedge ch_clk0);
      if (!write_open[0] || write_word_count[0] != taken)
        error($sformatf("reset_channel_mid_store: channel 0 is not waiting in mid-burst (burst open %0d, %0d words in 8 cycles)",
                        write_open[0], write_word_count[0] - taken));
      pulse_channel_reset(1, 0.0);
      offer_store(1, 7850, 0, 128);
      offer_load(0, 7850, 0, 128);
      wait_idle("reset_channel_mid_store");
    end
    note("reset_channel_mid_store done");

    // pause_overrun: ever longer pauses of channel 2 in mid-LOAD fill the other partitions' deskew queues and then their
    // receive buffers, until channel 0 writes words to the banks that are not the ones its phy delivered; a channel
    // that does so must show the overflow in STATUS and give the LOAD a word error
    // the sweep stops at channel 0's first overrun, before any buffer is 12 ahead, where words would be lost unseen
    for (int pause = 6; pause < 30; pause++) begin
      logic [31:0] value;
      int id = instruction_count;
      overrun_loads[id] = 1;
      overrun_corrupted = 0;
      offer_load(2, 256 * (pause % 16), 0, 128);
      wait_words(2, 30);
      pause_cycles[2] = pause;
      for (int c = 0; c < 4; c++)
        pause_window_end[c] = $realtime + 200 * channel_period[c];
      wait_idle("pause_overrun");
      ring_read(8'h02, value);
      for (int c = 0; c < 4; c++) begin
        if (overrun_corrupted[c] && !value[16 + c])
          error($sformatf("pause_overrun: channel %0d wrote corrupted words after a pause of %0d cycles, and STATUS %s",
                          c, pause, "shows no overflow"));
        if (!overrun_corrupted[c] && value[16 + c])
          error($sformatf("pause_overrun: STATUS shows overflow on channel %0d, whose words were intact, %s %0d cycles",
                          c, "after a pause of", pause));
      end
      if (value[19:16] != 0 || overrun_corrupted != 0) begin
        note($sformatf("pause_overrun: a pause of %0d cycles overran channels 0x%0h", pause, value[19:16]));
        fork
          pulse_core_reset(0.0);
          pulse_channel_reset(0, 0.0);
          pulse_channel_reset(1, 0.0);
          pulse_channel_reset(2, 0.0);
          pulse_channel_reset(3, 0.0);
        join
        wait_idle("pause_overrun");
        ring_write(8'h03, 32'h000F_0000);
        expect_register(8'h02, 32'h0, 32'h000F_0000, "STATUS overflow after the resets");
        expect_register(8'h03, 32'h0, 32'h000F_0000, "ERROR overflow after the resets");
      end
      if (overrun_corrupted[0])
        break;
      if (pause == 29)
        error("pause_overrun: no pause up to 29 cycles overran channel 0's receive buffer");
    end
    note("pause_overrun done");

    // reset_ring, with a request in flight, one in the node's last reset cycle and one in its first cycle out of reset
    for (int k = 0; k < 4; k++) begin
      slot_t slot;
      ring_response_t lost;
      ring_response_t early;
      ring_response_t taken;
      int request_lost = ring_request_count++;
      int request_early = ring_request_count++;
      int request_taken = ring_request_count++;
      slot.valid = 1;
      slot.data = ring_slot(0, 0, 3, 8'h04, '0);
      slot.request = request_lost;
      ring_script.push_back(slot);
      while (ring_script.size() > 0)
        @(posedge ring_clk);
      #(3.5 + k * 1.5);
      ring_rst_n = 0;
      #(RING_RESET_LENGTH);
      ring_rst_n = 1;
      slot.request = request_early;
      ring_script.push_back(slot);
      ring_empty(2);
      slot.request = request_taken;
      slot.data = ring_slot(0, 0, 3, 8'h00, '0);
      ring_script.push_back(slot);
      ring_wait(request_lost, lost);
      ring_wait(request_early, early);
      ring_wait(request_taken, taken);
      if (!lost.lost)
        error($sformatf("reset_ring: request in flight during a ring reset answered with kind %0d", lost.kind));
      if (!early.lost)
        error($sformatf("reset_ring: request taken while the node was still in reset (kind %0d)", early.kind));
      if (taken.lost || taken.kind != 2 || taken.data[31:0] != 32'h4A56_5501)
        error($sformatf("reset_ring: first request after the node's reset ended answered with kind %0d data 0x%08h%s",
                        taken.kind, taken.data[31:0], taken.lost ? " (lost)" : ""));
    end
    note("reset_ring done");

    // reset_all: every reset together from random traffic
    for (int k = 0; k < 3; k++) begin
      for (int i = 0; i < 10; i++) begin
        int pick = random_range(0, 9);
        int rows = random_range(1, 128);
        int first = random_range(0, 128 - rows);
        if (pick < 5)
          offer_load(random_range(0, 3), random_range(0, 4000), first, rows);
        else if (pick < 7)
          offer_store(random_range(0, 3), 4096 + random_range(0, 3000), first, rows);
        else
          offer_iop(random_range(0, 3), random_range(0, 3), random_range(0, 6), random32(), first, rows);
      end
      #(200.0 + random_range(0, 1000));
      fork
        pulse_core_reset(0.0);
        pulse_channel_reset(0, 0.0);
        pulse_channel_reset(1, 0.0);
        pulse_channel_reset(2, 0.0);
        pulse_channel_reset(3, 0.0);
        begin
          ring_rst_n = 0;
          #(RING_RESET_LENGTH);
          ring_rst_n = 1;
        end
      join
      offer_queue.delete();
      offer_load(0, random_range(0, 4000), 0, 128);
      offer_store(0, 5000 + 128 * k, 0, 128);
      offer_load(3, 5000 + 128 * k, 0, 128);
      wait_idle("reset_all");
      repeat (8) @(posedge ring_clk);
      expect_register(8'h00, 32'h4A56_5501, '1, "ID after every reset");
    end
    note("reset_all done");

    // store_after_core_reset: a STORE, which waits for no drain, offered in the first cycle after a core reset of
    // minimum length, with the channel clocks moved to staggered phases so that the partitions' channel sides leave
    // the reset in different core cycles
    for (int c = 0; c < 4; c++)
      stretch[c] = 0.29 * c + 0.11;
    offer_load(1, random_range(0, 4000), 0, 128);
    wait_idle("store_after_core_reset");
    for (int k = 0; k < 8; k++) begin
      offer_load((k % 2) * 2, random_range(0, 4000), 0, 128);
      wait_words(k % 4, 20 + 7 * k);
      fork
        pulse_core_reset(k / 8.0, CORE_RESET_MINIMUM);
      join_none
      #(1.0);
      wait (!core_rst_n);
      wait (core_rst_n);
      offer_store(1, 4096 + 512 + 128 * k, 0, 128);
      offer_load(3, 4096 + 512 + 128 * k, 0, 128);
      wait_idle("store_after_core_reset");
      stretch[k % 4] = 0.37;
    end

    // the same with ch_clk0 paused as the core comes out of reset, so that partition 0 still holds its buffers when the
    // STORE's first burst command reaches it, and must leave the command waiting until the hold ends
    fork
      pulse_core_reset(0.5, CORE_RESET_MINIMUM);
    join_none
    #(1.0);
    wait (!core_rst_n);
    wait (core_rst_n);
    wait (ins_ready);
    pause_cycles[0] = 12;
    offer_store(1, 4096 + 512 + 128 * 8, 0, 128);
    offer_load(3, 4096 + 512 + 128 * 8, 0, 128);
    wait_idle("store_after_core_reset");
    note("store_after_core_reset done");
    error_dropped_may = 4'hF;
    word_error_events_uncertain = 1;
  endtask

  // lead_after_channel_reset: one channel leads by two words, because the others' clocks pause for two cycles, and
  // delays a read command; a channel reset of minimum length on another channel aborts the fill before that burst's
  // first word is due, and the next LOAD with the same lead must delay the leader's read command by one cycle again
  task automatic hold_back_others(int leader);
    for (int c = 0; c < 4; c++)
      if (c != leader)
        pause_cycles[c] = 2;
  endtask

  // fill protocol counterexamples C2, C4 and C5, alone or after the other reset cases in the run resets
  task automatic start_protocol_run(int latency);
    phy_latency = latency;
    fill_dram(0, 8192);
    start_run();
    offer_gap_max = 0;
  endtask

  task automatic run_lead_after_reset();
    for (int trial = 0; trial < 4; trial++) begin
      int leader = trial;
      int victim = (trial + 1 + trial % 3) % 4;
      int id;
      int cycles = 0;
      longint earlier_gaps;
      realtime seen;
      realtime due;

      // first LOAD, aborted while the delayed burst is outstanding
      offer_load(trial, 512 * trial, 0, 128);
      wait_words(leader, 24);
      earlier_gaps = gap_cycles[leader];
      hold_back_others(leader);
      while (gap_cycles[leader] == earlier_gaps && cycles < 400) begin
        @(posedge core_clk);
        cycles++;
      end
      if (gap_cycles[leader] == earlier_gaps) begin
        error($sformatf("lead_after_channel_reset: channel %0d never delayed a read command while it led by two words",
                        leader));
        continue;
      end
      seen = $realtime;
      due = seen - core_period + (phy_latency - 1) * channel_period[leader];
      pulse_channel_reset(victim, 0.29 * trial, CHANNEL_RESET_MINIMUM);
      if ($realtime + 4 * channel_period[leader] > due)
        error($sformatf("lead_after_channel_reset: the reset of channel %0d ended at %0.3f ns, too late for an abort before the delayed burst's first word at %0.3f ns",
                        victim, $realtime, due));
      wait_idle("lead_after_channel_reset", 20000);
      if (idle_timeout)
        finish_run();

      // second LOAD with the same lead
      earlier_gaps = gap_cycles[leader];
      id = next_instruction_id();
      offer_load((trial + 1) % 4, 512 * trial + 256, 0, 128);
      wait_words(leader, 24);
      hold_back_others(leader);
      wait_idle("lead_after_channel_reset", 20000);
      if (idle_timeout)
        finish_run();
      if (gap_cycles[leader] - earlier_gaps != 1)
        error($sformatf("lead_after_channel_reset: after the abort channel %0d delayed its read commands by %0d cycles for a lead of two words, expected 1",
                        leader, gap_cycles[leader] - earlier_gaps));
      expect_clean_load(id, "lead_after_channel_reset");
    end
    error_dropped_may = 4'hF;
    word_error_events_uncertain = 1;
    note("lead_after_channel_reset done");
  endtask

  // reset_at_flush_end: a channel reset of minimum length asserted in each core cycle of a window that holds the end
  // of a drain, after an abort and after a core reset of minimum length, and two LOADs offered as that reset ends,
  // which the top must hold until the channel is out of reset and drained; in half of the trials two LOADs already
  // wait in the queue for the drain, and those may be aborted
  task automatic reset_then_two_loads(int channel, int step, string what);
    int first_id;
    pulse_channel_reset(channel, 0.2 + 0.03 * step, CHANNEL_RESET_MINIMUM);
    first_id = next_instruction_id();
    offer_load(channel, random_range(0, 4000), 0, 32);
    offer_load((channel + 2) % 4, random_range(0, 4000), 64, 32);
    wait_idle(what, 20000);
    if (idle_timeout)
      finish_run();
    expect_clean_load(first_id, what);
    expect_clean_load(first_id + 1, what);
  endtask

  task automatic run_reset_at_flush_end();
    // after an abort, whose drain ends some 20 core cycles after the quiet time of the first reset
    for (int trial = 0; trial < 48; trial++) begin
      int step = trial % 24;
      int first = trial % 4;
      int second = (trial + 1 + trial / 4 % 3) % 4;
      offer_load(trial % 4, random_range(0, 4000), 0, 128);
      wait_words(first, 30);
      pulse_channel_reset(first, 0.09 * step, CHANNEL_RESET_MINIMUM);
      if (trial >= 24) begin
        offer_load((trial + 1) % 4, random_range(0, 4000), 0, 48);
        offer_load((trial + 3) % 4, random_range(0, 4000), 16, 48);
      end
      #(CHANNEL_QUIET_CYCLES * channel_period[first]);
      core_cycles_wait(8 + step);
      reset_then_two_loads(second, step, "reset_at_flush_end after an abort");
    end
    note("reset_at_flush_end after an abort done");

    // after a core reset from idle
    for (int trial = 0; trial < 32; trial++) begin
      int step = trial % 16;
      int second = (trial + trial / 4) % 4;
      fork
        pulse_core_reset(step / 16.0, CORE_RESET_MINIMUM);
      join_none
      #(1.0);
      wait (!core_rst_n);
      wait (core_rst_n);
      if (trial >= 16) begin
        offer_load((trial + 1) % 4, random_range(0, 4000), 0, 48);
        offer_load((trial + 3) % 4, random_range(0, 4000), 16, 48);
      end
      core_cycles_wait(4 + step);
      reset_then_two_loads(second, step, "reset_at_flush_end after a core reset");
    end
    note("reset_at_flush_end after a core reset done");
    error_dropped_may = 4'hF;
    word_error_events_uncertain = 1;
  endtask

  // core_reset_in_flush: a channel reset of minimum length in mid-LOAD starts an abort, and a core reset of minimum
  // length comes while fill_flush is high, at points spread over the drain; a LOAD offered in the first cycle after
  // the core reset must complete with good status
  task automatic run_core_reset_in_flush();
    for (int trial = 0; trial < 12; trial++) begin
      int channel = trial % 4;
      int id;
      offer_load(trial % 4, random_range(0, 4000), 0, 128);
      wait_words(channel, 30 + 3 * trial);
      pulse_channel_reset(channel, trial * channel_period[channel] / 12.0, CHANNEL_RESET_MINIMUM);
      #(2.0 + 8.0 * trial);
      fork
        pulse_core_reset(trial / 12.0, CORE_RESET_MINIMUM);
      join_none
      #(1.0);
      wait (!core_rst_n);
      wait (core_rst_n);
      id = next_instruction_id();
      offer_load((trial + 1) % 4, random_range(0, 4000), 0, 128);
      wait_idle("core_reset_in_flush", 20000);
      if (idle_timeout)
        finish_run();
      expect_clean_load(id, "core_reset_in_flush");
    end
    error_dropped_may = 4'hF;
    word_error_events_uncertain = 1;
    note("core_reset_in_flush done");
  endtask

  // core_reset_in_burst: a STORE of four bursts a channel, and a core reset of minimum length asserted in each channel
  // cycle of the second burst at channel 0; each write burst that the PHY has begun must end with the STORE's words
  // followed by filler words, every partition must drain, and a LOAD offered as the reset ends must be served
  task automatic run_core_reset_in_burst();
    int in_burst = 0;
    for (int k = 0; k < 16; k++) begin
      int source = 20480 + 64 * k;
      int target = 16384 + 64 * k;
      int commands;
      int cycles = 0;
      int id;
      realtime taken;
      realtime offset;
      logic [143:0] old [4][64];

      // fresh source words, since aborted STOREs of earlier cases leave filler words in DRAM
      fill_dram(source, 64);
      offer_load(1, source, 0, 64);
      wait_idle("core_reset_in_burst");
      fill_dram(target, 64);
      for (int c = 0; c < 4; c++)
        for (int a = 0; a < 64; a++)
          old[c][a] = dram[c][target + a];

      // the reset, counted from the edge at which channel 0's PHY takes the second write command
      commands = write_command_count[0] + 2;
      offer_store(1, target, 0, 64);
      wait (write_command_count[0] >= commands);
      taken = $realtime;
      #(k * channel_period[0]);
      fork
        pulse_core_reset(k / 16.0, CORE_RESET_MINIMUM);
      join_none
      wait (!core_rst_n);
      offset = core_reset_asserted - taken;
      if (write_open[0] || write_open[1] || write_open[2] || write_open[3])
        in_burst++;
      wait (core_rst_n);

      // open bursts paid
      while ((write_open[0] || write_open[1] || write_open[2] || write_open[3]) && cycles < 400) begin
        @(posedge ch_clk0);
        cycles++;
      end
      for (int c = 0; c < 4; c++)
        if (write_open[c])
          error($sformatf("core_reset_in_burst: phy %0d write burst still open %0d ch_clk cycles after a core reset asserted %0.2f ns after the second write command",
                          c, cycles, offset));

      id = next_instruction_id();
      offer_load(2, 16 * random_range(0, 500), 0, 16);
      wait_idle("core_reset_in_burst", 20000);
      if (idle_timeout)
        finish_run();
      expect_clean_load(id, "core_reset_in_burst");
      expect_register(8'h02, 32'h0000_F001, 32'h000F_FF1F, "STATUS after core_reset_in_burst");

      // each burst whole in DRAM, with the STORE's words ahead of filler words, or not written
      for (int c = 0; c < 4; c++)
        for (int b = 0; b < 4; b++) begin
          int kept = 0;
          int stored = 0;
          int filler = 0;
          int other = 0;
          bit ordered = 1;
          for (int i = 0; i < 16; i++) begin
            int a = 16 * b + i;
            logic [143:0] word = dram[c][target + a];
            if (word == old[c][a])
              kept++;
            else if (word == '0)
              filler++;
            else if (word == dram[c][source + a]) begin
              stored++;
              if (filler > 0)
                ordered = 0;
            end
            else
              other++;
          end
          if (kept != 16 && (kept != 0 || other != 0 || !ordered))
            error($sformatf("core_reset_in_burst: phy %0d burst at 0x%0h holds %0d words of the STORE, %0d filler, %0d old and %0d other words%s, after a core reset asserted %0.2f ns after the second write command",
                            c, target + 16 * b, stored, filler, kept, other, ordered ? "" : ", filler ahead of data",
                            offset));
        end
    end
    if (in_burst == 0)
      error("core_reset_in_burst: no core reset came while a write burst was open");
    note($sformatf("core_reset_in_burst done, %0d of 16 core resets with a write burst open", in_burst));
  endtask

  // store_at_reset_release: a channel reset held across a core reset of 100 ns and released from 0.2 ns before to
  // 0.3 ns after it, and a STORE of three rows taken in the first cycles after the release; the STORE must reach every
  // channel's PHY or end aborted
  task automatic run_store_at_reset_release();
    int earliest = 1000;
    int latest = 0;
    offer_load(3, 16 * random_range(0, 500), 0, 3);
    wait_idle("store_at_reset_release");
    for (int channel = 0; channel < 4; channel++)
      for (int step = 0; step <= 20; step++) begin
        int id = next_instruction_id();
        int cycles = 0;
        reset_event_t entry;
        reset_window_t window;

        set_channel_reset(channel, 0);
        entry.stamp = $realtime;
        entry.kind = CHANNEL_ASSERT;
        entry.channel = channel;
        reset_events.push_back(entry);
        window.asserted = $realtime;
        window.released = 1.0e12;
        channel_windows[channel].push_back(window);
        #(7.0);
        fork
          pulse_core_reset(((channel * 21 + step) % 8) / 8.0, 100.0);
        join_none
        wait (!core_rst_n);
        repeat (CORE_RESET_EDGES + 1) @(posedge core_clk);
        offer_store(3, 16384 + 2048 + 16 * (channel * 21 + step), 0, 3);
        #(core_reset_asserted + 100.0 - 0.2 + 0.025 * step - $realtime);
        set_channel_reset(channel, 1);
        channel_windows[channel][$].released = $realtime;

        // an abort is allowed as well as the whole STORE
        while (!ins.exists(id) && cycles < 2000) begin
          @(negedge core_clk);
          cycles++;
        end
        if (!ins.exists(id) || ins[id].lost || ins[id].accept_stamp < core_reset_asserted + 100.0)
          error($sformatf("store_at_reset_release: STORE #%0d not taken after the core reset", id));
        else begin
          int taken = int'((ins[id].accept_stamp - core_reset_asserted - 100.0) / core_period + 0.5);
          earliest = taken < earliest ? taken : earliest;
          latest = taken > latest ? taken : latest;
          ins[id].unsure = 1;
        end
        wait_idle("store_at_reset_release", 20000);
        if (idle_timeout)
          finish_run();
        #(100.0);
        check_arrived_stores(1);
      end
    note($sformatf("store_at_reset_release done, STOREs taken %0d to %0d core cycles after core_rst_n rose", earliest,
                   latest));
  endtask

  // store_in_channel_reset: a core reset of minimum length 30 ns into a channel reset of 400 ns, and a STORE of 16 rows
  // taken in the first cycles after the core reset; the STORE must wait for the channel reset to end and complete
  task automatic run_store_in_channel_reset();
    for (int trial = 0; trial < 8; trial++) begin
      int channel = trial % 4;
      int id = next_instruction_id();
      int commands = write_command_count[channel];
      fork
        pulse_channel_reset(channel, 0.0, 320);
      join_none
      #(29.0);
      fork
        pulse_core_reset(trial / 8.0, CORE_RESET_MINIMUM);
      join_none
      wait (!core_rst_n);
      wait (core_rst_n);
      offer_store(2, 16384 + 3584 + 16 * trial, 0, 16);
      #(400.0);
      wait_idle("store_in_channel_reset", 20000);
      if (idle_timeout)
        finish_run();
      #(100.0);
      check_arrived_stores(1);
      if (!result_by_id.exists(id))
        error($sformatf("store_in_channel_reset: STORE #%0d returned no result", id));
      else if (result_by_id[id][15])
        error($sformatf("store_in_channel_reset: %s aborted, where it should wait for the reset of channel %0d to end",
                        describe(id), channel));
      if (write_command_count[channel] == commands)
        error($sformatf("store_in_channel_reset: no write command reached phy %0d", channel));
      else if (write_command_stamp[channel] <= channel_windows[channel][$].released)
        error($sformatf("store_in_channel_reset: write command at phy %0d at %0.3f ns, before its channel reset ended at %0.3f ns",
                        channel, write_command_stamp[channel], channel_windows[channel][$].released));
    end
    note("store_in_channel_reset done");
  endtask

  // status_in_channel_reset: STATUS and a write of CONTROL 60 ns into a channel reset of 400 ns from idle; the channel
  // must show in reset and not drained, the unit not idle, and the write must be refused
  task automatic run_status_in_channel_reset();
    offer_load(0, 16 * random_range(0, 500), 0, 16);
    for (int channel = 0; channel < 4; channel++) begin
      ring_response_t response;
      logic [31:0] value;
      realtime start;
      wait_idle("status_in_channel_reset");
      start = $realtime;
      fork
        pulse_channel_reset(channel, 0.0, 320);
      join_none
      #(60.0);
      ring_read(8'h02, value);
      if (!value[8 + channel] || value[12 + channel] || value[0])
        error($sformatf("status_in_channel_reset: STATUS reads 0x%08h %0.1f ns into the reset of channel %0d, expected the channel in reset and not drained, and the unit not idle",
                        value, $realtime - start, channel));
      ring_access(1, 8'h01, 32'(phy_latency ^ 1), response);
      if (response.lost)
        error($sformatf("status_in_channel_reset: write of CONTROL in the reset of channel %0d got no response", channel));
      else if (response.kind != 3)
        error($sformatf("status_in_channel_reset: write of CONTROL %0.1f ns into the reset of channel %0d answered with kind %0d, expected busy",
                        response.stamp - start, channel, response.kind));
      if (response.stamp >= start + 320 * channel_period[channel])
        error($sformatf("status_in_channel_reset: write of CONTROL answered %0.1f ns after the reset of channel %0d began, after its end",
                        response.stamp - start, channel));
      #(start + 320 * channel_period[channel] + 200.0 - $realtime);
      wait_idle("status_in_channel_reset");
      ring_read(8'h01, value);
      if (value[5:0] != phy_latency) begin
        error($sformatf("status_in_channel_reset: CONTROL reads 0x%08h after a write in the reset of channel %0d",
                        value, channel));
        ring_write(8'h01, phy_latency);
      end
    end
    note("status_in_channel_reset done");
  endtask

  // scan shift at the end of a run, with inputs and resets moving between scan_clk edges
  // shift_clocks: a FRED of four rows is in progress when the mode changes; without chains (scan_out never moves)
  // every register takes scan_clk as a functional clock, so the partitions' lanes and read-out go on and the FRED
  // returns a result in shift, whose value the open clock gates leave undefined
  task automatic run_shift_mode();
    int accepted = accepted_count;
    bit chains = 0;
    bit result_seen = 0;
    offer(instruction_bits(4, 0, 0, 2, 0, 0, 40, 4, tag_counter++, 0, 0));
    while (accepted_count == accepted)
      @(posedge core_clk);
    @(negedge scan_clk);
    #(1.0);
    ports_ignored = 1;
    shift_mode = 1;
    test_mode = 1;
    scan_en = 1;
    repeat (60) begin
      @(posedge scan_clk);
      #(1.3 + (random32() % 5000) / 1000.0);
      chains |= scan_out != 0;
      result_seen |= res_valid;
      scan_in = random32();
      ins_data = random128();
      if (random_range(0, 5) == 0) begin
        core_rst_n = !core_rst_n;
        ring_rst_n = !ring_rst_n;
        set_channel_reset(random_range(0, 3), random_range(0, 1));
      end
    end
    if (chains)
      note("shift_clocks: scan_out moves, so the chains shift and the FRED is not followed");
    else if (!result_seen)
      error("shift_clocks: the FRED in progress when scan shift began returned no result in 60 scan_clk cycles");
    note("scan shift done");
  endtask

  // launch spread of each row's four words, in nominal ch_clk cycles
  localparam realtime LAUNCH_CYCLE = 1.25;
  localparam real LAUNCH_SPREAD_LIMIT = 3.0;
  bit launch_spread_judged = 0;
  real worst_launch_spread = 0.0;
  string worst_launch_row = "none";
  longint launch_rows = 0;

  function automatic void judge_launch_spread(int id, int relative_row, realtime spread);
    real cycles = spread / LAUNCH_CYCLE;
    if (!launch_spread_judged)
      return;
    launch_rows++;
    if (cycles > worst_launch_spread) begin
      worst_launch_spread = cycles;
      worst_launch_row = $sformatf("row %0d of %s", ins[id].first + relative_row, describe(id));
    end
    if (cycles > LAUNCH_SPREAD_LIMIT)
      error($sformatf("row %0d of %s: its four words were launched at the phys %0.2f ch_clk cycles apart",
                      ins[id].first + relative_row, describe(id), cycles));
  endfunction

  function automatic void report_launch_spread(string what);
    if (launch_rows == 0)
      error($sformatf("%s: no row's launch spread was measured", what));
    note($sformatf("%s: largest launch spread %0.2f ch_clk cycles over %0d rows, at %s", what, worst_launch_spread,
                   launch_rows, worst_launch_row));
    $display("FIGURE launch_spread_cycles %0.2f", worst_launch_spread);
  endfunction

  // skew_lead: the lead rule with the channel clocks up to 1% apart and back-to-back LOADs from row-aligned addresses
  task automatic run_skew_lead();
    logic [31:0] value;
    channel_period = '{1.250, 1.249, 1.240, 1.238};
    channel_phase = '{0.0, 0.3, 0.6, 0.9};
    phy_latency = 45;
    fill_dram(0, 8192);
    start_run();
    launch_spread_judged = 1;
    offer_gap_max = 0;
    for (int i = 0; i < 96; i++)
      offer_load(i % 4, 16 * random_range(0, 8192 / 16 - 8), 0, 128);
    wait_idle("skew_lead");
    ring_read(8'h02, value);
    if (value[19:16] != 0)
      error($sformatf("skew_lead: STATUS shows receive buffer overflow 0x%0h", value[19:16]));
    ring_read(8'h03, value);
    if (value != 0)
      error($sformatf("skew_lead: ERROR register 0x%08h after the fill", value));

    // each channel is held back by no more than its clock gains on the slowest, as in skew_1pct
    for (int c = 0; c < 4; c++) begin
      real advantage = delivered_count[c] * (1.0 - channel_period[c] / channel_period[0]);
      note($sformatf("skew_lead: channel %0d delayed its read commands by %0d cycles over %0d words (clock advantage %0.1f)",
                     c, gap_cycles[c], delivered_count[c], advantage));
      if (gap_cycles[c] > advantage + 4.0)
        error($sformatf("skew_lead: channel %0d delayed its read commands by %0d cycles, %0.1f more than its clock gains",
                        c, gap_cycles[c], gap_cycles[c] - advantage));
    end
    note($sformatf("skew_lead done, worst pin-to-bank %0.2f core cycles", worst_pin_to_bank));
    report_launch_spread("skew_lead");
  endtask

  // core reset after a delay, with the bench's reset events
  bit core_reset_over = 0;

  task automatic core_reset_after(realtime offset, realtime length = CORE_RESET_MINIMUM);
    reset_event_t entry;
    core_reset_over = 0;
    #(offset);

    // an assertion at a core_clk edge races the bench's count of reset edges, so it moves off the edge
    if ($realtime - core_edge < 0.05)
      #(0.05);
    else if (core_edge + core_period - $realtime < 0.05)
      #(0.1);
    ready_hold = 1;
    ring_busy_allowed = 1;
    core_rst_n = 0;
    core_reset_asserted = $realtime;
    entry.stamp = $realtime;
    entry.kind = CORE_ASSERT;
    entry.channel = -1;
    reset_events.push_back(entry);
    fork
      begin
        repeat (CORE_RESET_EDGES) @(posedge core_clk);
        entry.stamp = $realtime;
        entry.kind = CORE_LOST;
        reset_events.push_back(entry);
      end
    join_none
    #(length);
    core_rst_n = 1;
    repeat (CORE_RESET_EDGES + 2) @(posedge core_clk);
    entry.stamp = $realtime;
    entry.kind = CORE_RELEASED;
    reset_events.push_back(entry);
    ready_hold = 0;
    counters_uncertain = 1;
    core_reset_over = 1;
  endtask

  // ring_reset: a core reset of minimum length asserted from 6 ns before to 14 ns after the ring_clk edge at which
  // the ring node takes a request; with occupied slots behind the request, its response waits for the first empty slot
  localparam realtime RING_RESET_FIRST = -6.0;
  localparam int RING_RESET_OFFSETS = 41;
  localparam realtime RING_RESET_STEP = 0.5;
  localparam int RING_RETURN_HOPS = 5;
  int ring_reset_busy = 0;
  int ring_reset_normal = 0;

  task automatic ring_reset_trial(input int kind, input logic [7:0] address, input logic [31:0] data,
                                  input realtime offset, input int occupied, output ring_response_t response);
    slot_t slot;
    realtime taken;
    slot.valid = 1;
    slot.data = ring_slot(kind, 0, RING_RETURN_HOPS, address, data);
    slot.request = ring_request_count++;
    ring_script.push_back(slot);
    for (int i = 0; i < occupied; i++)
      ring_raw(random_range(0, 3), random_range(1, 7), 0, 8'hEE, random32());

    // the node takes the request at the ring_clk edge after the master drives it
    wait (ring_in_valid && ring_in_data == slot.data);
    taken = ring_edge + RING_PERIOD;
    fork
      core_reset_after(taken + offset - $realtime);
    join_none
    @(posedge ring_clk);

    if (occupied > 0) begin
      repeat (occupied + 2) @(posedge ring_clk);
      if (!ring_out_valid || ring_out_data[47:46] < 2 || ring_out_data[45:43] != RING_RETURN_HOPS
          || ring_out_data[39:32] != address)
        error($sformatf("ring_reset: response to a request at 0x%02h, core reset %0.1f ns after it was taken, not in the first empty slot behind %0d occupied ones",
                        address, offset, occupied));
    end
    ring_wait(slot.request, response);
    wait (core_reset_over);
    repeat (8) @(posedge ring_clk);
    ring_busy_allowed = 0;
  endtask

  // busy, or normal with the expected data
  function automatic bit judge_ring_answer(string what, realtime offset, ring_response_t response,
                                           logic [7:0] address, logic [31:0] expected);
    string heading = $sformatf("ring_reset: %s, core reset %0.1f ns after the node took it", what, offset);
    if (response.lost || response.kind < 2) begin
      error($sformatf("%s: no response (kind %0d)", heading, response.kind));
      return 0;
    end
    if (response.own_slot)
      error($sformatf("%s: answered busy in its own slot, the node was not idle", heading));
    if (response.data[45:43] != RING_RETURN_HOPS || response.data[42:40] != 0 || response.data[39:32] != address)
      error($sformatf("%s: response fields hops %0d return %0d address 0x%02h, expected %0d, 0 and 0x%02h", heading,
                      response.data[45:43], response.data[42:40], response.data[39:32], RING_RETURN_HOPS, address));
    if (response.kind == 3) begin
      ring_reset_busy++;
      if (response.data[31:0] != 0)
        error($sformatf("%s: busy response with data 0x%08h", heading, response.data[31:0]));
      return 1;
    end
    ring_reset_normal++;
    if (response.data[31:0] != expected)
      error($sformatf("%s: normal response with data 0x%08h, expected busy or 0x%08h", heading, response.data[31:0],
                      expected));
    return 0;
  endfunction

  // A write answered busy was not performed, so the counter reads 0 after the reset. A normal answer means that
  // the write took effect, before the reset cleared it or after.
  function automatic void judge_write_effect(string what, realtime offset, bit busy, logic [31:0] value,
                                             logic [31:0] written);
    if (busy && value != 0)
      error($sformatf("ring_reset: %s answered busy, core reset %0.1f ns after the node took it, and the counter reads 0x%08h",
                      what, offset, value));
    else if (!busy && value != 0 && value != written)
      error($sformatf("ring_reset: %s answered normally, core reset %0.1f ns after the node took it, and the counter reads 0x%08h",
                      what, offset, value));
  endfunction

  task automatic run_ring_reset();
    ring_response_t response;
    logic [31:0] value;
    logic [31:0] expected;
    realtime offset;
    bit busy;
    phy_latency = 12;
    start_run();

    // read of ID
    for (int k = 0; k < RING_RESET_OFFSETS; k++) begin
      offset = RING_RESET_FIRST + k * RING_RESET_STEP;
      ring_reset_trial(0, 8'h00, 32'h0, offset, 0, response);
      void'(judge_ring_answer("read of ID", offset, response, 8'h00, 32'h4A56_5501));
    end
    note($sformatf("ring_reset: read of ID, %0d busy and %0d normal answers", ring_reset_busy, ring_reset_normal));

    // write of COUNT_BUSY_CYCLES
    for (int k = 0; k < RING_RESET_OFFSETS; k++) begin
      offset = RING_RESET_FIRST + k * RING_RESET_STEP;
      ring_reset_trial(1, 8'h09, 32'h3017_EC56, offset, 0, response);
      busy = judge_ring_answer("write of COUNT_BUSY_CYCLES", offset, response, 8'h09, 32'h3017_EC56);
      ring_read(8'h09, value);
      judge_write_effect("write of COUNT_BUSY_CYCLES", offset, busy, value, 32'h3017_EC56);
    end

    // read of COUNT_BUSY_CYCLES behind 24 occupied slots, the later resets while its response waits
    for (int k = 0; k < RING_RESET_OFFSETS + 12; k++) begin
      offset = k < RING_RESET_OFFSETS ? RING_RESET_FIRST + k * RING_RESET_STEP : 8.0 * (k - RING_RESET_OFFSETS) + 18.0;
      expected = 32'h3017_EC56 ^ k;
      ring_write(8'h09, expected);
      ring_reset_trial(0, 8'h09, 32'h0, offset, 24, response);
      void'(judge_ring_answer("read of COUNT_BUSY_CYCLES behind a full ring", offset, response, 8'h09, expected));
    end

    // write of COUNT_FILL_ROWS, reset 1 to 3 ns after it was taken
    for (int k = 0; k < 17; k++) begin
      offset = 1.0 + k * 0.125;
      ring_reset_trial(1, 8'h05, 32'h5A00_0001, offset, 0, response);
      busy = judge_ring_answer("write of COUNT_FILL_ROWS", offset, response, 8'h05, 32'h5A00_0001);
      ring_read(8'h05, value);
      judge_write_effect("write of COUNT_FILL_ROWS", offset, busy, value, 32'h5A00_0001);
    end
    note($sformatf("ring_reset done, %0d busy and %0d normal answers", ring_reset_busy, ring_reset_normal));
  endtask

  // CONTROL written again once the unit is idle
  task automatic restore_control(string what);
    ring_response_t response;
    for (int attempt = 0; attempt < 40; attempt++) begin
      ring_access(1, 8'h01, phy_latency, response);
      if (!response.lost && response.kind == 2)
        return;
      core_cycles_wait(20);
    end
    error($sformatf("%s: the write of CONTROL was refused 40 times", what));
  endtask

  task automatic expect_no_word_errors(string what);
    logic [31:0] value;
    ring_read(8'h03, value);
    if (value != 0)
      error($sformatf("%s: ERROR reads 0x%08h", what, value));
    ring_read(8'h08, value);
    if (value != 0)
      error($sformatf("%s: COUNT_WORD_ERRORS reads %0d", what, value));
  endtask

  // core_reset_in_fill: the PHY and CONTROL at latency 40 and a core reset of minimum length at a random point of
  // two LOADs; the words of bursts issued before the reset are discarded without an error or a count, and the next
  // LOAD, once CONTROL is written again, is served with good data
  task automatic run_core_reset_in_fill();
    phy_latency = 40;
    fill_dram(0, 8192);
    start_run();
    offer_gap_max = 0;
    for (int trial = 0; trial < 32; trial++) begin
      int id;
      offer_load(trial % 4, random_range(0, 8000), 0, 128);
      offer_load((trial + 1) % 4, random_range(0, 8000), 0, 128);
      core_cycles_wait(random_range(0, 340));
      pulse_core_reset(random_range(0, 1000) / 1000.0, CORE_RESET_MINIMUM);
      wait_idle("core_reset_in_fill", 20000);
      if (idle_timeout)
        finish_run();
      restore_control("core_reset_in_fill");
      expect_no_word_errors($sformatf("core_reset_in_fill trial %0d, after the core reset", trial));
      id = next_instruction_id();
      offer_load((trial + 2) % 4, random_range(0, 8000), 0, 128);
      wait_idle("core_reset_in_fill", 20000);
      if (idle_timeout)
        finish_run();
      expect_clean_load(id, "core_reset_in_fill");
      expect_no_word_errors($sformatf("core_reset_in_fill trial %0d, after the next LOAD", trial));
    end
    note("core_reset_in_fill done");
  endtask

  // rx_clear_in_fill: ch_clk1 at 1241 ps, and a reset of channel 1 of 52 of its cycles (64.5 ns) in each of 48 LOADs
  // of 113 rows at full rate; after each abort no channel shows an overflow in STATUS or ERROR
  localparam int RX_CLEAR_TRIALS = 48;
  localparam int RX_CLEAR_RESET_CYCLES = 52;
  localparam realtime RX_CLEAR_LEAD = 0.3;

  // time from an instant to the next core_clk edge, at or after it
  function automatic real core_phase(realtime stamp);
    real offset = stamp - core_edge;
    return core_period * $ceil(offset / core_period - 0.0001) - offset;
  endfunction

  function automatic real phase_distance(real first, real second);
    real distance = first > second ? first - second : second - first;
    return distance < core_period - distance ? distance : core_period - distance;
  endfunction

  task automatic run_rx_clear_in_fill();
    logic [31:0] value;
    real phase;
    real lowest = core_period;
    real highest = 0.0;
    int id;
    channel_period = '{1.250, 1.241, 1.250, 1.250};
    channel_phase = '{0.0, 0.3, 0.6, 0.9};
    phy_latency = 12;
    fill_dram(0, 8192);
    start_run();
    offer_gap_max = 0;
    for (int trial = 0; trial < RX_CLEAR_TRIALS; trial++) begin
      real target = trial * core_period / RX_CLEAR_TRIALS;
      int first_word = delivered_count[1];
      offer_load(trial % 4, random_range(0, 8192 - 128), 0, 113);
      wait_words(1, 36 + trial % 12);

      // Each ch_clk1 edge lies 65 ps nearer its next core_clk edge than the one before, so within 19 cycles one lies
      // within 33 ps of the trial's phase. The reset is asserted just ahead of that edge.
      for (int cycle = 0; cycle < 24; cycle++) begin
        @(posedge ch_clk1);
        phase = core_phase($realtime + channel_period[1]);
        if (phase_distance(phase, target) <= 0.033)
          break;
      end
      lowest = phase < lowest ? phase : lowest;
      highest = phase > highest ? phase : highest;
      note($sformatf("rx_clear_in_fill trial %0d: ch_clk1 edge %0.3f ns before a core_clk edge, %0d words into the LOAD",
                     trial, phase, delivered_count[1] - first_word));
      pulse_channel_reset(1, channel_period[1] - RX_CLEAR_LEAD, RX_CLEAR_RESET_CYCLES);
      wait_idle("rx_clear_in_fill", 20000);
      if (idle_timeout)
        finish_run();

      ring_read(8'h02, value);
      if (value[19:16] != 0)
        error($sformatf("rx_clear_in_fill trial %0d: STATUS reads 0x%08h after the abort, overflow on channels 0x%0h",
                        trial, value, value[19:16]));
      ring_read(8'h03, value);
      if (value[19:16] != 0) begin
        error($sformatf("rx_clear_in_fill trial %0d: ERROR reads 0x%08h after the abort, overflow on channels 0x%0h",
                        trial, value, value[19:16]));
        ring_write(8'h03, 32'h000F_0000);
      end
    end

    // a LOAD after the last reset is served
    id = next_instruction_id();
    offer_load(0, random_range(0, 8192 - 128), 0, 113);
    wait_idle("rx_clear_in_fill", 20000);
    expect_clean_load(id, "rx_clear_in_fill");
    error_dropped_may = 4'hF;
    word_error_events_uncertain = 1;
    note($sformatf("rx_clear_in_fill done, %0d resets with ch_clk1 edges %0.3f to %0.3f ns before a core_clk edge",
                   RX_CLEAR_TRIALS, lowest, highest));
  endtask

  // main
  initial begin
    real value;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    if ($value$plusargs("period_ns=%f", value))
      core_period = value;
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    $display("NOTE bench run %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);
    offer_gap_max = 1;

    case (test_name)
      "workload": begin
        offer_gap_max = 0;
        run_case("workload");
        report_fill_rate();
      end
      "fred_latency": run_fred_latency();
      "skew": run_skew();
      "skew_lead": run_skew_lead();
      "ring_reset": run_ring_reset();
      "core_reset_in_fill": run_core_reset_in_fill();
      "rx_clear_in_fill": run_rx_clear_in_fill();
      "ecc", "fp_special", "overlap", "basic": run_case(test_name);
      "backpressure": run_backpressure();
      "ring": run_ring();
      "faults": run_faults();
      "resets": begin
        run_resets();
        run_reset_at_flush_end();
        run_core_reset_in_flush();
        run_core_reset_in_burst();
        run_store_at_reset_release();
        run_store_in_channel_reset();
        run_status_in_channel_reset();
        phy_latency = 40;
        ring_write(8'h01, phy_latency);
        run_lead_after_reset();
      end
      "lead_after_channel_reset": begin
        start_protocol_run(40);
        run_lead_after_reset();
      end
      "reset_at_flush_end": begin
        start_protocol_run(12);
        run_reset_at_flush_end();
      end
      "core_reset_in_flush": begin
        start_protocol_run(12);
        run_core_reset_in_flush();
      end
      "core_reset_in_burst": begin
        start_protocol_run(12);
        run_core_reset_in_burst();
      end
      "store_at_reset_release": begin
        start_protocol_run(12);
        run_store_at_reset_release();
      end
      "store_in_channel_reset": begin
        start_protocol_run(12);
        run_store_in_channel_reset();
      end
      "status_in_channel_reset": begin
        start_protocol_run(12);
        run_status_in_channel_reset();
      end
      "random": begin
        offer_gap_max = 3;
        ready_mode = 1;
        ready_percent = 70;
        run_case("random");
      end
      default: begin
        error($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase

    wait_idle("end of run");
    check_accounting();
    if (!case_run)
      check_register_file();
    check_registers_at_end();
    print_figures();
    if (test_name == "ring")
      run_shift_mode();
    finish_run();
  end

  // watchdog
  // the run resets also holds the fill protocol cases and the reset cases of STOREs and STATUS, which take it past
  // 100 us
  initial begin
    string name;
    if ($value$plusargs("test=%s", name) && name == "resets")
      watchdog_ns = 160000.0;
    #(watchdog_ns);
    error($sformatf("watchdog: run %s still going at %0.0f ns", test_name, $realtime));
    finish_run();
  end

  bit finished = 0;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    $display("NOTE results %0d (%0d illegal, %0d aborted), %0d instructions lost to a core reset", results_checked,
             illegal_results, aborted_results, lost_instructions);
    $display("NOTE rows checked %0d, words paired %0d, store words %0d, errors %0d", rows_checked, words_paired,
             store_words_checked, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
