// Trigger sequencer

module trigger_sequencer #(
  parameter int COMPARATORS = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     bus_valid,
  input  logic                     bus_write,
  input  logic [15:0]              bus_addr,
  input  logic [31:0]              bus_wdata,
  output logic                     resp_hit,
  output logic [31:0]              resp_rdata,
  input  logic [4*COMPARATORS-1:0] match,
  input  logic [3:0]               match_valid,
  output logic                     trig_out,
  output logic [3:0]               mark
);

  localparam int MATCH_BITS = 4 * COMPARATORS;
  localparam bit HAS_HIGH = MATCH_BITS > 32;
  localparam int LOW_BITS = HAS_HIGH ? 32 : MATCH_BITS;
  localparam int HIGH_BITS = HAS_HIGH ? MATCH_BITS - 32 : 1;

  localparam logic [2:0] WORD_COND_LOW = 3'd0;
  localparam logic [2:0] WORD_COND_HIGH = 3'd1;
  localparam logic [2:0] WORD_COUNT = 3'd2;
  localparam logic [2:0] WORD_NEXT = 3'd3;
  localparam logic [2:0] WORD_TIMER = 3'd4;

  logic        addr_control;
  logic        addr_status;
  logic        addr_state_block;
  logic [2:0]  addr_state;
  logic [2:0]  addr_word;
  logic        addr_state_word;
  logic        read_hit;
  logic        write_hit;
  logic [31:0] read_value;

  logic        write_request;
  logic        write_control;
  logic [31:0] write_data;
  logic        control_clk;

  logic                 armed;
  logic [LOW_BITS-1:0]  cond_low [8];
  logic [HIGH_BITS-1:0] cond_high [8];
  logic [15:0]          occurrence_limit [8];
  logic [2:0]           next_state [8];
  logic [2:0]           timeout_state [8];
  logic                 fire [8];
  logic [31:0]          timer_limit [8];

  logic [2:0]  state;
  logic [15:0] occurrences_left;
  logic [31:0] cycles_left;
  logic        timer_running;
  logic [3:0]  borrow_in;
  logic [31:0] cycles_decremented;
  logic        fired;
  logic        fire_pending;

  logic [MATCH_BITS-1:0] qualified_match;
  logic [MATCH_BITS-1:0] condition;
  logic [MATCH_BITS-1:0] hit_bits;
  logic [3:0]            channel_hit;
  logic                  hit;
  logic [2:0]            next_target;
  logic [2:0]            timeout_target;
  logic [15:0]           next_count;
  logic [31:0]           next_limit;
  logic [15:0]           timeout_count;
  logic [31:0]           timeout_limit;
  logic                  restart;
  logic                  complete;
  logic                  timeout;

  // Decode the bus address

  assign addr_control = bus_addr == 16'h0010;
  assign addr_status = bus_addr == 16'h0011;
  assign addr_state_block = (bus_addr[15:7] == 9'd0) && (bus_addr[6] != bus_addr[5]);
  assign addr_state = {~bus_addr[5], bus_addr[4:3]};
  assign addr_word = bus_addr[2:0];
  assign addr_state_word = addr_state_block
                           && ((addr_word == WORD_COND_LOW)
                               || ((addr_word == WORD_COND_HIGH) && HAS_HIGH)
                               || (addr_word == WORD_COUNT)
                               || (addr_word == WORD_NEXT)
                               || (addr_word == WORD_TIMER));

  assign read_hit = addr_control || addr_status || addr_state_word;
  assign write_hit = addr_control || addr_state_word;

  // Select the read value

  always_comb begin
    read_value = 32'd0;
    if (addr_control) begin
      read_value[0] = armed;
    end else if (addr_status) begin
      read_value[2:0] = state;
      read_value[8] = fired;
    end else begin
      case (addr_word)
        WORD_COND_LOW: read_value[LOW_BITS-1:0] = cond_low[addr_state];
        WORD_COND_HIGH: read_value[HIGH_BITS-1:0] = HAS_HIGH ? cond_high[addr_state] : '0;
        WORD_COUNT: read_value[15:0] = occurrence_limit[addr_state];
        WORD_NEXT: begin
          read_value[2:0] = next_state[addr_state];
          read_value[6:4] = timeout_state[addr_state];
          read_value[8] = fire[addr_state];
        end
        WORD_TIMER: read_value = timer_limit[addr_state];
        default: read_value = 32'd0;
      endcase
    end
  end

  // Answer one cycle after the request

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_hit <= 1'b0;
      resp_rdata <= 32'd0;
    end else begin
      resp_hit <= bus_valid && (bus_write ? write_hit : read_hit);
      resp_rdata <= (bus_valid && !bus_write && read_hit) ? read_value : 32'd0;
    end
  end

  // Register the write strobes

  assign write_request = bus_valid && bus_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_control <= 1'b0;
    end else begin
      write_control <= write_request && addr_control;
    end
  end

  always_ff @(posedge clk) begin
    if (write_request) begin
      write_data <= bus_wdata;
    end
  end

  // Hold the control word

  // Open every configuration gate during reset too, so that a simulation
  // from a random start state clears the words behind it.
  clock_gate u_control_gate (
    .clk      (clk),
    .enable   (write_control || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else begin
      armed <= write_data[0];
    end
  end

  // Hold the state words, each on its own gated clock

  for (genvar s = 0; s < 8; s++) begin : g_state

    logic                 state_selected;
    logic                 write_cond_low;
    logic                 write_count;
    logic                 write_next;
    logic                 write_timer;
    logic                 cond_low_clk;
    logic                 count_clk;
    logic                 next_clk;
    logic                 timer_clk;
    logic [LOW_BITS-1:0]  cond_low_word;
    logic [15:0]          count_word;
    logic [2:0]           next_word;
    logic [2:0]           timeout_word;
    logic                 fire_word;
    logic [31:0]          timer_word;

    assign state_selected = write_request && addr_state_word && (addr_state == 3'(s));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_cond_low <= 1'b0;
        write_count <= 1'b0;
        write_next <= 1'b0;
        write_timer <= 1'b0;
      end else begin
        write_cond_low <= state_selected && (addr_word == WORD_COND_LOW);
        write_count <= state_selected && (addr_word == WORD_COUNT);
        write_next <= state_selected && (addr_word == WORD_NEXT);
        write_timer <= state_selected && (addr_word == WORD_TIMER);
      end
    end

    clock_gate u_cond_low_gate (
      .clk      (clk),
      .enable   (write_cond_low || !rst_n),
      .scan_en  (scan_en),
      .gated_clk(cond_low_clk)
    );

    always_ff @(posedge cond_low_clk or negedge rst_n) begin
      if (!rst_n) begin
        cond_low_word <= '0;
      end else begin
        cond_low_word <= write_data[LOW_BITS-1:0];
      end
    end

    assign cond_low[s] = cond_low_word;

    if (HAS_HIGH) begin : g_high

      logic                 write_cond_high;
      logic                 cond_high_clk;
      logic [HIGH_BITS-1:0] cond_high_word;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          write_cond_high <= 1'b0;
        end else begin
          write_cond_high <= state_selected && (addr_word == WORD_COND_HIGH);
        end
      end

      clock_gate u_cond_high_gate (
        .clk      (clk),
        .enable   (write_cond_high || !rst_n),
        .scan_en  (scan_en),
        .gated_clk(cond_high_clk)
      );

      always_ff @(posedge cond_high_clk or negedge rst_n) begin
        if (!rst_n) begin
          cond_high_word <= '0;
        end else begin
          cond_high_word <= write_data[HIGH_BITS-1:0];
        end
      end

      assign cond_high[s] = cond_high_word;

    end else begin : g_no_high

      assign cond_high[s] = '0;

    end

    clock_gate u_count_gate (
      .clk      (clk),
      .enable   (write_count || !rst_n),
      .scan_en  (scan_en),
      .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_word <= 16'd0;
      end else begin
        count_word <= write_data[15:0];
      end
    end

    assign occurrence_limit[s] = count_word;

    clock_gate u_next_gate (
      .clk      (clk),
      .enable   (write_next || !rst_n),
      .scan_en  (scan_en),
      .gated_clk(next_clk)
    );

    always_ff @(posedge next_clk or negedge rst_n) begin
      if (!rst_n) begin
        next_word <= 3'd0;
        timeout_word <= 3'd0;
        fire_word <= 1'b0;
      end else begin
        next_word <= write_data[2:0];
        timeout_word <= write_data[6:4];
        fire_word <= write_data[8];
      end
    end

    assign next_state[s] = next_word;
    assign timeout_state[s] = timeout_word;
    assign fire[s] = fire_word;

    clock_gate u_timer_gate (
      .clk      (clk),
      .enable   (write_timer || !rst_n),
      .scan_en  (scan_en),
      .gated_clk(timer_clk)
    );

    always_ff @(posedge timer_clk or negedge rst_n) begin
      if (!rst_n) begin
        timer_word <= 32'd0;
      end else begin
        timer_word <= write_data;
      end
    end

    assign timer_limit[s] = timer_word;

  end

  // Qualify the match bits with their channel's valid

  for (genvar c = 0; c < 4; c++) begin : g_channel
    assign qualified_match[c*COMPARATORS +: COMPARATORS] =
      match[c*COMPARATORS +: COMPARATORS] & {COMPARATORS{match_valid[c]}};
    assign channel_hit[c] = |hit_bits[c*COMPARATORS +: COMPARATORS];
  end

  if (HAS_HIGH) begin : g_condition_wide
    assign condition = {cond_high[state], cond_low[state]};
  end else begin : g_condition_narrow
    assign condition = cond_low[state];
  end

  // Evaluate the current state

  assign hit_bits = qualified_match & condition;
  assign hit = |hit_bits;

  assign restart = write_control && write_data[0];
  assign complete = armed && hit && (occurrences_left == 16'd1);
  assign timeout = armed && !complete && timer_running && (cycles_left == 32'd1);

  // Look up both possible targets ahead of the decision. A state's count and
  // timer limit are loaded when it is entered and then counted down, which
  // keeps the wide comparisons off the path from the match bits.
  assign next_target = next_state[state];
  assign timeout_target = timeout_state[state];
  assign next_count = occurrence_limit[next_target];
  assign next_limit = timer_limit[next_target];
  assign timeout_count = occurrence_limit[timeout_target];
  assign timeout_limit = timer_limit[timeout_target];

  // Count the timer down in bytes. A byte takes the borrow when every byte
  // below it is zero, which keeps the 32-bit borrow chain short.
  assign borrow_in[0] = 1'b1;

  for (genvar k = 0; k < 4; k++) begin : g_timer_byte
    assign cycles_decremented[8*k +: 8] = cycles_left[8*k +: 8] - 8'(borrow_in[k]);
    if (k > 0) begin : g_borrow
      assign borrow_in[k] = borrow_in[k-1] && (cycles_left[8*(k-1) +: 8] == 8'd0);
    end
  end

  // Advance the state; a count of 0 completes on the first hit, like 1

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= 3'd0;
      occurrences_left <= 16'd0;
      cycles_left <= 32'd0;
      timer_running <= 1'b0;
      fired <= 1'b0;
    end else if (restart) begin
      state <= 3'd0;
      occurrences_left <= (occurrence_limit[0] == 16'd0) ? 16'd1 : occurrence_limit[0];
      cycles_left <= timer_limit[0];
      timer_running <= timer_limit[0] != 32'd0;
      fired <= 1'b0;
    end else if (complete) begin
      state <= next_target;
      occurrences_left <= (next_count == 16'd0) ? 16'd1 : next_count;
      cycles_left <= next_limit;
      timer_running <= next_limit != 32'd0;
      if (fire[state]) begin
        fired <= 1'b1;
      end
    end else if (timeout) begin
      state <= timeout_target;
      occurrences_left <= (timeout_count == 16'd0) ? 16'd1 : timeout_count;
      cycles_left <= timeout_limit;
      timer_running <= timeout_limit != 32'd0;
    end else if (armed) begin
      if (hit) begin
        occurrences_left <= occurrences_left - 16'd1;
      end
      if (timer_running) begin
        cycles_left <= cycles_decremented;
      end
    end
  end

  // Register the firing and its channels

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fire_pending <= 1'b0;
      mark <= 4'd0;
      trig_out <= 1'b0;
    end else begin
      fire_pending <= complete && fire[state];
      mark <= (complete && fire[state]) ? channel_hit : 4'd0;
      trig_out <= fire_pending;
    end
  end

endmodule
