// USB line decoder

module line_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [10:0] word,
  input  logic        capture_enable,
  input  logic [1:0]  line_state_now,
  input  logic        fe_reset,
  output logic        dec_sync,
  output logic        dec_byte_valid,
  output logic [7:0]  dec_byte,
  output logic        dec_byte_first,
  output logic        dec_end,
  output logic [3:0]  dec_status,
  output logic        dec_event,
  output logic [1:0]  dec_line_state
);

  localparam logic [1:0] LINE_IDLE = 2'd0;
  localparam logic [1:0] LINE_ACTIVE = 2'd1;

  localparam logic [1:0] MODE_IGNORE = 2'd0;
  localparam logic [1:0] MODE_HUNT = 2'd1;
  localparam logic [1:0] MODE_PACKET = 2'd2;

  localparam logic [3:0] SYNC_ZEROS = 4'd11;
  localparam logic [4:0] CRC5_INIT = 5'h1F;
  localparam logic [4:0] CRC5_RESIDUE = 5'h0C;
  localparam logic [15:0] CRC16_INIT = 16'hFFFF;
  localparam logic [15:0] CRC16_RESIDUE = 16'h800D;

  // CRC steps over one byte, LSB first
  function automatic logic [4:0] crc5_step(input logic [4:0] crc, input logic [7:0] data);
    logic [4:0] value;
    logic feedback;
    value = crc;
    for (int i = 0; i < 8; i++) begin
      feedback = value[4] ^ data[i];
      value = {value[3:0], 1'b0} ^ ({5{feedback}} & 5'h05);
    end
    return value;
  endfunction

  function automatic logic [15:0] crc16_step(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] value;
    logic feedback;
    value = crc;
    for (int i = 0; i < 8; i++) begin
      feedback = value[15] ^ data[i];
      value = {value[14:0], 1'b0} ^ ({16{feedback}} & 16'h8005);
    end
    return value;
  endfunction

  // Stage 1 signals
  logic       capturing;
  logic       wait_for_word;
  logic [1:0] last_line_state;
  logic       last_line_bit;
  logic       abort;
  logic       start_capture;
  logic [1:0] word_line_state;
  logic       word_taken;
  logic       entering_active;
  logic       leaving_active;
  logic       word_has_bits;
  logic       line_change_event;
  logic       nrzi_previous;

  logic       nrzi_valid;
  logic [7:0] nrzi_bits;
  logic       nrzi_start;
  logic       nrzi_stop;
  logic       nrzi_event;
  logic [1:0] nrzi_event_state;

  // Stage 2 signals
  logic [1:0]  stage2_mode;
  logic [3:0]  zero_run;
  logic [5:0]  bit_history;
  logic        hunting;
  logic        in_packet_mode;
  logic [3:0]  zero_run_in;
  logic [13:0] bit_window;
  logic [7:0]  six_ones_before;
  logic [7:0]  sync_at;
  logic [7:0]  packet_bit;
  logic [7:0]  violation_at;
  logic [7:0]  keep;
  logic        sync_found;
  logic        violation_found;
  logic [7:0]  compacted_bits;
  logic [3:0]  compacted_count;
  logic [3:0]  zeros_after_last_one;
  logic [4:0]  zero_run_sum;

  logic       unstuffed_begin;
  logic       unstuffed_violation;
  logic       unstuffed_cut;
  logic [7:0] unstuffed_bits;
  logic [3:0] unstuffed_count;
  logic       unstuffed_event;
  logic [1:0] unstuffed_event_state;

  // Stage 3 signals
  logic        open_packet;
  logic [6:0]  partial_bits;
  logic [2:0]  partial_count;
  logic [2:0]  byte_total;
  logic [7:0]  pid;
  logic [4:0]  crc5;
  logic [15:0] crc16;
  logic        assembling;
  logic [6:0]  base_bits;
  logic [2:0]  base_count;
  logic [2:0]  base_total;
  logic [4:0]  base_crc5;
  logic [15:0] base_crc16;
  logic [14:0] merged_bits;
  logic [3:0]  merged_count;
  logic        byte_ready;
  logic [7:0]  new_byte;
  logic        first_byte;
  logic [6:0]  partial_bits_next;
  logic [2:0]  partial_count_next;
  logic [2:0]  byte_total_next;
  logic [7:0]  pid_next;
  logic [4:0]  crc5_next;
  logic [15:0] crc16_next;
  logic        packet_ending;
  logic        end_of_packet;
  logic        truncated;
  logic        stuff_error;
  logic        pid_error;
  logic        length_crc_ok;
  logic        crc_error;

  // Stage 1, capture control and NRZI

  assign abort = !capture_enable || fe_reset;
  assign word_line_state = word[9:8];

  // Start at the first IDLE line state. After fe_reset wait for a popped
  // IDLE word, because line_state_now holds an older value until then.
  assign start_capture = !capturing
                      && !abort
                      && (line_state_now == LINE_IDLE)
                      && (word_valid || !wait_for_word);

  assign word_taken = capturing && !abort && word_valid;
  assign entering_active = word_taken && (word_line_state == LINE_ACTIVE) && (last_line_state != LINE_ACTIVE);
  assign leaving_active = word_taken && (word_line_state != LINE_ACTIVE) && (last_line_state == LINE_ACTIVE);
  assign word_has_bits = word_taken && word[10] && (word_line_state == LINE_ACTIVE);

  // Report changes into or out of RESET and CHIRP (codes with bit 1 set)
  assign line_change_event = word_taken
                          && (word_line_state != last_line_state)
                          && (word_line_state[1] || last_line_state[1]);

  // Restart NRZI from J in every ACTIVE period
  assign nrzi_previous = entering_active ? 1'b1 : last_line_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing <= 1'b0;
      wait_for_word <= 1'b0;
    end else if (abort) begin
      capturing <= 1'b0;
      wait_for_word <= capture_enable;
    end else if (start_capture) begin
      capturing <= 1'b1;
      wait_for_word <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_line_state <= LINE_IDLE;
      last_line_bit <= 1'b1;
    end else begin
      if (start_capture) begin
        last_line_state <= LINE_IDLE;
      end else if (word_taken) begin
        last_line_state <= word_line_state;
      end
      if (word_has_bits) begin
        last_line_bit <= word[7];
      end else if (entering_active) begin
        last_line_bit <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nrzi_valid <= 1'b0;
      nrzi_start <= 1'b0;
      nrzi_stop <= 1'b0;
      nrzi_event <= 1'b0;
    end else begin
      nrzi_valid <= word_has_bits;
      nrzi_start <= entering_active;
      nrzi_stop <= leaving_active || (abort && capturing);
      nrzi_event <= line_change_event;
    end
  end

  // Decode NRZI, 1 where the level holds
  always_ff @(posedge clk) begin
    nrzi_bits <= ~(word[7:0] ^ {word[6:0], nrzi_previous});
    nrzi_event_state <= word_line_state;
  end

  // Stage 2, SYNC search and unstuffing

  assign hunting = nrzi_start || (stage2_mode == MODE_HUNT);
  assign in_packet_mode = !nrzi_start && (stage2_mode == MODE_PACKET);
  assign zero_run_in = nrzi_start ? 4'd0 : zero_run;

  // Look back six bits from each bit of the word
  assign bit_window = {nrzi_bits, bit_history};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      six_ones_before[i] = &bit_window[i +: 6];
    end
  end

  // Find the first 1 after at least 11 zeros
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      sync_at[i] = hunting
                && nrzi_valid
                && nrzi_bits[i]
                && ((nrzi_bits & 8'((1 << i) - 1)) == 8'd0)
                && ({1'b0, zero_run_in} + 5'(i) >= {1'b0, SYNC_ZEROS});
    end
  end

  // Drop stuff bits and stop at the first violation
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      packet_bit[i] = nrzi_valid && (in_packet_mode || ((sync_at & 8'((1 << i) - 1)) != 8'd0));
      violation_at[i] = packet_bit[i] && six_ones_before[i] && nrzi_bits[i];
    end
    for (int i = 0; i < 8; i++) begin
      keep[i] = packet_bit[i] && !six_ones_before[i] && ((violation_at & 8'((1 << i) - 1)) == 8'd0);
    end
  end

  assign sync_found = (sync_at != 8'd0);
  assign violation_found = (violation_at != 8'd0);

  // Pack the kept bits towards bit 0
  always_comb begin
    compacted_bits = 8'd0;
    compacted_count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      if (keep[i]) begin
        compacted_bits[compacted_count[2:0]] = nrzi_bits[i];
        compacted_count = compacted_count + 4'd1;
      end
    end
  end

  // Count the zeros that end the word
  always_comb begin
    zeros_after_last_one = 4'd8;
    for (int i = 0; i < 8; i++) begin
      if (nrzi_bits[i]) begin
        zeros_after_last_one = 4'(7 - i);
      end
    end
  end

  assign zero_run_sum = {1'b0, zero_run_in} + {1'b0, zeros_after_last_one};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_mode <= MODE_IGNORE;
      zero_run <= 4'd0;
      bit_history <= 6'd0;
    end else begin
      if (nrzi_stop || violation_found) begin
        stage2_mode <= MODE_IGNORE;
      end else if (sync_found) begin
        stage2_mode <= MODE_PACKET;
      end else if (nrzi_start) begin
        stage2_mode <= MODE_HUNT;
      end

      if (nrzi_valid) begin
        bit_history <= nrzi_bits[7:2];
      end

      if (nrzi_valid && (nrzi_bits != 8'd0)) begin
        zero_run <= zeros_after_last_one;
      end else if (nrzi_valid) begin
        zero_run <= (zero_run_sum > {1'b0, SYNC_ZEROS}) ? SYNC_ZEROS : zero_run_sum[3:0];
      end else begin
        zero_run <= zero_run_in;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unstuffed_begin <= 1'b0;
      unstuffed_violation <= 1'b0;
      unstuffed_cut <= 1'b0;
      unstuffed_count <= 4'd0;
      unstuffed_event <= 1'b0;
    end else begin
      unstuffed_begin <= sync_found;
      unstuffed_violation <= violation_found;
      unstuffed_cut <= nrzi_stop && (stage2_mode == MODE_PACKET);
      unstuffed_count <= compacted_count;
      unstuffed_event <= nrzi_event;
    end
  end

  always_ff @(posedge clk) begin
    unstuffed_bits <= compacted_bits;
    unstuffed_event_state <= nrzi_event_state;
  end

  // Stage 3, bytes and checks

  assign assembling = open_packet || unstuffed_begin;
  assign base_bits = unstuffed_begin ? 7'd0 : partial_bits;
  assign base_count = unstuffed_begin ? 3'd0 : partial_count;
  assign base_total = unstuffed_begin ? 3'd0 : byte_total;
  assign base_crc5 = unstuffed_begin ? CRC5_INIT : crc5;
  assign base_crc16 = unstuffed_begin ? CRC16_INIT : crc16;

  assign merged_bits = {8'd0, base_bits} | ({7'd0, unstuffed_bits} << base_count);
  assign merged_count = {1'b0, base_count} + unstuffed_count;
  assign byte_ready = assembling && merged_count[3];
  assign new_byte = merged_bits[7:0];
  assign first_byte = byte_ready && (base_total == 3'd0);

  assign partial_bits_next = merged_count[3] ? merged_bits[14:8] : merged_bits[6:0];
  assign partial_count_next = merged_count[2:0];
  assign byte_total_next = (byte_ready && (base_total != 3'd7)) ? base_total + 3'd1 : base_total;
  assign pid_next = first_byte ? new_byte : pid;

  // Run both CRCs over every byte after the PID
  assign crc5_next = (byte_ready && !first_byte) ? crc5_step(base_crc5, new_byte) : base_crc5;
  assign crc16_next = (byte_ready && !first_byte) ? crc16_step(base_crc16, new_byte) : base_crc16;

  // Tell EOP from a stuff error
  assign packet_ending = assembling && (unstuffed_violation || unstuffed_cut);
  assign end_of_packet = unstuffed_violation && (partial_count_next == 3'd7) && (partial_bits_next == 7'b1111110);
  assign truncated = unstuffed_cut;
  assign stuff_error = unstuffed_violation && !end_of_packet;
  assign pid_error = (byte_total_next == 3'd0) || (pid_next[7:4] != ~pid_next[3:0]);

  always_comb begin
    case (pid_next[3:0])
      4'h1, 4'h4, 4'h5, 4'h9, 4'hD: length_crc_ok = (byte_total_next == 3'd3) && (crc5_next == CRC5_RESIDUE);
      4'h8: length_crc_ok = (byte_total_next == 3'd4) && (crc5_next == CRC5_RESIDUE);
      4'h3, 4'h7, 4'hB, 4'hF: length_crc_ok = (byte_total_next >= 3'd3) && (crc16_next == CRC16_RESIDUE);
      4'h2, 4'h6, 4'hA, 4'hC, 4'hE: length_crc_ok = (byte_total_next == 3'd1);
      default: length_crc_ok = 1'b1;
    endcase
  end

  // Skip the length and CRC check on a PID error, because the type is unknown
  assign crc_error = !pid_error && !length_crc_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_packet <= 1'b0;
      partial_count <= 3'd0;
      byte_total <= 3'd0;
    end else if (packet_ending) begin
      open_packet <= 1'b0;
      partial_count <= 3'd0;
      byte_total <= 3'd0;
    end else if (assembling) begin
      open_packet <= 1'b1;
      partial_count <= partial_count_next;
      byte_total <= byte_total_next;
    end
  end

  always_ff @(posedge clk) begin
    if (assembling) begin
      partial_bits <= partial_bits_next;
      pid <= pid_next;
      crc5 <= crc5_next;
      crc16 <= crc16_next;
    end
  end

  // Every output leaves stage 3, so dec_sync, dec_end and dec_event come
  // exactly 3 cycles after the pop of the word that caused them. The
  // top-level trigger latency assertion relies on this.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_sync <= 1'b0;
      dec_byte_valid <= 1'b0;
      dec_byte_first <= 1'b0;
      dec_end <= 1'b0;
      dec_status <= 4'd0;
      dec_event <= 1'b0;
    end else begin
      dec_sync <= unstuffed_begin;
      dec_byte_valid <= byte_ready;
      dec_byte_first <= first_byte;
      dec_end <= packet_ending;
      dec_status <= packet_ending ? {truncated, stuff_error, crc_error, pid_error} : 4'd0;
      dec_event <= unstuffed_event;
    end
  end

  always_ff @(posedge clk) begin
    dec_byte <= new_byte;
    dec_line_state <= unstuffed_event_state;
  end

endmodule
