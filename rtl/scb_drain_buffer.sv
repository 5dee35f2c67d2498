// Beat buffer of one slice at the east end of the spine; stamps the slice number on the way out.
module scb_drain_buffer
  import scb_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic                 clk_core,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [BEAT_BITS-1:0] in_data,
  output logic                 in_credit,   // one entry freed, back to the slice
  output logic                 head_valid,
  output logic                 head_first,
  output logic [BEAT_BITS-1:0] head_data,
  input  logic                 head_pop,
  output logic                 empty
);

  localparam int COUNT_BITS = $clog2(DRAIN_CREDITS + 1);

  // One-hot pointers, so the read is an AND-OR over the entries.
  logic [DRAIN_CREDITS-1:0][BEAT_BITS-1:0] entry;
  logic [DRAIN_CREDITS-1:0]                write_select;
  logic [DRAIN_CREDITS-1:0]                read_select;
  logic [COUNT_BITS-1:0]                   count;
  logic [BEAT_BITS-1:0]                    stored;

  assign head_valid = (count != '0);
  assign empty = !head_valid;
  assign head_first = stored[64];

  always_comb begin
    stored = '0;
    for (int index = 0; index < DRAIN_CREDITS; index++) begin
      if (read_select[index]) begin
        stored = stored | entry[index];
      end
    end
  end

  // SLICE NUMBER
  // The slice emits zeros in the slice field and in the slice bits of the
  // occasion, which only header beat 0 (the first beat) carries.
  always_comb begin
    head_data = stored;
    head_data[69:67] = 3'(SLICE);
    if (stored[64]) begin
      head_data[9:7] = 3'(SLICE);
    end
  end

  // POINTERS
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_select <= DRAIN_CREDITS'(1);
      read_select <= DRAIN_CREDITS'(1);
      count <= '0;
      in_credit <= 1'b0;
    end else begin
      if (in_valid) begin
        write_select <= {write_select[DRAIN_CREDITS-2:0], write_select[DRAIN_CREDITS-1]};
      end
      if (head_pop) begin
        read_select <= {read_select[DRAIN_CREDITS-2:0], read_select[DRAIN_CREDITS-1]};
      end
      if (in_valid && !head_pop) begin
        count <= count + 1'b1;
      end else if (!in_valid && head_pop) begin
        count <= count - 1'b1;
      end
      in_credit <= head_pop;
    end
  end

  // STORE
  always_ff @(posedge clk_core) begin
    for (int index = 0; index < DRAIN_CREDITS; index++) begin
      if (in_valid && write_select[index]) begin
        entry[index] <= in_data;
      end
    end
  end

endmodule
