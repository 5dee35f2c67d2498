// One operation per bank and edge: deferred write, combine read, write-back, then drain.
module scb_bank_arbiter (
  // COMBINE
  input  logic         rd_valid,       // E5 word that wants its read
  input  logic [10:0]  rd_addr,
  input  logic         wb_valid,       // E9 write-back
  input  logic [10:0]  wb_addr,
  input  logic [63:0]  wb_data,
  input  logic         def_valid,      // write-back that waited one edge
  input  logic [10:0]  def_addr,
  input  logic [63:0]  def_data,
  output logic         stall,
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

  logic read_go;
  logic wb_go;
  logic drain_busy;

  assign stall = rd_valid && def_valid && (rd_addr[2:0] == def_addr[2:0]);
  assign read_go = rd_valid && !stall;

  assign wb_defer = wb_valid
                 && ((def_valid && (def_addr[2:0] == wb_addr[2:0]))
                  || (read_go && (rd_addr[2:0] == wb_addr[2:0])));
  assign wb_go = wb_valid && !wb_defer;

  // The drain looks at rd_valid rather than read_go to keep the stall compare out
  // of the grant path. A stalled word only costs the drain that one edge.
  assign drain_busy = (rd_valid && (rd_addr[2:0] == drn_addr[2:0]))
                   || (wb_valid && (wb_addr[2:0] == drn_addr[2:0]))
                   || (def_valid && (def_addr[2:0] == drn_addr[2:0]));
  assign drn_gnt = drn_req && !drain_busy;

  // BANK SELECT
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic def_hit;
    logic read_hit;
    logic wb_hit;
    logic drain_hit;

    assign def_hit = def_valid && (def_addr[2:0] == 3'(bank));
    assign read_hit = read_go && (rd_addr[2:0] == 3'(bank));
    assign wb_hit = wb_go && (wb_addr[2:0] == 3'(bank));
    assign drain_hit = drn_gnt && (drn_addr[2:0] == 3'(bank));

    assign bank_ce[bank] = def_hit || read_hit || wb_hit || drain_hit;
    assign bank_we[bank] = def_hit || wb_hit || (drain_hit && drn_write);

    always_comb begin
      if (def_hit)
        bank_addr[8*bank +: 8] = def_addr[10:3];
      else if (read_hit)
        bank_addr[8*bank +: 8] = rd_addr[10:3];
      else if (wb_hit)
        bank_addr[8*bank +: 8] = wb_addr[10:3];
      else
        bank_addr[8*bank +: 8] = drn_addr[10:3];
    end

    assign bank_wd[64*bank +: 64] = def_hit ? def_data : (wb_hit ? wb_data : 64'd0);
  end

endmodule
