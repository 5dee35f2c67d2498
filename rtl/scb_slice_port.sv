// Top-side registers on every port of one slice, including its tap on the ingress buses.
module scb_slice_port
  import scb_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic                           clk_core,
  input  logic                           rst_n,
  input  logic                           slice_rst_n,
  // SPINE SIDE
  input  logic [3:0]                     bus_valid,
  input  logic [3:0][2:0]                bus_slice,
  input  logic [3:0][63:0]               bus_llr,
  input  logic [3:0][SLICE_TAG_BITS-1:0] bus_tag,
  output logic                           credit,
  output logic                           beat_valid,
  output logic [BEAT_BITS-1:0]           beat_data,
  input  logic                           beat_credit,
  input  logic                           cfg_req,
  input  logic                           cfg_write,
  input  logic [9:0]                     cfg_addr,
  input  logic [31:0]                    cfg_wdata,
  output logic                           cfg_ack,
  output logic                           cfg_err,
  output logic [31:0]                    cfg_rdata,
  input  logic                           slot_strobe,
  input  logic [SLOT_BITS-1:0]           slot_number,
  input  logic                           bist_start,
  output logic                           bist_busy,
  output logic                           bist_done,
  output logic                           bist_idle,
  output logic [MACROS_PER_SLICE-1:0]    bist_fail,
  output logic                           ready,
  // SLICE SIDE
  output logic                           s_rst_n,
  output logic                           s_in_valid,
  output logic [63:0]                    s_in_llr,
  output logic [SLICE_TAG_BITS-1:0]      s_in_tag,
  input  logic                           s_in_credit,
  input  logic                           s_out_valid,
  input  logic [BEAT_BITS-1:0]           s_out_data,
  output logic                           s_out_credit,
  output logic                           s_cfg_req,
  output logic                           s_cfg_write,
  output logic [9:0]                     s_cfg_addr,
  output logic [31:0]                    s_cfg_wdata,
  input  logic                           s_cfg_ack,
  input  logic                           s_cfg_err,
  input  logic [31:0]                    s_cfg_rdata,
  output logic                           s_slot_strobe,
  output logic [SLOT_BITS-1:0]           s_slot_number,
  input  logic                           s_slice_ready,
  output logic                           s_bist_start,
  input  logic                           s_bist_busy,
  input  logic                           s_bist_done,
  input  logic                           s_bist_idle,
  input  logic [MACROS_PER_SLICE-1:0]    s_bist_fail
);

  logic [3:0] hit;
  logic [1:0] hit_port;
  logic       rst_local_n;

  // INGRESS TAP
  // The switch sends at most one word per slice per cycle, so at most one
  // bus hits and the select can be an encoder.
  always_comb begin
    hit_port = '0;
    for (int port = 0; port < 4; port++) begin
      hit[port] = bus_valid[port] && (bus_slice[port] == 3'(SLICE));
      if (hit[port]) begin
        hit_port = 2'(port);
      end
    end
  end

  // A local copy keeps the reset of the port registers short across the spine.
  always_ff @(posedge clk_core) begin
    rst_local_n <= rst_n;
    s_rst_n <= slice_rst_n;
  end

  // VALIDS AND PULSES
  always_ff @(posedge clk_core) begin
    if (!rst_local_n) begin
      s_in_valid <= 1'b0;
      credit <= 1'b0;
      beat_valid <= 1'b0;
      s_out_credit <= 1'b0;
      s_cfg_req <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
      s_slot_strobe <= 1'b0;
      s_slot_number <= '0;
      s_bist_start <= 1'b0;
      ready <= 1'b0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_idle <= 1'b0;
      bist_fail <= '0;
    end else begin
      s_in_valid <= |hit;
      credit <= s_in_credit;
      beat_valid <= s_out_valid && ready;
      s_out_credit <= beat_credit;
      s_cfg_req <= cfg_req;
      cfg_ack <= s_cfg_ack;
      cfg_err <= s_cfg_err && s_cfg_ack;
      s_slot_strobe <= slot_strobe;
      s_slot_number <= slot_number;
      s_bist_start <= bist_start;
      ready <= s_slice_ready;
      bist_busy <= s_bist_busy;
      bist_done <= s_bist_done;
      bist_idle <= s_bist_idle;
      bist_fail <= s_bist_fail;
    end
  end

  // DATA
  always_ff @(posedge clk_core) begin
    s_in_llr <= bus_llr[hit_port];
    s_in_tag <= bus_tag[hit_port];
    beat_data <= s_out_data;
    s_cfg_write <= cfg_write;
    s_cfg_addr <= cfg_addr;
    s_cfg_wdata <= cfg_wdata;
    cfg_rdata <= s_cfg_ack ? s_cfg_rdata : '0;
  end

endmodule
