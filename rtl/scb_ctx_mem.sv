// Context table macro behind its BIST collar and capture register.
module scb_ctx_mem (
  input  logic        clk,
  input  logic        rst_n,

  // FUNCTION
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  input  logic        hold,          // keep the capture register this cycle
  output logic [63:0] rdata,

  // COLLAR
  input  logic        bist_mode,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_cmp,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail,

  // TEST
  input  logic        scan_mode
);

  logic        macro_ce;
  logic        macro_we;
  logic [6:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;

  // COLLAR MUX
  // The table has 128 rows, so BIST operations on the upper half of the bank address space are ignored.
  assign macro_ce = bist_mode ? (bist_ce && !bist_addr[7]) : ce;
  assign macro_we = bist_mode ? bist_we : we;
  assign macro_addr = bist_mode ? bist_addr[6:0] : addr;
  assign macro_wdata = bist_mode ? {64{bist_data}} : wdata;

  fakeram7_128x64 u_ram (
    .rd_out  (macro_rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // CAPTURE REGISTER
  logic        read_pending;
  logic [63:0] scan_fold;

  assign scan_fold = macro_wdata ^ {macro_we, {7{macro_we, macro_ce, macro_addr}}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= (macro_ce && !macro_we) || (read_pending && hold && !bist_mode);
    end
  end

  always_ff @(posedge clk) begin
    if (scan_mode) begin
      rdata <= scan_fold;
    end else if (read_pending && (bist_mode || !hold)) begin
      rdata <= macro_rdata;
    end
  end

  // COMPARE
  logic cmp_issued;
  logic cmp_captured;
  logic expect_issued;
  logic expect_captured;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_issued <= 1'b0;
      cmp_captured <= 1'b0;
      expect_issued <= 1'b0;
      expect_captured <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      cmp_issued <= bist_mode && bist_ce && !bist_we && bist_cmp && !bist_addr[7];
      cmp_captured <= cmp_issued;
      expect_issued <= bist_expect;
      expect_captured <= expect_issued;
      if (bist_clear) begin
        bist_fail <= 1'b0;
      end else if (cmp_captured && (rdata != {64{expect_captured}})) begin
        bist_fail <= 1'b1;
      end
    end
  end

endmodule
