// Decoder-side ready driver and packet monitor of one output port.
`timescale 1ns/1ps

module scb_tb_decoder #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        valid,
  output logic        ready,
  input  logic [71:0] data
);
  import scb_tb_pkg::*;

  beat_t beats[$];
  int stall = 0;
  int run = 0;

  initial ready = 1'b0;

  always @(posedge clk) begin
    // COLLECT
    if (decoder_flush || !checks_enable) begin
      beats.delete();
    end else if (valid && ready) begin
      if (data[64] && beats.size() > 0) begin
        fail($sformatf("dec%0d packet of occasion %0h cut after %0d beats", PORT, beats[0][9:0], beats.size()));
        beats.delete();
      end
      if (data[64]) header_order.push_back(int'(data[9:0]));
      if (beats.size() > 0 || data[64]) beats.push_back(data);
      if (data[65] && beats.size() > 0) begin
        packets_seen++;
        if (beats.size() < 3) fail($sformatf("dec%0d packet of %0d beats", PORT, beats.size()));
        else begin
          if (keep_packets) foreach (beats[i]) kept_beats.push_back(beats[i]);
          model.match(beats, PORT);
        end
        beats.delete();
      end
    end

    // READY PATTERN
    case (decoder_mode[PORT])
      0: ready <= 1'b1;
      1: ready <= ($urandom_range(99) < 60);
      3: ready <= 1'b0;
      default: begin
        if (stall > 0) begin
          stall--;
          ready <= 1'b0;
        end else if (run > 0) begin
          run--;
          ready <= 1'b1;
        end else begin
          stall = $urandom_range(600, 100);
          run = $urandom_range(80, 10);
          ready <= 1'b0;
        end
      end
    endcase
  end

endmodule
