// Transaction tracker

module transaction_tracker (
  input  logic        clk,
  input  logic        bank_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  channel,
  input  logic        channel_enable,
  input  logic        fe_reset,
  input  logic        aligned_sync,
  input  logic        aligned_byte_valid,
  input  logic [7:0]  aligned_byte,
  input  logic        aligned_byte_first,
  input  logic        aligned_end,
  input  logic [3:0]  aligned_status,
  input  logic        aligned_mark,
  input  logic        event_pushed,
  input  logic        event_lost,
  output logic        event_room,
  input  logic        stream_active,
  input  logic        staging_busy,
  output logic        packet_classified,
  output logic        packet_opens,
  input  logic        buffer_settled,
  input  logic        transaction_pending,
  input  logic        lost_since_commit,
  input  logic        room_for_record,
  input  logic        room_after_fold,
  input  logic        decision_done,
  output logic        decision_valid,
  output logic        decision_transaction,
  output logic        decision_fold,
  output logic        decision_record,
  output logic        decision_store,
  output logic [31:0] decision_word0,
  output logic [31:0] decision_word1,
  output logic        channel_busy,
  output logic        clear_busy,
  output logic        sweep_busy,
  output logic        capture_allowed
);

  // PID codes, the lower nibble of the PID byte
  localparam logic [3:0] PID_OUT = 4'h1;
  localparam logic [3:0] PID_IN = 4'h9;
  localparam logic [3:0] PID_SOF = 4'h5;
  localparam logic [3:0] PID_SETUP = 4'hD;
  localparam logic [3:0] PID_DATA0 = 4'h3;
  localparam logic [3:0] PID_DATA1 = 4'hB;
  localparam logic [3:0] PID_DATA2 = 4'h7;
  localparam logic [3:0] PID_MDATA = 4'hF;
  localparam logic [3:0] PID_ACK = 4'h2;
  localparam logic [3:0] PID_NAK = 4'hA;
  localparam logic [3:0] PID_STALL = 4'hE;
  localparam logic [3:0] PID_NYET = 4'h6;
  localparam logic [3:0] PID_ERR = 4'hC;
  localparam logic [3:0] PID_SPLIT = 4'h8;
  localparam logic [3:0] PID_PING = 4'h4;

  // Record fields
  localparam logic [2:0] TOKEN_NONE = 3'd0;
  localparam logic [2:0] TOKEN_OUT = 3'd1;
  localparam logic [2:0] TOKEN_IN = 3'd2;
  localparam logic [2:0] TOKEN_SETUP = 3'd3;
  localparam logic [2:0] TOKEN_PING = 3'd4;
  localparam logic [2:0] TOKEN_SOF = 3'd5;
  localparam logic [1:0] SPLIT_START = 2'd1;
  localparam logic [1:0] SPLIT_COMPLETE = 2'd2;
  localparam logic [2:0] HANDSHAKE_NONE = 3'd0;
  localparam logic [2:0] HANDSHAKE_ACK = 3'd1;
  localparam logic [2:0] HANDSHAKE_NAK = 3'd2;
  localparam logic [2:0] HANDSHAKE_STALL = 3'd3;
  localparam logic [2:0] HANDSHAKE_NYET = 3'd4;
  localparam logic [2:0] HANDSHAKE_ERR = 3'd5;
  localparam logic [3:0] TYPE_TRANSACTION = 4'd2;
  localparam logic [3:0] TYPE_COUNT = 4'd3;

  // Continuation table rows
  localparam logic [2:0] PHASE_SPLIT = 3'd0;
  localparam logic [2:0] PHASE_OUT = 3'd1;
  localparam logic [2:0] PHASE_IN = 3'd2;
  localparam logic [2:0] PHASE_PING = 3'd3;
  localparam logic [2:0] PHASE_DATA = 3'd4;
  localparam logic [2:0] PHASE_START_IN = 3'd5;
  localparam logic [2:0] PHASE_COMPLETE_IN = 3'd6;
  localparam logic [2:0] PHASE_COMPLETE_OUT = 3'd7;

  localparam logic [1:0] MODE_CLEAR = 2'd0;
  localparam logic [1:0] MODE_RUN = 2'd1;
  localparam logic [1:0] MODE_CLOSEOUT = 2'd2;
  localparam logic [1:0] MODE_SWEEP = 2'd3;

  localparam logic [3:0] STEP_IDLE = 4'd0;
  localparam logic [3:0] STEP_ACCESS = 4'd1;
  localparam logic [3:0] STEP_CAPTURE = 4'd2;
  localparam logic [3:0] STEP_DECIDE = 4'd3;
  localparam logic [3:0] STEP_SWEEP_READ = 4'd4;
  localparam logic [3:0] STEP_SWEEP_SCAN = 4'd5;
  localparam logic [3:0] STEP_SWEEP_SOF = 4'd6;
  localparam logic [3:0] STEP_SWEEP_SOF_RESPONSE = 4'd7;
  localparam logic [3:0] STEP_CLEAR = 4'd8;

  // Turnaround timeout, counted from the cycle after a packet's end
  localparam logic [7:0] TIMEOUT_LAST = 8'd215;

  // Wait for the decoder and the delay line to finish a truncated packet
  localparam logic [3:0] FLUSH_CYCLES = 4'd12;

  localparam logic [15:0] COUNT_FULL = 16'hFFFF;

  typedef struct packed {
    logic [2:0]  token;
    logic [1:0]  split;
    logic [2:0]  handshake;
    logic [11:0] index;
    logic        has_endpoint;
    logic        mark;
    logic        toggle_valid;
    logic        toggle;
    logic        has_data;
    logic        damaged;
    logic        forced;
  } transaction_t;

  // Open transaction and the packet in progress
  transaction_t open_transaction;
  logic         open_valid;
  logic         open_detached;
  logic [2:0]   open_phase;
  logic         packet_active;
  logic         pid_seen;
  logic         packet_is_token;
  logic         packet_is_split;
  logic         packet_ends;
  logic [1:0]   byte_index;
  logic [7:0]   idle_cycles;

  transaction_t transaction_next;
  logic         open_valid_next;
  logic [2:0]   phase_next;
  logic         classify;
  logic         continues;
  logic         ends_new;
  logic         ends_effective;
  logic [3:0]   code;
  logic         pid_valid;
  logic         is_token;
  logic         is_data;
  logic         is_handshake;
  logic         in_answer;
  logic [1:0]   token_split;
  logic         timeout_fire;
  logic         forced_close;
  logic         push_first;
  logic         push_second;
  transaction_t first_entry;
  transaction_t second_entry;

  // Close queue, written a cycle after the close
  logic [1:0]   close_valid;
  transaction_t close_entry [2];
  transaction_t queue_entry [4];
  logic [1:0]   queue_write;
  logic [1:0]   queue_read;
  logic [2:0]   queue_count;
  logic [2:0]   queue_pushes;
  logic         queue_pop;
  transaction_t head;
  transaction_t current;

  // Channel control
  logic [1:0]   mode;
  logic [1:0]   mode_next;
  logic         enable_seen;
  logic         fe_seen;
  logic         fe_flush;
  logic         closeout_closed;
  logic [3:0]   flush_count;
  logic         flush_done;
  logic         flush_restart;

  // State engine
  logic [3:0]   step;
  logic [3:0]   step_next;
  logic [8:0]   row;
  logic [8:0]   row_next;
  logic [7:0]   sweep_handled;
  logic [7:0]   sweep_handled_next;
  logic [9:0]   sweep_issue_row;
  logic [9:0]   sweep_issue_row_next;
  logic [2:0]   sweep_stage;
  logic         sweep_issue;
  logic         sweep_flush;
  logic         row_has_state;
  logic         sof_run;
  logic [15:0]  sof_count;
  logic         sof_run_next;
  logic [15:0]  sof_count_next;
  logic         issue;
  logic         issue_transaction;
  logic         issue_fold;
  logic         issue_record;
  logic         issue_store;
  logic [31:0]  issue_word0;
  logic [31:0]  issue_word1;

  // Bank ports, registered next to each macro
  logic [3:0]   bank_enable;
  logic [3:0]   bank_write;
  logic [8:0]   bank_addr [4];
  logic [31:0]  bank_data [4];
  logic [3:0]   bank_mask_high;
  logic [3:0]   bank_mask_low;
  logic [3:0]   bank_reading;
  logic [63:0]  bank_rdata [4];
  logic [63:0]  read_state [4];
  logic [3:0]   bank_load;
  logic         bank_load_write;
  logic [8:0]   bank_load_addr;
  logic [31:0]  bank_load_data;
  logic         bank_load_high;
  logic         bank_load_low;

  // Decision inputs and results
  logic [1:0]   current_bank;
  logic [20:0]  state_word;
  logic [15:0]  nak_count;
  logic         in_nak_run;
  logic         split_folded;
  logic         split_seen;
  logic         toggle_known;
  logic         toggle_last;
  logic         foldable;
  logic         sof_fold;
  logic         nak_fold;
  logic         split_in;
  logic         split_fold;
  logic         fold;
  logic [15:0]  nak_grown;
  logic [15:0]  sof_grown;
  logic         count_full;
  logic         record_stored;
  logic         retry;
  logic         lonely_complete;
  logic         complete_answered;
  logic [15:0]  nak_count_new;
  logic         in_nak_run_new;
  logic         split_folded_new;
  logic         split_seen_new;
  logic         toggle_known_new;
  logic         toggle_last_new;
  logic [31:0]  state_new;
  logic [31:0]  decide_word0;
  logic [31:0]  decide_word1;
  logic [15:0]  sof_count_decided;
  logic         sof_run_decided;

  // Sweep selection
  logic [7:0]   sweep_due;
  logic [7:0]   sweep_pending;
  logic [2:0]   sweep_pick;
  logic [15:0]  sweep_count;
  logic         sweep_flag;

  // ---------------------------------------------------------------------
  // PID classification

  assign code = aligned_byte[3:0];
  assign pid_valid = aligned_byte_first && (aligned_byte[7:4] == ~aligned_byte[3:0]);
  assign is_token = pid_valid && ((code == PID_OUT) || (code == PID_IN) || (code == PID_SETUP) || (code == PID_PING));
  assign is_data = pid_valid && ((code == PID_DATA0) || (code == PID_DATA1) || (code == PID_DATA2) || (code == PID_MDATA));
  assign is_handshake = pid_valid
                     && ((code == PID_ACK) || (code == PID_NAK) || (code == PID_STALL)
                         || (code == PID_NYET) || (code == PID_ERR));

  // A packet with no byte is seen only at its end, as a PID error
  assign classify = aligned_byte_first || (aligned_end && (aligned_sync || !pid_seen));

  assign in_answer = is_data || (code == PID_NAK) || (code == PID_STALL) || (code == PID_ERR);

  always_comb begin
    continues = 1'b0;
    if (open_valid && !open_detached && pid_valid) begin
      case (open_phase)
        PHASE_SPLIT: continues = (code == PID_IN) || (code == PID_OUT) || (code == PID_SETUP);
        PHASE_OUT: continues = is_data;
        PHASE_IN: continues = in_answer;
        PHASE_START_IN: continues = in_answer || (code == PID_ACK);
        PHASE_COMPLETE_IN: continues = in_answer || (code == PID_NYET);
        PHASE_COMPLETE_OUT: continues = is_handshake;
        PHASE_PING: continues = is_handshake;
        PHASE_DATA: continues = is_handshake;
        default: continues = 1'b0;
      endcase
    end
  end

  // A token right after a SPLIT takes the split kind for its phase
  assign token_split = continues ? open_transaction.split : 2'd0;

  // End lone packets at their own end
  assign ends_new = continues
                  ? is_handshake
                  : !(is_token || (pid_valid && (code == PID_SPLIT)));

  function automatic logic [2:0] token_code(input logic [3:0] pid_code);
    case (pid_code)
      PID_OUT: token_code = TOKEN_OUT;
      PID_IN: token_code = TOKEN_IN;
      PID_SETUP: token_code = TOKEN_SETUP;
      PID_PING: token_code = TOKEN_PING;
      PID_SOF: token_code = TOKEN_SOF;
      default: token_code = TOKEN_NONE;
    endcase
  endfunction

  function automatic logic [2:0] handshake_code(input logic [3:0] pid_code);
    case (pid_code)
      PID_ACK: handshake_code = HANDSHAKE_ACK;
      PID_NAK: handshake_code = HANDSHAKE_NAK;
      PID_STALL: handshake_code = HANDSHAKE_STALL;
      PID_NYET: handshake_code = HANDSHAKE_NYET;
      PID_ERR: handshake_code = HANDSHAKE_ERR;
      default: handshake_code = HANDSHAKE_NONE;
    endcase
  endfunction

  // ---------------------------------------------------------------------
  // Transaction boundaries

  assign flush_done = (flush_count == FLUSH_CYCLES);
  assign timeout_fire = open_valid
                     && !packet_active
                     && !aligned_sync
                     && (mode == MODE_RUN)
                     && !fe_flush
                     && (idle_cycles == TIMEOUT_LAST);
  assign forced_close = (((mode == MODE_CLOSEOUT) && !closeout_closed) || fe_flush)
                     && flush_done
                     && !stream_active
                     && !event_pushed;
  assign ends_effective = classify ? ends_new : packet_ends;

  always_comb begin
    transaction_next = open_transaction;
    open_valid_next = open_valid;
    phase_next = open_phase;
    push_first = 1'b0;
    push_second = 1'b0;
    first_entry = open_transaction;
    first_entry.forced = forced_close;
    second_entry = '0;

    // Open a transaction or continue the open one at the PID
    if (classify) begin
      if (!continues) begin
        push_first = open_valid;
        transaction_next = '0;
        transaction_next.token = pid_valid ? token_code(code) : TOKEN_NONE;
        transaction_next.handshake = pid_valid ? handshake_code(code) : HANDSHAKE_NONE;
        transaction_next.toggle_valid = pid_valid && ((code == PID_DATA0) || (code == PID_DATA1));
        transaction_next.toggle = (code == PID_DATA1);
        transaction_next.has_data = is_data;
      end else begin
        if (is_token) begin
          transaction_next.token = token_code(code);
        end
        if (is_handshake) begin
          transaction_next.handshake = handshake_code(code);
        end
        if (is_data) begin
          transaction_next.toggle_valid = (code == PID_DATA0) || (code == PID_DATA1);
          transaction_next.toggle = (code == PID_DATA1);
          transaction_next.has_data = 1'b1;
        end
      end
      // A token names its endpoint even if cut short, missing bytes read as zero
      if (is_token) begin
        transaction_next.index = {11'd0, code == PID_IN};
        transaction_next.has_endpoint = 1'b1;
      end
      open_valid_next = 1'b1;
      if (code == PID_SPLIT) begin
        phase_next = PHASE_SPLIT;
      end else if ((code == PID_OUT) || (code == PID_SETUP)) begin
        phase_next = (token_split == SPLIT_COMPLETE) ? PHASE_COMPLETE_OUT : PHASE_OUT;
      end else if (code == PID_IN) begin
        phase_next = (token_split == SPLIT_START) ? PHASE_START_IN
                   : (token_split == SPLIT_COMPLETE) ? PHASE_COMPLETE_IN
                   : PHASE_IN;
      end else if (code == PID_PING) begin
        phase_next = PHASE_PING;
      end else begin
        phase_next = PHASE_DATA;
      end
    end

    // Take the split kind and the endpoint from the token bytes
    if (aligned_byte_valid && !aligned_byte_first) begin
      if (packet_is_split && (byte_index == 2'd1)) begin
        transaction_next.split = aligned_byte[7] ? SPLIT_COMPLETE : SPLIT_START;
      end
      if (packet_is_token && (byte_index == 2'd1)) begin
        transaction_next.index[11:5] = aligned_byte[6:0];
        transaction_next.index[1] = aligned_byte[7];
      end
      if (packet_is_token && (byte_index == 2'd2)) begin
        transaction_next.index[4:2] = aligned_byte[2:0];
      end
    end

    // Close at the end of a handshake, a lone packet or any error
    if (aligned_end) begin
      transaction_next.mark = transaction_next.mark || aligned_mark;
      transaction_next.damaged = transaction_next.damaged || (aligned_status != 4'd0);
      if (ends_effective || (aligned_status != 4'd0)) begin
        push_second = 1'b1;
        second_entry = transaction_next;
        open_valid_next = 1'b0;
      end
    end

    // End the open transaction at a line event, which forms its own
    if (event_pushed) begin
      push_first = open_valid;
      push_second = 1'b1;
      open_valid_next = 1'b0;
    end else if (timeout_fire || forced_close) begin
      push_first = open_valid;
      open_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
      open_detached <= 1'b0;
      packet_active <= 1'b0;
      pid_seen <= 1'b0;
      packet_classified <= 1'b0;
      idle_cycles <= 8'd0;
    end else begin
      open_valid <= open_valid_next;
      // A line event dropped for want of room still ends the open transaction
      // for continuation; the next packet or the timeout closes it
      open_detached <= event_lost ? open_valid_next : (open_detached && open_valid_next && !classify);
      packet_active <= (packet_active || aligned_sync) && !aligned_end;
      if (aligned_sync) begin
        pid_seen <= 1'b0;
      end else if (aligned_byte_first) begin
        pid_seen <= 1'b1;
      end
      packet_classified <= classify;
      if (aligned_sync || aligned_end) begin
        idle_cycles <= 8'd0;
      end else if (open_valid && !packet_active && (idle_cycles != TIMEOUT_LAST)) begin
        idle_cycles <= idle_cycles + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    open_transaction <= transaction_next;
    open_phase <= phase_next;
    if (classify) begin
      packet_opens <= !continues;
      packet_is_token <= is_token;
      packet_is_split <= pid_valid && (code == PID_SPLIT);
      packet_ends <= ends_new;
      byte_index <= 2'd1;
    end else if (aligned_byte_valid && (byte_index != 2'd3)) begin
      byte_index <= byte_index + 2'd1;
    end
  end

  // ---------------------------------------------------------------------
  // Close queue

  // A line event closes up to two entries a cycle after the assembler takes
  // it, so it is taken only while two entries are free after every close
  // already made
  assign event_room = (4'(queue_count) + 4'(close_valid[0]) + 4'(close_valid[1])
                       + 4'(push_first) + 4'(push_second)) <= 4'd2;

  assign queue_pushes = 3'(close_valid[0]) + 3'(close_valid[1]);
  assign head = queue_entry[queue_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid <= 2'b00;
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      close_valid <= {push_second && push_first, push_first || push_second};
      queue_write <= queue_write + queue_pushes[1:0];
      queue_read <= queue_read + 2'(queue_pop);
      queue_count <= queue_count + queue_pushes - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    close_entry[0] <= push_first ? first_entry : second_entry;
    close_entry[1] <= second_entry;
    if (close_valid[0]) begin
      queue_entry[queue_write] <= close_entry[0];
    end
    if (close_valid[1]) begin
      queue_entry[queue_write + 2'd1] <= close_entry[1];
    end
  end

  // ---------------------------------------------------------------------
  // Clear, close-out and sweep control

  always_comb begin
    mode_next = mode;
    flush_restart = 1'b0;
    case (mode)
      MODE_CLEAR: begin
        if ((step == STEP_CLEAR) && (row == 9'd511)) begin
          mode_next = MODE_RUN;
        end
      end
      MODE_RUN: begin
        if (enable_seen && !channel_enable) begin
          mode_next = MODE_CLOSEOUT;
          flush_restart = 1'b1;
        end else if (fe_reset && !fe_seen) begin
          flush_restart = 1'b1;
        end
      end
      MODE_CLOSEOUT: begin
        if (closeout_closed
            && (close_valid == 2'b00)
            && (queue_count == 3'd0)
            && (step == STEP_IDLE)
            && !decision_valid
            && !stream_active
            && !staging_busy
            && buffer_settled
            && !transaction_pending) begin
          mode_next = MODE_SWEEP;
        end
      end
      default: begin
        if ((step == STEP_SWEEP_SOF) && buffer_settled && !decision_valid && (sof_count == 16'd0)) begin
          mode_next = MODE_RUN;
        end else if ((step == STEP_SWEEP_SOF_RESPONSE) && decision_done) begin
          mode_next = MODE_RUN;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_CLEAR;
      clear_busy <= 1'b1;
      sweep_busy <= 1'b0;
      capture_allowed <= 1'b0;
      enable_seen <= 1'b0;
      fe_seen <= 1'b0;
      fe_flush <= 1'b0;
      closeout_closed <= 1'b0;
      flush_count <= 4'd0;
    end else begin
      mode <= mode_next;
      clear_busy <= (mode_next == MODE_CLEAR);
      sweep_busy <= (mode_next == MODE_CLOSEOUT) || (mode_next == MODE_SWEEP);
      capture_allowed <= (mode_next == MODE_RUN);
      enable_seen <= channel_enable;
      fe_seen <= fe_reset;
      if (flush_restart) begin
        flush_count <= 4'd0;
      end else if (!flush_done) begin
        flush_count <= flush_count + 4'd1;
      end
      if ((mode == MODE_RUN) && fe_reset && !fe_seen) begin
        fe_flush <= 1'b1;
      end else if (forced_close || (mode_next != MODE_RUN)) begin
        fe_flush <= 1'b0;
      end
      if (flush_restart) begin
        closeout_closed <= 1'b0;
      end else if (forced_close && (mode == MODE_CLOSEOUT)) begin
        closeout_closed <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Decision rules

  assign current_bank = current.index[11:10];

  // Read the state half named by the index, whose bits 31:21 are zero
  assign state_word = !current.has_endpoint ? 21'd0
                    : current.index[0] ? read_state[current_bank][52:32]
                    : read_state[current_bank][20:0];

  assign nak_count = state_word[15:0];
  assign in_nak_run = state_word[16];
  assign split_folded = state_word[17];
  assign split_seen = state_word[18];
  assign toggle_known = state_word[19];
  assign toggle_last = state_word[20];

  // A record with the loss flag is stored only while lost_since_commit is
  // set, and that stays set until this transaction's own commit, so the one
  // input covers both loss rules.
  assign foldable = !current.mark && !lost_since_commit && !current.forced && !current.damaged;
  assign sof_fold = foldable && (current.token == TOKEN_SOF) && sof_run;
  assign nak_fold = foldable && current.has_endpoint && (current.handshake == HANDSHAKE_NAK) && in_nak_run;
  assign split_in = current.has_endpoint && (current.split == SPLIT_START) && (current.token == TOKEN_IN);
  // A hub answers a start-split IN with ACK, NAK or nothing, so any other answer is kept
  assign split_fold = foldable && split_in && !current.has_data
                   && ((current.handshake == HANDSHAKE_ACK) || (current.handshake == HANDSHAKE_NONE))
                   && in_nak_run;
  assign fold = sof_fold || nak_fold || split_fold;

  // Write a count record at 65,535 and restart from zero
  assign nak_grown = nak_count + 16'd1;
  assign sof_grown = sof_count + 16'd1;
  assign count_full = (nak_fold && (nak_grown == COUNT_FULL)) || (sof_fold && (sof_grown == COUNT_FULL));
  assign record_stored = fold ? (count_full && room_after_fold) : room_for_record;

  assign retry = current.has_endpoint
              && (current.handshake == HANDSHAKE_ACK)
              && (current.token != TOKEN_SETUP)
              && current.toggle_valid
              && toggle_known
              && (toggle_last == current.toggle);
  assign lonely_complete = current.has_endpoint && (current.split == SPLIT_COMPLETE) && !split_seen;

  // A complete-split is answered by ACK, NAK, STALL, ERR or an intact DATA0 or DATA1
  assign complete_answered = !current.damaged
                          && ((current.handshake == HANDSHAKE_ACK)
                              || (current.handshake == HANDSHAKE_NAK)
                              || (current.handshake == HANDSHAKE_STALL)
                              || (current.handshake == HANDSHAKE_ERR)
                              || ((current.handshake == HANDSHAKE_NONE) && current.toggle_valid));

  always_comb begin
    nak_count_new = nak_count;
    in_nak_run_new = in_nak_run;
    split_folded_new = split_folded;
    split_seen_new = split_seen;
    toggle_known_new = toggle_known;
    toggle_last_new = toggle_last;
    sof_count_decided = sof_count;
    sof_run_decided = sof_run;

    // Complete-split flags follow every split, folded or not
    if (current.split == SPLIT_START) begin
      split_seen_new = 1'b1;
    end else if ((current.split == SPLIT_COMPLETE) && complete_answered) begin
      split_seen_new = 1'b0;
    end

    // A start-split IN folds under either rule and sets the flag
    if (fold) begin
      if (split_in) begin
        split_folded_new = 1'b1;
      end
      if (nak_fold) begin
        nak_count_new = nak_grown;
      end
      if (sof_fold) begin
        sof_count_decided = sof_grown;
      end
      if (nak_fold && count_full) begin
        nak_count_new = 16'd0;
        split_folded_new = 1'b0;
      end
      if (sof_fold && count_full) begin
        sof_count_decided = 16'd0;
      end
    end else begin
      if (record_stored) begin
        nak_count_new = 16'd0;
        split_folded_new = 1'b0;
        sof_count_decided = 16'd0;
      end
      in_nak_run_new = (current.handshake == HANDSHAKE_NAK);
      sof_run_decided = (current.token == TOKEN_SOF);
      // A complete-split SETUP is acknowledged without data and stores nothing
      if ((current.handshake == HANDSHAKE_ACK) && current.toggle_valid) begin
        toggle_known_new = 1'b1;
        toggle_last_new = (current.token == TOKEN_SETUP) ? 1'b0 : current.toggle;
      end
    end
  end

  assign state_new = {11'd0, toggle_last_new, toggle_known_new, split_seen_new, split_folded_new,
                      in_nak_run_new, nak_count_new};

  always_comb begin
    if (fold) begin
      decide_word0 = {TYPE_COUNT, channel, 2'b00, 1'b0, sof_fold, 6'd0,
                      nak_fold && (split_folded || split_in), 3'd0,
                      nak_fold ? current.index : 12'd0};
      decide_word1 = sof_fold ? {COUNT_FULL, 16'd0} : {16'd0, COUNT_FULL};
    end else begin
      decide_word0 = {TYPE_TRANSACTION, channel, current.mark, 1'b0,
                      current.token, current.split, current.handshake,
                      current.has_endpoint && split_folded, retry, lonely_complete, 1'b0,
                      current.has_endpoint ? current.index : 12'd0};
      decide_word1 = {sof_count, current.has_endpoint ? nak_count : 16'd0};
    end
  end

  // ---------------------------------------------------------------------
  // Sweep selection

  assign row_has_state = (read_state[0] != 64'd0)
                      || (read_state[1] != 64'd0)
                      || (read_state[2] != 64'd0)
                      || (read_state[3] != 64'd0);

  // A state needs a count record for a NAK count or a start-split folded flag
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      sweep_due[k] = k[0] ? ((read_state[k / 2][47:32] != 16'd0) || read_state[k / 2][49])
                              : ((read_state[k / 2][15:0] != 16'd0) || read_state[k / 2][17]);
    end
    sweep_pending = sweep_due & ~sweep_handled;
    sweep_pick = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (sweep_pending[k]) begin
        sweep_pick = 3'(k);
      end
    end
    sweep_count = sweep_pick[0] ? read_state[sweep_pick[2:1]][47:32] : read_state[sweep_pick[2:1]][15:0];
    sweep_flag = sweep_pick[0] ? read_state[sweep_pick[2:1]][49] : read_state[sweep_pick[2:1]][17];
  end

  // ---------------------------------------------------------------------
  // State engine

  always_comb begin
    step_next = step;
    row_next = row;
    sweep_handled_next = sweep_handled;
    sweep_issue_row_next = sweep_issue_row;
    sweep_issue = 1'b0;
    sweep_flush = 1'b0;
    sof_run_next = sof_run;
    sof_count_next = sof_count;
    queue_pop = 1'b0;
    issue = 1'b0;
    issue_transaction = 1'b0;
    issue_fold = 1'b0;
    issue_record = 1'b1;
    issue_store = 1'b1;
    issue_word0 = decide_word0;
    issue_word1 = decide_word1;
    bank_load = 4'd0;
    bank_load_write = 1'b0;
    bank_load_addr = head.index[9:1];
    bank_load_data = 32'd0;
    bank_load_high = 1'b1;
    bank_load_low = 1'b1;

    case (step)
      STEP_IDLE: begin
        if (mode == MODE_CLEAR) begin
          step_next = STEP_CLEAR;
        end else if (mode == MODE_SWEEP) begin
          row_next = 9'd0;
          sweep_issue_row_next = 10'd0;
          step_next = STEP_SWEEP_READ;
        end else if (queue_count != 3'd0) begin
          // Read the endpoint state while the records settle
          if (head.has_endpoint) begin
            bank_load[head.index[11:10]] = 1'b1;
            step_next = STEP_ACCESS;
          end else begin
            step_next = STEP_DECIDE;
          end
        end
      end

      STEP_ACCESS: begin
        step_next = STEP_CAPTURE;
      end

      STEP_CAPTURE: begin
        step_next = STEP_DECIDE;
      end

      STEP_DECIDE: begin
        if (buffer_settled && transaction_pending && !decision_valid) begin
          issue = 1'b1;
          issue_transaction = 1'b1;
          issue_fold = fold;
          issue_record = !fold || count_full;
          issue_store = record_stored;
          queue_pop = 1'b1;
          sof_run_next = sof_run_decided;
          sof_count_next = sof_count_decided;
          if (current.has_endpoint) begin
            bank_load[current_bank] = 1'b1;
            bank_load_write = 1'b1;
            bank_load_addr = current.index[9:1];
            bank_load_data = state_new;
            bank_load_high = current.index[0];
            bank_load_low = !current.index[0];
          end
          step_next = STEP_IDLE;
        end
      end

      STEP_SWEEP_READ: begin
        // Stream one row read per cycle and stop at a row that holds state.
        // A row of zeros needs no clearing, so the stream only pauses for
        // count records and the clearing write.
        if (sweep_stage[2] && row_has_state) begin
          sweep_flush = 1'b1;
          sweep_handled_next = 8'd0;
          sweep_issue_row_next = {1'b0, row} + 10'd1;
          step_next = STEP_SWEEP_SCAN;
        end else begin
          if (sweep_stage[2]) begin
            row_next = row + 9'd1;
            if (row == 9'd511) begin
              step_next = STEP_SWEEP_SOF;
            end
          end
          if (!sweep_issue_row[9]) begin
            bank_load = 4'b1111;
            bank_load_addr = sweep_issue_row[8:0];
            sweep_issue = 1'b1;
            sweep_issue_row_next = sweep_issue_row + 10'd1;
          end
        end
      end

      STEP_SWEEP_SCAN: begin
        if (sweep_pending != 8'd0) begin
          // One count record per pending state, each waiting for room
          if (buffer_settled && room_for_record && !decision_valid) begin
            issue = 1'b1;
            issue_word0 = {TYPE_COUNT, channel, 2'b00, 1'b1, 1'b0, 6'd0, sweep_flag, 3'd0,
                           sweep_pick[2:1], row, sweep_pick[0]};
            issue_word1 = {16'd0, sweep_count};
            sweep_handled_next[sweep_pick] = 1'b1;
          end
        end else begin
          bank_load = 4'b1111;
          bank_load_write = 1'b1;
          bank_load_addr = row;
          row_next = row + 9'd1;
          step_next = (row == 9'd511) ? STEP_SWEEP_SOF : STEP_SWEEP_READ;
        end
      end

      STEP_SWEEP_SOF: begin
        // End after the last count record is in, or write the SOF count first
        if (buffer_settled && !decision_valid) begin
          if (sof_count == 16'd0) begin
            sof_run_next = 1'b0;
            step_next = STEP_IDLE;
          end else if (room_for_record) begin
            issue = 1'b1;
            issue_word0 = {TYPE_COUNT, channel, 2'b00, 1'b1, 1'b1, 6'd0, 1'b0, 3'd0, 12'd0};
            issue_word1 = {sof_count, 16'd0};
            sof_run_next = 1'b0;
            sof_count_next = 16'd0;
            step_next = STEP_SWEEP_SOF_RESPONSE;
          end
        end
      end

      STEP_SWEEP_SOF_RESPONSE: begin
        if (decision_done) begin
          step_next = STEP_IDLE;
        end
      end

      default: begin
        // Clear one row of every bank per cycle after reset
        bank_load = 4'b1111;
        bank_load_write = 1'b1;
        bank_load_addr = row;
        row_next = row + 9'd1;
        if (row == 9'd511) begin
          step_next = STEP_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      row <= 9'd0;
      sweep_handled <= 8'd0;
      sweep_issue_row <= 10'd0;
      sweep_stage <= 3'd0;
      sof_run <= 1'b0;
      sof_count <= 16'd0;
      decision_valid <= 1'b0;
    end else begin
      step <= step_next;
      row <= row_next;
      sweep_handled <= sweep_handled_next;
      sweep_issue_row <= sweep_issue_row_next;
      sweep_stage <= sweep_flush ? 3'd0 : {sweep_stage[1:0], sweep_issue};
      sof_run <= sof_run_next;
      sof_count <= sof_count_next;
      decision_valid <= issue;
    end
  end

  // Hold the close being decided, off the queue multiplexer
  always_ff @(posedge clk) begin
    if (step == STEP_IDLE) begin
      current <= head;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      decision_transaction <= issue_transaction;
      decision_fold <= issue_fold;
      decision_record <= issue_record;
      decision_store <= issue_store;
      decision_word0 <= issue_word0;
      decision_word1 <= issue_word1;
    end
  end

  // ---------------------------------------------------------------------
  // Endpoint state banks

  for (genvar b = 0; b < 4; b++) begin : g_bank

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_enable[b] <= 1'b0;
        bank_reading[b] <= 1'b0;
      end else begin
        bank_enable[b] <= bank_load[b];
        bank_reading[b] <= bank_enable[b] && !bank_write[b] && !sweep_flush;
      end
    end

    always_ff @(posedge clk) begin
      if (bank_load[b]) begin
        bank_write[b] <= bank_load_write;
        bank_addr[b] <= bank_load_addr;
        bank_data[b] <= bank_load_data;
        bank_mask_high[b] <= bank_load_high;
        bank_mask_low[b] <= bank_load_low;
      end
      // Rows read behind a stopped sweep are dropped and read again later
      if (bank_reading[b] && !sweep_flush) begin
        read_state[b] <= bank_rdata[b];
      end
    end

    sram_ep_bank u_bank (
      .clk    (bank_clk),
      .scan_en(scan_en),
      .enable (bank_enable[b]),
      .write  (bank_write[b]),
      .addr   (bank_addr[b]),
      .wdata  ({bank_data[b], bank_data[b]}),
      .wmask  ({{32{bank_mask_high[b]}}, {32{bank_mask_low[b]}}}),
      .rdata  (bank_rdata[b])
    );

  end

  // ---------------------------------------------------------------------
  // Clock request

  assign channel_busy = (mode != MODE_RUN)
                     || (close_valid != 2'b00)
                     || (queue_count != 3'd0)
                     || (step != STEP_IDLE)
                     || decision_valid
                     || fe_flush
                     || stream_active
                     || staging_busy;

  // ---------------------------------------------------------------------
  // Checks

  // Check only out of reset and on known values, for four-state simulation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert ($isunknown({rst_n, queue_count, queue_pushes, queue_pop}) || (queue_count + queue_pushes - 3'(queue_pop) <= 3'd4))
        else $error("transaction_tracker: close queue overflow");
      assert ($isunknown({rst_n, event_pushed, classify, aligned_end}) || (!(event_pushed && (classify || aligned_end))))
        else $error("transaction_tracker: line event inside a packet");
      assert ($isunknown({rst_n, aligned_sync, packet_active}) || (!(aligned_sync && packet_active)))
        else $error("transaction_tracker: sync inside a packet");
      assert ($isunknown({rst_n, issue, issue_fold, issue_record, room_after_fold}) || (!(issue && issue_fold && issue_record) || room_after_fold))
        else $error("transaction_tracker: saturation count record without room");
    end
  end

endmodule
