// Front-end FIFO

module fe_fifo (
  input  logic        fe_clk,
  input  logic        write_rst_n,
  input  logic        write_reset,
  input  logic [7:0]  fe_data,
  input  logic        fe_valid,
  input  logic [1:0]  fe_line_state,
  input  logic        core_clk,
  input  logic        read_rst_n,
  output logic        word_valid,
  output logic [10:0] word,
  output logic [1:0]  line_state_now
);

  localparam logic [1:0] LINE_IDLE = 2'd0;

  logic [10:0] storage [8];
  logic       announce;
  logic [1:0] last_line_state;
  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] read_gray_synced;
  logic       write_request;
  logic       fifo_full;
  logic       push;
  logic [3:0] write_binary_next;
  logic [3:0] read_binary;
  logic [3:0] read_gray;
  logic [3:0] write_gray_synced;
  logic       pop;
  logic [3:0] read_binary_next;
  logic [10:0] head_word;

  // Write side

  assign write_request = announce || fe_valid || (fe_line_state != last_line_state);
  assign fifo_full = (write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]});
  assign push = write_request && !fifo_full && !write_reset;
  assign write_binary_next = write_binary + 4'd1;

  // Send one word after either reset so that the core learns the line state.
  // The front-end reset arrives as data and leaves the pointers alone, so
  // that the read side never sees a pointer jump.
  always_ff @(posedge fe_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      announce <= 1'b1;
      last_line_state <= LINE_IDLE;
    end else if (write_reset) begin
      announce <= 1'b1;
      last_line_state <= LINE_IDLE;
    end else begin
      announce <= 1'b0;
      last_line_state <= fe_line_state;
    end
  end

  always_ff @(posedge fe_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge fe_clk) begin
    if (push) begin
      storage[write_binary[2:0]] <= {fe_valid, fe_line_state, fe_data};
    end
  end

  // Check that no write finds the FIFO full, out of reset and on known values
  always_ff @(posedge fe_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
    end else begin
      assert ($isunknown({write_rst_n, write_reset, write_request, fifo_full}) || write_reset || (!(write_request && fifo_full)))
        else $error("fe_fifo: write found the FIFO full");
    end
  end

  sync_2ff #(
    .WIDTH(4)
  ) u_read_gray_sync (
    .clk  (fe_clk),
    .rst_n(write_rst_n),
    .d    (read_gray),
    .q    (read_gray_synced)
  );

  // Read side

  assign pop = (read_gray != write_gray_synced);
  assign read_binary_next = read_binary + 4'd1;
  assign head_word = storage[read_binary[2:0]];

  sync_2ff #(
    .WIDTH(4)
  ) u_write_gray_sync (
    .clk  (core_clk),
    .rst_n(read_rst_n),
    .d    (write_gray),
    .q    (write_gray_synced)
  );

  always_ff @(posedge core_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
      word_valid <= 1'b0;
      line_state_now <= LINE_IDLE;
    end else begin
      word_valid <= pop;
      if (pop) begin
        read_binary <= read_binary_next;
        read_gray <= read_binary_next ^ (read_binary_next >> 1);
        line_state_now <= head_word[9:8];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (pop) begin
      word <= head_word;
    end
  end

endmodule
