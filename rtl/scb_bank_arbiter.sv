// One operation per bank and edge: deferred write, combine read, write-back, then drain.
module scb_bank_arbiter (
  // COMBINE
  input  logic [10:0]  rd_addr,        // E5 word that wants its read
  input  logic [7:0]   rd_bank,        // one-hot bank of each operation, zero when not valid
  input  logic [10:0]  wb_addr,        // E9 write-back
  input  logic [7:0]   wb_bank,
  input  logic [63:0]  wb_data,
  input  logic [10:0]  def_addr,       // write-back that waited one edge
  input  logic [7:0]   def_bank,
  input  logic [63:0]  def_data,
  output logic         wb_defer,

  // DRAIN
  input  logic         drn_req,
  input  logic         drn_write,
  input  logic [10:0]  drn_addr,
  output logic         drn_gnt,

  // BANKS
  output logic [7:0]   bank_ce,
  output logic [7:0]   bank_we,
  output logic [63:0]  bank_addr,
  output logic [511:0] bank_wd
);

  logic [7:0] drain_bank;
  logic [7:0] busy_bank;

  // A stalled read sits in the bank of the deferred write, which wins there, so
  // the stall itself is not needed in this unit.
  assign wb_defer = |(wb_bank & (def_bank | rd_bank));

  // The drain looks at the map word whether or not it stalls, which keeps the
  // stall out of the grant. A stalled word only costs the drain that one edge.
  assign busy_bank = rd_bank | wb_bank | def_bank;
  assign drain_bank = 8'(1) << drn_addr[2:0];
  assign drn_gnt = drn_req && !busy_bank[drn_addr[2:0]];

  // BANK SELECT
  // A write-back whose bank holds neither the deferred write nor a read goes
  // ahead, so each bank decides from its own one-hot bits.
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic def_hit;
    logic read_hit;
    logic wb_hit;
    logic drain_hit;

    assign def_hit = def_bank[bank];
    assign read_hit = rd_bank[bank] && !def_hit;
    assign wb_hit = wb_bank[bank] && !def_hit && !read_hit;
    assign drain_hit = drn_gnt && drain_bank[bank];

    assign bank_ce[bank] = def_hit || read_hit || wb_bank[bank] || drain_hit;
    assign bank_we[bank] = def_hit || wb_hit || (drain_hit && drn_write);

    always_comb begin
      if (def_hit)
        bank_addr[8*bank +: 8] = def_addr[10:3];
      else if (read_hit)
        bank_addr[8*bank +: 8] = rd_addr[10:3];
      else if (wb_bank[bank])
        bank_addr[8*bank +: 8] = wb_addr[10:3];
      else
        bank_addr[8*bank +: 8] = drn_addr[10:3];
    end

    // A drain clear writes zero, and no write-back is in its bank.
    assign bank_wd[64*bank +: 64] = def_hit ? def_data : (wb_bank[bank] ? wb_data : 64'd0);
  end

endmodule
