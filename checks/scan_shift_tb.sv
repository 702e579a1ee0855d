// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 18;
  localparam int CORE_CHAINS = 16;
  localparam int FE_CHAIN = 16;
  localparam int REG_CHAIN = 17;
  localparam real PERIOD = 40.0;

  // Zeros on each side of the marker
  localparam int GAP = 16;

  logic core_clk = 1'b0;
  logic fe_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int errors [CHAINS];
  int last_one [CHAINS];
  int finished = 0;

  tarazona_usba dut (
    .core_clk          (core_clk),
    .core_rst_n        (1'b1),
    .fe_clk            (fe_clk),
    .fe_rst_n          (1'b1),
    .reg_clk           (reg_clk),
    .reg_rst_n         (1'b1),
    .fe_ch0_data       (8'd0),
    .fe_ch0_valid      (1'b0),
    .fe_ch0_line_state (2'd0),
    .fe_ch1_data       (8'd0),
    .fe_ch1_valid      (1'b0),
    .fe_ch1_line_state (2'd0),
    .fe_ch2_data       (8'd0),
    .fe_ch2_valid      (1'b0),
    .fe_ch2_line_state (2'd0),
    .fe_ch3_data       (8'd0),
    .fe_ch3_valid      (1'b0),
    .fe_ch3_line_state (2'd0),
    .cap_data          (),
    .cap_valid         (),
    .cap_ready         (1'b1),
    .pt_in             (136'd0),
    .pt_out            (),
    .csr_req           (1'b0),
    .csr_write         (1'b0),
    .csr_addr          (16'd0),
    .csr_wdata         (32'd0),
    .csr_ack           (),
    .csr_err           (),
    .csr_rdata         (),
    .trig_out          (),
    .scan_en           (1'b1),
    .test_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Bit n shifted into a chain: alternating until the chain is full, then a marker whose place and the
  // phase of the alternation differ from chain to chain, so that a crossed connection between chains shows
  function automatic logic pattern_bit(int chain, int n);
    if (n < length[chain])
      return (n + chain) % 2;
    return n == length[chain] + GAP + chain;
  endfunction

  // Three clocks at the shift period, each with its own phase
  initial forever #(PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #13;
    forever #(PERIOD / 2) fe_clk = ~fe_clk;
  end
  initial begin
    #27;
    forever #(PERIOD / 2) reg_clk = ~reg_clk;
  end

  // Wait for the falling edge of a chain's clock
  task automatic falling_edge(int chain);
    if (chain == FE_CHAIN)
      @(negedge fe_clk);
    else if (chain == REG_CHAIN)
      @(negedge reg_clk);
    else
      @(negedge core_clk);
  endtask

  // Shift one chain: drive on the falling edge, compare before the next rising edge
  task automatic shift_chain(int chain);
    int cycles = 2 * length[chain] + 2 * GAP + CHAINS;
    for (int n = 0; n < cycles; n++) begin
      falling_edge(chain);
      if (scan_out[chain] === 1'b1)
        last_one[chain] = n;
      if (n >= length[chain] && scan_out[chain] !== pattern_bit(chain, n - length[chain])) begin
        if (errors[chain] < 4)
          $display("scan: chain %0d after %0d shifts: scan_out %b, expected %b", chain, n, scan_out[chain],
                   pattern_bit(chain, n - length[chain]));
        errors[chain]++;
      end
      scan_in[chain] = pattern_bit(chain, n);
      if (chain == 0 && n > 0 && n % 500 == 0)
        $display("scan: %0d shifts on core_clk", n);
    end
    finished++;
  endtask

  initial begin
    int failed;
    int shortest;
    int longest;

    $timeformat(-9, 0, " ns", 10);
    failed = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "scan: no length for chain %0d (+length%0d=N)", chain, chain);
      errors[chain] = 0;
      last_one[chain] = -1;
      if (chain < CORE_CHAINS) begin
        shortest = chain == 0 ? length[chain] : (length[chain] < shortest ? length[chain] : shortest);
        longest = length[chain] > longest ? length[chain] : longest;
      end
    end
    $display("scan: %0d chains of %0d to %0d flops on core_clk, %0d on fe_clk, %0d on reg_clk",
             CORE_CHAINS, shortest, longest, length[FE_CHAIN], length[REG_CHAIN]);

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        shift_chain(index);
      join_none
    end
    wait (finished == CHAINS);
    $display("scan: shifting done at %0t", $realtime);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0)
        $display("scan: chain %2d PASS, %0d flops", chain, length[chain]);
      else begin
        failed++;
        $display("scan: chain %2d FAIL, %0d flops, %0d mismatches, marker %s", chain, length[chain], errors[chain],
                 last_one[chain] < 0 ? "never seen" :
                 $sformatf("last seen after %0d shifts, expected after %0d", last_one[chain],
                           2 * length[chain] + GAP + chain));
      end
    end
    if (failed == 0)
      $display("SCAN PASS: %0d chains", CHAINS);
    else
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
