// Proof harness: the line decoder never reports a line event while a packet that it opened is still open
//
// The packet assembler holds a line event that comes inside a packet until the packet is closed
// (release_held, hold_new). That path needs a dec_event in a cycle in which the assembler's packet_open,
// taken one for one from dec_sync and dec_end through its delay line, would still be set after the cycle.
// The decoder's inputs are free; the reset is asserted in the first cycle.

module held_event_check (
  input logic        clk,
  input logic        rst_n,
  input logic        word_valid,
  input logic [10:0] word,
  input logic        capture_enable,
  input logic [1:0]  line_state_now,
  input logic        fe_reset
);

  logic       dec_sync;
  logic       dec_byte_valid;
  logic [7:0] dec_byte;
  logic       dec_byte_first;
  logic       dec_end;
  logic [3:0] dec_status;
  logic       dec_event;
  logic [1:0] dec_line_state;

  line_decoder u_dec (.*);

  // The assembler's packet_open, on the decoder's outputs
  logic open_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= 1'b0;
    end else begin
      open_q <= (open_q || dec_sync) && !dec_end;
    end
  end

  // The decoder's own open packet, one cycle ahead of the outputs
  logic open_packet_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_packet_d <= 1'b0;
    end else begin
      open_packet_d <= u_dec.open_packet;
    end
  end

  logic first_cycle = 1'b1;

  always @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always @(*) begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  always @(*) begin
    if (!first_cycle && rst_n) begin
      // Invariants of the decoder's stages, which the induction needs and which are proved with the rest
      assert (open_q == open_packet_d);
      assert (!u_dec.open_packet || u_dec.stage2_mode == 2'd2 || u_dec.unstuffed_cut || u_dec.unstuffed_violation);
      assert (u_dec.stage2_mode != 2'd2 || (u_dec.capturing && u_dec.last_line_state == 2'd1) || u_dec.nrzi_stop);
      // The property: no line event in a cycle that leaves the packet open
      assert (!(dec_event && (open_q || dec_sync) && !dec_end));
    end
  end

endmodule
