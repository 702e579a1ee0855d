// Register port bridge

module reg_bridge (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_in_n,
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic        csr_err,
  output logic [31:0] csr_rdata,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_rst_seen_n,
  output logic        request_valid,
  output logic        request_write,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  typedef enum logic [1:0] {
    REG_IDLE,
    REG_WAIT,
    REG_ANSWER
  } reg_phase_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_DONE
  } core_phase_t;

  reg_phase_t  reg_phase;
  logic        core_seen_n;
  logic [1:0]  settle_count;
  logic        core_ready;
  logic        request_level;
  logic        ack_seen;
  logic        hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;

  core_phase_t core_phase;
  logic        request_seen;
  logic        ack_level;
  logic        error_hold;
  logic [31:0] rdata_hold;

  // Sample the core reset as data, so that core_ready changes only at a
  // reg_clk edge and the port's own registers never see it asynchronously
  sync_2ff #(
    .WIDTH(1)
  ) u_core_reset_sync (
    .clk  (reg_clk),
    .rst_n(reg_rst_n),
    .d    (core_rst_in_n),
    .q    (core_seen_n)
  );

  // Refuse requests until the core has been out of reset for 4 reg_clk cycles.
  // Two of them pass in the synchronizer, the counter adds the other two.
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      settle_count <= 2'd0;
      core_ready <= 1'b0;
    end else if (!core_seen_n) begin
      settle_count <= 2'd0;
      core_ready <= 1'b0;
    end else if (!core_ready) begin
      settle_count <= settle_count + 2'd1;
      core_ready <= settle_count == 2'd1;
    end
  end

  // Bring the acknowledge level across

  sync_2ff #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk  (reg_clk),
    .rst_n(reg_rst_n),
    .d    (ack_level),
    .q    (ack_seen)
  );

  // Run the port handshake

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_phase <= REG_IDLE;
      request_level <= 1'b0;
      csr_ack <= 1'b0;
      csr_err <= 1'b0;
    end else begin
      case (reg_phase)
        REG_IDLE: begin
          request_level <= 1'b0;
          if (csr_req && !core_ready) begin
            csr_ack <= 1'b1;
            csr_err <= 1'b1;
            reg_phase <= REG_ANSWER;
          end else if (csr_req && !ack_seen) begin
            request_level <= 1'b1;
            reg_phase <= REG_WAIT;
          end
        end
        REG_WAIT: begin
          if (!core_ready) begin
            request_level <= 1'b0;
            csr_ack <= 1'b1;
            csr_err <= 1'b1;
            reg_phase <= REG_ANSWER;
          end else if (ack_seen) begin
            request_level <= 1'b0;
            csr_ack <= 1'b1;
            csr_err <= error_hold;
            reg_phase <= REG_ANSWER;
          end
        end
        REG_ANSWER: begin
          request_level <= 1'b0;
          if (!csr_req) begin
            csr_ack <= 1'b0;
            csr_err <= 1'b0;
            reg_phase <= REG_IDLE;
          end
        end
        default: begin
          request_level <= 1'b0;
          reg_phase <= REG_IDLE;
        end
      endcase
    end
  end

  // Hold the request and the read data; neither has a reset, so that a reset
  // of either side never moves an access to another address
  always_ff @(posedge reg_clk) begin
    if ((reg_phase == REG_IDLE) && csr_req && core_ready && !ack_seen) begin
      hold_write <= csr_write;
      hold_addr <= csr_addr;
      hold_wdata <= csr_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if ((reg_phase == REG_WAIT) && core_ready && ack_seen) begin
      csr_rdata <= rdata_hold;
    end
  end

  // Bring the request level across

  sync_2ff #(
    .WIDTH(1)
  ) u_request_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (request_level),
    .q    (request_seen)
  );

  // Serve the request on the core side

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_phase <= CORE_IDLE;
      request_valid <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      request_valid <= 1'b0;
      case (core_phase)
        CORE_IDLE: begin
          if (request_seen && reg_rst_seen_n) begin
            request_valid <= 1'b1;
            core_phase <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (response_valid) begin
            ack_level <= 1'b1;
            core_phase <= CORE_DONE;
          end
        end
        CORE_DONE: begin
          if (!request_seen || !reg_rst_seen_n) begin
            ack_level <= 1'b0;
            core_phase <= CORE_IDLE;
          end
        end
        default: begin
          core_phase <= CORE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if ((core_phase == CORE_BUSY) && response_valid) begin
      rdata_hold <= response_rdata;
      error_hold <= response_error;
    end
  end

  // The hold registers stay still from the request until the acknowledge returns
  assign request_write = hold_write;
  assign request_addr = hold_addr;
  assign request_wdata = hold_wdata;

endmodule
