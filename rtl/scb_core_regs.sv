// Core side of the register port: top registers, the slice register bus and the BIST start check.
module scb_core_regs
  import scb_pkg::*;
(
  input  logic                               clk_core,
  input  logic                               rst_n,
  // FROM THE FRONT END
  input  logic                               req,          // level from clk_reg
  input  logic                               req_write,    // held while req is high
  input  logic [15:0]                        req_addr,
  input  logic [31:0]                        req_wdata,
  output logic                               done,
  output logic [31:0]                        rdata,        // held while done is high
  output logic                               clearing,
  output logic                               taken,        // the core has taken the current request level
  // SLICE REGISTER BUS
  output logic [SLICES-1:0]                  cfg_req,
  output logic                               cfg_write,
  output logic [9:0]                         cfg_addr,
  output logic [31:0]                        cfg_wdata,
  input  logic [SLICES-1:0]                  cfg_ack,
  input  logic [SLICES-1:0]                  cfg_err,
  input  logic [SLICES-1:0][31:0]            cfg_rdata,
  // STATUS
  input  logic [SLICES-1:0]                  slice_ready,
  input  logic [SLICES-1:0]                  slice_bist_idle,
  input  logic [3:0]                         skid_empty,
  input  logic                               credits_full,
  input  logic                               midway_empty,
  input  logic [SLICES-1:0]                  drain_empty,
  input  logic [SLICES-1:0]                  beat_valid,
  input  logic [SLOT_BITS-1:0]               slot_number,
  output logic                               ingress_open,
  output logic                               idle,
  // BIST
  output logic                               bist_request,
  input  logic                               bist_busy,
  input  logic                               bist_done,
  input  logic                               bist_pass,
  input  logic [15:0]                        bist_cycles,
  input  logic [SLICES*MACROS_PER_SLICE-1:0] bist_fail
);

  localparam logic [31:0] IDENTITY = 32'h5CB0_0102;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_SLOT = 16'h0002;
  localparam logic [15:0] ADDR_ERROR = 16'h0003;
  localparam logic [15:0] ADDR_REFUSED = 16'h0004;
  localparam logic [15:0] ADDR_BIST_CONTROL = 16'h0010;
  localparam logic [15:0] ADDR_BIST_FAIL0 = 16'h0011;
  localparam logic [15:0] ADDR_BIST_FAIL1 = 16'h0012;
  localparam logic [15:0] ADDR_BIST_FAIL2 = 16'h0013;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    SLICE_WAIT,
    FINISH,
    DONE
  } state_t;

  state_t      state;
  logic        req_sync;
  logic        req_previous;
  logic        rise;
  logic        rise_pending;
  logic        abandoned;
  logic        all_ready;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        slice_hit;
  logic [2:0]  slice_index;
  logic [3:0]  error;
  logic [15:0] refused_count;
  logic        refused_carry;
  logic        refuse;         // counted one cycle later: slice access in BIST, BIST start, refused row write
  logic        refused_clear;
  logic        return_ack;
  logic        return_err;
  logic [31:0] return_rdata;
  logic [31:0] return_rdata_next;
  logic [31:0] read_value;
  logic        mapped;

  scb_sync2 u_sync_req (
    .clk (clk_core),
    .d   (req),
    .q   (req_sync)
  );

  assign rise = req_sync && !req_previous;
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      all_ready <= 1'b0;
    end else begin
      all_ready <= &slice_ready;
    end
  end

  // LEVELS FOR THE FRONT END AND INGRESS
  always_ff @(posedge clk_core) begin
    clearing <= !rst_n || !(&slice_ready);
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ingress_open <= 1'b0;
      idle <= 1'b0;
    end else begin
      ingress_open <= all_ready && !bist_busy;
      idle <= all_ready && (&skid_empty) && credits_full && midway_empty
              && (&drain_empty) && !(|beat_valid) && (&slice_bist_idle);
    end
  end

  // SLICE RETURN MERGE
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      return_ack <= 1'b0;
      return_err <= 1'b0;
    end else begin
      return_ack <= |cfg_ack;
      return_err <= |cfg_err;
    end
  end

  always_comb begin
    return_rdata_next = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      return_rdata_next = return_rdata_next | cfg_rdata[slice];
    end
  end

  always_ff @(posedge clk_core) begin
    return_rdata <= return_rdata_next;
  end

  // DECODE
  assign slice_hit = (access_addr[15:10] >= 6'd4) && (access_addr[15:10] <= 6'd11);
  assign slice_index = access_addr[12:10] ^ 3'b100;

  always_comb begin
    mapped = 1'b1;
    case (access_addr)
      ADDR_ID: read_value = IDENTITY;
      ADDR_STATUS: read_value = {16'd0, slice_ready, 3'd0, idle, bist_pass, bist_done, bist_busy, all_ready};
      ADDR_SLOT: read_value = {22'd0, slot_number};
      ADDR_ERROR: read_value = {28'd0, error};
      ADDR_REFUSED: read_value = {16'd0, refused_count};
      ADDR_BIST_CONTROL: read_value = {bist_cycles, 13'd0, bist_pass, bist_done, bist_busy};
      ADDR_BIST_FAIL0: read_value = bist_fail[31:0];
      ADDR_BIST_FAIL1: read_value = bist_fail[63:32];
      ADDR_BIST_FAIL2: read_value = {24'd0, bist_fail[71:64]};
      default: begin
        read_value = '0;
        mapped = 1'b0;
      end
    endcase
  end

  // ACCESS SEQUENCE
  // The core takes only a rise of the request level seen after its own
  // reset. An access whose level falls before done (a reset of the register
  // side) is finished without done, and a level that rose meanwhile is
  // served next.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state <= IDLE;
      req_previous <= 1'b1;
      rise_pending <= 1'b0;
      abandoned <= 1'b0;
      done <= 1'b0;
      cfg_req <= '0;
      error <= '0;
      refuse <= 1'b0;
      bist_request <= 1'b0;
    end else begin
      req_previous <= req_sync;
      cfg_req <= '0;
      bist_request <= 1'b0;
      if (rise) begin
        rise_pending <= 1'b1;
      end
      if (!req_sync && (state != IDLE) && (state != DONE)) begin
        abandoned <= 1'b1;
      end
      refuse <= 1'b0;
      case (state)
        IDLE: begin
          if ((rise || rise_pending) && req_sync && all_ready) begin
            rise_pending <= 1'b0;
            abandoned <= 1'b0;
            state <= DECODE;
          end else if (!req_sync) begin
            rise_pending <= 1'b0;
          end
        end
        DECODE: begin
          if (slice_hit) begin
            if (bist_busy) begin
              error[1] <= 1'b1;
              refuse <= 1'b1;
              rdata <= '0;
              state <= FINISH;
            end else begin
              cfg_req[slice_index] <= 1'b1;
              state <= SLICE_WAIT;
            end
          end else begin
            rdata <= access_write ? '0 : read_value;
            if (!mapped) begin
              error[3] <= 1'b1;
            end
            if (access_write && (access_addr == ADDR_ERROR)) begin
              error <= error & ~access_wdata[3:0];
            end
            if (access_write && (access_addr == ADDR_BIST_CONTROL) && access_wdata[0]) begin
              if (bist_busy || !idle) begin
                error[2] <= 1'b1;
                refuse <= 1'b1;
              end else begin
                bist_request <= 1'b1;
              end
            end
            state <= FINISH;
          end
        end
        SLICE_WAIT: begin
          if (return_ack) begin
            rdata <= access_write ? '0 : return_rdata;
            if (return_err) begin
              error[0] <= 1'b1;
              refuse <= 1'b1;
            end
            state <= FINISH;
          end
        end
        FINISH: begin
          if (req_sync && !abandoned) begin
            done <= 1'b1;
            state <= DONE;
          end else begin
            state <= IDLE;
          end
        end
        default: begin
          if (!req_sync) begin
            done <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // REFUSAL COUNT
  // The high byte takes its carry a cycle late to keep the saturating
  // increment short. Refusals are at least one register access apart, so the
  // carry always lands before the next one. A write to REFUSED_COUNT clears
  // it in its decode cycle, which no refusal or carry of an earlier access
  // can share.
  assign refused_clear = (state == DECODE) && access_write && (access_addr == ADDR_REFUSED);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      refused_count <= '0;
      refused_carry <= 1'b0;
    end else if (refused_clear) begin
      refused_count <= '0;
      refused_carry <= 1'b0;
    end else begin
      refused_carry <= 1'b0;
      if (refuse && !(&refused_count)) begin
        refused_count[7:0] <= refused_count[7:0] + 1'b1;
        refused_carry <= &refused_count[7:0];
      end
      if (refused_carry) begin
        refused_count[15:8] <= refused_count[15:8] + 1'b1;
      end
    end
  end

  // TAKEN LEVEL
  // No core reset: the front end reads it after a core reset to tell an
  // access that the core may have started, which is aborted, from one that
  // it never saw, which waits and is served once. It falls with the request.
  always_ff @(posedge clk_core) begin
    if (!req_sync) begin
      taken <= 1'b0;
    end else if (rst_n && (state == IDLE) && (rise || rise_pending) && all_ready) begin
      taken <= 1'b1;
    end
  end

  // HELD ACCESS
  always_ff @(posedge clk_core) begin
    if ((state == IDLE) && (rise || rise_pending) && req_sync && all_ready) begin
      access_write <= req_write;
      access_addr <= req_addr;
      access_wdata <= req_wdata;
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == DECODE) begin
      cfg_write <= access_write;
      cfg_addr <= access_addr[9:0];
      cfg_wdata <= access_wdata;
    end
  end

endmodule
