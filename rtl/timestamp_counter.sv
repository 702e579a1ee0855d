// Timestamp counter

module timestamp_counter (
  input  logic        clk,
  input  logic        rst_n,
  output logic [63:0] time_now,
  output logic [63:0] time_ch0,
  output logic [63:0] time_ch1,
  output logic [63:0] time_ch2,
  output logic [63:0] time_ch3
);

  logic low_at_max;

  // Count core cycles from reset release. The upper half takes the carry
  // from a flag registered one cycle ahead, so that no adder spans 64 bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_now <= 64'd0;
      low_at_max <= 1'b0;
    end else begin
      time_now[31:0] <= time_now[31:0] + 32'd1;
      time_now[63:32] <= time_now[63:32] + 32'(low_at_max);
      low_at_max <= time_now[31:0] == 32'hFFFF_FFFE;
    end
  end

  // Give each channel its own copy, one register behind the counter, so that
  // every copy can sit in its own channel band with equal delay
  always_ff @(posedge clk) begin
    time_ch0 <= time_now;
    time_ch1 <= time_now;
    time_ch2 <= time_now;
    time_ch3 <= time_now;
  end

endmodule
