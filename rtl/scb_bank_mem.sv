// Accumulator bank with its BIST collar and the capture register beside the macro.
module scb_bank_mem (
  input  logic        clk,
  input  logic        rst_n,

  // FUNCTION
  input  logic        fn_ce,
  input  logic        fn_we,
  input  logic [7:0]  fn_addr,
  input  logic [63:0] fn_wd,
  output logic [63:0] capture,

  // BIST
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

  // COLLAR
  logic        mem_ce;
  logic        mem_we;
  logic [7:0]  mem_addr;
  logic [63:0] mem_wd;
  logic [63:0] rd_out;

  assign mem_ce = bist_mode ? bist_ce : fn_ce;
  assign mem_we = bist_mode ? bist_we : fn_we;
  assign mem_addr = bist_mode ? bist_addr : fn_addr;
  assign mem_wd = bist_mode ? {64{bist_data}} : fn_wd;

  fakeram_256x64 u_ram (
    .rd_out  (rd_out),
    .addr_in (mem_addr),
    .we_in   (mem_we),
    .wd_in   (mem_wd),
    .clk     (clk),
    .ce_in   (mem_ce)
  );

  // CAPTURE
  // In scan_mode the capture register observes the collar outputs instead of the
  // macro, so the logic in front of the macro is covered by scan.
  logic        read_done;
  logic [9:0]  controls;
  logic [63:0] folded;

  assign controls = {mem_addr, mem_we, mem_ce};

  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_fold
    assign folded[bit_index] = mem_wd[bit_index] ^ controls[bit_index % 10];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_done <= 1'b0;
    else
      read_done <= mem_ce && !mem_we;
  end

  always_ff @(posedge clk) begin
    if (scan_mode)
      capture <= folded;
    else if (read_done)
      capture <= rd_out;
  end

  // COMPARE
  logic compare_issue;
  logic compare_now;
  logic expect_issue;
  logic expect_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_issue <= 1'b0;
      compare_now <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      compare_issue <= bist_mode && bist_cmp && bist_ce && !bist_we;
      compare_now <= compare_issue;
      if (bist_clear)
        bist_fail <= 1'b0;
      else if (compare_now && (capture != {64{expect_now}}))
        bist_fail <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    expect_issue <= bist_expect;
    expect_now <= expect_issue;
  end

endmodule
