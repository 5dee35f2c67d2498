// Top of the soft-combining buffer: ingress switch, spine, drain arbiters, registers and eight slices.
module scb_top
  import scb_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,
  // INGRESS
  input  logic        ing0_valid,
  output logic        ing0_ready,
  input  logic [63:0] ing0_llr,
  input  logic [39:0] ing0_tag,
  input  logic        ing1_valid,
  output logic        ing1_ready,
  input  logic [63:0] ing1_llr,
  input  logic [39:0] ing1_tag,
  input  logic        ing2_valid,
  output logic        ing2_ready,
  input  logic [63:0] ing2_llr,
  input  logic [39:0] ing2_tag,
  input  logic        ing3_valid,
  output logic        ing3_ready,
  input  logic [63:0] ing3_llr,
  input  logic [39:0] ing3_tag,
  // DECODER OUTPUTS
  output logic        dec0_valid,
  input  logic        dec0_ready,
  output logic [71:0] dec0_data,
  output logic        dec1_valid,
  input  logic        dec1_ready,
  output logic [71:0] dec1_data,
  // REGISTER PORT
  input  logic        rp_req,
  input  logic        rp_write,
  input  logic [15:0] rp_addr,
  input  logic [31:0] rp_wdata,
  output logic        rp_ack,
  output logic [31:0] rp_rdata,
  // SLOT AND TEST
  input  logic        slot_strobe,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [80:0] scan_in,
  output logic [80:0] scan_out
);

  // RESETS
  logic rst_core_sync_n;
  logic rst_reg_sync_n;
  logic rst_ingress_n;
  logic rst_drain_n;
  logic rst_regs_n;
  logic rst_ports_n;
  logic rst_slices_n;
  logic core_in_reset;

  // INGRESS
  logic [3:0]                     ingress_valid;
  logic [3:0]                     ingress_ready;
  logic [3:0][63:0]               ingress_llr;
  logic [3:0][39:0]               ingress_tag;
  logic [3:0]                     head_valid;
  logic [3:0][63:0]               head_llr;
  logic [3:0][39:0]               head_tag;
  logic [3:0]                     head_pop;
  logic [3:0]                     skid_empty;
  logic                           ingress_open;
  logic                           credits_full;
  logic [SLICES-1:0]              credit_return;

  // SPINE
  logic [3:0]                     west_bus_valid;
  logic [3:0][2:0]                west_bus_slice;
  logic [3:0][63:0]               west_bus_llr;
  logic [3:0][SLICE_TAG_BITS-1:0] west_bus_tag;
  logic [3:0]                     east_bus_valid;
  logic [3:0][2:0]                east_bus_slice;
  logic [3:0][63:0]               east_bus_llr;
  logic [3:0][SLICE_TAG_BITS-1:0] east_bus_tag;
  logic [3:0]                     midway_credit_in;
  logic [3:0]                     midway_credit_out;
  logic [3:0]                     midway_beat_valid_in;
  logic [3:0][BEAT_BITS-1:0]      midway_beat_data_in;
  logic [3:0]                     midway_beat_valid_out;
  logic [3:0][BEAT_BITS-1:0]      midway_beat_data_out;
  logic [3:0]                     midway_beat_credit_in;
  logic [3:0]                     midway_beat_credit_out;
  logic                           midway_empty;

  // SLICE PORTS, SPINE SIDE
  logic [SLICES-1:0]                       port_credit;
  logic [SLICES-1:0]                       port_beat_valid;
  logic [SLICES-1:0][BEAT_BITS-1:0]        port_beat_data;
  logic [SLICES-1:0]                       port_beat_credit;
  logic [SLICES-1:0]                       port_cfg_ack;
  logic [SLICES-1:0]                       port_cfg_err;
  logic [SLICES-1:0][31:0]                 port_cfg_rdata;
  logic [SLICES-1:0]                       port_bist_busy;
  logic [SLICES-1:0]                       port_bist_done;
  logic [SLICES-1:0]                       port_bist_idle;
  logic [SLICES-1:0][MACROS_PER_SLICE-1:0] port_bist_fail;
  logic [SLICES-1:0]                       port_ready;

  // SLICE PORTS, SLICE SIDE
  logic [SLICES-1:0]                       slice_rst_n;
  logic [SLICES-1:0]                       slice_in_valid;
  logic [SLICES-1:0][63:0]                 slice_in_llr;
  logic [SLICES-1:0][SLICE_TAG_BITS-1:0]   slice_in_tag;
  logic [SLICES-1:0]                       slice_in_credit;
  logic [SLICES-1:0]                       slice_out_valid;
  logic [SLICES-1:0][BEAT_BITS-1:0]        slice_out_data;
  logic [SLICES-1:0]                       slice_out_credit;
  logic [SLICES-1:0]                       slice_cfg_req;
  logic [SLICES-1:0]                       slice_cfg_write;
  logic [SLICES-1:0][9:0]                  slice_cfg_addr;
  logic [SLICES-1:0][31:0]                 slice_cfg_wdata;
  logic [SLICES-1:0]                       slice_cfg_ack;
  logic [SLICES-1:0]                       slice_cfg_err;
  logic [SLICES-1:0][31:0]                 slice_cfg_rdata;
  logic [SLICES-1:0]                       slice_slot_strobe;
  logic [SLICES-1:0][SLOT_BITS-1:0]        slice_slot_number;
  logic [SLICES-1:0]                       slice_ready;
  logic [SLICES-1:0]                       slice_bist_start;
  logic [SLICES-1:0]                       slice_bist_busy;
  logic [SLICES-1:0]                       slice_bist_done;
  logic [SLICES-1:0]                       slice_bist_idle;
  logic [SLICES-1:0][MACROS_PER_SLICE-1:0] slice_bist_fail;

  // DRAIN
  logic [SLICES-1:0]                       drain_in_valid;
  logic [SLICES-1:0][BEAT_BITS-1:0]        drain_in_data;
  logic [SLICES-1:0]                       drain_credit;
  logic [SLICES-1:0]                       drain_head_valid;
  logic [SLICES-1:0]                       drain_head_first;
  logic [SLICES-1:0][BEAT_BITS-1:0]        drain_head_data;
  logic [SLICES-1:0]                       drain_head_pop;
  logic [SLICES-1:0]                       drain_empty;

  // REGISTERS, SLOT AND BIST
  logic                                    core_req;
  logic                                    core_write;
  logic [15:0]                             core_addr;
  logic [31:0]                             core_wdata;
  logic                                    core_done;
  logic [31:0]                             core_rdata;
  logic                                    core_clearing;
  logic                                    core_taken;
  logic [SLICES-1:0]                       cfg_req;
  logic                                    cfg_write;
  logic [9:0]                              cfg_addr;
  logic [31:0]                             cfg_wdata;
  logic                                    slot_pulse;
  logic [SLOT_BITS-1:0]                    slot_number;
  logic                                    block_idle;
  logic                                    bist_request;
  logic                                    bist_start;
  logic                                    bist_busy;
  logic                                    bist_done;
  logic                                    bist_pass;
  logic [15:0]                             bist_cycles;
  logic [SLICES*MACROS_PER_SLICE-1:0]      bist_fail;

  // RESET SYNCHRONIZERS
  scb_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .rst_sync_n  (rst_core_sync_n)
  );

  scb_reset_sync u_reg_reset_sync (
    .clk         (clk_reg),
    .rst_async_n (rst_reg_n),
    .rst_sync_n  (rst_reg_sync_n)
  );

  scb_core_reset u_core_reset (
    .clk_core      (clk_core),
    .rst_sync_n    (rst_core_sync_n),
    .rst_ingress_n (rst_ingress_n),
    .rst_drain_n   (rst_drain_n),
    .rst_regs_n    (rst_regs_n),
    .rst_ports_n   (rst_ports_n),
    .rst_slices_n  (rst_slices_n),
    .core_in_reset (core_in_reset)
  );

  // INGRESS SKID BUFFERS
  assign ingress_valid = {ing3_valid, ing2_valid, ing1_valid, ing0_valid};
  assign ingress_llr = {ing3_llr, ing2_llr, ing1_llr, ing0_llr};
  assign ingress_tag = {ing3_tag, ing2_tag, ing1_tag, ing0_tag};
  assign ing0_ready = ingress_ready[0];
  assign ing1_ready = ingress_ready[1];
  assign ing2_ready = ingress_ready[2];
  assign ing3_ready = ingress_ready[3];

  for (genvar port = 0; port < 4; port++) begin : g_skid
    scb_ingress_skid u_skid (
      .clk_core    (clk_core),
      .rst_n       (rst_ingress_n),
      .rst_async_n (rst_core_n),
      .open        (ingress_open),
      .in_valid    (ingress_valid[port]),
      .in_ready    (ingress_ready[port]),
      .in_llr      (ingress_llr[port]),
      .in_tag      (ingress_tag[port]),
      .head_valid  (head_valid[port]),
      .head_llr    (head_llr[port]),
      .head_tag    (head_tag[port]),
      .head_pop    (head_pop[port]),
      .empty       (skid_empty[port])
    );
  end

  // INGRESS SWITCH
  scb_ingress_switch u_switch (
    .clk_core      (clk_core),
    .rst_n         (rst_ingress_n),
    .head_valid    (head_valid),
    .head_llr      (head_llr),
    .head_tag      (head_tag),
    .head_pop      (head_pop),
    .slice_ready   (port_ready),
    .credit_return (credit_return),
    .bus_valid     (west_bus_valid),
    .bus_slice     (west_bus_slice),
    .bus_llr       (west_bus_llr),
    .bus_tag       (west_bus_tag),
    .credits_full  (credits_full)
  );

  // MIDWAY STAGE
  // Columns 0 and 1 take the ingress buses from the switch and send their
  // beats east through the midway stage; columns 2 and 3 take the buses
  // from the midway stage and send their beats straight to the east end.
  scb_spine_midway u_midway (
    .clk_core         (clk_core),
    .rst_n            (rst_ingress_n),
    .west_bus_valid   (west_bus_valid),
    .west_bus_slice   (west_bus_slice),
    .west_bus_llr     (west_bus_llr),
    .west_bus_tag     (west_bus_tag),
    .east_bus_valid   (east_bus_valid),
    .east_bus_slice   (east_bus_slice),
    .east_bus_llr     (east_bus_llr),
    .east_bus_tag     (east_bus_tag),
    .east_credit      (midway_credit_in),
    .west_credit      (midway_credit_out),
    .west_beat_valid  (midway_beat_valid_in),
    .west_beat_data   (midway_beat_data_in),
    .east_beat_valid  (midway_beat_valid_out),
    .east_beat_data   (midway_beat_data_out),
    .east_beat_credit (midway_beat_credit_in),
    .west_beat_credit (midway_beat_credit_out),
    .empty            (midway_empty)
  );

  // Midway lane k serves slices 2, 3, 6, 7 on the ingress side and slices
  // 0, 1, 4, 5 on the drain side.
  for (genvar lane = 0; lane < 4; lane++) begin : g_midway_lane
    localparam int EAST_SLICE = (lane / 2) * 4 + 2 + (lane % 2);
    localparam int WEST_SLICE = (lane / 2) * 4 + (lane % 2);
    assign midway_credit_in[lane] = port_credit[EAST_SLICE];
    assign credit_return[EAST_SLICE] = midway_credit_out[lane];
    assign credit_return[WEST_SLICE] = port_credit[WEST_SLICE];
    assign midway_beat_valid_in[lane] = port_beat_valid[WEST_SLICE];
    assign midway_beat_data_in[lane] = port_beat_data[WEST_SLICE];
    assign drain_in_valid[WEST_SLICE] = midway_beat_valid_out[lane];
    assign drain_in_data[WEST_SLICE] = midway_beat_data_out[lane];
    assign drain_in_valid[EAST_SLICE] = port_beat_valid[EAST_SLICE];
    assign drain_in_data[EAST_SLICE] = port_beat_data[EAST_SLICE];
    assign midway_beat_credit_in[lane] = drain_credit[WEST_SLICE];
    assign port_beat_credit[WEST_SLICE] = midway_beat_credit_out[lane];
    assign port_beat_credit[EAST_SLICE] = drain_credit[EAST_SLICE];
  end

  // SLICE PORT REGISTERS
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_port
    localparam bit EAST_HALF = ((slice % 4) >= 2);
    scb_slice_port #(
      .SLICE (slice)
    ) u_port (
      .clk_core      (clk_core),
      .rst_n         (rst_ports_n),
      .slice_rst_n   (rst_slices_n),
      .bus_valid     (EAST_HALF ? east_bus_valid : west_bus_valid),
      .bus_slice     (EAST_HALF ? east_bus_slice : west_bus_slice),
      .bus_llr       (EAST_HALF ? east_bus_llr : west_bus_llr),
      .bus_tag       (EAST_HALF ? east_bus_tag : west_bus_tag),
      .credit        (port_credit[slice]),
      .beat_valid    (port_beat_valid[slice]),
      .beat_data     (port_beat_data[slice]),
      .beat_credit   (port_beat_credit[slice]),
      .cfg_req       (cfg_req[slice]),
      .cfg_write     (cfg_write),
      .cfg_addr      (cfg_addr),
      .cfg_wdata     (cfg_wdata),
      .cfg_ack       (port_cfg_ack[slice]),
      .cfg_err       (port_cfg_err[slice]),
      .cfg_rdata     (port_cfg_rdata[slice]),
      .slot_strobe   (slot_pulse),
      .slot_number   (slot_number),
      .bist_start    (bist_start),
      .bist_busy     (port_bist_busy[slice]),
      .bist_done     (port_bist_done[slice]),
      .bist_idle     (port_bist_idle[slice]),
      .bist_fail     (port_bist_fail[slice]),
      .ready         (port_ready[slice]),
      .s_rst_n       (slice_rst_n[slice]),
      .s_in_valid    (slice_in_valid[slice]),
      .s_in_llr      (slice_in_llr[slice]),
      .s_in_tag      (slice_in_tag[slice]),
      .s_in_credit   (slice_in_credit[slice]),
      .s_out_valid   (slice_out_valid[slice]),
      .s_out_data    (slice_out_data[slice]),
      .s_out_credit  (slice_out_credit[slice]),
      .s_cfg_req     (slice_cfg_req[slice]),
      .s_cfg_write   (slice_cfg_write[slice]),
      .s_cfg_addr    (slice_cfg_addr[slice]),
      .s_cfg_wdata   (slice_cfg_wdata[slice]),
      .s_cfg_ack     (slice_cfg_ack[slice]),
      .s_cfg_err     (slice_cfg_err[slice]),
      .s_cfg_rdata   (slice_cfg_rdata[slice]),
      .s_slot_strobe (slice_slot_strobe[slice]),
      .s_slot_number (slice_slot_number[slice]),
      .s_slice_ready (slice_ready[slice]),
      .s_bist_start  (slice_bist_start[slice]),
      .s_bist_busy   (slice_bist_busy[slice]),
      .s_bist_done   (slice_bist_done[slice]),
      .s_bist_idle   (slice_bist_idle[slice]),
      .s_bist_fail   (slice_bist_fail[slice])
    );
  end

  // SLICES
  scb_slice u_slice0 (
    .clk_core     (clk_core),
    .rst_n        (slice_rst_n[0]),
    .in_valid     (slice_in_valid[0]),
    .in_llr       (slice_in_llr[0]),
    .in_tag       (slice_in_tag[0]),
    .in_credit    (slice_in_credit[0]),
    .out_valid    (slice_out_valid[0]),
    .out_data     (slice_out_data[0]),
    .out_credit   (slice_out_credit[0]),
    .cfg_req      (slice_cfg_req[0]),
    .cfg_write    (slice_cfg_write[0]),
    .cfg_addr     (slice_cfg_addr[0]),
    .cfg_wdata    (slice_cfg_wdata[0]),
    .cfg_ack      (slice_cfg_ack[0]),
    .cfg_err      (slice_cfg_err[0]),
    .cfg_rdata    (slice_cfg_rdata[0]),
    .slot_strobe  (slice_slot_strobe[0]),
    .slot_number  (slice_slot_number[0]),
    .slice_ready  (slice_ready[0]),
    .bist_start   (slice_bist_start[0]),
    .bist_busy    (slice_bist_busy[0]),
    .bist_done    (slice_bist_done[0]),
    .bist_idle    (slice_bist_idle[0]),
    .bist_fail    (slice_bist_fail[0]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[9:0]),
    .scan_out     (scan_out[9:0])
  );

  scb_slice u_slice1 (
    .clk_core     (clk_core),
    .rst_n        (slice_rst_n[1]),
    .in_valid     (slice_in_valid[1]),
    .in_llr       (slice_in_llr[1]),
    .in_tag       (slice_in_tag[1]),
    .in_credit    (slice_in_credit[1]),
    .out_valid    (slice_out_valid[1]),
    .out_data     (slice_out_data[1]),
    .out_credit   (slice_out_credit[1]),
    .cfg_req      (slice_cfg_req[1]),
    .cfg_write    (slice_cfg_write[1]),
    .cfg_addr     (slice_cfg_addr[1]),
    .cfg_wdata    (slice_cfg_wdata[1]),
    .cfg_ack      (slice_cfg_ack[1]),
    .cfg_err      (slice_cfg_err[1]),
    .cfg_rdata    (slice_cfg_rdata[1]),
    .slot_strobe  (slice_slot_strobe[1]),
    .slot_number  (slice_slot_number[1]),
    .slice_ready  (slice_ready[1]),
    .bist_start   (slice_bist_start[1]),
    .bist_busy    (slice_bist_busy[1]),
    .bist_done    (slice_bist_done[1]),
    .bist_idle    (slice_bist_idle[1]),
    .bist_fail    (slice_bist_fail[1]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[19:10]),
    .scan_out     (scan_out[19:10])
  );

  scb_slice u_slice2 (
    .clk_core     (clk_core),
    .rst_n        (slice_rst_n[2]),
    .in_valid     (slice_in_valid[2]),
    .in_llr       (slice_in_llr[2]),
    .in_tag       (slice_in_tag[2]),
    .in_credit    (slice_in_credit[2]),
    .out_valid    (slice_out_valid[2]),
    .out_data     (slice_out_data[2]),
    .out_credit   (slice_out_credit[2]),
    .cfg_req      (slice_cfg_req[2]),
    .cfg_write    (slice_cfg_write[2]),
    .cfg_addr     (slice_cfg_addr[2]),
    .cfg_wdata    (slice_cfg_wdata[2]),
    .cfg_ack      (slice_cfg_ack[2]),
    .cfg_err      (slice_cfg_err[2]),
    .cfg_rdata    (slice_cfg_rdata[2]),
    .slot_strobe  (slice_slot_strobe[2]),
    .slot_number  (slice_slot_number[2]),
    .slice_ready  (slice_ready[2]),
    .bist_start   (slice_bist_start[2]),
    .bist_busy    (slice_bist_busy[2]),
    .bist_done    (slice_bist_done[2]),
    .bist_idle    (slice_bist_idle[2]),
    .bist_fail    (slice_bist_fail[2]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[29:20]),
    .scan_out     (scan_out[29:20])
  );

  scb_slice u_slice3 (
    .clk_core     (clk_core),
    .rst_n        (slice_rst_n[3]),
    .in_valid     (slice_in_valid[3]),
    .in_llr       (slice_in_llr[3]),
    .in_tag       (slice_in_tag[3]),
    .in_credit    (slice_in_credit[3]),
    .out_valid    (slice_out_valid[3]),
    .out_data     (slice_out_data[3]),
    .out_credit   (slice_out_credit[3]),
    .cfg_req      (slice_cfg_req[3]),
    .cfg_write    (slice_cfg_write[3]),
    .cfg_addr     (slice_cfg_addr[3]),
    .cfg_wdata    (slice_cfg_wdata[3]),
    .cfg_ack      (slice_cfg_ack[3]),
    .cfg_err      (slice_cfg_err[3]),
    .cfg_rdata    (slice_cfg_rdata[3]),
    .slot_strobe  (slice_slot_strobe[3]),
    .slot_number  (slice_slot_number[3]),
    .slice_ready  (slice_ready[3]),
    .bist_start   (slice_bist_start[3]),
    .bist_busy    (slice_bist_busy[3]),
    .bist_done    (slice_bist_done[3]),
    .bist_idle    (slice_bist_idle[3]),
    .bist_fail    (slice_bist_fail[3]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[39:30]),
    .scan_out     (scan_out[39:30])
  );

  scb_slice u_slice4 (
    .clk_core     (clk_core),
    .rst_n        (slice_rst_n[4]),
    .in_valid     (slice_in_valid[4]),
    .in_llr       (slice_in_llr[4]),
    .in_tag       (slice_in_tag[4]),
    .in_credit    (slice_in_credit[4]),
    .out_valid    (slice_out_valid[4]),
    .out_data     (slice_out_data[4]),
    .out_credit   (slice_out_credit[4]),
    .cfg_req      (slice_cfg_req[4]),
    .cfg_write    (slice_cfg_write[4]),
    .cfg_addr     (slice_cfg_addr[4]),
    .cfg_wdata    (slice_cfg_wdata[4]),
    .cfg_ack      (slice_cfg_ack[4]),
    .cfg_err      (slice_cfg_err[4]),
    .cfg_rdata    (slice_cfg_rdata[4]),
    .slot_strobe  (slice_slot_strobe[4]),
    .slot_number  (slice_slot_number[4]),
    .slice_ready  (slice_ready[4]),
    .bist_start   (slice_bist_start[4]),
    .bist_busy    (slice_bist_busy[4]),
    .bist_done    (slice_bist_done[4]),
    .bist_idle    (slice_bist_idle[4]),
    .bist_fail    (slice_bist_fail[4]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[49:40]),
    .scan_out     (scan_out[49:40])
  );

  scb_slice u_slice5 (
    .clk_core     (clk_core),
    .rst_n        (slice_rst_n[5]),
    .in_valid     (slice_in_valid[5]),
    .in_llr       (slice_in_llr[5]),
    .in_tag       (slice_in_tag[5]),
    .in_credit    (slice_in_credit[5]),
    .out_valid    (slice_out_valid[5]),
    .out_data     (slice_out_data[5]),
    .out_credit   (slice_out_credit[5]),
    .cfg_req      (slice_cfg_req[5]),
    .cfg_write    (slice_cfg_write[5]),
    .cfg_addr     (slice_cfg_addr[5]),
    .cfg_wdata    (slice_cfg_wdata[5]),
    .cfg_ack      (slice_cfg_ack[5]),
    .cfg_err      (slice_cfg_err[5]),
    .cfg_rdata    (slice_cfg_rdata[5]),
    .slot_strobe  (slice_slot_strobe[5]),
    .slot_number  (slice_slot_number[5]),
    .slice_ready  (slice_ready[5]),
    .bist_start   (slice_bist_start[5]),
    .bist_busy    (slice_bist_busy[5]),
    .bist_done    (slice_bist_done[5]),
    .bist_idle    (slice_bist_idle[5]),
    .bist_fail    (slice_bist_fail[5]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[59:50]),
    .scan_out     (scan_out[59:50])
  );

  scb_slice u_slice6 (
    .clk_core     (clk_core),
    .rst_n        (slice_rst_n[6]),
    .in_valid     (slice_in_valid[6]),
    .in_llr       (slice_in_llr[6]),
    .in_tag       (slice_in_tag[6]),
    .in_credit    (slice_in_credit[6]),
    .out_valid    (slice_out_valid[6]),
    .out_data     (slice_out_data[6]),
    .out_credit   (slice_out_credit[6]),
    .cfg_req      (slice_cfg_req[6]),
    .cfg_write    (slice_cfg_write[6]),
    .cfg_addr     (slice_cfg_addr[6]),
    .cfg_wdata    (slice_cfg_wdata[6]),
    .cfg_ack      (slice_cfg_ack[6]),
    .cfg_err      (slice_cfg_err[6]),
    .cfg_rdata    (slice_cfg_rdata[6]),
    .slot_strobe  (slice_slot_strobe[6]),
    .slot_number  (slice_slot_number[6]),
    .slice_ready  (slice_ready[6]),
    .bist_start   (slice_bist_start[6]),
    .bist_busy    (slice_bist_busy[6]),
    .bist_done    (slice_bist_done[6]),
    .bist_idle    (slice_bist_idle[6]),
    .bist_fail    (slice_bist_fail[6]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[69:60]),
    .scan_out     (scan_out[69:60])
  );

  scb_slice u_slice7 (
    .clk_core     (clk_core),
    .rst_n        (slice_rst_n[7]),
    .in_valid     (slice_in_valid[7]),
    .in_llr       (slice_in_llr[7]),
    .in_tag       (slice_in_tag[7]),
    .in_credit    (slice_in_credit[7]),
    .out_valid    (slice_out_valid[7]),
    .out_data     (slice_out_data[7]),
    .out_credit   (slice_out_credit[7]),
    .cfg_req      (slice_cfg_req[7]),
    .cfg_write    (slice_cfg_write[7]),
    .cfg_addr     (slice_cfg_addr[7]),
    .cfg_wdata    (slice_cfg_wdata[7]),
    .cfg_ack      (slice_cfg_ack[7]),
    .cfg_err      (slice_cfg_err[7]),
    .cfg_rdata    (slice_cfg_rdata[7]),
    .slot_strobe  (slice_slot_strobe[7]),
    .slot_number  (slice_slot_number[7]),
    .slice_ready  (slice_ready[7]),
    .bist_start   (slice_bist_start[7]),
    .bist_busy    (slice_bist_busy[7]),
    .bist_done    (slice_bist_done[7]),
    .bist_idle    (slice_bist_idle[7]),
    .bist_fail    (slice_bist_fail[7]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[79:70]),
    .scan_out     (scan_out[79:70])
  );
  assign scan_out[80] = 1'b0;

  // DRAIN BUFFERS AND ARBITERS
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_drain
    scb_drain_buffer #(
      .SLICE (slice)
    ) u_buffer (
      .clk_core   (clk_core),
      .rst_n      (rst_drain_n),
      .in_valid   (drain_in_valid[slice]),
      .in_data    (drain_in_data[slice]),
      .in_credit  (drain_credit[slice]),
      .head_valid (drain_head_valid[slice]),
      .head_first (drain_head_first[slice]),
      .head_data  (drain_head_data[slice]),
      .head_pop   (drain_head_pop[slice]),
      .empty      (drain_empty[slice])
    );
  end

  scb_drain_arbiter u_drain_arbiter (
    .clk_core    (clk_core),
    .rst_n       (rst_drain_n),
    .rst_async_n (rst_core_n),
    .head_valid  (drain_head_valid),
    .head_first  (drain_head_first),
    .head_data   (drain_head_data),
    .head_pop    (drain_head_pop),
    .dec0_valid  (dec0_valid),
    .dec0_ready  (dec0_ready),
    .dec0_data   (dec0_data),
    .dec1_valid  (dec1_valid),
    .dec1_ready  (dec1_ready),
    .dec1_data   (dec1_data)
  );

  // SLOT
  // The counter leaves reset with the synchronizer rather than the stretched
  // reset, so that a strobe counts from the third clk_core edge after the
  // release.
  scb_slot_counter u_slot (
    .clk_core    (clk_core),
    .rst_n       (rst_core_sync_n),
    .slot_strobe (slot_strobe),
    .strobe      (slot_pulse),
    .slot_number (slot_number)
  );

  // REGISTER PORT
  scb_reg_frontend u_reg_frontend (
    .clk_reg       (clk_reg),
    .rst_n         (rst_reg_sync_n),
    .rp_req        (rp_req),
    .rp_write      (rp_write),
    .rp_addr       (rp_addr),
    .rp_wdata      (rp_wdata),
    .rp_ack        (rp_ack),
    .rp_rdata      (rp_rdata),
    .core_req      (core_req),
    .core_write    (core_write),
    .core_addr     (core_addr),
    .core_wdata    (core_wdata),
    .core_done     (core_done),
    .core_rdata    (core_rdata),
    .core_in_reset (core_in_reset),
    .core_clearing (core_clearing),
    .core_taken    (core_taken)
  );

  scb_core_regs u_core_regs (
    .clk_core        (clk_core),
    .rst_n           (rst_regs_n),
    .req             (core_req),
    .req_write       (core_write),
    .req_addr        (core_addr),
    .req_wdata       (core_wdata),
    .done            (core_done),
    .rdata           (core_rdata),
    .clearing        (core_clearing),
    .taken           (core_taken),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (port_cfg_ack),
    .cfg_err         (port_cfg_err),
    .cfg_rdata       (port_cfg_rdata),
    .slice_ready     (port_ready),
    .slice_bist_idle (port_bist_idle),
    .skid_empty      (skid_empty),
    .credits_full    (credits_full),
    .midway_empty    (midway_empty),
    .drain_empty     (drain_empty),
    .beat_valid      (port_beat_valid),
    .slot_number     (slot_number),
    .ingress_open    (ingress_open),
    .idle            (block_idle),
    .bist_request    (bist_request),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_pass       (bist_pass),
    .bist_cycles     (bist_cycles),
    .bist_fail       (bist_fail)
  );

  // BIST
  scb_bist_ctrl u_bist_ctrl (
    .clk_core    (clk_core),
    .rst_n       (rst_regs_n),
    .start       (bist_request),
    .idle        (block_idle),
    .slice_busy  (port_bist_busy),
    .slice_done  (port_bist_done),
    .slice_fail  (port_bist_fail),
    .bist_start  (bist_start),
    .busy        (bist_busy),
    .done        (bist_done),
    .pass        (bist_pass),
    .cycles      (bist_cycles),
    .fail        (bist_fail)
  );

endmodule
