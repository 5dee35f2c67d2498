// The slice behind a reset that, once asserted, stays low for at least HOLD cycles, as the top's stretcher delivers it.
module scb_slice_reset_hold #(
  parameter int HOLD = 16
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [63:0] in_llr,
  input  logic [36:0] in_tag,
  output logic        in_credit,
  output logic        out_valid,
  output logic [71:0] out_data,
  input  logic        out_credit,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_err,
  output logic [31:0] cfg_rdata,
  input  logic        slot_strobe,
  input  logic [9:0]  slot_number,
  output logic        slice_ready,
  input  logic        bist_start,
  output logic        bist_busy,
  output logic        bist_done,
  output logic        bist_idle,
  output logic [8:0]  bist_fail,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // RESET HOLD
  // Any low sample of rst_n keeps the slice in reset for the next HOLD-1
  // cycles too, so a shorter reset never reaches it.
  logic [HOLD-2:0] history;
  logic            slice_rst_n;

  always_ff @(posedge clk_core) begin
    history <= {history[HOLD-3:0], rst_n};
  end

  assign slice_rst_n = rst_n && (&history);

  scb_slice u_slice (
    .rst_n (slice_rst_n),
    .*
  );

endmodule
