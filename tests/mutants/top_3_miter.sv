// The combine and bank boundary beside its top 3 mutant, both from one power-up state and a reset, with every output asserted equal.
`define SAME(name) (gold.name == mutant.name)

module top_3_miter (
  input logic         clk_core,
  input logic         rst_n,
  input logic         head_valid,
  input logic [36:0]  head_tag,
  input logic         look_open,
  input logic         look_offset_ok,
  input logic         look_hop_ok,
  input logic [10:0]  look_addr,
  input logic         evt_room,
  input logic [63:0]  weighted,
  input logic [63:0]  square_pairs,
  input logic [6:0]   query_row,
  input logic         drn_req_next,
  input logic         drn_write,
  input logic [10:0]  drn_addr,
  input logic         bist_start,
  input logic         slice_idle,
  input logic         scan_mode
);

  scb_combine_banks gold (
    .clk_core, .rst_n, .head_valid, .head_tag, .look_open, .look_offset_ok, .look_hop_ok, .look_addr,
    .evt_room, .weighted, .square_pairs, .query_row, .drn_req_next, .drn_write, .drn_addr,
    .bist_start, .slice_idle, .scan_mode
  );

  scb_combine_banks_mutant mutant (
    .clk_core, .rst_n, .head_valid, .head_tag, .look_open, .look_offset_ok, .look_hop_ok, .look_addr,
    .evt_room, .weighted, .square_pairs, .query_row, .drn_req_next, .drn_write, .drn_addr,
    .bist_start, .slice_idle, .scan_mode
  );

  // START
  // Both copies power up in the same arbitrary state, and rst_n is low in
  // the first cycle.
  logic first = 1'b1;

  always_ff @(posedge clk_core) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (`SAME(u_combine.def_bank));
    end
  end

  // OUTPUTS
  always_comb begin
    assert (`SAME(head_pop));
    assert (`SAME(drop_closed));
    assert (`SAME(drop_offset));
    assert (`SAME(drop_hop));
    assert (`SAME(evt_reserve));
    assert (`SAME(evt_push));
    assert (`SAME(evt_push_row));
    assert (`SAME(evt_push_rep));
    assert (`SAME(evt_push_hop));
    assert (`SAME(stall));
    assert (`SAME(upd_load));
    assert (`SAME(upd_next_row));
    assert (`SAME(upd_valid));
    assert (`SAME(upd_row));
    assert (`SAME(upd_energy));
    assert (`SAME(upd_noise));
    assert (`SAME(query_match));
    assert (`SAME(busy));
    assert (`SAME(drn_gnt));
    assert (`SAME(capture));
    assert (`SAME(bist_busy));
    assert (`SAME(bist_done));
    assert (`SAME(slice_ready));
    assert (`SAME(col_mode));
    assert (`SAME(col_ce));
    assert (`SAME(col_we));
    assert (`SAME(col_addr));
    assert (`SAME(col_data));
    assert (`SAME(col_cmp));
    assert (`SAME(col_expect));
    assert (`SAME(col_clear));
    assert (`SAME(bist_fail));
  end

  // MACROS
  // The macros are free: each pair reads the same data, and its pins are
  // outputs of the boundary.
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    always_comb begin
      assume (`SAME(g_bank[bank].u_bank.rd_out));
      assert (`SAME(g_bank[bank].u_bank.mem_ce));
      assert (`SAME(g_bank[bank].u_bank.mem_we));
      assert (`SAME(g_bank[bank].u_bank.mem_addr));
      assert (`SAME(g_bank[bank].u_bank.mem_wd));
    end
  end

  // REGISTERS
  // Every register but def_bank is equal in every cycle. The mutant's
  // def_bank can take a stale bank on the first edge of a reset, and that
  // edge sets col_mode and clears wb_bank and the drain request, which
  // hides def_bank from every output and from its own next value.
  logic registers_equal;
  logic banks_equal [8];

  assign registers_equal =
       `SAME(history) && `SAME(drn_req)
    && `SAME(u_combine.map_valid) && `SAME(u_combine.map_bank) && `SAME(u_combine.drop_closed)
    && `SAME(u_combine.drop_offset) && `SAME(u_combine.drop_hop) && `SAME(u_combine.map_row)
    && `SAME(u_combine.map_hop) && `SAME(u_combine.map_rep) && `SAME(u_combine.map_last)
    && `SAME(u_combine.map_addr) && `SAME(u_combine.map_noise) && `SAME(u_combine.map_weight)
    && `SAME(u_combine.stall)
    && `SAME(u_combine.read_valid) && `SAME(u_combine.read_row) && `SAME(u_combine.read_hop)
    && `SAME(u_combine.read_rep) && `SAME(u_combine.read_last) && `SAME(u_combine.read_addr)
    && `SAME(u_combine.read_match) && `SAME(u_combine.read_noise) && `SAME(u_combine.read_weight)
    && `SAME(u_combine.capture_valid) && `SAME(u_combine.capture_row) && `SAME(u_combine.capture_hop)
    && `SAME(u_combine.capture_rep) && `SAME(u_combine.capture_last) && `SAME(u_combine.capture_addr)
    && `SAME(u_combine.capture_match) && `SAME(u_combine.capture_noise_low)
    && `SAME(u_combine.capture_noise_high)
    && `SAME(u_combine.select_valid) && `SAME(u_combine.select_row) && `SAME(u_combine.select_hop)
    && `SAME(u_combine.select_rep) && `SAME(u_combine.select_last) && `SAME(u_combine.select_addr)
    && `SAME(u_combine.select_follow) && `SAME(u_combine.select_old) && `SAME(u_combine.select_noise)
    && `SAME(u_combine.wb_valid) && `SAME(u_combine.wb_bank) && `SAME(u_combine.wb_row)
    && `SAME(u_combine.wb_addr) && `SAME(u_combine.wb_data) && `SAME(u_combine.upd_energy)
    && `SAME(u_combine.upd_noise)
    && `SAME(u_combine.def_valid) && `SAME(u_combine.def_addr) && `SAME(u_combine.def_data)
    && `SAME(u_combine.history_data)
    && `SAME(u_march.start_seen) && `SAME(u_march.state) && `SAME(u_march.element)
    && `SAME(u_march.address) && `SAME(u_march.address_last) && `SAME(u_march.second_op)
    && `SAME(u_march.tail_count) && `SAME(u_march.descending) && `SAME(u_march.single_op)
    && `SAME(u_march.read_value) && `SAME(u_march.bist_busy) && `SAME(u_march.bist_done)
    && `SAME(u_march.slice_ready) && `SAME(u_march.col_mode) && `SAME(u_march.col_ce)
    && `SAME(u_march.col_we) && `SAME(u_march.col_addr) && `SAME(u_march.col_data)
    && `SAME(u_march.col_cmp) && `SAME(u_march.col_expect) && `SAME(u_march.col_clear);

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank_registers
    assign banks_equal[bank] =
         `SAME(g_bank[bank].u_bank.read_done) && `SAME(g_bank[bank].u_bank.capture)
      && `SAME(g_bank[bank].u_bank.compare_issue) && `SAME(g_bank[bank].u_bank.compare_now)
      && `SAME(g_bank[bank].u_bank.bist_fail) && `SAME(g_bank[bank].u_bank.expect_issue)
      && `SAME(g_bank[bank].u_bank.expect_now);
  end

  always_comb begin
    if (first) begin
      assume (registers_equal);
      for (int bank = 0; bank < 8; bank++)
        assume (banks_equal[bank]);
    end
    assert (registers_equal);
    for (int bank = 0; bank < 8; bank++)
      assert (banks_equal[bank]);
    assert (`SAME(u_combine.def_bank)
            || (gold.col_mode && gold.u_combine.wb_bank == '0 && !gold.drn_req));
  end

endmodule

`undef SAME
