// Trigger comparators of one channel

module trigger_match #(
  parameter int COMPARATORS = 8,
  parameter int CHANNEL = 0
) (
  input  logic                   clk,
  input  logic                   config_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   dec_byte_valid,
  input  logic [7:0]             dec_byte,
  input  logic                   dec_byte_first,
  input  logic                   dec_end,
  input  logic                   bus_valid,
  input  logic                   bus_write,
  input  logic [15:0]            bus_addr,
  input  logic [31:0]            bus_wdata,
  output logic                   resp_hit,
  output logic [31:0]            resp_rdata,
  output logic                   match_valid,
  output logic [COMPARATORS-1:0] match
);

  localparam int WORDS = COMPARATORS * 8;
  localparam logic [7:0] PAGE = 8'(8'h10 + CHANNEL);

  logic [WORDS*32-1:0] config_words;
  logic [WORDS-1:0] word_clk;
  logic         request_hit;
  logic [6:0]   request_index;
  logic         write_pending;
  logic [6:0]   write_index;
  logic [31:0]  write_data;
  logic [31:0]  read_word;
  logic [31:0]  read_value;

  logic [7:0]   packet_byte [16];
  logic [4:0]   byte_count;
  logic [4:0]   write_slot;
  logic [4:0]   byte_count_now;
  logic [127:0] packet_bytes;
  logic [127:0] compare_value [COMPARATORS];
  logic [127:0] compare_mask [COMPARATORS];

  // Register bus

  assign request_hit = bus_valid
                    && (bus_addr[15:8] == PAGE)
                    && ({3'd0, bus_addr[7:3]} < 8'(COMPARATORS));
  assign request_index = bus_addr[6:0];

  always_comb begin
    read_word = 32'd0;
    for (int index = 0; index < WORDS; index++) begin
      if (request_index == 7'(index)) begin
        read_word = config_words[index * 32 +: 32];
      end
    end
  end

  // Bypass a pending write to a read right behind it, because the word
  // changes only at the end of the response cycle
  assign read_value = (write_pending && (write_index == request_index)) ? write_data : read_word;

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_hit <= 1'b0;
      resp_rdata <= 32'd0;
      write_pending <= 1'b0;
      write_index <= 7'd0;
    end else begin
      resp_hit <= request_hit;
      resp_rdata <= (request_hit && !bus_write) ? read_value : 32'd0;
      write_pending <= request_hit && bus_write;
      write_index <= request_index;
    end
  end

  always_ff @(posedge config_clk) begin
    if (request_hit && bus_write) begin
      write_data <= bus_wdata;
    end
  end

  // Configuration words
  for (genvar index = 0; index < WORDS; index++) begin : g_word
    logic [31:0] value;

    clock_gate u_gate (
      .clk      (config_clk),
      .enable   ((write_pending && (write_index == 7'(index))) || !rst_n),
      .scan_en  (scan_en),
      .gated_clk(word_clk[index])
    );

    always_ff @(posedge word_clk[index] or negedge rst_n) begin
      if (!rst_n) begin
        value <= 32'd0;
      end else begin
        value <= write_data;
      end
    end

    assign config_words[index * 32 +: 32] = value;
  end

  // First 16 bytes of the packet

  assign write_slot = dec_byte_first ? 5'd0 : byte_count;

  always_comb begin
    byte_count_now = byte_count;
    if (dec_byte_valid && dec_byte_first) begin
      byte_count_now = 5'd1;
    end else if (dec_byte_valid && !byte_count[4]) begin
      byte_count_now = byte_count + 5'd1;
    end
  end

  // Read bytes beyond the length as zero. Take this cycle's byte as well,
  // because the last byte can come with dec_end.
  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      if (5'(slot) >= byte_count_now) begin
        packet_bytes[slot * 8 +: 8] = 8'd0;
      end else if (dec_byte_valid && (write_slot == 5'(slot))) begin
        packet_bytes[slot * 8 +: 8] = dec_byte;
      end else begin
        packet_bytes[slot * 8 +: 8] = packet_byte[slot];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count <= 5'd0;
    end else if (dec_end) begin
      byte_count <= 5'd0;
    end else begin
      byte_count <= byte_count_now;
    end
  end

  always_ff @(posedge clk) begin
    if (dec_byte_valid && !write_slot[4]) begin
      packet_byte[write_slot[3:0]] <= dec_byte;
    end
  end

  // Comparators

  // Split each comparator into value and mask
  always_comb begin
    for (int k = 0; k < COMPARATORS; k++) begin
      compare_value[k] = config_words[k * 256 +: 128];
      compare_mask[k] = config_words[k * 256 + 128 +: 128];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
      match <= '0;
    end else begin
      match_valid <= dec_end;
      for (int k = 0; k < COMPARATORS; k++) begin
        match[k] <= dec_end && (((packet_bytes ^ compare_value[k]) & compare_mask[k]) == 128'd0);
      end
    end
  end

endmodule
