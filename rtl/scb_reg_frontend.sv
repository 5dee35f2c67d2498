// Register port front end on clk_reg: four-phase handshake, local page, level request to the core.
module scb_reg_frontend (
  input  logic        clk_reg,
  input  logic        rst_n,          // synchronized rst_reg_n
  input  logic        rp_req,
  input  logic        rp_write,
  input  logic [15:0] rp_addr,
  input  logic [31:0] rp_wdata,
  output logic        rp_ack,
  output logic [31:0] rp_rdata,
  // CORE HANDSHAKE
  output logic        core_req,       // level, synchronized in the core domain
  output logic        core_write,     // held while core_req is high
  output logic [15:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_done,      // level from the core domain
  input  logic [31:0] core_rdata,     // held while core_done is high
  input  logic        core_in_reset,  // level from the core domain
  input  logic        core_clearing,  // level from the core domain
  input  logic        core_taken      // level from the core domain
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_CORE,
    RESET_CHECK,
    ACK
  } state_t;

  state_t state;
  logic   done_sync;
  logic   in_reset_sync;
  logic   clearing_sync;
  logic   taken_sync;
  logic   core_free;
  logic   aborted;
  logic   page_hit;

  scb_sync2 u_sync_done (
    .clk (clk_reg),
    .d   (core_done),
    .q   (done_sync)
  );

  scb_sync2 u_sync_in_reset (
    .clk (clk_reg),
    .d   (core_in_reset),
    .q   (in_reset_sync)
  );

  scb_sync2 u_sync_clearing (
    .clk (clk_reg),
    .d   (core_clearing),
    .q   (clearing_sync)
  );

  scb_sync2 u_sync_taken (
    .clk (clk_reg),
    .d   (core_taken),
    .q   (taken_sync)
  );

  assign page_hit = (rp_addr[15:8] == 8'hF0);
  assign core_free = !done_sync && !taken_sync && !in_reset_sync && !clearing_sync;

  // HANDSHAKE
  // A core access is only started once the core has left reset, every slice
  // has cleared and the done and taken levels of any earlier access have
  // fallen, so a request never pairs with a stale done.
  //
  // When a core reset is seen during an access, the taken level is read one
  // cycle later, since it crosses on its own synchronizer and may lag by an
  // edge. An access that the core took is aborted. One that it never took
  // is withdrawn and started again once the core is ready, so it is served
  // once.
  always_ff @(posedge clk_reg) begin
    if (!rst_n) begin
      state <= IDLE;
      rp_ack <= 1'b0;
      rp_rdata <= '0;
      core_req <= 1'b0;
      aborted <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (rp_req && page_hit) begin
            rp_ack <= 1'b1;
            rp_rdata <= (rp_addr[7:0] == 8'h00) ? {29'd0, aborted, clearing_sync || in_reset_sync, in_reset_sync} : '0;
            if (rp_write && (rp_addr[7:0] == 8'h00) && rp_wdata[2]) begin
              aborted <= 1'b0;
            end
            state <= ACK;
          end else if (rp_req && core_free) begin
            core_req <= 1'b1;
            state <= WAIT_CORE;
          end
        end
        WAIT_CORE: begin
          if (in_reset_sync) begin
            state <= RESET_CHECK;
          end else if (done_sync) begin
            core_req <= 1'b0;
            rp_ack <= 1'b1;
            rp_rdata <= core_rdata;
            state <= ACK;
          end
        end
        RESET_CHECK: begin
          core_req <= 1'b0;
          if (taken_sync) begin
            rp_ack <= 1'b1;
            rp_rdata <= '0;
            aborted <= 1'b1;
            state <= ACK;
          end else begin
            state <= IDLE;
          end
        end
        default: begin
          if (!rp_req) begin
            rp_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // HELD REQUEST
  // No reset: these only change when a new request is raised, which keeps
  // them stable while the core may still be sampling an abandoned request.
  always_ff @(posedge clk_reg) begin
    if ((state == IDLE) && rp_req && !page_hit && core_free) begin
      core_write <= rp_write;
      core_addr <= rp_addr;
      core_wdata <= rp_wdata;
    end
  end

endmodule
