// Slice register slave on the core-side register bus.
module scb_slice_regs (
  input  logic        clk,
  input  logic        rst_n,

  // REGISTER BUS
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_err,
  output logic [31:0] cfg_rdata,

  // ROW ACCESS
  output logic        row_req,
  output logic        row_write,
  output logic        row_word,
  output logic [6:0]  row_sel,
  output logic [10:0] row_base,
  output logic [8:0]  row_length,
  output logic [1:0]  row_hop_mask,
  output logic [3:0]  row_reps,
  output logic [9:0]  row_deadline,
  input  logic        row_ack,
  input  logic [31:0] row_rdata,
  input  logic [2:0]  row_refuse,

  // STATUS AND COUNTS
  input  logic        ready,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        idle,
  input  logic        drop_closed,
  input  logic        drop_offset,
  input  logic        drop_hop,
  input  logic        done_pulse,
  input  logic        timeout_pulse
);

  localparam logic [9:0] ADDR_STATUS = 10'h100;
  localparam logic [9:0] ADDR_ERROR = 10'h101;
  localparam logic [9:0] ADDR_DROP_CLOSED = 10'h102;
  localparam logic [9:0] ADDR_DROP_OFFSET = 10'h103;
  localparam logic [9:0] ADDR_DROP_HOP = 10'h104;
  localparam logic [9:0] ADDR_DONE_COUNT = 10'h105;
  localparam logic [9:0] ADDR_TIMEOUT_COUNT = 10'h106;

  // REQUEST REGISTER
  logic        access;
  logic        access_write;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= 1'b0;
    end else begin
      access <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    access_write <= cfg_write;
    access_addr <= cfg_addr;
    access_wdata <= cfg_wdata;
  end

  // COUNTERS
  localparam int COUNTERS = 5;

  logic [COUNTERS-1:0] count_pulse;
  logic [31:0]         count [COUNTERS];
  logic [COUNTERS-1:0] low_full;
  logic [COUNTERS-1:0] count_full;

  logic [COUNTERS-1:0] count_clear;

  assign count_pulse = {timeout_pulse, done_pulse, drop_hop, drop_offset, drop_closed};

  // A write to a counter's address clears it, whatever the data. An event in
  // the cycle of the clear is counted after it, so the counter then reads 1.
  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      count_clear[index] = access && access_write && (access_addr == ADDR_DROP_CLOSED + 10'(index));
    end
  end

  // Each count is two 16-bit halves. Registered flags say that the low half or the whole count
  // is all ones, so no increment waits for a wide compare or a 32-bit carry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < COUNTERS; index++) begin
        count[index] <= '0;
      end
      low_full <= '0;
      count_full <= '0;
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (count_clear[index]) begin
          count[index] <= {31'd0, count_pulse[index]};
          low_full[index] <= 1'b0;
          count_full[index] <= 1'b0;
        end else if (count_pulse[index] && !count_full[index]) begin
          count[index][15:0] <= count[index][15:0] + 16'd1;
          low_full[index] <= count[index][15:0] == 16'hfffe;
          count_full[index] <= count[index] == 32'hffff_fffe;
          if (low_full[index]) begin
            count[index][31:16] <= count[index][31:16] + 16'd1;
          end
        end
      end
    end
  end

  // ACCESS
  logic       row_access;
  logic       table_access;
  logic [2:0] error_bits;
  logic [2:0] error_set;
  logic [2:0] error_clear;

  assign row_access = !access_addr[9] && !access_addr[8];
  assign table_access = row_access && !(access_write && !access_addr[0]);
  assign error_set = (row_ack && row_write) ? row_refuse : 3'b000;
  assign error_clear = (access && access_write && (access_addr == ADDR_ERROR)) ? access_wdata[2:0] : 3'b000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_bits <= '0;
    end else begin
      error_bits <= (error_bits & ~error_clear) | error_set;
    end
  end

  // Word 0 of any row loads the one staging register, and word 1 of a row commits it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_base <= '0;
      row_length <= '0;
      row_hop_mask <= '0;
      row_reps <= '0;
    end else if (access && access_write && row_access && !access_addr[0]) begin
      row_base <= access_wdata[10:0];
      row_length <= access_wdata[24:16];
      row_hop_mask <= access_wdata[27:26];
      row_reps <= access_wdata[31:28];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_req <= 1'b0;
    end else if (access && table_access) begin
      row_req <= 1'b1;
    end else if (row_ack) begin
      row_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      row_write <= access_write;
      row_word <= access_addr[0];
      row_sel <= access_addr[7:1];
      row_deadline <= access_wdata[9:0];
    end
  end

  // ANSWER
  logic [31:0] register_value;

  always_comb begin
    case (access_addr)
      ADDR_STATUS: register_value = {28'd0, idle, bist_done, bist_busy, ready};
      ADDR_ERROR: register_value = {29'd0, error_bits};
      ADDR_DROP_CLOSED: register_value = count[0];
      ADDR_DROP_OFFSET: register_value = count[1];
      ADDR_DROP_HOP: register_value = count[2];
      ADDR_DONE_COUNT: register_value = count[3];
      ADDR_TIMEOUT_COUNT: register_value = count[4];
      default: register_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
      cfg_rdata <= '0;
    end else if (row_ack) begin
      cfg_ack <= 1'b1;
      cfg_err <= row_write && (row_refuse != 3'b000);
      cfg_rdata <= row_write ? 32'd0 : row_rdata;
    end else if (access && !table_access) begin
      cfg_ack <= 1'b1;
      cfg_err <= 1'b0;
      cfg_rdata <= access_write ? 32'd0 : register_value;
    end else begin
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
    end
  end

endmodule
