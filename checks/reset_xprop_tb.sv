// Four-state reset testbench

`timescale 1ns/1ps

module reset_xprop_tb;

  localparam real CORE_PERIOD = 8.0;
  localparam real FE_PERIOD = 16.667;
  localparam real REG_PERIOD = 40.0;
  localparam real CORE_RESET_NS = 240.0;
  localparam real FE_RESET_NS = 100.0;
  localparam real REG_RESET_NS = 240.0;
  localparam int CHECK_CYCLES = 1000;
  localparam int ACK_LIMIT = 40;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ACTIVE = 2'd1;
  localparam logic [1:0] BUS_RESET = 2'd2;

  // Clocks and inputs start known, the resets start unknown and every flop inside starts unknown
  logic core_clk = 1'b0;
  logic fe_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n;
  logic fe_rst_n;
  logic reg_rst_n;
  logic [7:0] fe_data [4] = '{default: 8'd0};
  logic fe_valid [4] = '{default: 1'b0};
  logic [1:0] fe_state [4] = '{default: IDLE};
  logic cap_ready = 1'b1;
  logic [135:0] pt_in = '0;
  logic csr_req = 1'b0;
  logic csr_write = 1'b0;
  logic [15:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;

  wire [127:0] cap_data;
  wire cap_valid;
  wire [135:0] pt_out;
  wire csr_ack;
  wire csr_err;
  wire [31:0] csr_rdata;
  wire trig_out;
  wire [17:0] scan_out;

  tarazona_usba dut (
    .fe_ch0_data       (fe_data[0]),
    .fe_ch0_valid      (fe_valid[0]),
    .fe_ch0_line_state (fe_state[0]),
    .fe_ch1_data       (fe_data[1]),
    .fe_ch1_valid      (fe_valid[1]),
    .fe_ch1_line_state (fe_state[1]),
    .fe_ch2_data       (fe_data[2]),
    .fe_ch2_valid      (fe_valid[2]),
    .fe_ch2_line_state (fe_state[2]),
    .fe_ch3_data       (fe_data[3]),
    .fe_ch3_valid      (fe_valid[3]),
    .fe_ch3_line_state (fe_state[3]),
    .fe_clk            (fe_clk),
    .fe_rst_n          (fe_rst_n),
    .cap_data          (cap_data),
    .cap_valid         (cap_valid),
    .cap_ready         (cap_ready),
    .pt_in             (pt_in),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .pt_out            (pt_out),
    .csr_req           (csr_req),
    .csr_write         (csr_write),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_ack           (csr_ack),
    .csr_err           (csr_err),
    .csr_rdata         (csr_rdata),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .trig_out          (trig_out),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (18'd0),
    .scan_out          (scan_out)
  );

  // Clocks at their functional periods with unrelated phases
  initial forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #1.3;
    forever #(FE_PERIOD / 2) fe_clk = ~fe_clk;
  end
  initial begin
    #2.9;
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // Resets fall from unknown at time 0 and rise after their minimum lengths
  initial begin
    core_rst_n <= 1'b0;
    fe_rst_n <= 1'b0;
    reg_rst_n <= 1'b0;
  end
  initial #(FE_RESET_NS) fe_rst_n = 1'b1;
  initial #(CORE_RESET_NS) core_rst_n = 1'b1;
  initial #(REG_RESET_NS) reg_rst_n = 1'b1;

  // Pass-through entry counts, capture stream stalls now and then
  always @(negedge core_clk) begin
    pt_in <= pt_in + 136'h1_0000_0001_0000_0001_0000_0001_0000_0001;
    cap_ready <= $urandom_range(3) != 0;
  end

  // Checks of the control outputs

  bit checking = 1'b0;
  int core_samples = 0;
  int reg_samples = 0;
  int pt_samples = 0;
  int unknown [string];
  int trig_pulses = 0;
  int beats = 0;

  // Outputs named in +unchecked=NAME,NAME are reported but do not fail the run
  string unchecked = "";
  initial void'($value$plusargs("unchecked=%s", unchecked));

  function automatic bit judged(string name);
    for (int i = 0; i + name.len() <= unchecked.len(); i++)
      if (unchecked.substr(i, i + name.len() - 1) == name)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void check_known(string name, logic [135:0] value);
    if (!$isunknown(value))
      return;
    if (!unknown.exists(name))
      unknown[name] = 0;
    if (unknown[name] < 3)
      $display("xprop: %s unknown at %0t (%h)", name, $realtime, value);
    unknown[name]++;
  endfunction

  // pt_out has no reset and must follow pt_in after two core_clk cycles
  int core_edges = 0;
  bit ended = 1'b0;
  always @(posedge core_clk)
    core_edges++;

  always @(negedge core_clk) begin
    if (core_edges >= 2 && !ended) begin
      check_known("pt_out", pt_out);
      pt_samples++;
    end
    if (checking) begin
      check_known("cap_valid", cap_valid);
      check_known("trig_out", trig_out);
      check_known("scan_out", scan_out);
      check_known("csr_ack", csr_ack);
      check_known("csr_err", csr_err);
      trig_pulses += trig_out === 1'b1;
      beats += cap_valid === 1'b1 && cap_ready;
      core_samples++;
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      check_known("csr_ack", csr_ack);
      check_known("csr_err", csr_err);
      reg_samples++;
    end
  end

  // Register port

  int accesses = 0;
  int refused = 0;

  task automatic access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] rdata,
                        output bit err);
    int cycles = 0;
    @(negedge reg_clk);
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    csr_req = 1'b1;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (csr_ack !== 1'b1 && cycles < ACK_LIMIT);
    rdata = csr_rdata;
    err = csr_err === 1'b1;
    csr_req = 1'b0;
    accesses++;
    refused += err;
    if (csr_ack !== 1'b1)
      $display("xprop: no csr_ack within %0d reg_clk cycles at address %h", ACK_LIMIT, address);
    else
      $display("xprop: %s %h: data %h, csr_err %b", write ? "write" : "read ", address, write ? data : rdata,
               csr_err);
    cycles = 0;
    while (csr_ack !== 1'b0 && cycles < ACK_LIMIT) begin
      @(negedge reg_clk);
      cycles++;
    end
  endtask

  // Line bits of a high-speed packet: SYNC, the bytes and EOP, NRZI-coded from J, eight bits a word
  task automatic send_packet(int channel, logic [7:0] bytes []);
    logic decoded [$];
    logic line = 1'b1;
    logic [7:0] word;
    for (int i = 0; i < 31; i++)
      decoded.push_back(1'b0);
    decoded.push_back(1'b1);
    foreach (bytes[b])
      for (int i = 0; i < 8; i++)
        decoded.push_back(bytes[b][i]);
    decoded.push_back(1'b0);
    for (int i = 0; i < 7; i++)
      decoded.push_back(1'b1);
    for (int w = 0; w < decoded.size() / 8; w++) begin
      for (int i = 0; i < 8; i++) begin
        line = decoded[8 * w + i] ? line : ~line;
        word[i] = line;
      end
      @(negedge fe_clk);
      fe_state[channel] = ACTIVE;
      fe_valid[channel] = 1'b1;
      fe_data[channel] = word;
    end
    @(negedge fe_clk);
    fe_state[channel] = IDLE;
    fe_valid[channel] = 1'b0;
    fe_data[channel] = 8'd0;
  endtask

  // Register accesses, a trigger on any packet, a packet and line events
  task automatic stimulus();
    logic [31:0] rdata;
    bit err;

    // Read within the four reg_clk cycles after the core reset ends
    access(1'b0, 16'h0000, 32'h0, rdata, err);
    repeat (6) @(negedge reg_clk);

    access(1'b0, 16'h0000, 32'h0, rdata, err);
    access(1'b0, 16'h0001, 32'h0, rdata, err);
    access(1'b0, 16'h0006, 32'h0, rdata, err);
    access(1'b1, 16'h0000, 32'h1234_5678, rdata, err);
    access(1'b1, 16'h0020, 32'hffff_ffff, rdata, err);
    access(1'b1, 16'h0023, 32'h0000_0100, rdata, err);
    access(1'b1, 16'h0010, 32'h0000_0001, rdata, err);

    // Enable the channels once the banks are cleared
    do
      access(1'b0, 16'h0003, 32'h0, rdata, err);
    while (!err && rdata[0] === 1'b1 && $realtime < CORE_RESET_NS + 6000.0);
    access(1'b1, 16'h0002, 32'h0000_000f, rdata, err);
    access(1'b0, 16'h0002, 32'h0, rdata, err);

    fork
      send_packet(1, '{8'hd2});
      begin
        @(negedge fe_clk);
        fe_state[0] = BUS_RESET;
        repeat (8) @(negedge fe_clk);
        fe_state[0] = IDLE;
      end
    join
    access(1'b0, 16'h0011, 32'h0, rdata, err);
    $display("xprop: stimulus done at %0t", $realtime);
  endtask

  initial begin
    int failed;

    $timeformat(-9, 1, " ns", 10);
    failed = 0;
    $display("xprop: resets for %0.0f ns (core), %0.0f ns (fe) and %0.0f ns (reg) from an unknown start",
             CORE_RESET_NS, FE_RESET_NS, REG_RESET_NS);
    #(CORE_RESET_NS > REG_RESET_NS ? CORE_RESET_NS : REG_RESET_NS);
    checking = 1'b1;
    $display("xprop: resets released, checking %0d core_clk cycles", CHECK_CYCLES);
    fork
      stimulus();
    join_none
    repeat (CHECK_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    checking = 1'b0;
    ended = 1'b1;

    $display("xprop: %0d core_clk and %0d reg_clk samples, pt_out in %0d from the second core_clk edge on",
             core_samples, reg_samples, pt_samples);
    $display("xprop: %0d register accesses (%0d with csr_err), %0d trig_out pulses, %0d capture beats",
             accesses, refused, trig_pulses, beats);
    foreach (unknown[name]) begin
      if (judged(name)) begin
        $display("xprop: %s unknown in %0d samples", name, unknown[name]);
        failed++;
      end else
        $display("xprop: %s unknown in %0d samples, not judged (+unchecked)", name, unknown[name]);
    end
    if (failed == 0)
      $display("XPROP PASS: no checked output unknown after reset");
    else
      $error("XPROP FAIL: %0d outputs unknown after reset", failed);
    $finish;
  end

endmodule
