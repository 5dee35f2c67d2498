// Protocol checks on the ports of the combining buffer.
`timescale 1ns/1ps

module scb_tb_protocol (
  input logic        clk_core,
  input logic        clk_reg,
  input logic        rst_core_n,
  input logic        rst_reg_n,
  input logic [3:0]  ing_valid,
  input logic [3:0]  ing_ready,
  input logic [63:0] ing_llr [4],
  input logic [39:0] ing_tag [4],
  input logic [1:0]  dec_valid,
  input logic [1:0]  dec_ready,
  input logic [71:0] dec_data [2],
  input logic        rp_req,
  input logic        rp_ack,
  input logic [31:0] rp_rdata
);
  import scb_tb_pkg::*;

  int core_free_cycles = 0;     // edges since rst_core_n was last sampled high after a reset
  int since_fall = 1 << 20;     // edges since rst_core_n was first sampled low
  logic rst_core_last = 1'b1;
  int reg_reset_cycles = 0;
  logic [3:0] ing_held = '0;
  logic [63:0] ing_llr_held [4];
  logic [39:0] ing_tag_held [4];
  logic [1:0] dec_held = '0;
  logic [71:0] dec_data_held [2];
  int dec_phase [2] = '{0, 0};  // 0 between packets, 1 after header 0, 2 in data
  logic [2:0] dec_slice [2];
  logic rp_req_last = 1'b0;
  logic rp_ack_last = 1'b0;
  logic [31:0] rp_rdata_last = '0;
  int reg_free_cycles = 0;      // clk_reg edges since rst_reg_n was last sampled low
  bit core_held;                // the core is in reset, or may still be running into it

  // One block per clock, so that the reset counters are updated before the checks that read them.
  always @(posedge clk_core) begin
    // CORE RESET WINDOWS
    if (!rst_core_n && rst_core_last) since_fall = 0;
    else if (since_fall < (1 << 20)) since_fall++;
    if (!rst_core_n) core_free_cycles = 0;
    else if (!rst_core_last) core_free_cycles = 1;
    else if (core_free_cycles < (1 << 20)) core_free_cycles++;
    rst_core_last = rst_core_n;
    core_held = !rst_core_n || since_fall <= RESET_GRACE;

    // INGRESS
    for (int p = 0; p < PORTS; p++) begin
      if (checks_enable && !core_held && ing_held[p]) begin
        assert (ing_valid[p] && ing_llr[p] == ing_llr_held[p] && ing_tag[p] == ing_tag_held[p])
          else fail($sformatf("ing%0d word withdrawn or changed while not ready", p));
      end
      if (checks_enable && since_fall >= RESET_GRACE && (!rst_core_n || core_free_cycles < CLEAR_CYCLES)) begin
        assert (!ing_ready[p])
          else fail($sformatf("ing%0d_ready high %0d cycles after rst_core_n fell, before the slices cleared", p, since_fall));
      end
      ing_held[p] = ing_valid[p] && !ing_ready[p];
      ing_llr_held[p] = ing_llr[p];
      ing_tag_held[p] = ing_tag[p];
    end

    // DECODER OUTPUTS
    for (int d = 0; d < DECODERS; d++) begin
      if (checks_enable && since_fall >= RESET_GRACE && (!rst_core_n || core_free_cycles < 16)) begin
        assert (!dec_valid[d]) else fail($sformatf("dec%0d_valid high %0d cycles after rst_core_n fell", d, since_fall));
      end
      if (!checks_enable || core_held) begin
        dec_phase[d] = 0;
      end else begin
        if (dec_held[d]) begin
          assert (dec_valid[d] && dec_data[d] == dec_data_held[d])
            else fail($sformatf("dec%0d beat withdrawn or changed while not ready", d));
        end
        if (dec_valid[d] && dec_ready[d]) begin
          assert (dec_data[d][71:70] == 2'b00) else fail($sformatf("dec%0d beat bits 71:70 set: %s", d, beat_text(dec_data[d])));
          case (dec_phase[d])
            0: begin
              assert (dec_data[d][64] && dec_data[d][66] && !dec_data[d][65])
                else fail($sformatf("dec%0d beat outside a packet or packet without header 0: %s", d, beat_text(dec_data[d])));
              if (dec_data[d][64]) begin
                assert (dec_data[d][63:40] == '0) else fail($sformatf("dec%0d header 0 reserved bits set: %s", d, beat_text(dec_data[d])));
                assert (dec_data[d][69:67] == dec_data[d][9:7]) else fail($sformatf("dec%0d header 0 slice fields differ: %s", d, beat_text(dec_data[d])));
                dec_slice[d] = dec_data[d][69:67];
                dec_phase[d] = 1;
              end
            end
            1: begin
              assert (!dec_data[d][64] && dec_data[d][66] && !dec_data[d][65])
                else fail($sformatf("dec%0d second beat is not header 1: %s", d, beat_text(dec_data[d])));
              assert (dec_data[d][63:48] == '0) else fail($sformatf("dec%0d header 1 reserved bits set: %s", d, beat_text(dec_data[d])));
              assert (dec_data[d][69:67] == dec_slice[d]) else fail($sformatf("dec%0d beat of slice %0d inside a packet of slice %0d", d, dec_data[d][69:67], dec_slice[d]));
              dec_phase[d] = dec_data[d][64] ? 1 : 2;
            end
            default: begin
              assert (!dec_data[d][64] && !dec_data[d][66])
                else fail($sformatf("dec%0d header inside a packet: %s", d, beat_text(dec_data[d])));
              assert (dec_data[d][69:67] == dec_slice[d]) else fail($sformatf("dec%0d beat of slice %0d inside a packet of slice %0d", d, dec_data[d][69:67], dec_slice[d]));
              if (dec_data[d][65]) dec_phase[d] = 0;
              if (dec_data[d][64]) begin
                dec_slice[d] = dec_data[d][69:67];
                dec_phase[d] = 1;
              end
            end
          endcase
        end
      end
      dec_held[d] = dec_valid[d] && !dec_ready[d] && !core_held;
      dec_data_held[d] = dec_data[d];
    end
  end

  // REGISTER PORT
  always @(posedge clk_reg) begin
    if (!rst_reg_n) reg_reset_cycles <= reg_reset_cycles + 1;
    else reg_reset_cycles <= 0;
    if (checks_enable && !rst_reg_n && reg_reset_cycles >= 3) begin
      assert (!rp_ack) else fail("rp_ack high during rst_reg_n");
    end
    if (checks_enable && rst_reg_n && reg_reset_cycles == 0) begin
      if (rp_ack && !rp_ack_last) begin
        assert (rp_req_last) else fail("rp_ack rose without rp_req");
      end
      if (!rp_ack && rp_ack_last) begin
        assert (!rp_req_last) else fail("rp_ack fell while rp_req was high");
      end
      if (rp_req && !rp_req_last) begin
        assert (!rp_ack) else fail("rp_req raised while rp_ack was high");
      end
    end
    // The core's read data crosses into clk_reg unsynchronized, so rp_rdata may only load with the rise of rp_ack.
    // The synchronized reset clears it a few edges after rst_reg_n, hence the settling window.
    if (!rst_reg_n) reg_free_cycles <= 0;
    else if (reg_free_cycles < (1 << 20)) reg_free_cycles <= reg_free_cycles + 1;
    if (checks_enable && reg_free_cycles > 4 && rp_rdata !== rp_rdata_last && !(rp_ack && !rp_ack_last)) begin
      fail($sformatf("rp_rdata changed from %08h to %08h without a rise of rp_ack", rp_rdata_last, rp_rdata));
    end
    rp_req_last <= rp_req;
    rp_ack_last <= rp_ack;
    rp_rdata_last <= rp_rdata;
  end

endmodule
