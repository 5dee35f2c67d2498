// Host side of the register port for the check testbenches, included in a module that declares clk_reg and the rp_ signals.

int reg_wait_limit = 4000;     // clk_reg cycles for either phase of an access

task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata);
  int waited;

  // REQUEST
  @(negedge clk_reg);
  rp_write = write;
  rp_addr = address;
  rp_wdata = wdata;
  rp_req = 1'b1;

  // ACKNOWLEDGE
  waited = 0;
  while (rp_ack !== 1'b1) begin
    @(negedge clk_reg);
    waited++;
    if (waited > reg_wait_limit) begin
      $display("CHECK FAIL");
      $fatal(1, "no rp_ack for address %04h in %0d clk_reg cycles", address, reg_wait_limit);
    end
  end
  rdata = rp_rdata;
  rp_req = 1'b0;

  // RELEASE
  waited = 0;
  while (rp_ack !== 1'b0) begin
    @(negedge clk_reg);
    waited++;
    if (waited > reg_wait_limit) begin
      $display("CHECK FAIL");
      $fatal(1, "rp_ack for address %04h stays high", address);
    end
  end
endtask

task automatic reg_write(input logic [15:0] address, input logic [31:0] wdata);
  logic [31:0] ignored;
  reg_access(1'b1, address, wdata, ignored);
endtask

task automatic reg_read(input logic [15:0] address, output logic [31:0] rdata);
  reg_access(1'b0, address, 32'd0, rdata);
endtask

// STATUS[0] rises when every slice has cleared its memories after reset.
task automatic wait_slices_ready();
  logic [31:0] status;
  int polls = 0;
  do begin
    reg_read(16'h0001, status);
    polls++;
    if (polls > 200) begin
      $display("CHECK FAIL");
      $fatal(1, "slices not ready after %0d reads of STATUS (last %08h)", polls, status);
    end
  end while (status[0] !== 1'b1);
endtask
