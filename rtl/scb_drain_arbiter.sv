// Two packet arbiters at the east end: round robin over slices, one whole packet at a time.
module scb_drain_arbiter
  import scb_pkg::*;
(
  input  logic                               clk_core,
  input  logic                               rst_n,
  input  logic                               rst_async_n,  // raw core reset pin
  input  logic [SLICES-1:0]                  head_valid,
  input  logic [SLICES-1:0]                  head_first,
  input  logic [SLICES-1:0][BEAT_BITS-1:0]   head_data,
  output logic [SLICES-1:0]                  head_pop,
  output logic                               dec0_valid,
  input  logic                               dec0_ready,
  output logic [BEAT_BITS-1:0]               dec0_data,
  output logic                               dec1_valid,
  input  logic                               dec1_ready,
  output logic [BEAT_BITS-1:0]               dec1_data
);

  logic [1:0]                        locked;
  logic [1:0][2:0]                   owner;
  logic [1:0][SLICES-1:0]            owner_select;   // one-hot copy of owner for the beat path
  logic [2:0]                        last_slice;
  logic [SLICES-1:0]                 eligible;
  logic                              assign_valid;
  logic [2:0]                        assign_slice;
  logic [1:0]                        stage_ready;
  logic [1:0]                        send;
  logic [1:0][BEAT_BITS-1:0]         send_data;

  // PACKET START
  // A slice whose head is a first beat and that no output serves may start
  // a packet. At most one packet starts per cycle, on the lower free output.
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      eligible[slice] = head_valid[slice] && head_first[slice]
                        && !(locked[0] && (owner[0] == 3'(slice)))
                        && !(locked[1] && (owner[1] == 3'(slice)));
    end
    assign_valid = 1'b0;
    assign_slice = '0;
    for (int step = 1; step <= SLICES; step++) begin
      if (eligible[3'(last_slice + 3'(step))] && !assign_valid) begin
        assign_valid = 1'b1;
        assign_slice = 3'(last_slice + 3'(step));
      end
    end
  end

  // BEAT TRANSFER
  always_comb begin
    head_pop = '0;
    for (int out = 0; out < 2; out++) begin
      send[out] = locked[out] && (|(owner_select[out] & head_valid)) && stage_ready[out];
      send_data[out] = '0;
      for (int slice = 0; slice < SLICES; slice++) begin
        if (owner_select[out][slice]) begin
          send_data[out] = send_data[out] | head_data[slice];
        end
      end
      head_pop = head_pop | (owner_select[out] & {SLICES{send[out]}});
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      locked <= '0;
      owner <= '0;
      owner_select <= '0;
      last_slice <= 3'(SLICES - 1);
    end else begin
      for (int out = 0; out < 2; out++) begin
        if (send[out] && send_data[out][65]) begin
          locked[out] <= 1'b0;
        end
      end
      if (assign_valid && (!locked[0] || !locked[1])) begin
        last_slice <= assign_slice;
        if (!locked[0]) begin
          locked[0] <= 1'b1;
          owner[0] <= assign_slice;
          owner_select[0] <= SLICES'(1) << assign_slice;
        end else begin
          locked[1] <= 1'b1;
          owner[1] <= assign_slice;
          owner_select[1] <= SLICES'(1) << assign_slice;
        end
      end
    end
  end

  // OUTPUT STAGES
  scb_stream_out u_out0 (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .rst_async_n (rst_async_n),
    .in_valid    (send[0]),
    .in_ready    (stage_ready[0]),
    .in_data     (send_data[0]),
    .out_valid   (dec0_valid),
    .out_ready   (dec0_ready),
    .out_data    (dec0_data)
  );

  scb_stream_out u_out1 (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .rst_async_n (rst_async_n),
    .in_valid    (send[1]),
    .in_ready    (stage_ready[1]),
    .in_data     (send_data[1]),
    .out_valid   (dec1_valid),
    .out_ready   (dec1_ready),
    .out_data    (dec1_data)
  );

endmodule
