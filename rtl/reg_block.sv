// Register block

module reg_block #(
  parameter int COMPARATORS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             request_valid,
  input  logic             request_write,
  input  logic [15:0]      request_addr,
  input  logic [31:0]      request_wdata,
  output logic             response_valid,
  output logic             response_error,
  output logic [31:0]      response_rdata,
  output logic             bus_valid,
  output logic             bus_write,
  output logic [15:0]      bus_addr,
  output logic [31:0]      bus_wdata,
  input  logic [3:0]       match_hit,
  input  logic [3:0][31:0] match_rdata,
  input  logic             sequencer_hit,
  input  logic [31:0]      sequencer_rdata,
  output logic [3:0]       channel_enable,
  input  logic [3:0]       clear_busy,
  input  logic [3:0]       sweep_busy,
  input  logic [63:0]      time_now,
  input  logic [3:0][15:0] lost_count
);

  localparam logic [31:0] ID_VALUE = 32'h5553_4241;
  localparam logic [31:0] PARAMS_VALUE = {20'd0, 4'd4, 8'(COMPARATORS)};

  logic        addr_id;
  logic        addr_params;
  logic        addr_control;
  logic        addr_status;
  logic        addr_time_low;
  logic        addr_time_high;
  logic        addr_lost;
  logic        read_hit;
  logic [31:0] read_value;

  logic [3:0]       enable_view;
  logic             clear_view;
  logic [3:0]       sweep_view;
  logic [3:0][15:0] lost_view;

  logic        own_hit;
  logic [31:0] own_rdata;
  logic        write_control;
  logic [3:0]  write_data;
  logic        control_clk;

  logic        answer_pending;
  logic        merge_pending;
  logic        match_any_hit;
  logic [31:0] match_any_rdata;
  logic        local_any_hit;
  logic [31:0] local_any_rdata;

  // Issue the bus request

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
      bus_write <= 1'b0;
    end else begin
      bus_valid <= request_valid;
      if (request_valid) begin
        bus_write <= request_write;
      end
    end
  end

  // Address and write data come straight from the bridge's reg_clk hold
  // registers, which stay still from the request until its acknowledge
  always_ff @(posedge clk) begin
    if (request_valid) begin
      bus_addr <= request_addr;
      bus_wdata <= request_wdata;
    end
  end

  // Decode the local registers

  assign addr_id = bus_addr == 16'h0000;
  assign addr_params = bus_addr == 16'h0001;
  assign addr_control = bus_addr == 16'h0002;
  assign addr_status = bus_addr == 16'h0003;
  assign addr_time_low = bus_addr == 16'h0004;
  assign addr_time_high = bus_addr == 16'h0005;
  assign addr_lost = bus_addr[15:2] == 14'h0002;
  assign read_hit = addr_id || addr_params || addr_control || addr_status
                    || addr_time_low || addr_time_high || addr_lost;

  // Copy the values that live in the channel bands
  // Reads see them one cycle late. The copies sit beside the read
  // multiplexer, so the wires from the bands get a cycle of their own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_view <= 4'd0;
      clear_view <= 1'b0;
      sweep_view <= 4'd0;
      lost_view <= '0;
    end else begin
      enable_view <= channel_enable;
      clear_view <= |clear_busy;
      sweep_view <= sweep_busy;
      lost_view <= lost_count;
    end
  end

  always_comb begin
    read_value = 32'd0;
    if (addr_id) begin
      read_value = ID_VALUE;
    end
    if (addr_params) begin
      read_value = PARAMS_VALUE;
    end
    if (addr_control) begin
      read_value[3:0] = enable_view;
    end
    if (addr_status) begin
      read_value[0] = clear_view;
      read_value[7:4] = sweep_view;
    end
    if (addr_time_low) begin
      read_value = time_now[31:0];
    end
    if (addr_time_high) begin
      read_value = time_now[63:32];
    end
    if (addr_lost) begin
      read_value[15:0] = lost_view[bus_addr[1:0]];
    end
  end

  // Answer like every other unit, one cycle after the request

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_hit <= 1'b0;
      own_rdata <= 32'd0;
      write_control <= 1'b0;
    end else begin
      own_hit <= bus_valid && (bus_write ? addr_control : read_hit);
      own_rdata <= (bus_valid && !bus_write && read_hit) ? read_value : 32'd0;
      write_control <= bus_valid && bus_write && addr_control;
    end
  end

  always_ff @(posedge clk) begin
    if (bus_valid && bus_write) begin
      write_data <= bus_wdata[3:0];
    end
  end

  // Hold the channel enables

  // Open the gate during reset too, so that a simulation from a random start
  // state clears the enables.
  clock_gate u_control_gate (
    .clk      (clk),
    .enable   (write_control || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(control_clk)
  );

  // A channel still clearing or sweeping its banks stays disabled
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_enable <= 4'd0;
    end else begin
      channel_enable <= write_data[3:0] & ~(clear_busy | sweep_busy);
    end
  end

  // Merge the answers in two registered stages

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_pending <= 1'b0;
      merge_pending <= 1'b0;
      match_any_hit <= 1'b0;
      match_any_rdata <= 32'd0;
      local_any_hit <= 1'b0;
      local_any_rdata <= 32'd0;
      response_valid <= 1'b0;
      response_error <= 1'b0;
      response_rdata <= 32'd0;
    end else begin
      answer_pending <= bus_valid;
      merge_pending <= answer_pending;
      match_any_hit <= |match_hit;
      match_any_rdata <= match_rdata[0] | match_rdata[1] | match_rdata[2] | match_rdata[3];
      local_any_hit <= own_hit || sequencer_hit;
      local_any_rdata <= own_rdata | sequencer_rdata;
      response_valid <= merge_pending;
      response_error <= merge_pending && !(match_any_hit || local_any_hit);
      response_rdata <= match_any_rdata | local_any_rdata;
    end
  end

endmodule
