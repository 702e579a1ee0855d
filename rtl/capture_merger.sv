// Capture stream merger

module capture_merger (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0][9:0]  words_ready,
  output logic [3:0]       read_request,
  input  logic [3:0]       read_valid,
  input  logic [3:0][31:0] read_data,
  output logic [127:0]     cap_data,
  output logic             cap_valid,
  input  logic             cap_ready,
  output logic [3:0]       release_valid,
  output logic [2:0]       release_words
);

  localparam int ENTRIES = 4;

  localparam logic [3:0] TYPE_PACKET = 4'd1;
  localparam logic [3:0] TYPE_TRANSACTION = 4'd2;
  localparam logic [3:0] TYPE_COUNT = 4'd3;
  localparam logic [3:0] TYPE_EVENT = 4'd4;

  logic [3:0]        lane_valid;
  logic [3:0]        lane_last;
  logic [3:0][127:0] lane_data;
  logic [3:0][1:0]   lane_top;
  logic [3:0]        lane_pop;

  logic              in_record;
  logic [1:0]        record_lane;
  logic [1:0]        last_lane;
  logic [1:0]        chosen;
  logic              chosen_valid;
  logic              upstream_ready;
  logic              push;
  logic [127:0]      beat;
  logic [2:0]        beat_words;
  logic [127:0]      skid_data;
  logic              skid_valid;
  logic [1:0]        skid_lane;
  logic [2:0]        skid_words;
  logic [1:0]        cap_lane;
  logic [2:0]        cap_words;

  // Read each buffer into its own small queue of beats

  for (genvar c = 0; c < 4; c++) begin : g_lane

    logic [1:0]   request_history;
    logic [1:0]   unreflected;
    logic         words_available;
    logic [2:0]   full_count;
    logic         room;

    logic [127:0] entry_data [ENTRIES];
    logic [ENTRIES-1:0] entry_full;
    logic [ENTRIES-1:0] entry_last;
    logic [1:0]   entry_top [ENTRIES];
    logic [1:0]   tail;
    logic [1:0]   head;
    logic [1:0]   position;
    logic [9:0]   words_left;

    logic [31:0]  word;
    logic         header;
    logic [3:0]   record_type;
    logic [10:0]  byte_count;
    logic [9:0]   record_length;
    logic         record_end;
    logic         beat_done;

    // Treat the requests of the last three cycles as not yet shown in
    // words_ready. The buffer shows a request one cycle later, so the margin
    // only holds back the last words of a nearly empty buffer.
    assign unreflected = 2'(read_request[c]) + 2'(request_history[0]) + 2'(request_history[1]);
    assign words_available = {2'b00, words_ready[c]} > {10'd0, unreflected};

    // Up to four words can be on their way when a request is decided. Ending
    // records and starting new ones, they can open three new entries, so a
    // lane asks for more only while at most one full beat waits.
    assign room = full_count <= 3'(ENTRIES - 3);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_request[c] <= 1'b0;
        request_history <= 2'b00;
      end else begin
        read_request[c] <= words_available && room;
        request_history <= {request_history[0], read_request[c]};
      end
    end

    // Find the record length from its first word

    assign word = read_data[c];
    assign header = words_left == 10'd0;
    assign record_type = word[31:28];
    assign byte_count = word[10:0];

    always_comb begin
      case (record_type)
        TYPE_PACKET: record_length = 10'd3 + 10'((byte_count + 11'd3) >> 2);
        TYPE_TRANSACTION: record_length = 10'd2;
        TYPE_COUNT: record_length = 10'd2;
        TYPE_EVENT: record_length = 10'd3;
        default: record_length = 10'd1;
      endcase
    end

    assign record_end = header ? (record_length == 10'd1) : (words_left == 10'd1);
    assign beat_done = (position == 2'd3) || record_end;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        words_left <= 10'd0;
        position <= 2'd0;
        tail <= 2'd0;
      end else if (read_valid[c]) begin
        words_left <= header ? record_length - 10'd1 : words_left - 10'd1;
        position <= beat_done ? 2'd0 : position + 2'd1;
        if (beat_done) begin
          tail <= tail + 2'd1;
        end
      end
    end

    // Write each word of an entry on its own gated clock, which saves an
    // enable multiplexer on every data bit. Words after a record's end are
    // left as they are and cleared on the way out.
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      for (genvar i = 0; i < 4; i++) begin : g_word

        logic        word_clk;
        logic [31:0] stored;

        clock_gate u_word_gate (
          .clk      (clk),
          .enable   (read_valid[c] && (tail == 2'(e)) && (position == 2'(i))),
          .scan_en  (scan_en),
          .gated_clk(word_clk)
        );

        always_ff @(posedge word_clk) begin
          stored <= word;
        end

        assign entry_data[e][32*i +: 32] = stored;

      end
    end

    // Track full entries

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_full <= '0;
        entry_last <= '0;
        entry_top <= '{default: 2'd0};
        head <= 2'd0;
        full_count <= 3'd0;
      end else begin
        if (read_valid[c] && beat_done) begin
          entry_full[tail] <= 1'b1;
          entry_last[tail] <= record_end;
          entry_top[tail] <= position;
        end
        if (lane_pop[c]) begin
          entry_full[head] <= 1'b0;
          head <= head + 2'd1;
        end
        full_count <= full_count + 3'(read_valid[c] && beat_done) - 3'(lane_pop[c]);
      end
    end

    // Check only out of reset and on known values, for four-state simulation
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
      end else begin
        assert ($isunknown({rst_n, read_valid[c], entry_full, tail}) || (!(read_valid[c] && entry_full[tail])))
          else $error("capture_merger: lane %0d queue overflow", c);
        assert ($isunknown({rst_n, read_valid[c], words_left, record_type}) || (!(read_valid[c] && header && (record_length == 10'd1))))
          else $error("capture_merger: lane %0d unknown record type %0d", c, record_type);
      end
    end

    assign lane_valid[c] = entry_full[head];
    assign lane_last[c] = entry_last[head];
    assign lane_data[c] = entry_data[head];
    assign lane_top[c] = entry_top[head];

  end

  // Choose a lane round-robin, keeping it for the rest of its record

  always_comb begin
    chosen = record_lane;
    chosen_valid = 1'b0;
    if (in_record) begin
      chosen_valid = lane_valid[record_lane];
    end else begin
      for (int step = 1; step <= 4; step++) begin
        if (!chosen_valid && lane_valid[last_lane + 2'(step)]) begin
          chosen = last_lane + 2'(step);
          chosen_valid = 1'b1;
        end
      end
    end
  end

  assign upstream_ready = !skid_valid;
  assign push = chosen_valid && upstream_ready;

  for (genvar c = 0; c < 4; c++) begin : g_pop
    assign lane_pop[c] = push && (chosen == 2'(c));
  end

  // Zero the words after the last one of the beat
  assign beat[31:0] = lane_data[chosen][31:0];

  for (genvar i = 1; i < 4; i++) begin : g_word
    assign beat[32*i +: 32] = (lane_top[chosen] >= 2'(i)) ? lane_data[chosen][32*i +: 32] : 32'd0;
  end

  assign beat_words = 3'(lane_top[chosen]) + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_record <= 1'b0;
      record_lane <= 2'd0;
      last_lane <= 2'd3;
    end else if (push) begin
      if (lane_last[chosen]) begin
        in_record <= 1'b0;
        last_lane <= chosen;
      end else begin
        in_record <= 1'b1;
        record_lane <= chosen;
      end
    end
  end

  // Drive the stream through a registered skid buffer

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (cap_ready || !cap_valid) begin
      cap_valid <= skid_valid || push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  // Follow each beat's lane and word count alongside its data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_lane <= 2'd0;
      cap_words <= 3'd0;
      skid_lane <= 2'd0;
      skid_words <= 3'd0;
    end else if (cap_ready || !cap_valid) begin
      if (skid_valid) begin
        cap_lane <= skid_lane;
        cap_words <= skid_words;
      end else if (push) begin
        cap_lane <= chosen;
        cap_words <= beat_words;
      end
    end else if (push) begin
      skid_lane <= chosen;
      skid_words <= beat_words;
    end
  end

  // Return the words of each accepted beat to its buffer's free space
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 4'd0;
      release_words <= 3'd0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        release_valid[c] <= cap_valid && cap_ready && (cap_lane == 2'(c));
      end
      release_words <= cap_words;
    end
  end

  always_ff @(posedge clk) begin
    if (cap_ready || !cap_valid) begin
      if (skid_valid) begin
        cap_data <= skid_data;
      end else if (push) begin
        cap_data <= beat;
      end
    end else if (push) begin
      skid_data <= beat;
    end
  end

endmodule
