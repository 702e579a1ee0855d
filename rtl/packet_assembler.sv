// Packet record assembler

module packet_assembler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  channel,
  input  logic        dec_sync,
  input  logic        dec_byte_valid,
  input  logic [7:0]  dec_byte,
  input  logic        dec_byte_first,
  input  logic        dec_end,
  input  logic [3:0]  dec_status,
  input  logic        dec_event,
  input  logic [1:0]  dec_line_state,
  input  logic [63:0] time_ch,
  input  logic        mark,
  input  logic        event_room,
  output logic        event_lost,
  output logic        aligned_sync,
  output logic        aligned_byte_valid,
  output logic [7:0]  aligned_byte,
  output logic        aligned_byte_first,
  output logic        aligned_end,
  output logic [3:0]  aligned_status,
  output logic        aligned_mark,
  output logic        event_pushed,
  output logic        stream_active,
  input  logic        packet_classified,
  input  logic        packet_opens,
  output logic        stage_valid,
  output logic [1:0]  stage_kind,
  output logic        stage_classified,
  output logic        stage_opens,
  output logic        stage_has_word,
  output logic [1:0]  stage_line_state,
  output logic        stage_lost,
  output logic [63:0] stage_payload,
  input  logic        stage_pop,
  output logic        staging_busy
);

  localparam int DELAY = 4;
  localparam int DEPTH = 8;
  localparam int SLOT_BITS = $clog2(DEPTH);
  localparam logic [10:0] MAX_BYTES = 11'd1028;

  localparam logic [1:0] KIND_HEAD = 2'd0;
  localparam logic [1:0] KIND_WORD = 2'd1;
  localparam logic [1:0] KIND_PATCH = 2'd2;
  localparam logic [1:0] KIND_EVENT = 2'd3;

  localparam logic [3:0] TYPE_PACKET = 4'd1;

  // Delay line to the mark
  logic [DELAY-1:0] delay_sync;
  logic [DELAY-1:0] delay_byte_valid;
  logic [DELAY-1:0] delay_byte_first;
  logic [DELAY-1:0] delay_end;
  logic [DELAY-1:0] delay_event;
  logic [7:0]       delay_byte [DELAY];
  logic [3:0]       delay_status [DELAY];
  logic [1:0]       delay_line_state [DELAY];
  logic             raw_packet_open;
  logic             aligned_event;
  logic [1:0]       aligned_line_state;
  logic [63:0]      time_previous;
  logic [63:0]      stamp;

  // Record being built
  logic        packet_open;
  logic [10:0] byte_count;
  logic        long_packet;
  logic [31:0] word_fill;
  logic [SLOT_BITS-1:0] head_slot;
  logic [10:0] count_base;
  logic        long_base;
  logic [31:0] fill_base;
  logic        byte_stored;
  logic [1:0]  lane;
  logic [31:0] merged_word;
  logic [10:0] count_next;
  logic        long_next;
  logic        word_complete;
  logic        open_next;
  logic [31:0] header;
  logic        patch_has_word;

  // Held line event
  logic        event_held;
  logic [63:0] held_stamp;
  logic [1:0]  held_line_state;
  logic        release_held;
  logic        hold_new;

  // Line events that find no room
  logic        staging_room;
  logic        event_entry;
  logic        event_taken;
  logic        event_dropped;
  logic        lost_pending;
  logic        opening_pushed;

  // Staging entries of this cycle
  logic        push_head;
  logic        push_word;
  logic        push_patch;
  logic        push_event;
  logic [2:0]  push_requests;
  logic [1:0]  push_count;
  logic        head_slot_offset;
  logic        entry_valid [2];
  logic [1:0]  entry_kind [2];
  logic        entry_classified [2];
  logic        entry_opens [2];
  logic        entry_has_word [2];
  logic [1:0]  entry_line_state [2];
  logic        entry_lost [2];
  logic [63:0] entry_payload [2];

  // Staging FIFO
  logic [1:0]  fifo_kind [DEPTH];
  logic [DEPTH-1:0] fifo_classified;
  logic [DEPTH-1:0] fifo_opens;
  logic [DEPTH-1:0] fifo_has_word;
  logic [1:0]  fifo_line_state [DEPTH];
  logic [DEPTH-1:0] fifo_lost;
  logic [63:0] fifo_payload [DEPTH];
  logic [SLOT_BITS-1:0] write_slot;
  logic [SLOT_BITS-1:0] read_slot;
  logic [SLOT_BITS:0] fifo_count;

  // ---------------------------------------------------------------------
  // Delay line

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_sync <= '0;
      delay_byte_valid <= '0;
      delay_byte_first <= '0;
      delay_end <= '0;
      delay_event <= '0;
    end else begin
      delay_sync <= {delay_sync[DELAY-2:0], dec_sync};
      delay_byte_valid <= {delay_byte_valid[DELAY-2:0], dec_byte_valid};
      delay_byte_first <= {delay_byte_first[DELAY-2:0], dec_byte_first};
      delay_end <= {delay_end[DELAY-2:0], dec_end};
      delay_event <= {delay_event[DELAY-2:0], dec_event};
    end
  end

  always_ff @(posedge clk) begin
    delay_byte[0] <= dec_byte;
    delay_status[0] <= dec_status;
    delay_line_state[0] <= dec_line_state;
    for (int i = 1; i < DELAY; i++) begin
      delay_byte[i] <= delay_byte[i-1];
      delay_status[i] <= delay_status[i-1];
      delay_line_state[i] <= delay_line_state[i-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_packet_open <= 1'b0;
    end else if (dec_end) begin
      raw_packet_open <= 1'b0;
    end else if (dec_sync) begin
      raw_packet_open <= 1'b1;
    end
  end

  assign aligned_sync = delay_sync[DELAY-1];
  assign aligned_byte_valid = delay_byte_valid[DELAY-1];
  assign aligned_byte = delay_byte[DELAY-1];
  assign aligned_byte_first = delay_byte_first[DELAY-1];
  assign aligned_end = delay_end[DELAY-1];
  assign aligned_status = delay_status[DELAY-1];
  assign aligned_mark = mark;
  assign aligned_event = delay_event[DELAY-1];
  assign aligned_line_state = delay_line_state[DELAY-1];

  // Stamp with the time at which the decoder gave the sync or event. The
  // timestamp advances by one every core cycle, so two registers and a
  // difference replace a 64-bit delay line. The channel clock runs for the
  // whole delay before an aligned sync or event, so neither is stale.
  always_ff @(posedge clk) begin
    time_previous <= time_ch;
    stamp <= time_previous - 64'(DELAY - 2);
  end

  // ---------------------------------------------------------------------
  // Byte packing

  assign count_base = aligned_sync ? 11'd0 : byte_count;
  assign long_base = aligned_sync ? 1'b0 : long_packet;
  assign fill_base = aligned_sync ? 32'd0 : word_fill;

  assign byte_stored = aligned_byte_valid && (count_base < MAX_BYTES);
  assign lane = count_base[1:0];
  assign merged_word = byte_stored ? (fill_base | ({24'd0, aligned_byte} << {lane, 3'b000})) : fill_base;
  assign count_next = count_base + 11'(byte_stored);
  assign long_next = long_base || (aligned_byte_valid && !byte_stored);
  assign word_complete = byte_stored && (lane == 2'd3);
  assign open_next = (packet_open || aligned_sync) && !aligned_end;

  assign header = {TYPE_PACKET, channel, aligned_mark, 1'b0, aligned_status, long_next, 8'd0, count_next};
  assign patch_has_word = word_complete || (count_next[1:0] != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
    end else begin
      packet_open <= open_next;
    end
  end

  always_ff @(posedge clk) begin
    if (aligned_sync || aligned_byte_valid) begin
      byte_count <= count_next;
      long_packet <= long_next;
      word_fill <= (word_complete || aligned_end) ? 32'd0 : merged_word;
    end
  end

  // ---------------------------------------------------------------------
  // Staging entries

  // Take a line event only while the staging FIFO and the tracker's close
  // queue have room for it. The entry is written into a free slot in any
  // case, so that the tracker's room flag only moves the write pointer.
  assign staging_room = (fifo_count + (SLOT_BITS + 1)'(release_held) + (SLOT_BITS + 1)'(push_head)
                         + (SLOT_BITS + 1)'(push_word) + (SLOT_BITS + 1)'(push_patch)) < (SLOT_BITS + 1)'(DEPTH);
  assign event_taken = aligned_event && staging_room && event_room;
  assign event_dropped = aligned_event && !event_taken;

  // Hold a line event that comes inside a packet until the packet is closed
  assign release_held = event_held && !packet_open;
  assign hold_new = event_taken && open_next;

  assign push_head = aligned_sync;
  assign push_word = word_complete && !aligned_end;
  assign push_patch = aligned_end;
  assign event_entry = aligned_event && staging_room && !open_next;
  assign push_event = event_entry && event_room;
  assign push_requests = 3'(release_held) + 3'(push_head) + 3'(push_word) + 3'(push_patch) + 3'(event_entry);
  assign opening_pushed = release_held || push_head || push_event;

  always_comb begin
    logic [1:0] index;
    index = 2'd0;
    for (int i = 0; i < 2; i++) begin
      entry_valid[i] = 1'b0;
      entry_kind[i] = KIND_WORD;
      entry_classified[i] = 1'b1;
      entry_opens[i] = 1'b0;
      entry_has_word[i] = 1'b0;
      entry_line_state[i] = 2'd0;
      entry_lost[i] = 1'b0;
      entry_payload[i] = 64'd0;
    end
    head_slot_offset = 1'b0;

    if (release_held) begin
      entry_valid[index[0]] = 1'b1;
      entry_kind[index[0]] = KIND_EVENT;
      entry_opens[index[0]] = 1'b1;
      entry_line_state[index[0]] = held_line_state;
      entry_lost[index[0]] = lost_pending;
      entry_payload[index[0]] = held_stamp;
      index = index + 2'd1;
    end
    if (push_head) begin
      entry_valid[index[0]] = 1'b1;
      entry_kind[index[0]] = KIND_HEAD;
      entry_classified[index[0]] = 1'b0;
      entry_lost[index[0]] = lost_pending;
      entry_payload[index[0]] = stamp;
      head_slot_offset = index[0];
      index = index + 2'd1;
    end
    if (push_word) begin
      entry_valid[index[0]] = 1'b1;
      entry_kind[index[0]] = KIND_WORD;
      entry_payload[index[0]] = {32'd0, merged_word};
      index = index + 2'd1;
    end
    if (push_patch) begin
      entry_valid[index[0]] = 1'b1;
      entry_kind[index[0]] = KIND_PATCH;
      entry_has_word[index[0]] = patch_has_word;
      entry_payload[index[0]] = {merged_word, header};
      index = index + 2'd1;
    end
    push_count = index;
    if (event_entry) begin
      entry_valid[index[0]] = 1'b1;
      entry_kind[index[0]] = KIND_EVENT;
      entry_opens[index[0]] = 1'b1;
      entry_line_state[index[0]] = aligned_line_state;
      entry_lost[index[0]] = lost_pending;
      entry_payload[index[0]] = stamp;
      push_count = index + 2'(event_room);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_held <= 1'b0;
      event_pushed <= 1'b0;
      event_lost <= 1'b0;
      lost_pending <= 1'b0;
    end else begin
      event_held <= hold_new || (event_held && !release_held);
      event_pushed <= release_held || push_event;
      event_lost <= event_dropped;
      lost_pending <= event_dropped || (lost_pending && !opening_pushed);
    end
  end

  always_ff @(posedge clk) begin
    if (hold_new) begin
      held_stamp <= stamp;
      held_line_state <= aligned_line_state;
    end
  end

  // ---------------------------------------------------------------------
  // Staging FIFO

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      fifo_count <= '0;
    end else begin
      write_slot <= write_slot + SLOT_BITS'(push_count);
      read_slot <= read_slot + SLOT_BITS'(stage_pop);
      fifo_count <= fifo_count + (SLOT_BITS + 1)'(push_count) - (SLOT_BITS + 1)'(stage_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (entry_valid[i]) begin
        fifo_payload[write_slot + SLOT_BITS'(i)] <= entry_payload[i];
      end
    end
  end

  // Reset the entry flags so that no unknown reaches the drain logic.
  // The tracker classifies a packet one cycle after its PID, while its head
  // entry still waits in the FIFO.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_slot <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        fifo_kind[i] <= KIND_HEAD;
        fifo_classified[i] <= 1'b0;
        fifo_opens[i] <= 1'b0;
        fifo_has_word[i] <= 1'b0;
        fifo_line_state[i] <= 2'd0;
        fifo_lost[i] <= 1'b0;
      end
    end else begin
      if (push_head) begin
        head_slot <= write_slot + SLOT_BITS'(head_slot_offset);
      end
      for (int i = 0; i < 2; i++) begin
        if (entry_valid[i]) begin
          fifo_kind[write_slot + SLOT_BITS'(i)] <= entry_kind[i];
          fifo_classified[write_slot + SLOT_BITS'(i)] <= entry_classified[i];
          fifo_opens[write_slot + SLOT_BITS'(i)] <= entry_opens[i];
          fifo_has_word[write_slot + SLOT_BITS'(i)] <= entry_has_word[i];
          fifo_line_state[write_slot + SLOT_BITS'(i)] <= entry_line_state[i];
          fifo_lost[write_slot + SLOT_BITS'(i)] <= entry_lost[i];
        end
      end
      if (packet_classified) begin
        fifo_classified[head_slot] <= 1'b1;
        fifo_opens[head_slot] <= packet_opens;
      end
    end
  end

  assign stage_valid = (fifo_count != '0);
  assign stage_kind = fifo_kind[read_slot];
  assign stage_classified = fifo_classified[read_slot];
  assign stage_opens = fifo_opens[read_slot];
  assign stage_has_word = fifo_has_word[read_slot];
  assign stage_line_state = fifo_line_state[read_slot];
  assign stage_lost = fifo_lost[read_slot];
  assign stage_payload = fifo_payload[read_slot];

  assign staging_busy = stage_valid || event_held || event_lost;
  assign stream_active = raw_packet_open
                      || (delay_sync != '0)
                      || (delay_byte_valid != '0)
                      || (delay_end != '0)
                      || (delay_event != '0)
                      || packet_open
                      || event_held;

  // ---------------------------------------------------------------------
  // Checks

  // Check only out of reset and on known values, for four-state simulation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert ($isunknown({rst_n, fifo_count, push_count, stage_pop}) || ({1'b0, fifo_count} + 5'(push_count) - 5'(stage_pop) <= 5'(DEPTH)))
        else $error("packet_assembler: staging FIFO overflow");
      assert ($isunknown({rst_n, fifo_count, push_count, stage_pop}) || (!(stage_pop && !stage_valid)))
        else $error("packet_assembler: pop of an empty staging FIFO");
      assert ($isunknown({rst_n, hold_new, event_held, release_held, push_event}) || (!(hold_new && event_held && !release_held)))
        else $error("packet_assembler: second line event during a packet");
      assert ($isunknown({rst_n, hold_new, event_held, release_held, push_event}) || (!(release_held && push_event)))
        else $error("packet_assembler: two line events in one cycle");
      assert ($isunknown({rst_n, aligned_sync, packet_open}) || (!(aligned_sync && packet_open)))
        else $error("packet_assembler: sync inside a packet");
      assert ($isunknown({rst_n, push_requests}) || (push_requests <= 3'd2))
        else $error("packet_assembler: more than two staging entries in one cycle");
    end
  end

endmodule
