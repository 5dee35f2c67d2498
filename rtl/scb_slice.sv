// One slice of the combining buffer: word path, context table, drain, registers and BIST.
module scb_slice
  import scb_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,

  // INGRESS
  input  logic        in_valid,
  input  logic [63:0] in_llr,
  input  logic [36:0] in_tag,
  output logic        in_credit,

  // DRAIN
  output logic        out_valid,
  output logic [71:0] out_data,
  input  logic        out_credit,

  // REGISTER BUS
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_err,
  output logic [31:0] cfg_rdata,

  // SLOT
  input  logic        slot_strobe,
  input  logic [9:0]  slot_number,

  // STATUS AND BIST
  output logic        slice_ready,
  input  logic        bist_start,
  output logic        bist_busy,
  output logic        bist_done,
  output logic        bist_idle,
  output logic [8:0]  bist_fail,

  // TEST
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // Chains are stitched in the layout.
  assign scan_out = '0;

  // RESET
  // The port is registered once, so the reset tree starts at a flop and not at the boundary.
  logic reset_n;

  always_ff @(posedge clk_core) begin
    reset_n <= rst_n;
  end

  // WORD PATH
  logic         map_wr_en;
  logic [6:0]   map_wr_row;
  logic [10:0]  map_wr_base;
  logic [8:0]   map_wr_length;
  logic [1:0]   map_wr_hop_mask;
  logic         map_wr_open;
  logic         map_wr_expire;
  logic         map_expire_strobe;
  logic         map_hold;
  logic         evt_valid;
  logic [6:0]   evt_row;
  logic [2:0]   evt_rep;
  logic         evt_hop;
  logic         evt_pop;
  logic [6:0]   met_row;
  logic [23:0]  met_energy;
  logic [23:0]  met_noise;
  logic         met_clear_en;
  logic [6:0]   met_clear_row;
  logic [6:0]   query_row;
  logic         query_busy;
  logic         drn_req;
  logic         drn_write;
  logic [10:0]  drn_addr;
  logic         drn_gnt;
  logic         drn_rvalid;
  logic [63:0]  drn_rdata;
  logic         col_mode;
  logic         col_ce;
  logic         col_we;
  logic [7:0]   col_addr;
  logic         col_data;
  logic         col_cmp;
  logic         col_expect;
  logic         col_clear;
  logic [7:0]   bank_fail;
  logic         path_idle;
  logic         drop_closed;
  logic         drop_offset;
  logic         drop_hop;

  scb_wordpath u_wordpath (
    .clk_core          (clk_core),
    .rst_n             (reset_n),
    .in_valid          (in_valid),
    .in_llr            (in_llr),
    .in_tag            (in_tag),
    .in_credit         (in_credit),
    .map_wr_en         (map_wr_en),
    .map_wr_row        (map_wr_row),
    .map_wr_base       (map_wr_base),
    .map_wr_length     (map_wr_length),
    .map_wr_hop_mask   (map_wr_hop_mask),
    .map_wr_open       (map_wr_open),
    .map_wr_expire     (map_wr_expire),
    .map_expire_strobe (map_expire_strobe),
    .map_hold          (map_hold),
    .evt_valid         (evt_valid),
    .evt_row           (evt_row),
    .evt_rep           (evt_rep),
    .evt_hop           (evt_hop),
    .evt_pop           (evt_pop),
    .met_row           (met_row),
    .met_energy        (met_energy),
    .met_noise         (met_noise),
    .met_clear_en      (met_clear_en),
    .met_clear_row     (met_clear_row),
    .query_row         (query_row),
    .query_busy        (query_busy),
    .drn_req           (drn_req),
    .drn_write         (drn_write),
    .drn_addr          (drn_addr),
    .drn_gnt           (drn_gnt),
    .drn_rvalid        (drn_rvalid),
    .drn_rdata         (drn_rdata),
    .bist_mode         (col_mode),
    .bist_ce           (col_ce),
    .bist_we           (col_we),
    .bist_addr         (col_addr),
    .bist_data         (col_data),
    .bist_cmp          (col_cmp),
    .bist_expect       (col_expect),
    .bist_clear        (col_clear),
    .bist_fail         (bank_fail),
    .scan_mode         (scan_mode),
    .path_idle         (path_idle),
    .drop_closed       (drop_closed),
    .drop_offset       (drop_offset),
    .drop_hop          (drop_hop)
  );

  // CONTEXT TABLE
  logic         tbl_ce;
  logic         tbl_we;
  logic [6:0]   tbl_addr;
  logic [63:0]  tbl_wdata;
  logic         tbl_hold;
  logic [63:0]  tbl_rdata;
  logic         context_fail;

  scb_ctx_mem u_context (
    .clk         (clk_core),
    .rst_n       (reset_n),
    .ce          (tbl_ce),
    .we          (tbl_we),
    .addr        (tbl_addr),
    .wdata       (tbl_wdata),
    .hold        (tbl_hold),
    .rdata       (tbl_rdata),
    .bist_mode   (col_mode),
    .bist_ce     (col_ce),
    .bist_we     (col_we),
    .bist_addr   (col_addr),
    .bist_data   (col_data),
    .bist_cmp    (col_cmp),
    .bist_expect (col_expect),
    .bist_clear  (col_clear),
    .bist_fail   (context_fail),
    .scan_mode   (scan_mode)
  );

  assign bist_fail = {context_fail, bank_fail};

  // TIMELINE
  logic         evt_busy;
  logic [6:0]   evt_busy_row;
  logic         row_req;
  logic         row_write;
  logic         row_word;
  logic [6:0]   row_sel;
  logic [10:0]  row_base;
  logic [8:0]   row_length;
  logic [1:0]   row_hop_mask;
  logic [3:0]   row_reps;
  logic [9:0]   row_deadline;
  logic         row_ack;
  logic [31:0]  row_rdata;
  logic [2:0]   row_refuse;
  logic         hdr_req;
  logic [6:0]   hdr_row;
  logic         hdr_ack;
  logic [10:0]  hdr_base;
  logic [8:0]   hdr_length;
  logic [3:0]   hdr_reps;
  logic [15:0]  hdr_received;
  logic         hdr_timeout;
  logic         drain_active;
  logic [6:0]   drain_row;
  logic         drain_done;
  logic         drain_idle;
  logic [127:0] pending;
  logic         done_pulse;
  logic         timeout_pulse;
  logic         any_open;
  logic         any_pending;
  logic         timeline_idle;

  scb_timeline u_timeline (
    .clk               (clk_core),
    .rst_n             (reset_n),
    .slot_strobe       (slot_strobe),
    .slot_number       (slot_number),
    .evt_valid         (evt_valid),
    .evt_row           (evt_row),
    .evt_rep           (evt_rep),
    .evt_hop           (evt_hop),
    .evt_pop           (evt_pop),
    .evt_busy          (evt_busy),
    .evt_busy_row      (evt_busy_row),
    .map_wr_en         (map_wr_en),
    .map_wr_row        (map_wr_row),
    .map_wr_base       (map_wr_base),
    .map_wr_length     (map_wr_length),
    .map_wr_hop_mask   (map_wr_hop_mask),
    .map_wr_open       (map_wr_open),
    .map_wr_expire     (map_wr_expire),
    .map_expire_strobe (map_expire_strobe),
    .met_clear_en      (met_clear_en),
    .met_clear_row     (met_clear_row),
    .row_req           (row_req),
    .row_write         (row_write),
    .row_word          (row_word),
    .row_sel           (row_sel),
    .row_base          (row_base),
    .row_length        (row_length),
    .row_hop_mask      (row_hop_mask),
    .row_reps          (row_reps),
    .row_deadline      (row_deadline),
    .row_ack           (row_ack),
    .row_rdata         (row_rdata),
    .row_refuse        (row_refuse),
    .hdr_req           (hdr_req),
    .hdr_row           (hdr_row),
    .hdr_ack           (hdr_ack),
    .hdr_base          (hdr_base),
    .hdr_length        (hdr_length),
    .hdr_reps          (hdr_reps),
    .hdr_received      (hdr_received),
    .hdr_timeout       (hdr_timeout),
    .drain_active      (drain_active),
    .drain_row         (drain_row),
    .drain_done        (drain_done),
    .pending           (pending),
    .table_hold        (col_mode),
    .tbl_ce            (tbl_ce),
    .tbl_we            (tbl_we),
    .tbl_addr          (tbl_addr),
    .tbl_wdata         (tbl_wdata),
    .tbl_hold          (tbl_hold),
    .tbl_rdata         (tbl_rdata),
    .done_pulse        (done_pulse),
    .timeout_pulse     (timeout_pulse),
    .any_open          (any_open),
    .any_pending       (any_pending),
    .timeline_idle     (timeline_idle)
  );

  // DRAIN
  scb_drain u_drain (
    .clk          (clk_core),
    .rst_n        (reset_n),
    .pending      (pending),
    .drain_active (drain_active),
    .drain_row    (drain_row),
    .drain_done   (drain_done),
    .drain_idle   (drain_idle),
    .query_row    (query_row),
    .query_busy   (query_busy),
    .evt_busy     (evt_busy),
    .evt_busy_row (evt_busy_row),
    .hdr_req      (hdr_req),
    .hdr_ack      (hdr_ack),
    .hdr_base     (hdr_base),
    .hdr_length   (hdr_length),
    .hdr_reps     (hdr_reps),
    .hdr_received (hdr_received),
    .hdr_timeout  (hdr_timeout),
    .met_row      (met_row),
    .met_energy   (met_energy),
    .met_noise    (met_noise),
    .drn_req      (drn_req),
    .drn_write    (drn_write),
    .drn_addr     (drn_addr),
    .drn_gnt      (drn_gnt),
    .drn_rvalid   (drn_rvalid),
    .drn_rdata    (drn_rdata),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_credit   (out_credit)
  );

  assign hdr_row = drain_row;

  // REGISTERS
  scb_slice_regs u_regs (
    .clk           (clk_core),
    .rst_n         (reset_n),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_err       (cfg_err),
    .cfg_rdata     (cfg_rdata),
    .row_req       (row_req),
    .row_write     (row_write),
    .row_word      (row_word),
    .row_sel       (row_sel),
    .row_base      (row_base),
    .row_length    (row_length),
    .row_hop_mask  (row_hop_mask),
    .row_reps      (row_reps),
    .row_deadline  (row_deadline),
    .row_ack       (row_ack),
    .row_rdata     (row_rdata),
    .row_refuse    (row_refuse),
    .ready         (slice_ready),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .idle          (bist_idle),
    .drop_closed   (drop_closed),
    .drop_offset   (drop_offset),
    .drop_hop      (drop_hop),
    .done_pulse    (done_pulse),
    .timeout_pulse (timeout_pulse)
  );

  // BIST AND CLEAR
  scb_march u_march (
    .clk         (clk_core),
    .rst_n       (reset_n),
    .bist_start  (bist_start),
    .slice_idle  (bist_idle),
    .bist_busy   (bist_busy),
    .bist_done   (bist_done),
    .slice_ready (slice_ready),
    .map_hold    (map_hold),
    .col_mode    (col_mode),
    .col_ce      (col_ce),
    .col_we      (col_we),
    .col_addr    (col_addr),
    .col_data    (col_data),
    .col_cmp     (col_cmp),
    .col_expect  (col_expect),
    .col_clear   (col_clear)
  );

  // IDLE
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      bist_idle <= 1'b0;
    end else begin
      bist_idle <= slice_ready && !bist_busy && !col_mode && !any_open && !any_pending && path_idle && timeline_idle && drain_idle;
    end
  end

endmodule
