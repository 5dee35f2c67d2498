// Slot counter; the strobe and the new slot number leave together.
module scb_slot_counter
  import scb_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_n,
  input  logic                 slot_strobe,
  output logic                 strobe,
  output logic [SLOT_BITS-1:0] slot_number
);

  logic strobe_in;

  // The input flop has no reset, so a strobe sampled on the edge that the
  // synchronized reset releases is still counted one edge later.
  always_ff @(posedge clk_core) begin
    strobe_in <= slot_strobe;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      strobe <= 1'b0;
      slot_number <= '0;
    end else begin
      strobe <= strobe_in;
      if (strobe_in) begin
        slot_number <= slot_number + 1'b1;
      end
    end
  end

endmodule
