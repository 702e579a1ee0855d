// Capture buffer

module capture_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  channel,
  input  logic        stage_valid,
  input  logic [1:0]  stage_kind,
  input  logic        stage_classified,
  input  logic        stage_opens,
  input  logic        stage_has_word,
  input  logic [1:0]  stage_line_state,
  input  logic        stage_lost,
  input  logic        event_lost,
  input  logic [63:0] stage_payload,
  output logic        stage_pop,
  input  logic        decision_valid,
  input  logic        decision_transaction,
  input  logic        decision_fold,
  input  logic        decision_record,
  input  logic        decision_store,
  input  logic [31:0] decision_word0,
  input  logic [31:0] decision_word1,
  output logic        decision_done,
  output logic        buffer_settled,
  output logic        transaction_pending,
  output logic        lost_since_commit,
  output logic        room_for_record,
  output logic        room_after_fold,
  output logic [9:0]  words_ready,
  input  logic        read_request,
  output logic        read_valid,
  output logic [31:0] read_data,
  input  logic        release_valid,
  input  logic [2:0]  release_words,
  output logic [15:0] lost_count
);

  localparam logic [1:0] KIND_HEAD = 2'd0;
  localparam logic [1:0] KIND_WORD = 2'd1;
  localparam logic [1:0] KIND_PATCH = 2'd2;
  localparam logic [1:0] KIND_EVENT = 2'd3;

  localparam logic [3:0] TYPE_EVENT = 4'd4;

  localparam logic [2:0] STEP_IDLE = 3'd0;
  localparam logic [2:0] STEP_STAMP_LOW = 3'd1;
  localparam logic [2:0] STEP_STAMP_HIGH = 3'd2;
  localparam logic [2:0] STEP_PATCH = 3'd3;
  localparam logic [2:0] STEP_SECOND_WORD = 3'd4;

  localparam logic [9:0] CAPACITY = 10'd512;

  // Pointers carry one wrap bit above the 9-bit address. The read pointer
  // fetches words for the merger, and the release pointer follows the words
  // accepted on the capture stream, so free space ends at the release pointer.
  logic [9:0]  write_pointer;
  logic [9:0]  record_start;
  logic [9:0]  commit_pointer;
  logic [9:0]  read_pointer;
  logic [9:0]  release_pointer;
  logic [9:0]  used_words;
  logic        buffer_full;
  logic        buffer_nearly_full;

  logic [2:0]  step;
  logic        record_open;
  logic        record_dropped;
  logic        record_is_event;
  logic        request_transaction;
  logic        loss_pending;
  logic [63:0] held_payload;

  logic [2:0]  step_next;
  logic [9:0]  write_pointer_next;
  logic [9:0]  record_start_next;
  logic [9:0]  commit_pointer_next;
  logic [9:0]  read_pointer_next;
  logic        record_open_next;
  logic        record_dropped_next;
  logic        record_is_event_next;
  logic        request_transaction_next;
  logic        transaction_pending_next;
  logic        loss_pending_next;
  logic        lost_since_commit_next;
  logic        count_loss;
  logic        hold_payload;
  logic [63:0] held_payload_next;
  logic        done_next;
  logic [16:0] lost_sum;

  logic        head_first;
  logic        head_drainable;
  logic        head_continues;
  logic        word_write;
  logic [9:0]  word_address;
  logic [31:0] word_data;
  logic        record_fits;
  logic        patch_now;
  logic        commit_now;

  // Registers at the memory pins
  logic        memory_write;
  logic [8:0]  memory_write_addr;
  logic [31:0] memory_write_data;
  logic [31:0] memory_read_data;
  logic        read_stage;

  logic [31:0] event_header;

  assign used_words = write_pointer - release_pointer;
  assign buffer_full = (used_words == CAPACITY);
  assign buffer_nearly_full = (used_words >= CAPACITY - 10'd1);
  assign room_for_record = (used_words < CAPACITY - 10'd1);
  assign room_after_fold = ((commit_pointer - release_pointer) < CAPACITY - 10'd1);

  assign event_header = {TYPE_EVENT, channel, 1'b0, loss_pending || stage_lost, 6'd0, stage_line_state, 16'd0};

  // ---------------------------------------------------------------------
  // Staging drain rules

  // A record that opens a transaction waits until the one before it is
  // decided, and a packet head waits until the tracker has classified it
  assign head_first = (stage_kind == KIND_HEAD) || (stage_kind == KIND_EVENT);
  assign head_continues = (stage_kind == KIND_HEAD) && stage_classified && !stage_opens;
  assign head_drainable = stage_valid
                       && (!head_first || !record_open)
                       && ((stage_kind != KIND_HEAD) || stage_classified)
                       && !(head_first && stage_opens && transaction_pending);

  // Nothing left to drain before a decision
  assign buffer_settled = (step == STEP_IDLE)
                       && !record_open
                       && !(stage_valid && (!head_first || head_continues));

  // ---------------------------------------------------------------------
  // Write sequence

  always_comb begin
    step_next = step;
    write_pointer_next = write_pointer;
    record_start_next = record_start;
    commit_pointer_next = commit_pointer;
    record_open_next = record_open;
    record_dropped_next = record_dropped;
    record_is_event_next = record_is_event;
    request_transaction_next = request_transaction;
    transaction_pending_next = transaction_pending;
    loss_pending_next = loss_pending;
    lost_since_commit_next = lost_since_commit;
    count_loss = 1'b0;
    hold_payload = 1'b0;
    held_payload_next = stage_payload;
    done_next = 1'b0;
    stage_pop = 1'b0;
    word_write = 1'b0;
    word_address = write_pointer;
    word_data = 32'd0;
    record_fits = 1'b1;
    patch_now = 1'b0;
    commit_now = 1'b0;

    case (step)
      STEP_IDLE: begin
        if (decision_valid) begin
          // Return to the transaction start on a fold
          request_transaction_next = decision_transaction;
          if (decision_transaction && !decision_fold) begin
            lost_since_commit_next = 1'b0;
          end
          if (decision_fold) begin
            write_pointer_next = commit_pointer;
          end
          if (decision_record && decision_store) begin
            word_write = 1'b1;
            word_address = decision_fold ? commit_pointer : write_pointer;
            word_data = decision_word0 | {7'd0, loss_pending, 24'd0};
            write_pointer_next = word_address + 10'd1;
            hold_payload = 1'b1;
            held_payload_next = {32'd0, decision_word1};
            step_next = STEP_SECOND_WORD;
          end else begin
            if (decision_record) begin
              count_loss = 1'b1;
              loss_pending_next = 1'b1;
              lost_since_commit_next = 1'b1;
            end
            commit_now = 1'b1;
          end
        end else if (head_drainable) begin
          stage_pop = 1'b1;
          // A line event dropped ahead of this record puts the loss flag on it
          if (head_first && stage_lost) begin
            loss_pending_next = 1'b1;
            lost_since_commit_next = 1'b1;
          end
          case (stage_kind)
            KIND_HEAD: begin
              // Reserve the header slot and write the low stamp behind it
              record_start_next = write_pointer;
              record_open_next = 1'b1;
              record_is_event_next = 1'b0;
              hold_payload = 1'b1;
              if (stage_opens) begin
                transaction_pending_next = 1'b1;
              end
              if (buffer_nearly_full) begin
                record_dropped_next = 1'b1;
              end else begin
                record_dropped_next = 1'b0;
                word_write = 1'b1;
                word_address = write_pointer + 10'd1;
                word_data = stage_payload[31:0];
                write_pointer_next = write_pointer + 10'd2;
              end
              step_next = STEP_STAMP_HIGH;
            end
            KIND_EVENT: begin
              record_start_next = write_pointer;
              record_open_next = 1'b1;
              record_is_event_next = 1'b1;
              hold_payload = 1'b1;
              transaction_pending_next = 1'b1;
              if (buffer_full) begin
                record_dropped_next = 1'b1;
              end else begin
                record_dropped_next = 1'b0;
                word_write = 1'b1;
                word_data = event_header;
                write_pointer_next = write_pointer + 10'd1;
              end
              step_next = STEP_STAMP_LOW;
            end
            KIND_WORD: begin
              if (!record_dropped) begin
                if (buffer_full) begin
                  record_fits = 1'b0;
                end else begin
                  word_write = 1'b1;
                  word_data = stage_payload[31:0];
                  write_pointer_next = write_pointer + 10'd1;
                end
              end
            end
            KIND_PATCH: begin
              // Write the last word now and the header next, or the header at once
              hold_payload = 1'b1;
              if (stage_has_word) begin
                if (!record_dropped) begin
                  if (buffer_full) begin
                    record_fits = 1'b0;
                  end else begin
                    word_write = 1'b1;
                    word_data = stage_payload[63:32];
                    write_pointer_next = write_pointer + 10'd1;
                  end
                end
                step_next = STEP_PATCH;
              end else begin
                patch_now = 1'b1;
              end
            end
          endcase
        end
      end

      STEP_STAMP_LOW, STEP_STAMP_HIGH: begin
        if (!record_dropped) begin
          if (buffer_full) begin
            record_fits = 1'b0;
          end else begin
            word_write = 1'b1;
            word_data = (step == STEP_STAMP_LOW) ? held_payload[31:0] : held_payload[63:32];
            write_pointer_next = write_pointer + 10'd1;
          end
        end
        step_next = (step == STEP_STAMP_LOW) ? STEP_STAMP_HIGH : STEP_IDLE;
      end

      STEP_PATCH: begin
        patch_now = 1'b1;
        step_next = STEP_IDLE;
      end

      default: begin
        word_write = 1'b1;
        word_data = held_payload[31:0];
        write_pointer_next = write_pointer + 10'd1;
        loss_pending_next = 1'b0;
        commit_now = 1'b1;
        step_next = STEP_IDLE;
      end
    endcase

    // Patch the header into its reserved slot
    if (patch_now && !record_dropped && record_fits) begin
      word_write = 1'b1;
      word_address = record_start;
      word_data = ((step == STEP_PATCH) ? held_payload[31:0] : stage_payload[31:0]) | {7'd0, loss_pending, 24'd0};
    end

    // Commit up to the write pointer
    if (commit_now) begin
      commit_pointer_next = write_pointer_next;
      if ((step == STEP_IDLE) ? decision_transaction : request_transaction) begin
        transaction_pending_next = 1'b0;
      end
      done_next = 1'b1;
    end

    // Drop a record that meets the release pointer
    if (!record_fits) begin
      write_pointer_next = record_start;
      record_dropped_next = 1'b1;
    end

    // Close the record after its patch or the high stamp of an event
    if (patch_now || ((step == STEP_STAMP_HIGH) && record_is_event)) begin
      record_open_next = 1'b0;
      if (record_dropped || !record_fits) begin
        count_loss = 1'b1;
        loss_pending_next = 1'b1;
        lost_since_commit_next = 1'b1;
      end else begin
        loss_pending_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      write_pointer <= 10'd0;
      record_start <= 10'd0;
      commit_pointer <= 10'd0;
      record_open <= 1'b0;
      record_dropped <= 1'b0;
      record_is_event <= 1'b0;
      request_transaction <= 1'b0;
      transaction_pending <= 1'b0;
      loss_pending <= 1'b0;
      lost_since_commit <= 1'b0;
      lost_count <= 16'd0;
      decision_done <= 1'b0;
    end else begin
      step <= step_next;
      write_pointer <= write_pointer_next;
      record_start <= record_start_next;
      commit_pointer <= commit_pointer_next;
      record_open <= record_open_next;
      record_dropped <= record_dropped_next;
      record_is_event <= record_is_event_next;
      request_transaction <= request_transaction_next;
      transaction_pending <= transaction_pending_next;
      loss_pending <= loss_pending_next;
      lost_since_commit <= lost_since_commit_next;
      decision_done <= done_next;
      lost_count <= lost_sum[16] ? 16'hFFFF : lost_sum[15:0];
    end
  end

  // A dropped line event loses its event record and its transaction record
  assign lost_sum = 17'(lost_count) + 17'(count_loss) + {15'd0, event_lost, 1'b0};

  always_ff @(posedge clk) begin
    if (hold_payload) begin
      held_payload <= held_payload_next;
    end
  end

  // ---------------------------------------------------------------------
  // Memory

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_write <= 1'b0;
    end else begin
      memory_write <= word_write;
    end
  end

  always_ff @(posedge clk) begin
    if (word_write) begin
      memory_write_addr <= word_address[8:0];
      memory_write_data <= word_data;
    end
  end

  sram_capture u_memory (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_enable(memory_write),
    .write_addr  (memory_write_addr),
    .write_data  (memory_write_data),
    .read_enable (read_request),
    .read_addr   (read_pointer[8:0]),
    .read_data   (memory_read_data)
  );

  // ---------------------------------------------------------------------
  // Read side

  assign read_pointer_next = read_pointer + 10'(read_request);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 10'd0;
      release_pointer <= 10'd0;
      words_ready <= 10'd0;
      read_stage <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      if (release_valid) begin
        release_pointer <= release_pointer + 10'(release_words);
      end
      words_ready <= commit_pointer - read_pointer_next;
      read_stage <= read_request;
      read_valid <= read_stage;
    end
  end

  // Load the memory output straight, read_valid tells when it counts
  always_ff @(posedge clk) begin
    read_data <= memory_read_data;
  end

  // ---------------------------------------------------------------------
  // Checks

  // Check only out of reset and on known values, for four-state simulation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert ($isunknown({rst_n, write_pointer, commit_pointer, read_pointer, release_pointer}) || ((commit_pointer - release_pointer) <= used_words))
        else $error("capture_buffer: commit pointer passed the write pointer");
      assert ($isunknown({rst_n, write_pointer, commit_pointer, read_pointer, release_pointer}) || ((read_pointer - release_pointer) <= (commit_pointer - release_pointer)))
        else $error("capture_buffer: read pointer passed the commit pointer");
      assert ($isunknown({rst_n, write_pointer, commit_pointer, read_pointer, release_pointer}) || (used_words <= CAPACITY))
        else $error("capture_buffer: write pointer passed the release pointer");
      assert ($isunknown({rst_n, read_request, commit_pointer, read_pointer}) || (!(read_request && (commit_pointer == read_pointer))))
        else $error("capture_buffer: read of an uncommitted word");
      assert ($isunknown({rst_n, release_valid, release_words, read_pointer, release_pointer}) || (!release_valid || ((release_words != 3'd0) && (release_words <= 3'd4)
                                 && (10'(release_words) <= (read_pointer - release_pointer)))))
        else $error("capture_buffer: release of %0d words not read", release_words);
      assert ($isunknown({rst_n, stage_pop, stage_valid, stage_kind, stage_opens, stage_classified,
                      transaction_pending, record_open}) || (!(stage_pop && head_first && stage_opens && transaction_pending)))
        else $error("capture_buffer: second uncommitted transaction");
      assert ($isunknown({rst_n, stage_pop, stage_valid, stage_kind, stage_opens, stage_classified,
                      transaction_pending, record_open}) || (!(stage_pop && head_continues && !transaction_pending)))
        else $error("capture_buffer: continuation without an open transaction");
      assert ($isunknown({rst_n, stage_pop, stage_valid, stage_kind, stage_opens, stage_classified,
                      transaction_pending, record_open}) || (!(stage_pop && !head_first && !record_open)))
        else $error("capture_buffer: record word outside a record");
      assert ($isunknown({rst_n, decision_valid, step, record_open}) || (!(decision_valid && ((step != STEP_IDLE) || record_open))))
        else $error("capture_buffer: tracker record inside an assembler record");
      assert ($isunknown({rst_n, decision_valid, decision_record, decision_store, decision_fold,
                      room_after_fold, room_for_record}) || (!(decision_valid && decision_record && decision_store
                && (decision_fold ? !room_after_fold : !room_for_record))))
        else $error("capture_buffer: tracker record stored without room");
    end
  end

endmodule
