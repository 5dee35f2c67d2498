// Energy and noise sums per row, updated once per accepted word after write-back.
module scb_metric_rf (
  input  logic        clk,
  input  logic        rst_n,

  // UPDATE
  input  logic        upd_load,        // E8 row of the next update
  input  logic [6:0]  upd_next_row,
  input  logic        upd_valid,       // E9
  input  logic [6:0]  upd_row,
  input  logic [11:0] upd_energy,
  input  logic [10:0] upd_noise,

  // CLEAR
  input  logic        clear_en,
  input  logic [6:0]  clear_row,

  // READ
  input  logic [6:0]  read_row,
  output logic [23:0] read_energy,
  output logic [23:0] read_noise,

  // ROW QUERY
  input  logic [6:0]  query_row,
  output logic        query_match,
  output logic        busy
);

  localparam int ROWS = 128;
  localparam logic [23:0] SUM_MAX = 24'hff_ffff;

  logic [23:0]     energy [ROWS];
  logic [23:0]     noise [ROWS];
  logic [ROWS-1:0] zero;               // row reads as zero until its next update

  // READ OLD SUMS
  logic        old_valid;              // E10
  logic [6:0]  old_row;
  logic [23:0] old_energy;
  logic [23:0] old_noise;
  logic [11:0] add_energy;
  logic [10:0] add_noise;

  always_ff @(posedge clk) begin
    if (!rst_n)
      old_valid <= 1'b0;
    else
      old_valid <= upd_valid;
  end

  // The update row is decoded one stage early, so the array read is an and-or of
  // one-hot selects. The zero flag takes part in the select.
  logic [ROWS-1:0] upd_select;
  logic [23:0]     read_old_energy;
  logic [23:0]     read_old_noise;

  always_ff @(posedge clk) begin
    if (!rst_n)
      upd_select <= '0;
    else if (upd_load)
      upd_select <= ROWS'(1) << upd_next_row;
  end

  always_comb begin
    read_old_energy = '0;
    read_old_noise = '0;
    for (int row = 0; row < ROWS; row++) begin
      read_old_energy |= energy[row] & {24{upd_select[row] && !zero[row]}};
      read_old_noise |= noise[row] & {24{upd_select[row] && !zero[row]}};
    end
  end

  always_ff @(posedge clk) begin
    old_row <= upd_row;
    old_energy <= read_old_energy;
    old_noise <= read_old_noise;
    add_energy <= upd_energy;
    add_noise <= upd_noise;
  end

  // ADD AND SATURATE
  // The previous update has not reached the array when this word read it, so a
  // word that follows one of its own row takes the previous sums instead.
  logic        last_valid;
  logic [6:0]  last_row;
  logic [23:0] last_energy;
  logic [23:0] last_noise;
  logic        follow;
  logic [23:0] base_energy;
  logic [23:0] base_noise;
  logic [24:0] sum_energy;
  logic [24:0] sum_noise;
  logic [23:0] new_energy;
  logic [23:0] new_noise;

  assign follow = last_valid && (last_row == old_row);
  assign base_energy = follow ? last_energy : old_energy;
  assign base_noise = follow ? last_noise : old_noise;
  assign sum_energy = {1'b0, base_energy} + 25'(add_energy);
  assign sum_noise = {1'b0, base_noise} + 25'(add_noise);
  assign new_energy = sum_energy[24] ? SUM_MAX : sum_energy[23:0];
  assign new_noise = sum_noise[24] ? SUM_MAX : sum_noise[23:0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_valid <= 1'b0;
    else
      last_valid <= old_valid && !(clear_en && (clear_row == old_row));
  end

  always_ff @(posedge clk) begin
    last_row <= old_row;
    last_energy <= new_energy;
    last_noise <= new_noise;
  end

  // ARRAY
  // Each row's enable becomes a clock gate in synthesis.
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic [23:0] row_energy;
    logic [23:0] row_noise;

    always_ff @(posedge clk) begin
      if (old_valid && (old_row == 7'(row))) begin
        row_energy <= new_energy;
        row_noise <= new_noise;
      end
    end

    assign energy[row] = row_energy;
    assign noise[row] = row_noise;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero <= '1;
    end else begin
      if (old_valid)
        zero[old_row] <= 1'b0;
      if (clear_en)
        zero[clear_row] <= 1'b1;
    end
  end

  // DRAIN READ
  always_ff @(posedge clk) begin
    read_energy <= zero[read_row] ? '0 : energy[read_row];
    read_noise <= zero[read_row] ? '0 : noise[read_row];
  end

  assign query_match = old_valid && (old_row == query_row);
  assign busy = old_valid;

endmodule
