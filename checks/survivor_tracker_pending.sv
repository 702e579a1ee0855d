// Proof harness: the tracker's close-out without its pending term

`define SAME(name) (u_unchanged.name == u_changed.name)

module survivor_tracker_pending (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        channel_enable,
  input logic        fe_reset,
  input logic        aligned_sync,
  input logic        aligned_byte_valid,
  input logic [7:0]  aligned_byte,
  input logic        aligned_byte_first,
  input logic        aligned_end,
  input logic [3:0]  aligned_status,
  input logic        aligned_mark,
  input logic        event_pushed,
  input logic        event_lost,
  input logic        stream_active,
  input logic        staging_busy,
  input logic        buffer_settled,
  input logic        transaction_pending,
  input logic        lost_since_commit,
  input logic        room_for_record,
  input logic        room_after_fold,
  input logic        decision_done
);

  localparam logic [1:0] MODE_RUN = 2'd1;
  localparam logic [1:0] MODE_CLOSEOUT = 2'd2;
  localparam logic [3:0] STEP_IDLE = 4'd0;

  typedef struct packed {
    logic        packet_classified;
    logic        packet_opens;
    logic        event_room;
    logic        decision_valid;
    logic        decision_transaction;
    logic        decision_fold;
    logic        decision_record;
    logic        decision_store;
    logic [31:0] decision_word0;
    logic [31:0] decision_word1;
    logic        channel_busy;
    logic        clear_busy;
    logic        sweep_busy;
    logic        capture_allowed;
  } outputs_t;

  outputs_t unchanged;
  outputs_t changed;

  transaction_tracker u_unchanged (
    .bank_clk            (clk),
    .channel             (2'd2),
    .packet_classified   (unchanged.packet_classified),
    .packet_opens        (unchanged.packet_opens),
    .event_room          (unchanged.event_room),
    .decision_valid      (unchanged.decision_valid),
    .decision_transaction(unchanged.decision_transaction),
    .decision_fold       (unchanged.decision_fold),
    .decision_record     (unchanged.decision_record),
    .decision_store      (unchanged.decision_store),
    .decision_word0      (unchanged.decision_word0),
    .decision_word1      (unchanged.decision_word1),
    .channel_busy        (unchanged.channel_busy),
    .clear_busy          (unchanged.clear_busy),
    .sweep_busy          (unchanged.sweep_busy),
    .capture_allowed     (unchanged.capture_allowed),
    .*
  );

  `CHANGED_TRACKER u_changed (
    .bank_clk            (clk),
    .channel             (2'd2),
    .packet_classified   (changed.packet_classified),
    .packet_opens        (changed.packet_opens),
    .event_room          (changed.event_room),
    .decision_valid      (changed.decision_valid),
    .decision_transaction(changed.decision_transaction),
    .decision_fold       (changed.decision_fold),
    .decision_record     (changed.decision_record),
    .decision_store      (changed.decision_store),
    .decision_word0      (changed.decision_word0),
    .decision_word1      (changed.decision_word1),
    .channel_busy        (changed.channel_busy),
    .clear_busy          (changed.clear_busy),
    .sweep_busy          (changed.sweep_busy),
    .capture_allowed     (changed.capture_allowed),
    .*
  );

  // Start with the reset asserted
  logic first_cycle = 1'b1;

  always @(posedge clk) begin
    first_cycle <= 1'b0;
  end

`ifndef DIRECTED
  survivor_assume u_reset_first (.enable(first_cycle), .holds(!rst_n));
`endif

  // Give both copies' banks the same read data
  logic banks_read_same;

  assign banks_read_same = `SAME(bank_rdata[0]) && `SAME(bank_rdata[1]) && `SAME(bank_rdata[2])
                        && `SAME(bank_rdata[3]);

  survivor_assume u_banks (.enable(1'b1), .holds(banks_read_same));

  // The assembler's aligned outputs are taps of its delay line, which stream_active covers
  // (specification, Assembler to tracker)
  survivor_assume u_taps (
    .enable(rst_n),
    .holds (stream_active || !(aligned_sync || aligned_byte_valid || aligned_byte_first || aligned_end))
  );

  // Count the cycles since capture was last allowed, up to 15
  logic [3:0] quiet;
  logic       stream_drained;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= 4'd0;
    end else if (unchanged.capture_allowed) begin
      quiet <= 4'd0;
    end else if (quiet != 4'd15) begin
      quiet <= quiet + 4'd1;
    end
  end

  // Once capture has been off for 12 cycles and the assembler's stream is empty, the decoder
  // starts no packet and reports no line event until capture is allowed again (specification,
  // Line decoder and Clear, enable and disable), so the stream stays empty.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_drained <= 1'b0;
    end else begin
      stream_drained <= !unchanged.capture_allowed
                     && (stream_drained || ((quiet >= 4'd12) && !stream_active && !event_pushed));
    end
  end

  survivor_assume u_drained (.enable(rst_n && stream_drained), .holds(!stream_active && !event_pushed && !event_lost));

  // The assembler drops a line event while the event is in its delay line, and reports the drop in
  // the next cycle (specification, Line decoder)
  logic stream_was_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_was_active <= 1'b0;
    end else begin
      stream_was_active <= stream_active;
    end
  end

  survivor_assume u_lost_after_stream (.enable(rst_n), .holds(!event_lost || stream_was_active));

  // The buffer holds an undecided transaction only after the tracker has classified its opening
  // packet, and until the decision is written (specification, Tracker to capture buffer and
  // Assembler to capture buffer). Until then the tracker holds it as open, closing, queued or being decided, or the
  // decision is in flight and the buffer is not settled.
  logic tracker_holds;

  assign tracker_holds = u_unchanged.open_valid
                      || (u_unchanged.close_valid != 2'b00)
                      || (u_unchanged.queue_count != 3'd0)
                      || (u_unchanged.step != STEP_IDLE)
                      || unchanged.decision_valid
                      || !buffer_settled;

  survivor_assume u_pending (.enable(rst_n), .holds(!transaction_pending || tracker_holds));

  // Compare the registers of the two copies
  logic unreset_equal;
  logic control_equal;
  logic banks_equal;

  assign unreset_equal = `SAME(open_transaction) && `SAME(open_phase) && `SAME(packet_opens)
                      && `SAME(packet_is_token) && `SAME(packet_is_split) && `SAME(packet_ends)
                      && `SAME(byte_index) && `SAME(close_entry[0]) && `SAME(close_entry[1])
                      && `SAME(queue_entry[0]) && `SAME(queue_entry[1]) && `SAME(queue_entry[2])
                      && `SAME(queue_entry[3]) && `SAME(current) && `SAME(decision_transaction)
                      && `SAME(decision_fold) && `SAME(decision_record) && `SAME(decision_store)
                      && `SAME(decision_word0) && `SAME(decision_word1) && `SAME(bank_write)
                      && `SAME(bank_addr[0]) && `SAME(bank_addr[1]) && `SAME(bank_addr[2])
                      && `SAME(bank_addr[3]) && `SAME(bank_data[0]) && `SAME(bank_data[1])
                      && `SAME(bank_data[2]) && `SAME(bank_data[3]) && `SAME(bank_mask_high)
                      && `SAME(bank_mask_low) && `SAME(read_state[0]) && `SAME(read_state[1])
                      && `SAME(read_state[2]) && `SAME(read_state[3]);

  assign control_equal = `SAME(open_valid) && `SAME(open_detached) && `SAME(packet_active) && `SAME(pid_seen)
                      && `SAME(packet_classified) && `SAME(idle_cycles) && `SAME(close_valid)
                      && `SAME(queue_write) && `SAME(queue_read) && `SAME(queue_count) && `SAME(mode)
                      && `SAME(clear_busy) && `SAME(sweep_busy) && `SAME(capture_allowed)
                      && `SAME(enable_seen) && `SAME(fe_seen) && `SAME(fe_flush)
                      && `SAME(closeout_closed) && `SAME(flush_count) && `SAME(step) && `SAME(row)
                      && `SAME(sweep_handled) && `SAME(sweep_issue_row) && `SAME(sweep_stage)
                      && `SAME(sof_run) && `SAME(sof_count) && `SAME(decision_valid);

  assign banks_equal = `SAME(bank_enable) && `SAME(bank_reading);

  // Give the registers without reset the same start value in both copies
  survivor_assume u_same_start (.enable(first_cycle), .holds(unreset_equal));

  // Invariants of the unchanged copy's close-out, which the induction needs
  logic closeout_invariants;

  assign closeout_invariants = (unchanged.capture_allowed == (u_unchanged.mode == MODE_RUN))
                            && ((u_unchanged.mode != MODE_CLOSEOUT) || (quiet >= 4'(u_unchanged.flush_count)))
                            && ((u_unchanged.mode != MODE_CLOSEOUT) || !u_unchanged.closeout_closed
                                || (stream_drained && !u_unchanged.open_valid));

`ifdef DIRECTED
  // Drive one quiet close-out for the seen-to-fail run. The enable falls at once and the other
  // units stay idle.
  logic run_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_seen <= 1'b0;
    end else if (unchanged.capture_allowed) begin
      run_seen <= 1'b1;
    end
  end

  // Start in an idle RUN state, equal in both copies, as the bank clear leaves it, instead of at
  // the reset. A bounded run through the 512 cycles of the clear did not finish in 10 minutes.
  survivor_assume u_idle_start (
    .enable(first_cycle),
    .holds (rst_n && unreset_equal && control_equal && banks_equal && !run_seen && (quiet == 4'd0)
            && !stream_drained && (u_unchanged.mode == MODE_RUN) && (u_unchanged.step == STEP_IDLE)
            && unchanged.capture_allowed && !unchanged.clear_busy && !unchanged.sweep_busy
            && !u_unchanged.open_valid && !u_unchanged.packet_active && !u_unchanged.closeout_closed
            && (u_unchanged.close_valid == 2'b00) && (u_unchanged.queue_count == 3'd0)
            && !unchanged.decision_valid && !u_unchanged.fe_flush && (u_unchanged.flush_count == 4'd12)
            && (u_unchanged.sweep_stage == 3'd0) && (u_unchanged.sof_count == 16'd0) && !u_unchanged.sof_run)
  );

  survivor_assume u_directed (
    .enable(!first_cycle),
    .holds (rst_n && !scan_en && !fe_reset && (channel_enable == !run_seen)
            && !aligned_sync && !aligned_byte_valid && !aligned_byte_first && !aligned_end
            && !event_pushed && !event_lost && !stream_active && !staging_busy && buffer_settled
            && !transaction_pending && !lost_since_commit && room_for_record && room_after_fold
            && !decision_done)
  );
`endif

  // Prove the outputs equal in every cycle after the first, with the registers as invariants.
  // The seen-to-fail run leaves the invariants out, so that its trace ends at a port.
`ifdef OUTPUTS_ONLY
  localparam bit CHECK_INVARIANTS = 1'b0;
`else
  localparam bit CHECK_INVARIANTS = 1'b1;
`endif

  survivor_assert u_outputs (.enable(!first_cycle), .holds(unchanged == changed));
  survivor_assert u_control (.enable(!first_cycle && CHECK_INVARIANTS), .holds(control_equal && banks_equal));
  survivor_assert u_unreset (.enable(!first_cycle && CHECK_INVARIANTS), .holds(unreset_equal));
  survivor_assert u_closeout (.enable(!first_cycle && rst_n && CHECK_INVARIANTS), .holds(closeout_invariants));

endmodule
