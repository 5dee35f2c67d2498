// Ingress switch: per-slice round-robin arbiters over the port heads, with slice credits.
module scb_ingress_switch
  import scb_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_n,
  input  logic [3:0]                  head_valid,
  input  logic [3:0][63:0]            head_llr,
  input  logic [3:0][39:0]            head_tag,
  output logic [3:0]                  head_pop,
  input  logic [SLICES-1:0]           slice_ready,   // registered at the slice ports
  input  logic [SLICES-1:0]           credit_return, // from the port registers or the midway stage
  output logic [3:0]                  bus_valid,
  output logic [3:0][2:0]             bus_slice,
  output logic [3:0][63:0]            bus_llr,
  output logic [3:0][SLICE_TAG_BITS-1:0] bus_tag,
  output logic                        credits_full   // every slice loaded and holding all its credits
);

  localparam int COUNT_BITS = $clog2(SLICE_FIFO_DEPTH + 1);

  logic [SLICES-1:0]                 credit_q;
  logic [SLICES-1:0][COUNT_BITS-1:0] credit_count;
  logic [SLICES-1:0]                 credit_loaded;
  logic [SLICES-1:0]                 has_credit;
  logic [SLICES-1:0][1:0]            last_port;
  logic [SLICES-1:0][3:0]            request;
  logic [SLICES-1:0][3:0]            grant;
  logic [SLICES-1:0]                 take;

  function automatic logic [3:0] round_robin(input logic [3:0] req, input logic [1:0] last);
    logic [3:0] pick;
    logic [1:0] index;
    pick = '0;
    for (int step = 1; step <= 4; step++) begin
      index = last + 2'(step);
      if (req[index] && (pick == '0)) begin
        pick[index] = 1'b1;
      end
    end
    return pick;
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] onehot);
    logic [1:0] index;
    index = '0;
    for (int port = 0; port < 4; port++) begin
      if (onehot[port]) begin
        index = 2'(port);
      end
    end
    return index;
  endfunction

  // ARBITRATION
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      has_credit[slice] = (credit_count[slice] != '0);
      for (int port = 0; port < 4; port++) begin
        request[slice][port] = head_valid[port] && (head_tag[port][9:7] == 3'(slice)) && has_credit[slice];
      end
      grant[slice] = round_robin(request[slice], last_port[slice]);
      take[slice] = |grant[slice];
    end
    for (int port = 0; port < 4; port++) begin
      head_pop[port] = 1'b0;
      for (int slice = 0; slice < SLICES; slice++) begin
        head_pop[port] = head_pop[port] || grant[slice][port];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      last_port <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (take[slice]) begin
          last_port[slice] <= encode(grant[slice]);
        end
      end
    end
  end

  // CREDITS
  // A slice's count stays at zero until its ready level is seen, then loads
  // the full FIFO depth once. Credits that arrive before that are dropped.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      credit_q <= '0;
      credit_count <= '0;
      credit_loaded <= '0;
      credits_full <= 1'b0;
    end else begin
      credit_q <= credit_return;
      for (int slice = 0; slice < SLICES; slice++) begin
        if (!slice_ready[slice]) begin
          credit_count[slice] <= '0;
          credit_loaded[slice] <= 1'b0;
        end else if (!credit_loaded[slice]) begin
          credit_count[slice] <= COUNT_BITS'(SLICE_FIFO_DEPTH);
          credit_loaded[slice] <= 1'b1;
        end else if (credit_q[slice] && !take[slice]) begin
          credit_count[slice] <= credit_count[slice] + 1'b1;
        end else if (!credit_q[slice] && take[slice]) begin
          credit_count[slice] <= credit_count[slice] - 1'b1;
        end
      end
      credits_full <= 1'b1;
      for (int slice = 0; slice < SLICES; slice++) begin
        if (!credit_loaded[slice] || (credit_count[slice] != COUNT_BITS'(SLICE_FIFO_DEPTH))) begin
          credits_full <= 1'b0;
        end
      end
    end
  end

  // BUS REGISTERS
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      bus_valid <= '0;
    end else begin
      bus_valid <= head_pop;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int port = 0; port < 4; port++) begin
      bus_slice[port] <= head_tag[port][9:7];
      bus_llr[port] <= head_llr[port];
      bus_tag[port] <= {head_tag[port][39:10], head_tag[port][6:0]};
    end
  end

endmodule
