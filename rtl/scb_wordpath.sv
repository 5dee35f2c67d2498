// Slice word path from the input FIFO to the banks, metrics and event FIFO.
module scb_wordpath
  import scb_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,

  // INGRESS
  input  logic        in_valid,
  input  logic [63:0] in_llr,
  input  logic [36:0] in_tag,
  output logic        in_credit,

  // OCCASION MAP
  input  logic        map_wr_en,
  input  logic [6:0]  map_wr_row,
  input  logic [10:0] map_wr_base,
  input  logic [8:0]  map_wr_length,
  input  logic [1:0]  map_wr_hop_mask,
  input  logic        map_wr_open,
  input  logic        map_wr_expire,
  input  logic        map_expire_strobe,
  input  logic        map_hold,

  // EVENTS
  output logic        evt_valid,
  output logic [6:0]  evt_row,
  output logic [2:0]  evt_rep,
  output logic        evt_hop,
  input  logic        evt_pop,

  // METRICS
  input  logic [6:0]  met_row,
  output logic [23:0] met_energy,
  output logic [23:0] met_noise,
  input  logic        met_clear_en,
  input  logic [6:0]  met_clear_row,

  // ROW QUERY
  input  logic [6:0]  query_row,
  output logic        query_busy,

  // DRAIN
  input  logic        drn_req,
  input  logic        drn_write,
  input  logic [10:0] drn_addr,
  output logic        drn_gnt,
  output logic        drn_rvalid,
  output logic [63:0] drn_rdata,

  // BIST
  input  logic        bist_mode,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_cmp,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [7:0]  bist_fail,

  // TEST
  input  logic        scan_mode,

  // STATUS
  output logic        path_idle,
  output logic        drop_closed,
  output logic        drop_offset,
  output logic        drop_hop
);

  // INPUT FIFO E4
  logic        head_valid;
  logic [63:0] head_llr;
  logic [36:0] head_tag;
  logic        head_pop;
  logic        head_load;
  logic [36:0] next_tag;
  logic [63:0] next_llr;
  logic        fifo_empty;

  scb_input_fifo #(
    .WIDTH (101),
    .DEPTH (SLICE_FIFO_DEPTH)
  ) u_input_fifo (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .push       (in_valid),
    .push_data  ({in_tag, in_llr}),
    .pop        (head_pop),
    .head_valid (head_valid),
    .head_data  ({head_tag, head_llr}),
    .head_load  (head_load),
    .head_next  ({next_tag, next_llr}),
    .credit     (in_credit),
    .empty      (fifo_empty)
  );

  // OCCASION MAP E5
  logic        look_open;
  logic        look_offset_ok;
  logic        look_hop_ok;
  logic [10:0] look_addr;

  scb_occasion_map u_occasion_map (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .wr_en          (map_wr_en),
    .wr_row         (map_wr_row),
    .wr_base        (map_wr_base),
    .wr_length      (map_wr_length),
    .wr_hop_mask    (map_wr_hop_mask),
    .wr_open        (map_wr_open),
    .wr_expire      (map_wr_expire),
    .expire_strobe  (map_expire_strobe),
    .select_load    (head_load),
    .select_row     (next_tag[6:0]),
    .look_offset    (head_tag[14:7]),
    .look_hop       (head_tag[15]),
    .look_open      (look_open),
    .look_offset_ok (look_offset_ok),
    .look_hop_ok    (look_hop_ok),
    .look_addr      (look_addr)
  );

  // COMBINE
  logic         evt_room;
  logic         evt_reserve;
  logic         evt_push;
  logic [6:0]   evt_push_row;
  logic [2:0]   evt_push_rep;
  logic         evt_push_hop;
  logic [63:0]  weighted;
  logic [63:0]  square_pairs;
  logic [10:0]  rd_addr;
  logic [7:0]   rd_bank;
  logic [10:0]  wb_addr;
  logic [7:0]   wb_bank;
  logic [63:0]  wb_data;
  logic [10:0]  def_addr;
  logic [7:0]   def_bank;
  logic [63:0]  def_data;
  logic         stall;
  logic         wb_defer;
  logic [511:0] capture;
  logic         upd_load;
  logic [6:0]   upd_next_row;
  logic         upd_valid;
  logic [6:0]   upd_row;
  logic [11:0]  upd_energy;
  logic [10:0]  upd_noise;
  logic         combine_match;
  logic         combine_busy;

  scb_combine u_combine (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .head_valid     (head_valid),
    .head_tag       (head_tag),
    .head_pop       (head_pop),
    .map_hold       (map_hold),
    .look_open      (look_open),
    .look_offset_ok (look_offset_ok),
    .look_hop_ok    (look_hop_ok),
    .look_addr      (look_addr),
    .drop_closed    (drop_closed),
    .drop_offset    (drop_offset),
    .drop_hop       (drop_hop),
    .evt_room       (evt_room),
    .evt_reserve    (evt_reserve),
    .evt_push       (evt_push),
    .evt_push_row   (evt_push_row),
    .evt_push_rep   (evt_push_rep),
    .evt_push_hop   (evt_push_hop),
    .weighted       (weighted),
    .square_pairs   (square_pairs),
    .rd_addr        (rd_addr),
    .rd_bank        (rd_bank),
    .wb_addr        (wb_addr),
    .wb_bank        (wb_bank),
    .wb_data        (wb_data),
    .def_addr       (def_addr),
    .def_bank       (def_bank),
    .def_data       (def_data),
    .stall          (stall),
    .wb_defer       (wb_defer),
    .capture        (capture),
    .upd_load       (upd_load),
    .upd_next_row   (upd_next_row),
    .upd_valid      (upd_valid),
    .upd_row        (upd_row),
    .upd_energy     (upd_energy),
    .upd_noise      (upd_noise),
    .query_row      (query_row),
    .query_match    (combine_match),
    .busy           (combine_busy)
  );

  scb_weight u_weight (
    .clk      (clk_core),
    .load     (!stall),
    .llr      (head_llr),
    .weight   (head_tag[26:20]),
    .weighted (weighted),
    .square_pairs (square_pairs)
  );

  // BANK ARBITRATION
  logic [7:0]   bank_ce;
  logic [7:0]   bank_we;
  logic [63:0]  bank_addr;
  logic [511:0] bank_wd;

  scb_bank_arbiter u_bank_arbiter (
    .rd_addr   (rd_addr),
    .rd_bank   (rd_bank),
    .wb_addr   (wb_addr),
    .wb_bank   (wb_bank),
    .wb_data   (wb_data),
    .def_addr  (def_addr),
    .def_bank  (def_bank),
    .def_data  (def_data),
    .wb_defer  (wb_defer),
    .drn_req   (drn_req),
    .drn_write (drn_write),
    .drn_addr  (drn_addr),
    .drn_gnt   (drn_gnt),
    .bank_ce   (bank_ce),
    .bank_we   (bank_we),
    .bank_addr (bank_addr),
    .bank_wd   (bank_wd)
  );

  // BANKS
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    scb_bank_mem u_bank (
      .clk         (clk_core),
      .rst_n       (rst_n),
      .fn_ce       (bank_ce[bank]),
      .fn_we       (bank_we[bank]),
      .fn_addr     (bank_addr[8*bank +: 8]),
      .fn_wd       (bank_wd[64*bank +: 64]),
      .capture     (capture[64*bank +: 64]),
      .bist_mode   (bist_mode),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_cmp    (bist_cmp),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (bist_fail[bank]),
      .scan_mode   (scan_mode)
    );
  end

  // DRAIN READ
  logic       drain_issue;
  logic       drain_capture;
  logic [2:0] drain_issue_bank;
  logic [2:0] drain_capture_bank;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      drain_issue <= 1'b0;
      drain_capture <= 1'b0;
      drn_rvalid <= 1'b0;
    end else begin
      drain_issue <= drn_gnt && !drn_write;
      drain_capture <= drain_issue;
      drn_rvalid <= drain_capture;
    end
  end

  always_ff @(posedge clk_core) begin
    drain_issue_bank <= drn_addr[2:0];
    drain_capture_bank <= drain_issue_bank;
    if (drain_capture)
      drn_rdata <= capture[64*drain_capture_bank +: 64];
  end

  // METRICS
  logic metric_match;
  logic metric_busy;

  scb_metric_rf u_metric_rf (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .upd_load    (upd_load),
    .upd_next_row (upd_next_row),
    .upd_valid   (upd_valid),
    .upd_row     (upd_row),
    .upd_energy  (upd_energy),
    .upd_noise   (upd_noise),
    .clear_en    (met_clear_en),
    .clear_row   (met_clear_row),
    .read_row    (met_row),
    .read_energy (met_energy),
    .read_noise  (met_noise),
    .query_row   (query_row),
    .query_match (metric_match),
    .busy        (metric_busy)
  );

  // EVENT FIFO
  logic event_match;

  scb_event_fifo #(
    .DEPTH (EVENT_FIFO_DEPTH)
  ) u_event_fifo (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .room        (evt_room),
    .reserve     (evt_reserve),
    .push        (evt_push),
    .push_row    (evt_push_row),
    .push_rep    (evt_push_rep),
    .push_hop    (evt_push_hop),
    .head_valid  (evt_valid),
    .head_row    (evt_row),
    .head_rep    (evt_rep),
    .head_hop    (evt_hop),
    .pop         (evt_pop),
    .query_row   (query_row),
    .query_match (event_match)
  );

  // STATUS
  always_ff @(posedge clk_core) begin
    if (!rst_n)
      query_busy <= 1'b0;
    else
      query_busy <= combine_match || metric_match || event_match;
  end

  assign path_idle = fifo_empty && !combine_busy && !metric_busy;

endmodule
