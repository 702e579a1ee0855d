// Tarazona-USBA top level

module tarazona_usba #(
  parameter int COMPARATORS = 10
) (
  input  logic [7:0]   fe_ch0_data,
  input  logic         fe_ch0_valid,
  input  logic [1:0]   fe_ch0_line_state,
  input  logic [7:0]   fe_ch1_data,
  input  logic         fe_ch1_valid,
  input  logic [1:0]   fe_ch1_line_state,
  input  logic [7:0]   fe_ch2_data,
  input  logic         fe_ch2_valid,
  input  logic [1:0]   fe_ch2_line_state,
  input  logic [7:0]   fe_ch3_data,
  input  logic         fe_ch3_valid,
  input  logic [1:0]   fe_ch3_line_state,
  input  logic         fe_clk,
  // The front-end reset is also sampled as data by u_fe_seen, see below
  /* verilator lint_off SYNCASYNCNET */
  input  logic         fe_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  output logic [127:0] cap_data,
  output logic         cap_valid,
  input  logic         cap_ready,
  input  logic [135:0] pt_in,
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic [135:0] pt_out,
  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [15:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic         csr_err,
  output logic [31:0]  csr_rdata,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  output logic         trig_out,
  input  logic         scan_en,
  input  logic         test_mode,
  // Scan chains are stitched in the layout, so the inputs have no load here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [17:0]  scan_out
);

  localparam int MATCH_BITS = 4 * COMPARATORS;

  logic core_reset_n;
  logic fifo_write_reset_n;
  logic fe_write_seen_n;
  logic fe_seen_n;
  logic fe_reset;
  logic bridge_reg_reset_n;
  logic reg_seen_n;

  logic [3:0][7:0] fe_data;
  logic [3:0]      fe_valid;
  logic [3:0][1:0] fe_line_state;

  logic [63:0] time_now;
  logic [63:0] time_ch [4];

  logic        request_valid;
  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_rdata;
  logic        bus_valid;
  logic        bus_write;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic [3:0]  match_hit;
  logic [3:0][31:0] match_rdata;
  logic        sequencer_hit;
  logic [31:0] sequencer_rdata;

  logic [3:0]       channel_enable;
  logic [3:0]       channel_enable_delayed;
  logic [3:0]       channel_busy;
  logic [3:0]       clear_busy;
  logic [3:0]       sweep_busy;
  logic [3:0]       capture_allowed;
  logic [3:0][15:0] lost_count;
  logic [3:0]       dec_end;

  logic [3:0][COMPARATORS-1:0] match;
  logic [3:0]                  match_valid;
  logic [MATCH_BITS-1:0]       match_north;
  logic [3:0]                  match_valid_north;
  logic [3:0]                  mark;
  logic [3:0]                  mark_south;

  logic [3:0][9:0]  words_ready;
  logic [3:0]       read_request;
  logic [3:0]       read_valid;
  logic [3:0][31:0] read_data;
  logic [3:0]       release_valid;
  logic [2:0]       release_words;

  // Synchronize the resets

  reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_n)
  );

  reset_sync u_fifo_write_core_reset (
    .clk      (fe_clk),
    .rst_in_n (core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(fifo_write_reset_n)
  );

  // The front-end reset reaches both clock domains only as data, so that
  // no register of the channels is cleared by it asynchronously
  sync_2ff #(.WIDTH(1)) u_fe_write_seen (
    .clk  (fe_clk),
    .rst_n(fifo_write_reset_n),
    .d    (fe_rst_n),
    .q    (fe_write_seen_n)
  );

  sync_2ff #(.WIDTH(1)) u_fe_seen (
    .clk  (core_clk),
    .rst_n(core_reset_n),
    .d    (fe_rst_n),
    .q    (fe_seen_n)
  );

  assign fe_reset = !fe_seen_n;

  reset_sync u_bridge_reg_reset (
    .clk      (reg_clk),
    .rst_in_n (reg_rst_n),
    .test_mode(test_mode),
    .rst_out_n(bridge_reg_reset_n)
  );

  // The bridge's core side sees the register reset as data, so that it
  // drops or ends a request only at a core_clk edge
  sync_2ff #(.WIDTH(1)) u_reg_seen (
    .clk  (core_clk),
    .rst_n(core_reset_n),
    .d    (reg_rst_n),
    .q    (reg_seen_n)
  );

  // Register port and register bus

  reg_bridge u_reg_bridge (
    .reg_clk       (reg_clk),
    .reg_rst_n     (bridge_reg_reset_n),
    .core_rst_in_n (core_rst_n),
    .csr_req       (csr_req),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack),
    .csr_err       (csr_err),
    .csr_rdata     (csr_rdata),
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .reg_rst_seen_n(reg_seen_n),
    .request_valid (request_valid),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .response_valid(response_valid),
    .response_error(response_error),
    .response_rdata(response_rdata)
  );

  reg_block #(
    .COMPARATORS(COMPARATORS)
  ) u_reg_block (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .request_valid  (request_valid),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .response_valid (response_valid),
    .response_error (response_error),
    .response_rdata (response_rdata),
    .bus_valid      (bus_valid),
    .bus_write      (bus_write),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .match_hit      (match_hit),
    .match_rdata    (match_rdata),
    .sequencer_hit  (sequencer_hit),
    .sequencer_rdata(sequencer_rdata),
    .channel_enable (channel_enable),
    .clear_busy     (clear_busy),
    .sweep_busy     (sweep_busy),
    .time_now       (time_now),
    .lost_count     (lost_count)
  );

  // Timestamp

  timestamp_counter u_timestamp (
    .clk     (core_clk),
    .rst_n   (core_reset_n),
    .time_now(time_now),
    .time_ch0(time_ch[0]),
    .time_ch1(time_ch[1]),
    .time_ch2(time_ch[2]),
    .time_ch3(time_ch[3])
  );

  // Channels

  assign fe_data = {fe_ch3_data, fe_ch2_data, fe_ch1_data, fe_ch0_data};
  assign fe_valid = {fe_ch3_valid, fe_ch2_valid, fe_ch1_valid, fe_ch0_valid};
  assign fe_line_state = {fe_ch3_line_state, fe_ch2_line_state, fe_ch1_line_state, fe_ch0_line_state};

  // Keep the channel clock running for one cycle after the enable falls,
  // until the tracker raises its busy flag for the close-out
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      channel_enable_delayed <= 4'd0;
    end else begin
      channel_enable_delayed <= channel_enable;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_channel

    logic        channel_clk;
    logic        bank_clk;
    logic        channel_clock_enable;
    logic        capture_enable;
    logic        word_valid;
    logic [10:0] word;
    logic [1:0]  line_state_now;

    logic        dec_sync;
    logic        dec_byte_valid;
    logic [7:0]  dec_byte;
    logic        dec_byte_first;
    logic [3:0]  dec_status;
    logic        dec_event;
    logic [1:0]  dec_line_state;

    logic        aligned_sync;
    logic        aligned_byte_valid;
    logic [7:0]  aligned_byte;
    logic        aligned_byte_first;
    logic        aligned_end;
    logic [3:0]  aligned_status;
    logic        aligned_mark;
    logic        event_pushed;
    logic        event_room;
    logic        event_lost;
    logic        stream_active;
    logic        staging_busy;
    logic        packet_classified;
    logic        packet_opens;

    logic        stage_valid;
    logic [1:0]  stage_kind;
    logic        stage_classified;
    logic        stage_opens;
    logic        stage_has_word;
    logic [1:0]  stage_line_state;
    logic        stage_lost;
    logic [63:0] stage_payload;
    logic        stage_pop;

    logic        decision_valid;
    logic        decision_transaction;
    logic        decision_fold;
    logic        decision_record;
    logic        decision_store;
    logic [31:0] decision_word0;
    logic [31:0] decision_word1;
    logic        decision_done;
    logic        buffer_settled;
    logic        transaction_pending;
    logic        lost_since_commit;
    logic        room_for_record;
    logic        room_after_fold;

    // Run the channel clock during reset too, so that the gated logic is
    // cleared in a simulation that starts from a random state
    assign channel_clock_enable = channel_enable[c] || channel_enable_delayed[c] || channel_busy[c] || !core_reset_n;

    clock_gate u_channel_gate (
      .clk      (core_clk),
      .enable   (channel_clock_enable),
      .scan_en  (scan_en),
      .gated_clk(channel_clk)
    );

    // The banks take the same gated clock from a gate of their own, which the
    // layout hangs on the early branch of the clock tree while the channel gate
    // stays among the registers
    clock_gate u_bank_gate (
      .clk      (core_clk),
      .enable   (channel_clock_enable),
      .scan_en  (scan_en),
      .gated_clk(bank_clk)
    );

    assign capture_enable = channel_enable[c] && capture_allowed[c];

    fe_fifo u_fe_fifo (
      .fe_clk        (fe_clk),
      .write_rst_n   (fifo_write_reset_n),
      .write_reset   (!fe_write_seen_n),
      .fe_data       (fe_data[c]),
      .fe_valid      (fe_valid[c]),
      .fe_line_state (fe_line_state[c]),
      .core_clk      (core_clk),
      .read_rst_n    (core_reset_n),
      .word_valid    (word_valid),
      .word          (word),
      .line_state_now(line_state_now)
    );

    line_decoder u_line_decoder (
      .clk           (channel_clk),
      .rst_n         (core_reset_n),
      .word_valid    (word_valid),
      .word          (word),
      .capture_enable(capture_enable),
      .line_state_now(line_state_now),
      .fe_reset      (fe_reset),
      .dec_sync      (dec_sync),
      .dec_byte_valid(dec_byte_valid),
      .dec_byte      (dec_byte),
      .dec_byte_first(dec_byte_first),
      .dec_end       (dec_end[c]),
      .dec_status    (dec_status),
      .dec_event     (dec_event),
      .dec_line_state(dec_line_state)
    );

    trigger_match #(
      .COMPARATORS(COMPARATORS),
      .CHANNEL    (c)
    ) u_trigger_match (
      .clk           (channel_clk),
      .config_clk    (core_clk),
      .rst_n         (core_reset_n),
      .scan_en       (scan_en),
      .dec_byte_valid(dec_byte_valid),
      .dec_byte      (dec_byte),
      .dec_byte_first(dec_byte_first),
      .dec_end       (dec_end[c]),
      .bus_valid     (bus_valid),
      .bus_write     (bus_write),
      .bus_addr      (bus_addr),
      .bus_wdata     (bus_wdata),
      .resp_hit      (match_hit[c]),
      .resp_rdata    (match_rdata[c]),
      .match_valid   (match_valid[c]),
      .match         (match[c])
    );

    packet_assembler u_packet_assembler (
      .clk               (channel_clk),
      .rst_n             (core_reset_n),
      .channel           (2'(c)),
      .dec_sync          (dec_sync),
      .dec_byte_valid    (dec_byte_valid),
      .dec_byte          (dec_byte),
      .dec_byte_first    (dec_byte_first),
      .dec_end           (dec_end[c]),
      .dec_status        (dec_status),
      .dec_event         (dec_event),
      .dec_line_state    (dec_line_state),
      .time_ch           (time_ch[c]),
      .mark              (mark_south[c]),
      .event_room        (event_room),
      .event_lost        (event_lost),
      .aligned_sync      (aligned_sync),
      .aligned_byte_valid(aligned_byte_valid),
      .aligned_byte      (aligned_byte),
      .aligned_byte_first(aligned_byte_first),
      .aligned_end       (aligned_end),
      .aligned_status    (aligned_status),
      .aligned_mark      (aligned_mark),
      .event_pushed      (event_pushed),
      .stream_active     (stream_active),
      .packet_classified (packet_classified),
      .packet_opens      (packet_opens),
      .stage_valid       (stage_valid),
      .stage_kind        (stage_kind),
      .stage_classified  (stage_classified),
      .stage_opens       (stage_opens),
      .stage_has_word    (stage_has_word),
      .stage_line_state  (stage_line_state),
      .stage_lost        (stage_lost),
      .stage_payload     (stage_payload),
      .stage_pop         (stage_pop),
      .staging_busy      (staging_busy)
    );

    transaction_tracker u_transaction_tracker (
      .clk                 (channel_clk),
      .bank_clk            (bank_clk),
      .rst_n               (core_reset_n),
      .scan_en             (scan_en),
      .channel             (2'(c)),
      .channel_enable      (channel_enable[c]),
      .fe_reset            (fe_reset),
      .aligned_sync        (aligned_sync),
      .aligned_byte_valid  (aligned_byte_valid),
      .aligned_byte        (aligned_byte),
      .aligned_byte_first  (aligned_byte_first),
      .aligned_end         (aligned_end),
      .aligned_status      (aligned_status),
      .aligned_mark        (aligned_mark),
      .event_pushed        (event_pushed),
      .event_lost          (event_lost),
      .event_room          (event_room),
      .stream_active       (stream_active),
      .staging_busy        (staging_busy),
      .packet_classified   (packet_classified),
      .packet_opens        (packet_opens),
      .buffer_settled      (buffer_settled),
      .transaction_pending (transaction_pending),
      .lost_since_commit   (lost_since_commit),
      .room_for_record     (room_for_record),
      .room_after_fold     (room_after_fold),
      .decision_done       (decision_done),
      .decision_valid      (decision_valid),
      .decision_transaction(decision_transaction),
      .decision_fold       (decision_fold),
      .decision_record     (decision_record),
      .decision_store      (decision_store),
      .decision_word0      (decision_word0),
      .decision_word1      (decision_word1),
      .channel_busy        (channel_busy[c]),
      .clear_busy          (clear_busy[c]),
      .sweep_busy          (sweep_busy[c]),
      .capture_allowed     (capture_allowed[c])
    );

    capture_buffer u_capture_buffer (
      .clk                 (core_clk),
      .rst_n               (core_reset_n),
      .scan_en             (scan_en),
      .channel             (2'(c)),
      .stage_valid         (stage_valid),
      .stage_kind          (stage_kind),
      .stage_classified    (stage_classified),
      .stage_opens         (stage_opens),
      .stage_has_word      (stage_has_word),
      .stage_line_state    (stage_line_state),
      .stage_lost          (stage_lost),
      .event_lost          (event_lost),
      .stage_payload       (stage_payload),
      .stage_pop           (stage_pop),
      .decision_valid      (decision_valid),
      .decision_transaction(decision_transaction),
      .decision_fold       (decision_fold),
      .decision_record     (decision_record),
      .decision_store      (decision_store),
      .decision_word0      (decision_word0),
      .decision_word1      (decision_word1),
      .decision_done       (decision_done),
      .buffer_settled      (buffer_settled),
      .transaction_pending (transaction_pending),
      .lost_since_commit   (lost_since_commit),
      .room_for_record     (room_for_record),
      .room_after_fold     (room_after_fold),
      .words_ready         (words_ready[c]),
      .read_request        (read_request[c]),
      .read_valid          (read_valid[c]),
      .read_data           (read_data[c]),
      .release_valid       (release_valid[c]),
      .release_words       (release_words),
      .lost_count          (lost_count[c])
    );

  end

  // Carry the match bits north and the marks back south, one register each way

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      match_valid_north <= 4'd0;
      mark_south <= 4'd0;
    end else begin
      match_valid_north <= match_valid;
      mark_south <= mark;
    end
  end

  always_ff @(posedge core_clk) begin
    match_north <= match;
  end

  trigger_sequencer #(
    .COMPARATORS(COMPARATORS)
  ) u_trigger_sequencer (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .bus_valid  (bus_valid),
    .bus_write  (bus_write),
    .bus_addr   (bus_addr),
    .bus_wdata  (bus_wdata),
    .resp_hit   (sequencer_hit),
    .resp_rdata (sequencer_rdata),
    .match      (match_north),
    .match_valid(match_valid_north),
    .trig_out   (trig_out),
    .mark       (mark)
  );

  // Capture stream

  capture_merger u_capture_merger (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .words_ready  (words_ready),
    .read_request (read_request),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .cap_data     (cap_data),
    .cap_valid    (cap_valid),
    .cap_ready    (cap_ready),
    .release_valid(release_valid),
    .release_words(release_words)
  );

  // Readback pass-through

  pass_through u_pass_through (
    .clk   (core_clk),
    .pt_in (pt_in),
    .pt_out(pt_out)
  );

  assign scan_out = 18'd0;

  // Check the trigger latency. The decoder gives dec_end exactly 3 cycles
  // after the pop of a packet's last word, and trig_out comes with the
  // returning mark, so an end seen 1 to 5 cycles before trig_out means a
  // pop at most 8 cycles before it.
  logic [3:0][4:0] end_history;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      end_history <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        end_history[c] <= {end_history[c][3:0], dec_end[c]};
      end
    end
  end

  // Check only out of reset and on known values, for four-state simulation
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
    end else begin
      assert ($isunknown({core_reset_n, trig_out, mark_south}) || !trig_out || (mark_south != 4'd0))
        else $error("tarazona_usba: trigger without a marked channel");
      for (int c = 0; c < 4; c++) begin
        assert ($isunknown({core_reset_n, trig_out, mark_south, end_history}) || !trig_out || !mark_south[c] || (end_history[c] != 5'd0))
          else $error("tarazona_usba: trigger on channel %0d more than 8 cycles after the pop", c);
      end
    end
  end

endmodule
