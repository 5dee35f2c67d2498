// Register stage at the middle of the spine for the long east-west paths.
module scb_spine_midway
  import scb_pkg::*;
(
  input  logic                           clk_core,
  input  logic                           rst_n,
  // INGRESS BUSES TO COLUMNS 2 AND 3
  input  logic [3:0]                     west_bus_valid,
  input  logic [3:0][2:0]                west_bus_slice,
  input  logic [3:0][63:0]               west_bus_llr,
  input  logic [3:0][SLICE_TAG_BITS-1:0] west_bus_tag,
  output logic [3:0]                     east_bus_valid,
  output logic [3:0][2:0]                east_bus_slice,
  output logic [3:0][63:0]               east_bus_llr,
  output logic [3:0][SLICE_TAG_BITS-1:0] east_bus_tag,
  // INGRESS CREDITS FROM SLICES 2, 3, 6, 7
  input  logic [3:0]                     east_credit,
  output logic [3:0]                     west_credit,
  // DRAIN BEATS FROM SLICES 0, 1, 4, 5
  input  logic [3:0]                     west_beat_valid,
  input  logic [3:0][BEAT_BITS-1:0]      west_beat_data,
  output logic [3:0]                     east_beat_valid,
  output logic [3:0][BEAT_BITS-1:0]      east_beat_data,
  input  logic [3:0]                     east_beat_credit,
  output logic [3:0]                     west_beat_credit,
  output logic                           empty
);

  // Only words for the east half are passed on, to keep the east bus quiet.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      east_bus_valid <= '0;
      west_credit <= '0;
      east_beat_valid <= '0;
      west_beat_credit <= '0;
      empty <= 1'b1;
    end else begin
      for (int port = 0; port < 4; port++) begin
        east_bus_valid[port] <= west_bus_valid[port] && west_bus_slice[port][1];
      end
      west_credit <= east_credit;
      east_beat_valid <= west_beat_valid;
      west_beat_credit <= east_beat_credit;
      empty <= !(|west_bus_valid) && !(|west_beat_valid);
    end
  end

  always_ff @(posedge clk_core) begin
    east_bus_slice <= west_bus_slice;
    east_bus_llr <= west_bus_llr;
    east_bus_tag <= west_bus_tag;
    east_beat_data <= west_beat_data;
  end

endmodule
