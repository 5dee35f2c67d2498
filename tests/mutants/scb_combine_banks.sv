// The combine unit, bank arbiter, bank collars and March engine, joined as in the slice behind a reset held for at least HOLD cycles, with every other slice signal free.
module scb_combine_banks #(
  parameter int HOLD = 16
) (
  input  logic         clk_core,
  input  logic         rst_n,

  // MAP STAGE
  input  logic         head_valid,
  input  logic [36:0]  head_tag,
  output logic         head_pop,
  input  logic         look_open,
  input  logic         look_offset_ok,
  input  logic         look_hop_ok,
  input  logic [10:0]  look_addr,
  output logic         drop_closed,
  output logic         drop_offset,
  output logic         drop_hop,

  // EVENTS
  input  logic         evt_room,
  output logic         evt_reserve,
  output logic         evt_push,
  output logic [6:0]   evt_push_row,
  output logic [2:0]   evt_push_rep,
  output logic         evt_push_hop,

  // WEIGHT
  input  logic [63:0]  weighted,
  input  logic [63:0]  square_pairs,
  output logic         stall,

  // METRICS
  output logic         upd_load,
  output logic [6:0]   upd_next_row,
  output logic         upd_valid,
  output logic [6:0]   upd_row,
  output logic [11:0]  upd_energy,
  output logic [10:0]  upd_noise,

  // STATUS
  input  logic [6:0]   query_row,
  output logic         query_match,
  output logic         busy,

  // DRAIN
  input  logic         drn_req_next,
  input  logic         drn_write,
  input  logic [10:0]  drn_addr,
  output logic         drn_gnt,
  output logic [511:0] capture,

  // BIST
  input  logic         bist_start,
  input  logic         slice_idle,
  output logic         bist_busy,
  output logic         bist_done,
  output logic         slice_ready,
  output logic         col_mode,
  output logic         col_ce,
  output logic         col_we,
  output logic [7:0]   col_addr,
  output logic         col_data,
  output logic         col_cmp,
  output logic         col_expect,
  output logic         col_clear,
  output logic [7:0]   bist_fail,

  // TEST
  input  logic         scan_mode
);

  // RESET HOLD
  // Any low sample of rst_n keeps the units in reset for the next HOLD-1
  // cycles too, so a shorter reset never reaches them.
  logic [HOLD-2:0] history;
  logic            reset_n;

  always_ff @(posedge clk_core) begin
    history <= {history[HOLD-3:0], rst_n};
  end

  assign reset_n = rst_n && (&history);

  // DRAIN REQUEST
  // The drain's request is a register that its reset clears, so it is kept
  // as one here with a free next value.
  logic drn_req;

  always_ff @(posedge clk_core) begin
    if (!reset_n)
      drn_req <= 1'b0;
    else
      drn_req <= drn_req_next;
  end

  // COMBINE
  logic         map_hold;
  logic [10:0]  rd_addr;
  logic [7:0]   rd_bank;
  logic [10:0]  wb_addr;
  logic [7:0]   wb_bank;
  logic [63:0]  wb_data;
  logic [10:0]  def_addr;
  logic [7:0]   def_bank;
  logic [63:0]  def_data;
  logic         wb_defer;

  scb_combine u_combine (
    .clk   (clk_core),
    .rst_n (reset_n),
    .*
  );

  // BANK ARBITRATION
  logic [7:0]   bank_ce;
  logic [7:0]   bank_we;
  logic [63:0]  bank_addr;
  logic [511:0] bank_wd;

  scb_bank_arbiter u_bank_arbiter (
    .*
  );

  // BANKS
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    scb_bank_mem u_bank (
      .clk         (clk_core),
      .rst_n       (reset_n),
      .fn_ce       (bank_ce[bank]),
      .fn_we       (bank_we[bank]),
      .fn_addr     (bank_addr[8*bank +: 8]),
      .fn_wd       (bank_wd[64*bank +: 64]),
      .capture     (capture[64*bank +: 64]),
      .bist_mode   (col_mode),
      .bist_ce     (col_ce),
      .bist_we     (col_we),
      .bist_addr   (col_addr),
      .bist_data   (col_data),
      .bist_cmp    (col_cmp),
      .bist_expect (col_expect),
      .bist_clear  (col_clear),
      .bist_fail   (bist_fail[bank]),
      .scan_mode   (scan_mode)
    );
  end

  // BIST AND CLEAR
  scb_march u_march (
    .clk   (clk_core),
    .rst_n (reset_n),
    .*
  );

endmodule
