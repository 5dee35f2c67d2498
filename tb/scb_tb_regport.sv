// Host side of the four-phase register port on clk_reg.
`timescale 1ns/1ps

module scb_tb_regport (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  output logic        rp_req,
  output logic        rp_write,
  output logic [15:0] rp_addr,
  output logic [31:0] rp_wdata,
  input  logic        rp_ack,
  input  logic [31:0] rp_rdata
);
  import scb_tb_pkg::*;

  int limit = 4000;             // clk_reg cycles a phase may take
  longint accesses = 0;
  longint raised_cycle = 0;     // clk_core cycle of the last rise of rp_req
  longint acked_cycle = 0;      // clk_core cycle of the last rp_ack seen high

  initial begin
    rp_req = 1'b0;
    rp_write = 1'b0;
    rp_addr = '0;
    rp_wdata = '0;
  end

  // Drives and samples at the falling edge of clk_reg, away from the edge where the flops of the block change.
  // Status is 0 when rst_reg_n cut the access short and 2 on a time-out.
  task automatic access(input bit write, input int address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output int status);
    int cycles;
    rdata = '0;
    status = 1;

    // REQUEST
    @(negedge clk_reg);
    rp_req = 1'b1;
    rp_write = write;
    rp_addr = address[15:0];
    rp_wdata = wdata;
    raised_cycle = cycle;

    // ACKNOWLEDGE
    cycles = 0;
    do begin
      @(negedge clk_reg);
      cycles++;
    end while (!rp_ack && rst_reg_n && cycles < limit);
    if (!rst_reg_n) begin
      rp_req = 1'b0;
      status = 0;
      return;
    end
    if (!rp_ack) begin
      fail($sformatf("register %s of %04h: no rp_ack in %0d clk_reg cycles", write ? "write" : "read", address, limit));
      rp_req = 1'b0;
      status = 2;
      return;
    end
    rdata = rp_rdata;
    acked_cycle = cycle;
    rp_req = 1'b0;

    // RELEASE
    cycles = 0;
    do begin
      @(negedge clk_reg);
      cycles++;
    end while (rp_ack && rst_reg_n && cycles < limit);
    if (!rst_reg_n) begin
      rp_req = 1'b0;
      status = 0;
      return;
    end
    if (rp_ack) begin
      fail($sformatf("register access to %04h: rp_ack held high after rp_req fell", address));
      status = 2;
      return;
    end
    accesses++;
  endtask

endmodule
