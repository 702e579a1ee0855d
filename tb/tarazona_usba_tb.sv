// Tarazona-USBA top-level testbench

`timescale 1ns/1ps

module tarazona_usba_tb;

  localparam int CHANNELS = 4;
  localparam int ENTRIES = 1 << 17;
  localparam int OPERATIONS = 1 << 12;
  localparam int EXPECTED = 1 << 19;
  localparam int FE_CYCLES = 1 << 18;
  localparam int RECORD_WORDS = 264;
  localparam int LOOKAHEAD = 8;
  localparam int ERRORS_SHOWN = 40;

  // Record flags and operation codes, as model/scenario.py writes them
  localparam logic [7:0] FLAG_PREFIX = 8'h01;
  localparam logic [7:0] FLAG_GROUP = 8'h02;
  localparam logic [7:0] FLAG_OPTIONAL = 8'h04;
  localparam logic [7:0] FLAG_PREFIX_OR_FULL = 8'h08;

  localparam logic [7:0] OP_PLAY = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_READ = 8'h03;
  localparam logic [7:0] OP_POLL = 8'h04;
  localparam logic [7:0] OP_CAP_READY = 8'h05;
  localparam logic [7:0] OP_WAIT = 8'h06;
  localparam logic [7:0] OP_DRAIN = 8'h07;
  localparam logic [7:0] OP_FE_RESET = 8'h08;
  localparam logic [7:0] OP_CORE_RESET = 8'h09;
  localparam logic [7:0] OP_REG_RESET = 8'h0A;
  localparam logic [7:0] OP_TASK = 8'h0B;
  localparam logic [7:0] OP_FIGURES = 8'h0C;
  localparam logic [7:0] OP_PHASE = 8'h0D;
  localparam logic [7:0] OP_END = 8'h0E;
  localparam logic [7:0] OP_ALIGNED = 8'h0F;

  // Reset minimums of the specification
  localparam real CORE_RESET_NS = 240.0;
  localparam real FE_RESET_NS = 100.0;
  localparam real REG_RESET_NS = 240.0;

  // Time from the last reset release to the first clock edge of the power-on run
  localparam real CLOCK_START_NS = 100.0;

  // From the fe_clk edge that samples a packet's last word to the core_clk edge that raises
  // trig_out: the 8-cycle budget after the pop, plus two fe_clk and three core_clk cycles for
  // the FIFO crossing, 8 x 8 + 2 x 16.667 + 3 x 8 = 121 ns.
  localparam real TRIGGER_BOUND_NS = 121.0;

  // Packet and line event stamps, in core cycles after the fe_clk edge that samples the word ending
  // SYNC or changing the line state: two synchronizer stages and the pop register, three decoder
  // stages, less the three cycles by which time_ch trails the release of core_rst_n. One more cycle
  // covers an fe_clk edge that coincides with a core_clk edge, which the synchronizer then takes one
  // edge later.
  localparam int STAMP_LEAD = 3;
  localparam int STAMP_LEAD_LATEST = 4;

  // Register accesses, in reg_clk cycles: csr_ack within ACK_LIMIT of the request and low again
  // within RELEASE_LIMIT of its fall. The model times its cases with these limits.
  localparam int ACK_LIMIT = 24;
  localparam int RELEASE_LIMIT = 8;
  localparam int ACCESS_LIMIT = 64;
  localparam int LINGER_CYCLES = 3;
  localparam int ERR_WINDOW_CYCLES = 8;

  // Requests end with csr_err for 4 reg_clk cycles after core_rst_n and 6 after reg_rst_n, and once
  // core_rst_n falls, a request not answered by the third reg_clk edge ends with csr_err
  localparam int CORE_RESET_WINDOW = 4;
  localparam int REG_RESET_WINDOW = 6;
  localparam int CORE_RESET_ANSWER_EDGES = 3;

  localparam logic [31:0] ID_VALUE = 32'h5553_4241;

  // Clocks

  real core_period = 8.0;
  real fe_period = 16.667;
  real reg_period = 40.0;
  int unsigned seed = 1;
  logic core_clk = 1'b0;
  logic fe_clk = 1'b0;
  logic reg_clk = 1'b0;

  // The power-on and test_mode runs hold every clock until their resets have been released. The
  // flag is set in its declaration so that it is valid before any clock process starts.
  bit clocks_held = $test$plusargs("test=power_on") != 0 || $test$plusargs("test=test_mode") != 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    wait (!clocks_held);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    wait (!clocks_held);
    #(1.3 + (seed % 7));
    forever #(fe_period / 2.0) fe_clk = ~fe_clk;
  end

  initial begin
    wait (!clocks_held);
    #(2.9 + (seed % 11) * 1.7);
    forever #(reg_period / 2.0) reg_clk = ~reg_clk;
  end

  // Design under test

  logic [7:0] fe_data [CHANNELS];
  logic fe_valid [CHANNELS];
  logic [1:0] fe_state [CHANNELS];
  logic fe_rst_n = 1'b1;
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic [127:0] cap_data;
  logic cap_valid;
  logic cap_ready = 1'b0;
  logic [135:0] pt_in = '0;
  logic [135:0] pt_out;
  logic csr_req = 1'b0;
  logic csr_write = 1'b0;
  logic [15:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic csr_err;
  logic [31:0] csr_rdata;
  logic trig_out;
  logic scan_en = 1'b0;
  // The test_mode run holds test_mode high throughout, so that core_rst_n and reg_rst_n bypass their
  // synchronizers
  logic test_mode = $test$plusargs("test=test_mode") != 0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;

  tarazona_usba dut (
    .fe_ch0_data(fe_data[0]),
    .fe_ch0_valid(fe_valid[0]),
    .fe_ch0_line_state(fe_state[0]),
    .fe_ch1_data(fe_data[1]),
    .fe_ch1_valid(fe_valid[1]),
    .fe_ch1_line_state(fe_state[1]),
    .fe_ch2_data(fe_data[2]),
    .fe_ch2_valid(fe_valid[2]),
    .fe_ch2_line_state(fe_state[2]),
    .fe_ch3_data(fe_data[3]),
    .fe_ch3_valid(fe_valid[3]),
    .fe_ch3_line_state(fe_state[3]),
    .fe_clk(fe_clk),
    .fe_rst_n(fe_rst_n),
    .cap_data(cap_data),
    .cap_valid(cap_valid),
    .cap_ready(cap_ready),
    .pt_in(pt_in),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pt_out(pt_out),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_err(csr_err),
    .csr_rdata(csr_rdata),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .trig_out(trig_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Error accounting

  string test_name = "workload";
  string case_name = "workload";
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= ERRORS_SHOWN)
      $display("[%0.1f ns] error: %s", $realtime, text);
    else if (errors == ERRORS_SHOWN + 1)
      $display("[%0.1f ns] error: further errors are counted but not shown", $realtime);
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, text);
  endfunction

  // Case files

  logic [47:0] fe_mem [ENTRIES];
  logic [127:0] op_mem [OPERATIONS];
  logic [31:0] exp_mem [EXPECTED];

  int expected [CHANNELS][$];
  int trigger_cycles [$];
  bit used [EXPECTED];
  int next_item [CHANNELS];

  function automatic bit is_barrier(int d);
    return exp_mem[d][31:24] == 8'hE2;
  endfunction

  function automatic bit has_flag(int d, logic [7:0] mask);
    return (exp_mem[d][23:16] & mask) != 0;
  endfunction

  task automatic load_case();
    int position;
    int channel;
    // Fill with words that fail, so that a missing or short file cannot pass
    for (int i = 0; i < EXPECTED; i++)
      exp_mem[i] = 32'h0;
    for (int i = 0; i < OPERATIONS; i++)
      op_mem[i] = {8'hFF, 120'h0};
    for (int i = 0; i < EXPECTED; i++)
      used[i] = 1'b0;
    for (int c = 0; c < CHANNELS; c++)
      next_item[c] = 0;
    $readmemh({"tests/cases/", case_name, ".fe.hex"}, fe_mem);
    $readmemh({"tests/cases/", case_name, ".ops.hex"}, op_mem);
    $readmemh({"tests/cases/", case_name, ".exp.hex"}, exp_mem);
    position = 0;
    while (exp_mem[position][31:24] != 8'hE4) begin
      case (exp_mem[position][31:24])
        8'hE1: begin
          channel = int'(exp_mem[position + 2][27:26]);
          expected[channel].push_back(position);
          position += 2 + int'(exp_mem[position][15:0]);
        end
        8'hE2: begin
          for (int c = 0; c < CHANNELS; c++)
            expected[c].push_back(position);
          position += 1;
        end
        8'hE3: begin
          trigger_cycles.push_back(int'(exp_mem[position + 1]));
          position += 2;
        end
        default: begin
          fail($sformatf("expected-record file is unreadable at word %0d (%h)", position, exp_mem[position]));
          return;
        end
      endcase
    end
    note($sformatf("case loaded: %0d, %0d, %0d and %0d expected records, %0d triggers",
                   expected[0].size(), expected[1].size(), expected[2].size(), expected[3].size(),
                   trigger_cycles.size()));
  endtask

  // Core cycles since the release of core_rst_n, the timestamp as the bench sees it

  int core_since_release = 0;

  // Clock edges in picoseconds: core_clk edge 1 after the release, the last fe_clk and reg_clk rising
  // edges and the period of each, from which the bench plans writes against packets
  longint core_first_ps = -1;
  longint core_step_ps = 0;
  bit core_regular = 1'b1;
  longint fe_rise_ps = -1;
  longint fe_step_ps = 0;
  longint reg_rise_ps = -1;
  longint reg_step_ps = 0;

  // $realtime is copied first, because Verilator drops its fraction inside this expression
  function automatic longint now_ps();
    realtime now = $realtime;
    return longint'($floor(now * 1000.0 + 0.5));
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n)
      core_since_release = 0;
    else
      core_since_release++;

    // Check that every later edge keeps the period, since the plan counts edges from edge 1
    if (core_since_release == 1) begin
      core_first_ps = now_ps();
      core_regular = 1'b1;
    end else if (core_since_release == 2) begin
      core_step_ps = now_ps() - core_first_ps;
    end else if (core_since_release > 2 && now_ps() != core_first_ps + (core_since_release - 1) * core_step_ps) begin
      core_regular = 1'b0;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_rise_ps >= 0)
      reg_step_ps = now_ps() - reg_rise_ps;
    reg_rise_ps = now_ps();
  end

  // Number of the last core_clk edge at or before time t. An edge at the same time is counted,
  // because a synchronizer takes the old level there.
  function automatic longint core_edge_at(longint t);
    return 1 + (t - core_first_ps) / core_step_ps;
  endfunction

  // Pass-through, two core_clk stages

  logic [135:0] pt_history [2];
  int pt_cycles = 0;
  bit reset_acted = 1'b0;

  always @(negedge core_clk) begin
    if (reset_acted && pt_cycles >= 3 && pt_out !== pt_history[1])
      fail($sformatf("pt_out %h, entered two cycles before as %h", pt_out, pt_history[1]));
    pt_history[1] = pt_history[0];
    pt_history[0] = {$urandom, $urandom, $urandom, $urandom, $urandom};
    pt_in = pt_history[0];
    pt_cycles++;
  end

  // Front-end driver

  int fe_position = 0;
  int fe_cycle = 0;
  int fe_pins = 0;
  int fe_sampled = -1;
  bit fe_fresh = 1'b0;
  int fe_stamp [FE_CYCLES];
  int trigger_next = 0;
  realtime trigger_pending [$];

  // Sampling edges of the last words of packets that timed writes are planned against, by cycle,
  // and the rising edge of every trigger pulse
  longint watch_ps [int];
  longint trigger_rises [$];
  int trigger_seen = 0;

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      fe_data[c] = 8'h00;
      fe_valid[c] = 1'b0;
      fe_state[c] = 2'd0;
    end
  end

  always @(posedge fe_clk) begin
    if (fe_rise_ps >= 0)
      fe_step_ps = now_ps() - fe_rise_ps;
    fe_rise_ps = now_ps();
    if (fe_fresh) begin
      fe_fresh = 1'b0;
      fe_sampled = fe_pins;
      if (watch_ps.exists(fe_pins))
        watch_ps[fe_pins] = now_ps();
      if (fe_pins < FE_CYCLES)
        fe_stamp[fe_pins] = core_since_release;
      while (trigger_next < trigger_cycles.size() && trigger_cycles[trigger_next] == fe_pins) begin
        trigger_pending.push_back($realtime);
        trigger_next++;
      end
    end
  end

  task automatic drive_words(logic [43:0] words);
    for (int c = 0; c < CHANNELS; c++) begin
      fe_data[c] = words[11 * c +: 8];
      fe_state[c] = words[11 * c + 8 +: 2];
      fe_valid[c] = words[11 * c + 10];
    end
  endtask

  task automatic drive_hold();
    for (int c = 0; c < CHANNELS; c++) begin
      fe_valid[c] = 1'b0;
      fe_data[c] = 8'h00;
    end
  endtask

  // Play front-end entries: a word of every channel, or a run of cycles with the line held
  task automatic play(int count);
    logic [47:0] entry;
    for (int i = 0; i < count; i++) begin
      entry = fe_mem[fe_position];
      fe_position++;
      if (entry[47:44] == 4'h1) begin
        repeat (int'(entry[31:0])) begin
          @(negedge fe_clk);
          drive_hold();
          fe_cycle++;
        end
      end else begin
        @(negedge fe_clk);
        drive_words(entry[43:0]);
        fe_pins = fe_cycle;
        fe_cycle++;
        fe_fresh = 1'b1;
      end
    end
    @(negedge fe_clk);
    drive_hold();
  endtask

  // Capture stream: beats into records

  logic [31:0] record [RECORD_WORDS];
  int record_length = 0;
  int record_fill = 0;
  int records_seen = 0;
  int beats_seen = 0;
  bit monitor_on = 1'b0;
  int cap_mode = 1;
  bit waiting_beat = 1'b0;
  logic [127:0] waiting_data;
  longint last_stamp [CHANNELS];
  int missing_packets = 0;

  function automatic int length_of(logic [31:0] head);
    case (head[31:28])
      4'd1: return 3 + (int'(head[10:0]) + 3) / 4;
      4'd2, 4'd3: return 2;
      4'd4: return 3;
      default: return 0;
    endcase
  endfunction

  function automatic logic [7:0] byte_of(logic [31:0] words [RECORD_WORDS], int index);
    return words[3 + index / 4][8 * (index % 4) +: 8];
  endfunction

  function automatic logic [7:0] expected_byte(int base, int index);
    return exp_mem[base + 3 + index / 4][8 * (index % 4) +: 8];
  endfunction

  function automatic bit crc5_ok(int count);
    logic [4:0] crc = 5'h1F;
    logic feedback;
    for (int i = 1; i < count; i++)
      for (int b = 0; b < 8; b++) begin
        feedback = crc[4] ^ record[3 + i / 4][8 * (i % 4) + b];
        crc = {crc[3:0], 1'b0} ^ (feedback ? 5'h05 : 5'h00);
      end
    return crc == 5'b01100;
  endfunction

  function automatic bit crc16_ok(int count);
    logic [15:0] crc = 16'hFFFF;
    logic feedback;
    for (int i = 1; i < count; i++)
      for (int b = 0; b < 8; b++) begin
        feedback = crc[15] ^ record[3 + i / 4][8 * (i % 4) + b];
        crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h8005 : 16'h0000);
      end
    return crc == 16'h800D;
  endfunction

  // Status that the decoder gives a packet cut after its first count bytes
  function automatic logic [4:0] prefix_status(int count);
    logic [7:0] pid;
    bit pid_error;
    bit crc_error;
    pid = count > 0 ? record[3][7:0] : 8'h00;
    pid_error = count == 0 || pid[7:4] != ~pid[3:0];
    crc_error = 1'b0;
    if (!pid_error)
      case (pid[3:0])
        4'h1, 4'h9, 4'h5, 4'hD, 4'h4: crc_error = count != 3 || !crc5_ok(count);
        4'h8: crc_error = count != 4 || !crc5_ok(count);
        4'h3, 4'hB, 4'h7, 4'hF: crc_error = count < 3 || !crc16_ok(count);
        4'h2, 4'hA, 4'hE, 4'h6, 4'hC: crc_error = count != 1;
        default: crc_error = 1'b0;
      endcase
    return {1'b1, 1'b0, crc_error, pid_error, 1'b0};
  endfunction

  function automatic bit stamped(logic [31:0] head);
    return head[31:28] == 4'd1 || head[31:28] == 4'd4;
  endfunction

  function automatic bit exact_match(int d);
    int base = d + 2;
    int length = int'(exp_mem[d][15:0]);
    if (record_length != length)
      return 1'b0;
    for (int i = 0; i < length; i++) begin
      if (stamped(record[0]) && (i == 1 || i == 2))
        continue;
      if (record[i] !== exp_mem[base + i])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit prefix_match(int d);
    int base = d + 2;
    logic [31:0] head = exp_mem[base];
    int count = int'(record[0][10:0]);
    if (count > int'(head[10:0]))
      return 1'b0;
    if ({record[0][31:24], record[0][18:11]} !== {head[31:24], head[18:11]})
      return 1'b0;
    for (int i = 0; i < count; i++)
      if (byte_of(record, i) !== expected_byte(base, i))
        return 1'b0;
    for (int i = count; i < 4 * ((count + 3) / 4); i++)
      if (byte_of(record, i) !== 8'h00)
        return 1'b0;
    return record[0][23:19] == prefix_status(count);
  endfunction

  function automatic bit record_matches(int d);
    if (record[0][31:28] != exp_mem[d + 2][31:28])
      return 1'b0;
    if (exp_mem[d + 2][31:28] == 4'd1 && has_flag(d, FLAG_PREFIX | FLAG_PREFIX_OR_FULL)) begin
      if (has_flag(d, FLAG_PREFIX_OR_FULL) && exact_match(d))
        return 1'b1;
      return prefix_match(d);
    end
    return exact_match(d);
  endfunction

  function automatic string show(logic [31:0] words [RECORD_WORDS], int length);
    string text = "";
    for (int i = 0; i < length && i < 6; i++)
      text = {text, $sformatf(" %h", words[i])};
    if (length > 6)
      text = {text, " ..."};
    return text;
  endfunction

  function automatic string show_expected(int d);
    logic [31:0] words [RECORD_WORDS];
    int length = int'(exp_mem[d][15:0]);
    for (int i = 0; i < length && i < RECORD_WORDS; i++)
      words[i] = exp_mem[d + 2 + i];
    return show(words, length);
  endfunction

  // Stamps of packets that end SYNC in one fe_clk cycle, by that cycle, and their comparisons
  longint stamp_by_start [int];
  int channel_by_start [int];
  int stamps_compared = 0;
  int stamps_windowed = 0;
  int events_windowed = 0;

  function automatic void check_stamp(int channel, int d);
    longint stamp;
    int reference;
    longint edge_cycles;
    bit is_packet;
    if (!stamped(record[0]))
      return;
    stamp = {record[2], record[1]};
    if (stamp <= last_stamp[channel])
      fail($sformatf("channel %0d: timestamp %0d does not follow %0d", channel, stamp, last_stamp[channel]));
    last_stamp[channel] = stamp;
    reference = int'(exp_mem[d + 1]);
    if (reference < 0 || reference >= FE_CYCLES)
      return;
    edge_cycles = fe_stamp[reference];

    // Check a packet or a line event against the crossing and decoder pipeline
    is_packet = record[0][31:28] == 4'd1;
    if (is_packet)
      stamps_windowed++;
    else
      events_windowed++;
    if (stamp < edge_cycles + STAMP_LEAD || stamp > edge_cycles + STAMP_LEAD_LATEST)
      fail($sformatf("channel %0d: %s stamped %0d, %0d cycles after the sampling edge, expected %0d to %0d",
                     channel, is_packet ? "packet" : "line event", stamp, stamp - edge_cycles,
                     STAMP_LEAD, STAMP_LEAD_LATEST));

    // Compare with a packet or line event of another channel from the same fe_clk cycle
    if (!stamp_by_start.exists(reference)) begin
      stamp_by_start[reference] = stamp;
      channel_by_start[reference] = channel;
    end else if (channel_by_start[reference] != channel) begin
      stamps_compared++;
      if (stamp != stamp_by_start[reference])
        fail($sformatf("channel %0d: stamped %0d, the record of channel %0d from the same cycle %0d",
                       channel, stamp, channel_by_start[reference], stamp_by_start[reference]));
    end
  endfunction

  // Barriers stay in place until a drain passes them
  function automatic void skip_used(int channel);
    while (next_item[channel] < expected[channel].size()) begin
      int d = expected[channel][next_item[channel]];
      if (!used[d])
        break;
      next_item[channel]++;
    end
  endfunction

  function automatic void count_missing(int d);
    if (exp_mem[d + 2][31:28] == 4'd1)
      missing_packets++;
  endfunction

  // Find the expected record that a received one stands for, passing optional records and,
  // to stay in step after a miss, at most LOOKAHEAD mandatory ones
  bit verbose = 1'b0;

  function automatic void match_record();
    int channel = int'(record[0][27:26]);
    int size = expected[channel].size();
    int start = next_item[channel];
    int hit = -1;
    int skipped = 0;
    int first = -1;
    if (verbose)
      $display("[%0.1f ns] channel %0d record%s", $realtime, channel, show(record, record_length));
    for (int q = start; q < size; q++) begin
      int d = expected[channel][q];
      if (is_barrier(d)) begin
        if (skipped > 0)
          break;
        continue;
      end
      if (used[d])
        continue;
      if (first < 0)
        first = d;

      // Past a miss, look ahead only to packets whose words have been sampled, so that among equal
      // packets a record is never paired with one still to come
      if (skipped > 0 && stamped(exp_mem[d + 2]) && int'(exp_mem[d + 1]) > fe_sampled)
        break;
      if (record_matches(d)) begin
        hit = q;
        break;
      end
      if (has_flag(d, FLAG_GROUP) || has_flag(d, FLAG_OPTIONAL))
        continue;
      skipped++;
      if (skipped > LOOKAHEAD)
        break;
    end
    if (hit >= 0) begin
      for (int q = start; q < hit; q++) begin
        int d = expected[channel][q];
        if (is_barrier(d) || used[d] || has_flag(d, FLAG_GROUP))
          continue;
        used[d] = 1'b1;
        if (!has_flag(d, FLAG_OPTIONAL)) begin
          fail($sformatf("channel %0d: record missing:%s", channel, show_expected(d)));
          count_missing(d);
        end
      end
      used[expected[channel][hit]] = 1'b1;
      check_stamp(channel, expected[channel][hit]);
    end else if (first >= 0 && exp_mem[first + 2][31:28] == record[0][31:28]) begin
      fail($sformatf("channel %0d: record%s, expected%s", channel, show(record, record_length),
                     show_expected(first)));
      used[first] = 1'b1;
      count_missing(first);
    end else begin
      fail($sformatf("channel %0d: unexpected record%s", channel, show(record, record_length)));
    end
    skip_used(channel);
  endfunction

  // Count records by type instead of matching them, for runs that play no case
  bit tally_on = 1'b0;
  int tally_events [CHANNELS][4];
  int tally_others [CHANNELS];

  // Channel 0 records kept in order for the line event checks: first word, stamp and first byte
  bit keep_on = 1'b0;
  logic [31:0] kept_heads [$];
  longint kept_stamps [$];
  logic [7:0] kept_pids [$];

  function automatic void tally_record();
    int channel = int'(record[0][27:26]);
    if (verbose)
      $display("[%0.1f ns] channel %0d record%s", $realtime, channel, show(record, record_length));
    if (keep_on && channel == 0) begin
      kept_heads.push_back(record[0]);
      kept_stamps.push_back(stamped(record[0]) ? longint'({record[2], record[1]}) : -1);
      kept_pids.push_back(record[0][31:28] == 4'd1 ? record[3][7:0] : 8'h00);
    end
    if (record[0][31:28] == 4'd4)
      tally_events[channel][record[0][17:16]]++;
    else
      tally_others[channel]++;
  endfunction

  function automatic void clear_tally();
    for (int c = 0; c < CHANNELS; c++) begin
      tally_others[c] = 0;
      for (int s = 0; s < 4; s++)
        tally_events[c][s] = 0;
    end
  endfunction

  function automatic void take_beat(logic [127:0] beat);
    beats_seen++;
    if (record_length == 0) begin
      record_length = length_of(beat[31:0]);
      record_fill = 0;
      if (record_length == 0) begin
        fail($sformatf("beat %h does not start a record", beat));
        return;
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (record_fill < record_length) begin
        record[record_fill] = beat[32 * i +: 32];
        record_fill++;
      end else if (beat[32 * i +: 32] !== 32'h0) begin
        fail($sformatf("word %0d of a record's last beat is %h, not zero", i, beat[32 * i +: 32]));
      end
    end
    if (record_fill == record_length) begin
      records_seen++;
      if (tally_on)
        tally_record();
      else
        match_record();
      record_length = 0;
    end
  endfunction

  // Drive cap_ready and take beats on the falling edge, so both are what the next rising edge sees
  always @(negedge core_clk) begin
    case (cap_mode)
      0: cap_ready = 1'b0;
      1: cap_ready = 1'b1;
      default: cap_ready = ($urandom % 4) != 0;
    endcase
    if (monitor_on && core_rst_n) begin
      if (waiting_beat && !cap_valid)
        fail("cap_valid fell before the beat was taken");
      else if (waiting_beat && cap_data !== waiting_data)
        fail("cap_data changed while cap_valid waited for cap_ready");
      if ($isunknown(cap_valid))
        fail("cap_valid is unknown");
      waiting_beat = cap_valid && !cap_ready;
      waiting_data = cap_data;
      if (cap_valid && cap_ready)
        take_beat(cap_data);
    end else begin
      waiting_beat = 1'b0;
      record_length = 0;
    end
  end

  // Trigger pulses against the packets that should cause them

  bit trigger_was = 1'b0;
  real trigger_worst = 0.0;
  realtime trigger_rise;
  real trigger_latency;

  always @(negedge core_clk) begin
    trigger_rise = $realtime - core_period / 2.0;
    if (monitor_on && core_rst_n) begin
      if ($isunknown(trig_out))
        fail("trig_out is unknown");
      if (trig_out && trigger_was)
        fail("trig_out is high for more than one cycle");
      if (trig_out && !trigger_was) begin
        trigger_seen++;
        trigger_rises.push_back(longint'($floor(trigger_rise * 1000.0 + 0.5)));
        if (trigger_pending.size() == 0) begin
          fail("trig_out pulses with no trigger expected");
        end else begin
          trigger_latency = trigger_rise - trigger_pending[0];
          void'(trigger_pending.pop_front());
          if (trigger_latency > trigger_worst)
            trigger_worst = trigger_latency;
          if (trigger_latency <= 0.0)
            fail($sformatf("trig_out rose %0.1f ns before the packet's last word was sampled", -trigger_latency));
        end
      end
      while (trigger_pending.size() > 0 && trigger_rise - trigger_pending[0] > TRIGGER_BOUND_NS) begin
        fail($sformatf("no trig_out within %0.0f ns of a packet's last word", TRIGGER_BOUND_NS));
        void'(trigger_pending.pop_front());
      end
    end
    trigger_was = trig_out === 1'b1;
  end

  // Quiet outputs in reset

  // No channel can capture before the bank clear after core_rst_n is over, so no beat may come then
  localparam int CLEAR_CYCLES = 512;

  int quiet_cycles = 0;

  // Judge a reset from the second falling edge on, since the bench may assert it at the first
  bit core_reset_held = 1'b0;
  bit reg_reset_held = 1'b0;

  always @(negedge core_clk) begin
    if (core_reset_held && core_rst_n !== 1'b1) begin
      quiet_cycles++;
      if (cap_valid !== 1'b0)
        fail($sformatf("cap_valid is %b while core_rst_n is asserted", cap_valid));
      if (trig_out !== 1'b0)
        fail($sformatf("trig_out is %b while core_rst_n is asserted", trig_out));
    end else if (core_rst_n === 1'b1 && core_since_release < CLEAR_CYCLES) begin
      quiet_cycles++;
      if (cap_valid !== 1'b0)
        fail($sformatf("cap_valid is %b in cycle %0d after core_rst_n, before the bank clear can end",
                       cap_valid, core_since_release));
    end
    core_reset_held = core_rst_n !== 1'b1;
  end

  always @(negedge reg_clk) begin
    if (reg_reset_held && reg_rst_n !== 1'b1 && csr_ack !== 1'b0)
      fail($sformatf("csr_ack is %b while reg_rst_n is asserted", csr_ack));
    reg_reset_held = reg_rst_n !== 1'b1;
  end

  // Channel clock gating

  // The check probes the channel clock gates inside the design, so only the project's own RTL
  // builds compile it (GATE_CHECK). A run given +gate_check fails when the check is missing.
  localparam int GATE_CONDITIONS = 8;
  localparam int GATE_RESET = 0;
  localparam int GATE_ENABLE = 1;
  localparam int GATE_HELD = 2;
  localparam int GATE_CLEAR = 3;
  localparam int GATE_SWEEP = 4;
  localparam int GATE_PACKET = 5;
  localparam int GATE_STAGED = 6;
  localparam int GATE_DECISION = 7;
  localparam string GATE_NAMES [GATE_CONDITIONS] = '{"core_rst_n asserted", "enable", "held cycle",
      "clear", "close-out or sweep", "packet", "staged record", "decision"};

  bit gate_expected = $test$plusargs("gate_check") != 0;
  bit gate_compiled = 1'b0;
  int gate_quiet_checked [CHANNELS];
  int gate_runs_checked [CHANNELS][GATE_CONDITIONS];
  int gate_longest_run [CHANNELS];

`ifdef GATE_CHECK
  // Quiet cycles after which the gated clock must be stopped: one tracker slot
  localparam int GATE_SETTLE = 4;

  // Cycles for which the decoder outputs of a packet travel through the assembler's delay line
  localparam int ALIGN_CYCLES = 4;

  // Stages of the reset synchronizer, which keep the channel in reset after core_rst_n rises
  localparam int RESET_STAGES = 2;

  initial gate_compiled = 1'b1;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_gate_check
    int edges = 0;
    int bank_edges = 0;
    int edges_before = 0;
    int bank_edges_before = 0;
    bit [GATE_CONDITIONS-1:0] reasons = '0;
    bit enable_before = 1'b0;
    bit packet_open = 1'b0;
    bit decision_open = 1'b0;
    int since_decoder = ALIGN_CYCLES + 1;
    int since_reset = RESET_STAGES + 1;
    int quiet = 0;
    bit ran;
    bit bank_ran;
    bit reset_fell = 1'b0;

    always @(posedge dut.g_channel[c].channel_clk) edges++;
    always @(posedge dut.g_channel[c].bank_clk) bank_edges++;

    // A core_rst_n that falls between a falling and a rising edge may open the gate for that rising
    // edge before the conditions can see it, so that edge is not judged as quiet
    always @(negedge core_rst_n) reset_fell = 1'b1;

    always @(negedge core_clk) begin
      ran = edges != edges_before;
      bank_ran = bank_edges != bank_edges_before;
      edges_before = edges;
      bank_edges_before = bank_edges;

      // Judge the rising edge just past against the conditions of the cycle before it
      if (reset_acted) begin
        if (bank_ran != ran)
          fail($sformatf("channel %0d: the bank clock %s while the channel clock %s", c,
                         bank_ran ? "ran" : "stopped", ran ? "ran" : "stopped"));
        if (reasons != '0) begin
          for (int k = 0; k < GATE_CONDITIONS; k++)
            if (reasons[k])
              gate_runs_checked[c][k]++;
          if (!ran)
            for (int k = 0; k < GATE_CONDITIONS; k++)
              if (reasons[k]) begin
                fail($sformatf("channel %0d: clock stopped during %s", c, GATE_NAMES[k]));
                break;
              end
        end else if (quiet >= GATE_SETTLE && !reset_fell) begin
          gate_quiet_checked[c]++;
          if (ran)
            fail($sformatf("channel %0d: clock runs %0d cycles after the channel went quiet", c, quiet));
        end
        if (reasons == '0 && ran && quiet > gate_longest_run[c])
          gate_longest_run[c] = quiet;
      end
      reset_fell = 1'b0;

      // Track the packet, its trip through the delay line and the open decision
      if (dut.g_channel[c].dec_sync === 1'b1)
        packet_open = 1'b1;
      if (dut.dec_end[c] === 1'b1)
        packet_open = 1'b0;
      if (dut.g_channel[c].dec_sync === 1'b1 || dut.g_channel[c].dec_byte_valid === 1'b1
          || dut.dec_end[c] === 1'b1 || dut.g_channel[c].dec_event === 1'b1)
        since_decoder = 0;
      else if (since_decoder <= ALIGN_CYCLES)
        since_decoder++;
      if (dut.g_channel[c].decision_valid === 1'b1)
        decision_open = 1'b1;
      if (core_rst_n !== 1'b1) begin
        since_reset = 0;
        packet_open = 1'b0;
        decision_open = 1'b0;
      end else if (since_reset <= RESET_STAGES) begin
        since_reset++;
      end

      // Collect the conditions that must run the next rising edge
      reasons = '0;
      reasons[GATE_RESET] = since_reset == 0 || (!test_mode && since_reset <= RESET_STAGES);
      reasons[GATE_ENABLE] = dut.channel_enable[c] === 1'b1;
      reasons[GATE_HELD] = enable_before && dut.channel_enable[c] !== 1'b1;
      reasons[GATE_CLEAR] = dut.clear_busy[c] === 1'b1;
      reasons[GATE_SWEEP] = dut.sweep_busy[c] === 1'b1;
      reasons[GATE_PACKET] = packet_open || since_decoder <= ALIGN_CYCLES;
      reasons[GATE_STAGED] = dut.g_channel[c].stage_valid === 1'b1;
      reasons[GATE_DECISION] = decision_open;
      enable_before = dut.channel_enable[c] === 1'b1;
      if (dut.g_channel[c].decision_done === 1'b1)
        decision_open = 1'b0;
      quiet = reasons == '0 ? quiet + 1 : 0;
    end
  end
`endif

  // Register port

  // Compare with csr_req as the last rising edge saw it, since the driver may change it at this edge
  bit handshake_on = 1'b0;
  logic ack_was = 1'b0;
  logic req_was = 1'b0;

  always @(negedge reg_clk) begin
    if (handshake_on && reg_rst_n) begin
      if (csr_ack === 1'b1 && !ack_was && !req_was)
        fail("csr_ack rose with no request");
      if (ack_was && csr_ack === 1'b0 && req_was)
        fail("csr_ack fell while csr_req was held");
    end
    ack_was = csr_ack === 1'b1;
    req_was = csr_req;
  end

  // One four-phase transfer; ok is 0 when csr_ack never came. A write against traffic runs
  // beside the case, so every transfer first waits for the port.
  bit access_busy = 1'b0;

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] rdata, output bit err, output bit ok, input int linger = 0);
    wait (!access_busy);
    access_busy = 1'b1;
    transfer(write, address, data, rdata, err, ok, linger);
    access_busy = 1'b0;
  endtask

  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] rdata, output bit err, output bit ok, input int linger = 0);
    @(negedge reg_clk);
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    csr_req = 1'b1;
    finish_transfer(write, address, rdata, err, ok, linger);
  endtask

  // The rest of a transfer after csr_req has risen at a falling edge of reg_clk
  task automatic finish_transfer(input bit write, input logic [15:0] address, output logic [31:0] rdata,
                                 output bit err, output bit ok, input int linger);
    int cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (csr_ack !== 1'b1 && cycles < ACK_LIMIT);
    ok = csr_ack === 1'b1;
    rdata = csr_rdata;
    err = csr_err === 1'b1;

    // Keep csr_req high a few cycles longer when the case asks for a slow requester. The answer
    // must hold until csr_req falls.
    for (int i = 0; i < linger && ok; i++) begin
      @(negedge reg_clk);
      if (csr_ack !== 1'b1 || csr_err !== err || (!write && !err && csr_rdata !== rdata)) begin
        fail($sformatf("answer at %h changed while csr_req was held (csr_ack %b, csr_err %b, data %h)",
                       address, csr_ack, csr_err, csr_rdata));
        break;
      end
    end
    csr_req = 1'b0;
    if (!ok) begin
      fail($sformatf("no csr_ack within %0d reg_clk cycles (address %h)", ACK_LIMIT, address));
      return;
    end
    if ($isunknown(csr_err) || (!write && !err && $isunknown(csr_rdata)))
      fail($sformatf("csr_err or csr_rdata unknown at address %h", address));
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (csr_ack !== 1'b0 && cycles < RELEASE_LIMIT);
    if (csr_ack !== 1'b0) begin
      fail($sformatf("csr_ack stays high after the request fell (address %h)", address));
      ok = 1'b0;
    end
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data, bit expect_err, int linger = 0);
    logic [31:0] rdata;
    bit err;
    bit ok;
    access(1'b1, address, data, rdata, err, ok, linger);
    if (ok && err != expect_err)
      fail($sformatf("write of %h to %h: csr_err %0d, expected %0d", data, address, err, expect_err));
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] value, output bit err);
    bit ok;
    access(1'b0, address, 32'h0, value, err, ok);
  endtask

  task automatic check_read(logic [15:0] address, logic [31:0] value, logic [31:0] mask,
                            bit expect_err, bit check_value, int linger = 0);
    logic [31:0] rdata;
    bit err;
    bit ok;
    access(1'b0, address, 32'h0, rdata, err, ok, linger);
    if (!ok)
      return;
    if (err != expect_err)
      fail($sformatf("read of %h: csr_err %0d, expected %0d", address, err, expect_err));
    else if (check_value && !err && (rdata & mask) !== (value & mask))
      fail($sformatf("read of %h gives %h, expected %h under mask %h", address, rdata, value, mask));
  endtask

  task automatic poll_register(logic [15:0] address, logic [31:0] value, logic [31:0] mask, int timeout_us);
    logic [31:0] rdata;
    bit err;
    realtime limit = $realtime + timeout_us * 1000.0;
    forever begin
      read_register(address, rdata, err);
      if (!err && (rdata & mask) == value)
        return;
      if ($realtime > limit) begin
        fail($sformatf("register %h still reads %h after %0d us (waiting for %h under %h)",
                       address, rdata, timeout_us, value, mask));
        return;
      end
      #200;
    end
  endtask

  // Writes timed against packets

  // The bench plans the request's reg_clk edge and the packet's start so that the packet's last word
  // is sampled at core_clk edge c = r + offset, r being the last core_clk edge at or before the
  // request's edge (Trigger words written during traffic). Held fe_clk cycles before the packet
  // write nothing into the FIFO and are not counted in the case's cycles.
  localparam int ALIGN_HOLD_LIMIT = 16;
  localparam int ALIGN_EDGE_LIMIT = 16;
  localparam int ALIGN_KINDS = 8;
  localparam int ALIGN_OFFSETS = 5;
  localparam int ALIGN_OFFSET_LOW = -4;
  localparam string ALIGN_KIND_NAMES [ALIGN_KINDS] = '{"VALUE", "MASK", "SEQ_CTL", "COND_LO", "COND_HI",
      "COUNT", "NEXT", "TIMER"};

  int aligned_writes [ALIGN_KINDS][ALIGN_OFFSETS];
  bit aligned_words [ALIGN_KINDS][ALIGN_OFFSETS][int];
  int aligned_holds_most = 0;
  int aligned_total = 0;
  int aligned_wrong = 0;

  function automatic int aligned_kind(logic [15:0] address);
    if (address >= 16'h1000)
      return address[2] ? 1 : 0;
    if (address == 16'h0010)
      return 2;
    case (address[2:0])
      3'd0: return 3;
      3'd1: return 4;
      3'd2: return 5;
      3'd3: return 6;
      default: return 7;
    endcase
  endfunction

  function automatic string aligned_name(logic [15:0] address);
    int kind = aligned_kind(address);
    int offset;
    if (address >= 16'h1000) begin
      offset = int'(address) - 'h1000;
      return $sformatf("%s %0d of channel %0d comparator %0d (%h)", ALIGN_KIND_NAMES[kind], offset % 4,
                       offset / 256, (offset % 256) / 8, address);
    end
    if (kind == 2)
      return $sformatf("SEQ_CTL (%h)", address);
    return $sformatf("%s of state %0d (%h)", ALIGN_KIND_NAMES[kind], (int'(address) - 'h20) / 8, address);
  endfunction

  task automatic play_aligned(int count, logic [15:0] address, logic [31:0] data, int offset, int lead,
                              bit fires, bit new_word);
    longint first_rise;
    longint sample;
    longint request;
    longint sample_ps = -1;
    longint request_ps = -1;
    int holds = -1;
    int last_word;

    // Take the port, so that the bridge is idle at the planned edge
    wait (!access_busy);
    access_busy = 1'b1;
    @(negedge fe_clk);
    drive_hold();

    // Find the held cycles and the reg_clk edge that give c - r = offset for the packet's last word,
    // which is entry lead of the play. The second reg_clk rising edge from the last one seen is the
    // first whose falling edge before it is surely still ahead.
    if (core_first_ps < 0 || core_step_ps <= 0 || fe_step_ps <= 0 || reg_step_ps <= 0 || !core_regular) begin
      fail($sformatf("load check: clock edges unknown or irregular, %s cannot be timed", aligned_name(address)));
    end else begin
      first_rise = fe_rise_ps + fe_step_ps;
      for (int h = 0; h <= ALIGN_HOLD_LIMIT && holds < 0; h++) begin
        sample = first_rise + (h + 1 + lead) * fe_step_ps;
        for (int k = 2; k < 2 + ALIGN_EDGE_LIMIT; k++) begin
          request = reg_rise_ps + k * reg_step_ps;
          if (core_edge_at(sample) - core_edge_at(request) < offset)
            break;
          if (core_edge_at(sample) - core_edge_at(request) == offset) begin
            holds = h;
            sample_ps = sample;
            request_ps = request;
            break;
          end
        end
      end
      if (holds < 0)
        fail($sformatf("load check: no hold of up to %0d fe_clk cycles puts dec_end at r + %0d for %s",
                       ALIGN_HOLD_LIMIT, offset + 6, aligned_name(address)));
    end

    // Without a plan the write still goes out, unaligned, so that the case can go on
    if (holds < 0) begin
      access_busy = 1'b0;
      fork
        write_register(address, data, 1'b0);
      join_none
      play(count);
      return;
    end
    if (holds > aligned_holds_most)
      aligned_holds_most = holds;
    last_word = fe_cycle + lead;
    watch_ps[last_word] = -1;
    fork
      aligned_request(address, data, offset, request_ps, sample_ps, last_word, fires, new_word);
    join_none
    repeat (holds) begin
      @(negedge fe_clk);
      drive_hold();
    end
    play(count);
  endtask

  task automatic aligned_request(logic [15:0] address, logic [31:0] data, int offset, longint request_ps,
                                 longint sample_ps, int last_word, bit fires, bit new_word);
    logic [31:0] rdata;
    bit err;
    bit ok;
    longint taken_ps;
    longint seen_ps;
    longint window_ps;
    int pulses;
    int kind = aligned_kind(address);
    string name = aligned_name(address);
    string seen;
    string wanted;

    // Raise csr_req at the falling edge of reg_clk before the planned rising edge
    do
      @(negedge reg_clk);
    while (now_ps() < request_ps - reg_step_ps);
    csr_write = 1'b1;
    csr_addr = address;
    csr_wdata = data;
    csr_req = 1'b1;
    @(posedge reg_clk);
    taken_ps = now_ps();
    finish_transfer(1'b1, address, rdata, err, ok, 0);
    if (ok && err)
      fail($sformatf("load check: write of %h to %s ended with csr_err", data, name));

    // Count the trigger pulses that rise within the latency bound after the packet's last word. The
    // packets before and after it may pulse while the request finishes, so only rises in the window
    // are counted.
    while (watch_ps[last_word] < 0)
      @(negedge core_clk);
    seen_ps = watch_ps[last_word];
    window_ps = seen_ps + longint'((TRIGGER_BOUND_NS + core_period) * 1000.0);
    while (now_ps() < window_ps)
      @(negedge core_clk);
    pulses = 0;
    foreach (trigger_rises[i])
      if (trigger_rises[i] > seen_ps && trigger_rises[i] <= window_ps)
        pulses++;
    watch_ps.delete(last_word);

    if (taken_ps != request_ps || seen_ps != sample_ps)
      fail($sformatf("load check: %s planned with the request at %0d ps and the last word at %0d ps, seen at %0d and %0d ps",
                     name, request_ps, sample_ps, taken_ps, seen_ps));
    else if (core_edge_at(seen_ps) - core_edge_at(taken_ps) != offset)
      fail($sformatf("load check: %s at c - r = %0d, planned %0d", name,
                     core_edge_at(seen_ps) - core_edge_at(taken_ps), offset));
    else if (pulses != (fires ? 1 : 0)) begin
      aligned_wrong++;
      seen = $sformatf("%0d trigger pulses", pulses);
      if (pulses == 0)
        seen = "no trigger pulse";
      else if (pulses == 1)
        seen = "one trigger pulse";
      wanted = "none";
      if (fires)
        wanted = "one";
      fail($sformatf("load check: %s written with dec_end at r + %0d: %s, expected %s (%s word)", name, offset + 6,
                     seen, wanted, new_word ? "new" : "old"));
    end
    aligned_total++;
    aligned_writes[kind][offset - ALIGN_OFFSET_LOW]++;
    aligned_words[kind][offset - ALIGN_OFFSET_LOW][int'(address)] = 1'b1;
    access_busy = 1'b0;
  endtask

  function automatic void aligned_summary();
    string text;
    int writes;
    for (int kind = 0; kind < ALIGN_KINDS; kind++) begin
      text = "";
      writes = 0;
      for (int i = 0; i < ALIGN_OFFSETS; i++)
        if (aligned_writes[kind][i] > 0) begin
          text = {text, text == "" ? "" : ",", $sformatf(" r + %0d: %0d", i + ALIGN_OFFSET_LOW + 6,
                                                          aligned_words[kind][i].num())};
          writes += aligned_writes[kind][i];
        end
      if (writes > 0)
        note($sformatf("load check %s, words written with dec_end at%s (%0d writes)", ALIGN_KIND_NAMES[kind],
                       text, writes));
    end
    if (aligned_total > 0)
      note($sformatf("load check: %0d timed writes, %0d with other trigger pulses than planned, at most %0d held fe_clk cycles before a packet",
                     aligned_total, aligned_wrong, aligned_holds_most));
  endfunction

  // Resets

  // Called at time 0: each reset falls from 1 before any clock edge, so that flops that start from
  // random values see a reset edge. Nonblocking updates let every process reach its event control
  // first.
  task automatic reset_together();
    monitor_on = 1'b0;
    handshake_on = 1'b0;
    fe_rst_n <= 1'b0;
    core_rst_n <= 1'b0;
    reg_rst_n <= 1'b0;
    csr_req = 1'b0;
    #(FE_RESET_NS) fe_rst_n = 1'b1;
    #(CORE_RESET_NS - FE_RESET_NS);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    after_core_reset();
    reset_acted = 1'b1;

    // Start the clocks of the power-on run
    if (clocks_held) begin
      #(CLOCK_START_NS);
      note("resets released with every clock stopped, clocks started");
      clocks_held = 1'b0;
    end

    repeat (ERR_WINDOW_CYCLES) @(negedge reg_clk);
    monitor_on = 1'b1;
    handshake_on = 1'b1;
  endtask

  function automatic void after_core_reset();
    for (int c = 0; c < CHANNELS; c++)
      last_stamp[c] = -1;
    trigger_pending.delete();
  endfunction

  task automatic pulse_fe_reset(real length);
    fe_rst_n = 1'b0;
    #(length) fe_rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset(real length);
    core_rst_n = 1'b0;
    #(length) core_rst_n = 1'b1;
    after_core_reset();
  endtask

  task automatic pulse_reg_reset(real length);
    handshake_on = 1'b0;
    reg_rst_n = 1'b0;
    csr_req = 1'b0;
    #(length) reg_rst_n = 1'b1;
    repeat (2) @(negedge reg_clk);
    handshake_on = 1'b1;
  endtask

  // Waiting for records

  function automatic bit reached(int barrier);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int q = next_item[c]; q < expected[c].size(); q++) begin
        int d = expected[c][q];
        if (is_barrier(d)) begin
          if (int'(exp_mem[d][15:0]) == barrier)
            break;
          continue;
        end
        if (!used[d] && !has_flag(d, FLAG_OPTIONAL))
          return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void pass_barrier(int barrier);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int q = next_item[c]; q < expected[c].size(); q++) begin
        int d = expected[c][q];
        if (is_barrier(d)) begin
          if (int'(exp_mem[d][15:0]) == barrier) begin
            next_item[c] = q + 1;
            break;
          end
          continue;
        end
        used[d] = 1'b1;
      end
      skip_used(c);
    end
  endfunction

  function automatic void report_missing(int barrier);
    for (int c = 0; c < CHANNELS; c++)
      for (int q = next_item[c]; q < expected[c].size(); q++) begin
        int d = expected[c][q];
        if (is_barrier(d)) begin
          if (int'(exp_mem[d][15:0]) == barrier)
            break;
          continue;
        end
        if (!used[d] && !has_flag(d, FLAG_OPTIONAL)) begin
          fail($sformatf("channel %0d: record never came:%s", c, show_expected(d)));
          count_missing(d);
        end
      end
  endfunction

  task automatic drain(int barrier, int timeout_us);
    realtime limit;
    #2500;
    limit = $realtime + timeout_us * 1000.0;
    while (!reached(barrier) && $realtime < limit)
      #100;
    if (!reached(barrier))
      report_missing(barrier);
    pass_barrier(barrier);
  endtask

  // Bench tasks that the model cannot describe

  localparam logic [15:0] TARGET = 16'h1219;
  localparam logic [15:0] CANARIES [4] = '{16'h1218, 16'h121A, 16'h1319, 16'h0020};

  logic [31:0] target_value;
  logic [31:0] canary_value [4];

  task automatic check_canaries();
    for (int i = 0; i < 4; i++)
      check_read(CANARIES[i], canary_value[i], 32'hFFFF_FFFF, 1'b0, 1'b1);
  endtask

  // Start a transfer and assert reg_rst_n in its cycle k, or let it finish when k is past its end
  task automatic transfer_with_reg_reset(bit write, logic [31:0] data, int k, output bit completed);
    int cycle = 0;
    completed = 1'b0;
    @(negedge reg_clk);
    csr_write = write;
    csr_addr = TARGET;
    csr_wdata = data;
    csr_req = 1'b1;
    forever begin
      if (cycle == k) begin
        pulse_reg_reset(REG_RESET_NS);
        return;
      end
      @(negedge reg_clk);
      cycle++;
      if (csr_req && csr_ack === 1'b1)
        csr_req = 1'b0;
      else if (!csr_req && csr_ack === 1'b0) begin
        completed = 1'b1;
        return;
      end
      if (cycle > ACCESS_LIMIT) begin
        fail("transfer never completed");
        csr_req = 1'b0;
        return;
      end
    end
  endtask

  // Let the requests that end with csr_err after reg_rst_n pass before the next access
  task automatic wait_reg_reset_window(bit completed);
    if (!completed)
      repeat (REG_RESET_WINDOW) @(negedge reg_clk);
  endtask

  task automatic reg_reset_sweep();
    logic [31:0] value;
    bit err;
    bit completed;
    note("reg_rst_n in every cycle of a write and of a read");
    target_value = 32'h0BAD_F00D;
    write_register(TARGET, target_value, 1'b0);
    for (int i = 0; i < 4; i++) begin
      canary_value[i] = 32'hC0DE_0000 | (i << 8) | i;
      write_register(CANARIES[i], canary_value[i], 1'b0);
    end
    for (int k = 0; k < 24; k++) begin
      logic [31:0] data = 32'hA500_0000 | (k << 8) | (k + 1);
      transfer_with_reg_reset(1'b1, data, k, completed);
      wait_reg_reset_window(completed);
      read_register(TARGET, value, err);
      if (err)
        fail($sformatf("reset in cycle %0d of a write: the next read ends with csr_err", k));
      else if (value !== target_value && value !== data)
        fail($sformatf("reset in cycle %0d of a write of %h: target holds %h, before %h", k, data, value, target_value));
      else
        target_value = value;
      if (k % 4 == 3)
        check_canaries();
      if (completed)
        break;
    end
    check_canaries();
    for (int k = 0; k < 24; k++) begin
      transfer_with_reg_reset(1'b0, 32'h0, k, completed);
      wait_reg_reset_window(completed);
      check_read(TARGET, target_value, 32'hFFFF_FFFF, 1'b0, 1'b1);
      if (completed)
        break;
    end
    check_canaries();
  endtask

  // Read ID and assert core_rst_n in reg_clk cycle k of the transfer. A read that csr_ack answers
  // after the third reg_clk edge from the assertion must end with csr_err. An answer at one of those
  // three edges may instead carry the true value, but never another.
  task automatic core_reset_sweep();
    note("core_rst_n in every cycle of a read");
    for (int k = 0; k < 24; k++) begin
      int cycle = 0;
      bit reset_seen = 1'b0;
      bit done = 1'b0;
      realtime reset_at = 0.0;
      realtime ack_at;
      int ack_edge;
      @(negedge reg_clk);
      csr_write = 1'b0;
      csr_addr = 16'h0000;
      csr_req = 1'b1;
      fork
        begin
          repeat (k) @(negedge reg_clk);
          if (!done) begin
            reset_seen = 1'b1;
            reset_at = $realtime;
            pulse_core_reset(CORE_RESET_NS);
          end
        end
        begin
          do begin
            @(negedge reg_clk);
            cycle++;
          end while (csr_ack !== 1'b1 && cycle < ACK_LIMIT);
          done = 1'b1;

          // Number the rising edge that raised csr_ack from the assertion, which falls at a falling edge
          ack_at = $realtime - reg_period / 2.0;
          ack_edge = int'((ack_at - reset_at) / reg_period + 0.5);
          if (csr_ack !== 1'b1)
            fail($sformatf("core_rst_n in cycle %0d of a read: no csr_ack", k));
          else if (csr_err !== 1'b1 && csr_rdata !== ID_VALUE)
            fail($sformatf("core_rst_n in cycle %0d of a read: csr_err low with data %h", k, csr_rdata));
          else if (reset_seen && ack_edge > CORE_RESET_ANSWER_EDGES && csr_err !== 1'b1)
            fail($sformatf("core_rst_n in cycle %0d of a read: csr_err low at reg_clk edge %0d after the reset",
                           k, ack_edge));
          csr_req = 1'b0;
          while (csr_ack === 1'b1 && cycle < 2 * ACCESS_LIMIT) begin
            @(negedge reg_clk);
            cycle++;
          end
        end
      join
      wait (core_rst_n === 1'b1);
      repeat (ERR_WINDOW_CYCLES) @(negedge reg_clk);
      check_read(16'h0000, ID_VALUE, 32'hFFFF_FFFF, 1'b0, 1'b1);
      if (!reset_seen)
        break;
    end
  endtask

  // Release a reset just after a reg_clk rising edge and request so that the request is first
  // sampled at rising edge number edge_number after the release
  task automatic access_after_reset(int which, int edge_number, output bit err, output logic [31:0] value);
    bit ok;
    @(posedge reg_clk);
    #1;
    case (which)
      0: begin
        core_rst_n = 1'b0;
        #(CORE_RESET_NS);
        @(posedge reg_clk);
        #1 core_rst_n = 1'b1;
        after_core_reset();
      end
      1: begin
        handshake_on = 1'b0;
        reg_rst_n = 1'b0;
        #(REG_RESET_NS);
        @(posedge reg_clk);
        #1 reg_rst_n = 1'b1;
      end
      2: begin
        fe_rst_n = 1'b0;
        #(FE_RESET_NS);
        @(posedge reg_clk);
        #1 fe_rst_n = 1'b1;
      end
      default: begin
        handshake_on = 1'b0;
        fe_rst_n = 1'b0;
        core_rst_n = 1'b0;
        reg_rst_n = 1'b0;
        #(FE_RESET_NS) fe_rst_n = 1'b1;
        #(CORE_RESET_NS - FE_RESET_NS);
        @(posedge reg_clk);
        #1;
        core_rst_n = 1'b1;
        reg_rst_n = 1'b1;
        after_core_reset();
      end
    endcase
    repeat (edge_number - 1) @(posedge reg_clk);
    access(1'b0, 16'h0000, 32'h0, value, err, ok);
    handshake_on = 1'b1;
    if (!ok)
      err = 1'b1;
  endtask

  // A request first sampled at each reg_clk edge up to the end of the reset's window ends with
  // csr_err, and one sampled at the next edge is served: edge 5 after core_rst_n, edge 7 after
  // reg_rst_n or all three, and edge 1 after fe_rst_n
  task automatic first_access_after(int which);
    string names [4] = '{"core_rst_n", "reg_rst_n", "fe_rst_n", "all three resets"};
    int windows [4] = '{CORE_RESET_WINDOW, REG_RESET_WINDOW, 0, REG_RESET_WINDOW};
    logic [31:0] value;
    bit err;
    for (int edge_number = 1; edge_number <= windows[which] + 1; edge_number++) begin
      access_after_reset(which, edge_number, err, value);
      if (edge_number <= windows[which] && !err)
        fail($sformatf("request first sampled at reg_clk edge %0d after %s: no csr_err (data %h)",
                       edge_number, names[which], value));
      else if (edge_number > windows[which] && (err || value !== ID_VALUE))
        fail($sformatf("request first sampled at reg_clk edge %0d after %s: csr_err %0d, data %h",
                       edge_number, names[which], err, value));
    end
    note($sformatf("access after %s checked at reg_clk edges 1 to %0d", names[which], windows[which] + 1));
  endtask

  task automatic run_task(int number);
    case (number)
      1: reg_reset_sweep();
      2: core_reset_sweep();
      3: for (int which = 0; which < 4; which++) first_access_after(which);
      default: fail($sformatf("no bench task %0d", number));
    endcase
  endtask

  // Resets with test_mode high

  localparam logic [15:0] ADDR_CONTROL = 16'h0002;
  localparam logic [15:0] ADDR_STATUS = 16'h0003;
  localparam logic [15:0] ADDR_TIME_HI = 16'h0005;
  localparam logic [1:0] LINE_IDLE = 2'd0;
  localparam logic [1:0] LINE_RESET = 2'd2;

  // Nine words bring the FIFO read pointer to 4'b1101 in Gray code. A write-side synchronizer that
  // kept this value through the reset would make the FIFO look full one word after the restart.
  localparam int FIFO_WORDS = 9;

  // fe_clk cycles for which fe_rst_n is held, more than the six that the synchronizer needs
  localparam int FE_RESET_CYCLES = 8;

  task automatic test_mode_steps();
    // Rule checked here: with test_mode high core_rst_n and reg_rst_n act directly, and the block
    // starts from its reset state also when they were asserted and released with every clock stopped.
    // TIME_HI must then read 0, because the timestamp counts from the release of core_rst_n.
    note("TIME_HI after core_rst_n released with every clock stopped");
    check_read(ADDR_TIME_HI, 32'h0, 32'hFFFF_FFFF, 1'b0, 1'b1);

    // Write the FIFO words of channel 0 while it is disabled: the announce word and eight more
    poll_register(ADDR_STATUS, 32'h0, 32'h1, 20);
    note($sformatf("%0d words through the channel 0 FIFO", FIFO_WORDS));
    repeat (FIFO_WORDS - 1) begin
      @(negedge fe_clk);
      fe_valid[0] = 1'b1;
    end
    @(negedge fe_clk);
    fe_valid[0] = 1'b0;
    write_register(ADDR_CONTROL, 32'h1, 1'b0);
    repeat (8) @(negedge fe_clk);

    // Pulse fe_rst_n with both clocks running, since both sides sample it as data also in test_mode,
    // and release it away from a core_clk edge
    note("fe_rst_n pulsed with fe_clk running");
    clear_tally();
    @(negedge fe_clk);
    fe_rst_n = 1'b0;
    repeat (FE_RESET_CYCLES) @(negedge fe_clk);
    @(negedge core_clk);
    fe_rst_n = 1'b1;

    // Change the line state in the fe_clk cycle right behind the announce word, which the FIFO writes
    // at the third fe_clk edge after the release
    repeat (3) @(posedge fe_clk);
    @(negedge fe_clk);
    fe_state[0] = LINE_RESET;
    repeat (12) @(negedge fe_clk);
    fe_state[0] = LINE_IDLE;
    #3000;

    // Check both line events of channel 0, each with its transaction record
    note($sformatf("channel 0: %0d line events into RESET, %0d into IDLE, %0d other records",
                   tally_events[0][LINE_RESET], tally_events[0][LINE_IDLE], tally_others[0]));
    if (tally_events[0][LINE_RESET] != 1 || tally_events[0][LINE_IDLE] != 1 || tally_others[0] != 2)
      fail($sformatf("RESET right after the announce word: %0d, %0d and %0d records, expected 1, 1 and 2",
                     tally_events[0][LINE_RESET], tally_events[0][LINE_IDLE], tally_others[0]));
    for (int c = 1; c < CHANNELS; c++)
      if (tally_others[c] != 0 || tally_events[c][0] + tally_events[c][1] + tally_events[c][2] + tally_events[c][3] != 0)
        fail($sformatf("channel %0d sent records with no traffic", c));
  endtask

  // Line events faster than they are stored

  localparam logic [15:0] ADDR_LOST = 16'h0008;
  localparam logic [1:0] LINE_ACTIVE = 2'd1;
  localparam int BURST_CHANGES = 40;
  localparam int SETTLE_NS = 3000;
  localparam logic [7:0] PID_ACK = 8'hD2;

  // Line bytes of IN to address 75 endpoint 1, of NAK and of ACK, first byte lowest, with a 32-bit
  // SYNC and the EOP, as model/usb.py frames them
  localparam logic [63:0] IN_LINE = 64'hFF12_EC72_2AAA_AAAA;
  localparam logic [63:0] NAK_LINE = 64'h0000_FF63_2AAA_AAAA;
  localparam logic [63:0] ACK_LINE = 64'h0000_FF1B_2AAA_AAAA;

  task automatic send_line(logic [63:0] line, int length);
    for (int i = 0; i < length; i++) begin
      @(negedge fe_clk);
      fe_valid[0] = 1'b1;
      fe_state[0] = LINE_ACTIVE;
      fe_data[0] = line[8 * i +: 8];
    end
    @(negedge fe_clk);
    fe_valid[0] = 1'b0;
    fe_data[0] = 8'h00;
    fe_state[0] = LINE_IDLE;
  endtask

  // Index of the line change whose stamp window holds the stamp, or -1
  function automatic int change_of(longint stamp, longint sampled [BURST_CHANGES]);
    for (int i = 0; i < BURST_CHANGES; i++)
      if (stamp >= sampled[i] + STAMP_LEAD && stamp <= sampled[i] + STAMP_LEAD_LATEST)
        return i;
    return -1;
  endfunction

  // Change channel 0's line between IDLE and RESET every spacing fe_clk cycles, then send an ACK so that
  // a loss at the end of the burst also shows on a record. Which events find no room depends on the
  // pipeline, so the stored events are matched to their changes by stamp and only the counts and flags
  // are judged.
  task automatic line_burst(string name, int spacing, bit after_packets, bit all_taken);
    longint sampled [BURST_CHANGES];
    logic [1:0] states [BURST_CHANGES];
    logic [31:0] value;
    bit err;
    int lost_before;
    int lost_added;
    int previous = -1;
    int stored = 0;
    int gaps = 0;
    int trailers = 0;
    int packets = 0;
    longint last_stamp_seen = -1;

    note($sformatf("%0d line changes %s", BURST_CHANGES, name));
    read_register(ADDR_LOST, value, err);
    lost_before = int'(value[15:0]);
    kept_heads.delete();
    kept_stamps.delete();
    kept_pids.delete();
    keep_on = 1'b1;

    // Drive the packets, the burst and the closing ACK
    if (after_packets) begin
      send_line(IN_LINE, 8);
      send_line(NAK_LINE, 6);
    end
    for (int i = 0; i < BURST_CHANGES; i++) begin
      @(negedge fe_clk);
      fe_state[0] = i % 2 == 0 ? LINE_RESET : LINE_IDLE;
      states[i] = fe_state[0];
      @(posedge fe_clk);
      sampled[i] = core_since_release;
      repeat (spacing - 1) @(posedge fe_clk);
    end
    #(SETTLE_NS);
    send_line(ACK_LINE, 6);
    #(SETTLE_NS);
    keep_on = 1'b0;
    read_register(ADDR_LOST, value, err);
    lost_added = int'(value[15:0]) - lost_before;

    // Check each record against the changes: order, line state, loss flag and transaction record
    for (int q = 0; q < kept_heads.size(); q++) begin
      logic [31:0] head = kept_heads[q];
      bit flag = head[24];
      if (kept_stamps[q] >= 0) begin
        if (kept_stamps[q] <= last_stamp_seen)
          fail($sformatf("%s: stamp %0d does not follow %0d", name, kept_stamps[q], last_stamp_seen));
        last_stamp_seen = kept_stamps[q];
      end
      if (head[31:28] == 4'd4) begin
        int change = change_of(kept_stamps[q], sampled);
        if (change < 0) begin
          fail($sformatf("%s: line event stamped %0d belongs to no line change", name, kept_stamps[q]));
        end else begin
          events_windowed++;
          if (change <= previous)
            fail($sformatf("%s: line event of change %0d stored after change %0d", name, change, previous));
          else if (head[17:16] != states[change])
            fail($sformatf("%s: line event of change %0d has line state %0d, driven %0d", name, change,
                           head[17:16], states[change]));
          if (flag != (change > previous + 1))
            fail($sformatf("%s: line event of change %0d has loss flag %0d after change %0d was stored", name,
                           change, flag, previous));
          gaps += change > previous + 1;
          previous = change;
        end
        stored++;
        if (q + 1 >= kept_heads.size() || kept_heads[q + 1][31:28] != 4'd2 || kept_heads[q + 1][23:16] != 8'd0
            || kept_heads[q + 1][11:0] != 12'd0)
          fail($sformatf("%s: line event %h is not followed by its transaction record", name, head));
        else if (kept_heads[q + 1][24])
          fail($sformatf("%s: loss flag on the transaction record of a stored line event", name));
        else
          q++;
      end else if (head[31:28] == 4'd1 && kept_pids[q] == PID_ACK && trailers == 0) begin
        trailers++;
        if (flag != (previous < BURST_CHANGES - 1))
          fail($sformatf("%s: ACK after the burst has loss flag %0d, last change stored %0d", name, flag, previous));
        gaps += previous < BURST_CHANGES - 1;
      end else begin
        packets += head[31:28] == 4'd1;
        if (flag)
          fail($sformatf("%s: loss flag on record %h, which follows no dropped line event", name, head));
      end
    end

    // Check the counts: every change is stored or counted twice in LOST
    note($sformatf("%s: %0d line events stored, LOST grew by %0d, %0d gaps flagged", name, stored, lost_added, gaps));
    if (err)
      fail($sformatf("%s: LOST of channel 0 ends with csr_err", name));
    if (trailers != 1)
      fail($sformatf("%s: %0d ACK records after the burst, expected 1", name, trailers));
    if (packets != (after_packets ? 2 : 0))
      fail($sformatf("%s: %0d packet records before the burst, expected %0d", name, packets, after_packets ? 2 : 0));
    if (2 * stored + lost_added != 2 * BURST_CHANGES)
      fail($sformatf("%s: %0d line events stored and LOST grew by %0d, for %0d line changes", name, stored,
                     lost_added, BURST_CHANGES));
    if (all_taken && stored != BURST_CHANGES)
      fail($sformatf("%s: %0d of %0d line events stored, expected all", name, stored, BURST_CHANGES));
  endtask

  // Line event dropped behind an open IN

  // DATA0 with no data bytes, framed like the lines above
  localparam logic [63:0] DATA0_LINE = 64'hFF55_5514_2AAA_AAAA;
  localparam logic [7:0] PID_IN = 8'h69;
  localparam logic [7:0] PID_DATA0 = 8'hC3;
  localparam logic [2:0] TOKEN_NONE = 3'd0;
  localparam logic [2:0] TOKEN_IN = 3'd2;
  localparam logic [2:0] HANDSHAKE_NONE = 3'd0;
  localparam logic [2:0] HANDSHAKE_ACK = 3'd1;
  localparam logic [11:0] IN_INDEX = 12'h963;
  localparam int ROOM_HELD_CYCLES = 8;
  localparam int DROP_TRANSACTIONS = 4;

  function automatic string packet_name(logic [31:0] head, logic [7:0] pid);
    string text;
    case (head[31:28])
      4'd1: text = pid == PID_IN ? "IN" : pid == PID_DATA0 ? "DATA0" : pid == PID_ACK ? "ACK" : $sformatf("PID %h", pid);
      4'd4: text = head[17:16] == LINE_RESET ? "RESET" : head[17:16] == LINE_IDLE ? "IDLE" : "line event";
      default: text = $sformatf("record %h", head);
    endcase
    return head[24] ? {text, "*"} : text;
  endfunction

  task automatic dropped_after_token();
`ifdef GATE_CHECK
    string name = "IN before a dropped RESET";
    string expected_packets [DROP_TRANSACTIONS] = '{"IN", "DATA0*", "ACK", "IN DATA0 ACK"};
    logic [2:0] expected_tokens [DROP_TRANSACTIONS] = '{TOKEN_IN, TOKEN_NONE, TOKEN_NONE, TOKEN_IN};
    logic [2:0] expected_handshakes [DROP_TRANSACTIONS] = '{HANDSHAKE_NONE, HANDSHAKE_NONE, HANDSHAKE_ACK, HANDSHAKE_ACK};
    logic [11:0] expected_indices [DROP_TRANSACTIONS] = '{IN_INDEX, 12'd0, 12'd0, IN_INDEX};
    logic [31:0] value;
    bit err;
    int lost_before;
    int lost_added;
    int stored = 0;
    int closed = 0;
    string packets = "";

    note($sformatf("%s: IN, RESET and IDLE with no room, then DATA0 and ACK", name));
    read_register(ADDR_LOST, value, err);
    lost_before = int'(value[15:0]);
    kept_heads.delete();
    kept_stamps.delete();
    kept_pids.delete();
    keep_on = 1'b1;

    // Send the IN and drop both line changes behind it
    send_line(IN_LINE, 8);

    // Hold the tracker's room flag low while both changes pass the assembler, so that each is dropped as
    // with a full close queue. No traffic fills the queue behind a token, because the first line event
    // after one finds at most two closes pending and a drop needs three.
    force dut.g_channel[0].event_room = 1'b0;
    @(negedge fe_clk);
    fe_state[0] = LINE_RESET;
    @(negedge fe_clk);
    fe_state[0] = LINE_IDLE;
    repeat (ROOM_HELD_CYCLES) @(negedge fe_clk);
    release dut.g_channel[0].event_room;

    // Answer within the turnaround time
    send_line(DATA0_LINE, 8);
    send_line(ACK_LINE, 6);
    #(SETTLE_NS);

    // Repeat the transfer in full, whose retry bit shows whether the answer left a toggle
    send_line(IN_LINE, 8);
    send_line(DATA0_LINE, 8);
    send_line(ACK_LINE, 6);
    #(SETTLE_NS);
    keep_on = 1'b0;
    read_register(ADDR_LOST, value, err);
    lost_added = int'(value[15:0]) - lost_before;

    // Check the records of each transaction, with * for the loss flag, and its transaction record
    foreach (kept_heads[q]) begin
      logic [31:0] head = kept_heads[q];
      if (head[31:28] != 4'd2) begin
        stored += head[31:28] == 4'd4;
        packets = packets == "" ? packet_name(head, kept_pids[q]) : {packets, " ", packet_name(head, kept_pids[q])};
        continue;
      end
      if (closed < DROP_TRANSACTIONS
          && (packets != expected_packets[closed] || head[24] || head[23:21] != expected_tokens[closed]
              || head[18:16] != expected_handshakes[closed] || head[14] || head[11:0] != expected_indices[closed]))
        fail($sformatf("%s: transaction %0d holds %s with token %0d, handshake %0d, retry %0d, index %h, loss flag %0d, expected %s with token %0d, handshake %0d, no retry, index %h",
                       name, closed + 1, packets, head[23:21], head[18:16], head[14], head[11:0], head[24],
                       expected_packets[closed], expected_tokens[closed], expected_handshakes[closed],
                       expected_indices[closed]));
      closed++;
      packets = "";
    end
    note($sformatf("%s: %0d transactions, %0d line events stored, LOST grew by %0d", name, closed, stored, lost_added));
    if (closed != DROP_TRANSACTIONS || packets != "")
      fail($sformatf("%s: %0d transaction records%s, expected %0d", name, closed,
                     packets == "" ? "" : {" and ", packets, " after the last"}, DROP_TRANSACTIONS));

    // Check that both changes were dropped and counted twice in LOST
    if (err)
      fail($sformatf("%s: LOST of channel 0 ends with csr_err", name));
    if (2 * stored + lost_added != 4)
      fail($sformatf("%s: %0d line events stored and LOST grew by %0d, for 2 line changes", name, stored, lost_added));
    if (stored != 0)
      fail($sformatf("%s: %0d of the 2 line changes stored, expected both dropped", name, stored));
`else
    note("line event dropped behind an IN not checked: this build has no probes inside the design");
`endif
  endtask

  task automatic line_event_steps();
    note("line events on channel 0, counted apart from the case");
    tally_on = 1'b1;
    clear_tally();

    // Check that channel 0 is enabled and idle
    check_read(ADDR_CONTROL, 32'h1, 32'h1, 1'b0, 1'b1);
    check_read(ADDR_STATUS, 32'h0, 32'h11, 1'b0, 1'b1);

    // Drive the bursts and the dropped pair
    line_burst("in every fe_clk cycle", 1, 1'b0, 1'b0);
    line_burst("two fe_clk cycles apart", 2, 1'b0, 1'b0);
    line_burst("three fe_clk cycles apart", 3, 1'b0, 1'b1);
    line_burst("right after IN and NAK", 1, 1'b1, 1'b0);
    dropped_after_token();

    // Check that the other channels stayed silent
    for (int c = 1; c < CHANNELS; c++)
      if (tally_others[c] != 0 || tally_events[c][0] + tally_events[c][1] + tally_events[c][2] + tally_events[c][3] != 0)
        fail($sformatf("channel %0d sent records with no traffic", c));
  endtask

  // Figures of the workload

  task automatic figures(int offered);
    logic [31:0] value;
    bit err;
    int lost_registers = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      read_register(16'h0008 + c, value, err);
      if (err)
        fail($sformatf("LOST of channel %0d ends with csr_err", c));
      else
        lost_registers += int'(value[15:0]);
    end
    note($sformatf("%0d packets offered, %0d packet records missing, LOST registers add up to %0d",
                   offered, missing_packets, lost_registers));
    $display("FIGURE offered_packets %0d", offered);
    $display("FIGURE lost_packets %0d", missing_packets > lost_registers ? missing_packets : lost_registers);
  endtask

  // Clock gating summary

  function automatic void gate_summary();
    string text;
    if (!gate_compiled) begin
      if (gate_expected)
        fail("clock gating check asked for with +gate_check, but the bench was built without GATE_CHECK");
      else
        note("clock gating not checked: this build has no probes inside the design");
      return;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      text = $sformatf("channel %0d clock stopped in %0d quiet cycles, ran %0d %s", c, gate_quiet_checked[c],
                       gate_runs_checked[c][0], GATE_NAMES[0]);
      for (int k = 1; k < GATE_CONDITIONS; k++)
        text = {text, $sformatf(", %0d %s", gate_runs_checked[c][k], GATE_NAMES[k])};
      note({text, $sformatf(" (longest quiet run %0d)", gate_longest_run[c])});
    end
  endfunction

  // End of the run

  task automatic close_case();
    realtime limit = $realtime + 100_000.0;
    while (!reached(0) && $realtime < limit)
      #100;
    #2000;
    report_missing(0);
    if (trigger_pending.size() > 0 || trigger_next < trigger_cycles.size())
      fail($sformatf("%0d expected trigger pulses did not come",
                     trigger_pending.size() + trigger_cycles.size() - trigger_next));
  endtask

  task automatic finish_run();
    note($sformatf("%0d records in %0d beats, %0d trigger pulses (latency at most %0.1f ns)",
                   records_seen, beats_seen, trigger_seen, trigger_worst));
    note($sformatf("outputs quiet in %0d core cycles of reset and bank clear", quiet_cycles));
    note($sformatf("%0d packet and %0d line event stamps within %0d to %0d cycles of their sampling edge, %0d equal to another channel's",
                   stamps_windowed, events_windowed, STAMP_LEAD, STAMP_LEAD_LATEST, stamps_compared));
    aligned_summary();
    gate_summary();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  // Operations of the case

  function automatic string phase_text(logic [95:0] packed_text);
    string text = "";
    for (int i = 11; i >= 0; i--)
      if (packed_text[8 * i +: 8] != 8'h00)
        text = {text, string'(packed_text[8 * i +: 8])};
    return text;
  endfunction

  real watchdog_us = 1000.0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: the run did not end within %0.0f us", watchdog_us));
    $display("BENCH FAIL: watchdog in test %s", test_name);
    $finish;
  end

  initial begin
    logic [127:0] op;
    logic [7:0] code;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    string phase;
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");

    // Replay the transactions case in the power-on run, so that the model's records serve it too
    case_name = test_name == "power_on" ? "transactions" : test_name;
    note($sformatf("core_clk %0.3f ns, fe_clk %0.3f ns, reg_clk %0.3f ns, seed %0d",
                   core_period, fe_period, reg_period, seed));

    // Play no case in the test_mode run, whose own steps count their records. Its resets fall after
    // time 0, because with the synchronizers bypassed an edge at time 0 can pass unseen.
    if (test_name == "test_mode") begin
      op_mem[0] = {OP_END, 120'h0};
      tally_on = 1'b1;
      #(CLOCK_START_NS);
      reset_together();
      test_mode_steps();
    end else begin
      load_case();
      reset_together();
    end
    for (int index = 0; index < OPERATIONS; index++) begin
      op = op_mem[index];
      code = op[127:120];
      a = op[95:64];
      b = op[63:32];
      c = op[31:0];
      case (code)
        OP_PLAY: play(int'(a));
        OP_ALIGNED: play_aligned(int'(op[111:96]), a[15:0], b, int'($signed(c[23:16])), int'(c[15:0]), op[112], op[113]);
        OP_WRITE: begin
          if (op[113]) begin
            automatic logic [15:0] address = a[15:0];
            automatic logic [31:0] value = b;
            automatic bit expect_err = op[112];
            fork
              write_register(address, value, expect_err);
            join_none
          end else begin
            write_register(a[15:0], b, op[112], op[114] ? LINGER_CYCLES : 0);
          end
        end
        OP_READ: check_read(a[15:0], b, c, op[112], !op[113], op[114] ? LINGER_CYCLES : 0);
        OP_POLL: poll_register(a[15:0], b, c, int'(op[111:96]));
        OP_CAP_READY: cap_mode = int'(a);
        OP_WAIT: #(a);
        OP_DRAIN: drain(int'(a), 100);
        OP_FE_RESET: begin
          if (op[112]) begin
            automatic real length = real'(a);
            fork
              pulse_fe_reset(length);
            join_none
          end else begin
            repeat (4) @(negedge fe_clk);
            pulse_fe_reset(real'(a));
            repeat (8) @(negedge fe_clk);
          end
        end
        OP_CORE_RESET: begin
          repeat (4) @(negedge fe_clk);
          monitor_on = 1'b0;
          pulse_core_reset(real'(a));
          monitor_on = 1'b1;
          repeat (ERR_WINDOW_CYCLES) @(negedge reg_clk);
        end
        OP_REG_RESET: begin
          pulse_reg_reset(real'(a));
          repeat (ERR_WINDOW_CYCLES) @(negedge reg_clk);
        end
        OP_TASK: run_task(int'(op[111:96]));
        OP_FIGURES: figures(int'(a));
        OP_PHASE: begin
          phase = {phase, phase_text({a, b, c})};
          if (!op[112]) begin
            note(phase);
            phase = "";
          end
        end
        OP_END: break;
        default: begin
          fail($sformatf("operation %0d has the unknown code %h", index, code));
          break;
        end
      endcase
    end
    close_case();

    // Run the line event steps once the overflow case has drained and every expected record has
    // come. No case step may follow them, because they change LOST and the loss flags of channel 0.
    if (test_name == "overflow")
      line_event_steps();
    finish_run();
  end

endmodule
