// The timeline and the slice register slave, joined as in the slice, with every other slice signal free.
module scb_timeline_regs (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           slot_strobe,
  input  logic [9:0]     slot_number,
  input  logic           evt_valid,
  input  logic [6:0]     evt_row,
  input  logic [2:0]     evt_rep,
  input  logic           evt_hop,
  output logic           evt_pop,
  output logic           evt_busy,
  output logic [6:0]     evt_busy_row,
  output logic           map_wr_en,
  output logic [6:0]     map_wr_row,
  output logic [10:0]    map_wr_base,
  output logic [8:0]     map_wr_length,
  output logic [1:0]     map_wr_hop_mask,
  output logic           map_wr_open,
  output logic           map_wr_expire,
  output logic           map_expire_strobe,
  output logic           met_clear_en,
  output logic [6:0]     met_clear_row,
  input  logic           hdr_req,
  input  logic [6:0]     hdr_row,
  output logic           hdr_ack,
  output logic [10:0]    hdr_base,
  output logic [8:0]     hdr_length,
  output logic [3:0]     hdr_reps,
  output logic [15:0]    hdr_received,
  output logic           hdr_timeout,
  input  logic           drain_active,
  input  logic [6:0]     drain_row,
  input  logic           drain_done,
  output logic [127:0]   pending,
  input  logic           table_hold,
  output logic           tbl_ce,
  output logic           tbl_we,
  output logic [6:0]     tbl_addr,
  output logic [63:0]    tbl_wdata,
  output logic           tbl_hold,
  input  logic [63:0]    tbl_rdata,
  output logic           any_open,
  output logic           any_pending,
  output logic           timeline_idle,
  input  logic           cfg_req,
  input  logic           cfg_write,
  input  logic [9:0]     cfg_addr,
  input  logic [31:0]    cfg_wdata,
  output logic           cfg_ack,
  output logic           cfg_err,
  output logic [31:0]    cfg_rdata,
  input  logic           ready,
  input  logic           bist_busy,
  input  logic           bist_done,
  input  logic           idle,
  input  logic           drop_closed,
  input  logic           drop_offset,
  input  logic           drop_hop
);

  logic           row_req;
  logic           row_write;
  logic           row_word;
  logic [6:0]     row_sel;
  logic [10:0]    row_base;
  logic [8:0]     row_length;
  logic [1:0]     row_hop_mask;
  logic [3:0]     row_reps;
  logic [9:0]     row_deadline;
  logic           row_ack;
  logic [31:0]    row_rdata;
  logic [2:0]     row_refuse;
  logic           done_pulse;
  logic           timeout_pulse;

  scb_timeline u_timeline (
    .*
  );

  scb_slice_regs u_regs (
    .*
  );

endmodule
