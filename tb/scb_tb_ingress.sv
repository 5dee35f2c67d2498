// Demapper-side driver of one ingress port.
`timescale 1ns/1ps

module scb_tb_ingress #(
  parameter int PORT = 0
) (
  input  logic        clk,
  output logic        valid,
  input  logic        ready,
  output logic [63:0] llr,
  output logic [39:0] tag
);
  import scb_tb_pkg::*;

  initial begin
    valid = 1'b0;
    llr = '0;
    tag = '0;
  end

  word_t word;
  logic next_valid = 1'b0;

  always @(posedge clk) begin
    // HANDSHAKE
    if (valid && ready) begin
      if (model_enable) model.word(tag, llr);
      if (ingress_first_cycle[PORT] < 0) ingress_first_cycle[PORT] = cycle;
      ingress_accepted[PORT]++;
      ingress_last_cycle[PORT] = cycle;
    end

    // NEXT WORD
    if (valid && !ready && !ingress_flush[PORT]) begin
      next_valid = 1'b1;
    end else if (ingress_queue[PORT].size() > 0 && $urandom_range(99) >= ingress_gap[PORT]) begin
      word = ingress_queue[PORT].pop_front();
      next_valid = 1'b1;
      tag <= word.tag;
      llr <= word.llr;
    end else begin
      next_valid = 1'b0;
    end
    valid <= next_valid;
    ingress_busy[PORT] = ingress_queue[PORT].size() > 0 || next_valid;
    ingress_flush[PORT] = 1'b0;
  end

endmodule
