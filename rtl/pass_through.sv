// Readback pass-through

module pass_through (
  input  logic         clk,
  input  logic [135:0] pt_in,
  output logic [135:0] pt_out
);

  logic [135:0] entry_stage;

  always_ff @(posedge clk) begin
    entry_stage <= pt_in;
    pt_out <= entry_stage;
  end

endmodule
