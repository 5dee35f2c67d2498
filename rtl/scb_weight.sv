// Hop weighting of the eight LLR lanes, with the squares for the energy metric.
module scb_weight (
  input  logic         clk,

  input  logic         load,           // map stage moves on
  input  logic [63:0]  llr,            // E4 head
  input  logic [6:0]   weight,

  output logic [63:0]  weighted,       // E8
  output logic [63:0]  square_pairs    // E8, lanes 2k and 2k+1
);

  localparam int LANES = 8;

  logic [11:0] product_low [LANES];    // E6, llr times weight[3:0]
  logic [10:0] product_high [LANES];   // E6, llr times weight[6:4]
  logic [7:0]  rounded [LANES];        // E7

  function automatic logic [7:0] round_sat(input logic [11:0] low, input logic [10:0] high);
    logic signed [15:0] shifted;
    shifted = (16'($signed(low)) + (16'($signed(high)) <<< 4) + 16'sd32) >>> 6;
    if (shifted > 16'sd127)
      return 8'h7f;
    else if (shifted < -16'sd128)
      return 8'h80;
    else
      return shifted[7:0];
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [11:0] partial_low;
    logic signed [10:0] partial_high;

    // MAP STAGE COPY
    // Each lane keeps its own copy of the weight, so the multiplier inputs see a
    // fanout of eight instead of sixty-four.
    logic [7:0] lane_llr;
    logic [6:0] lane_weight;

    always_ff @(posedge clk) begin
      if (load) begin
        lane_llr <= llr[8*lane +: 8];
        lane_weight <= weight;
      end
    end

    // MULTIPLY
    // The product is kept as two partial products and summed with the rounding
    // constant in the next cycle, so neither cycle holds the whole multiplier.
    assign partial_low = $signed(lane_llr) * $signed({1'b0, lane_weight[3:0]});
    assign partial_high = $signed(lane_llr) * $signed({1'b0, lane_weight[6:4]});

    always_ff @(posedge clk) begin
      product_low[lane] <= partial_low;
      product_high[lane] <= partial_high;
    end

    // ROUND AND SATURATE
    always_ff @(posedge clk)
      rounded[lane] <= round_sat(product_low[lane], product_high[lane]);

    // ALIGN WITH SELECT
    always_ff @(posedge clk)
      weighted[8*lane +: 8] <= rounded[lane];
  end

  // SQUARES
  for (genvar pair = 0; pair < LANES / 2; pair++) begin : g_pair
    logic [14:0] square_even;
    logic [14:0] square_odd;

    assign square_even = $signed(rounded[2*pair]) * $signed(rounded[2*pair]);
    assign square_odd = $signed(rounded[2*pair+1]) * $signed(rounded[2*pair+1]);

    always_ff @(posedge clk)
      square_pairs[16*pair +: 16] <= 16'(square_even) + 16'(square_odd);
  end

endmodule
