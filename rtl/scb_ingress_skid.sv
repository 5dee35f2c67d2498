// Two-entry skid buffer on one ingress port, with a registered ready.
module scb_ingress_skid (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        rst_async_n,  // raw core reset pin
  input  logic        open,        // registered: slices ready and no BIST
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_llr,
  input  logic [39:0] in_tag,
  output logic        head_valid,
  output logic [63:0] head_llr,
  output logic [39:0] head_tag,
  input  logic        head_pop,
  output logic        empty
);

  // The pop comes late from the switch arbiters and in_valid late from the
  // port, so neither reaches the data enables. The free entry under the write
  // pointer takes the port data in every cycle that ready is high, and only
  // the pointers and the count follow the handshake.
  logic [1:0][63:0] entry_llr;
  logic [1:0][39:0] entry_tag;
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             push;
  logic             hold;

  // RESET STOP
  // Ready falls from the raw pin, because the stretched reset arrives four
  // cycles later and a word taken meanwhile would be flushed.
  scb_reset_guard u_reset_guard (
    .clk         (clk_core),
    .rst_async_n (rst_async_n),
    .hold        (hold)
  );

  assign push = in_valid && in_ready;
  assign head_valid = (count != 2'd0);
  assign empty = !head_valid;
  assign head_llr = entry_llr[read_pointer];
  assign head_tag = entry_tag[read_pointer];

  always_comb begin
    count_next = count;
    if (push && !head_pop) begin
      count_next = count + 2'd1;
    end else if (head_pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (head_pop) begin
        read_pointer <= !read_pointer;
      end
      count <= count_next;
      in_ready <= open && !hold && (count_next != 2'd2);
    end
  end

  always_ff @(posedge clk_core) begin
    if (in_ready) begin
      entry_llr[write_pointer] <= in_llr;
      entry_tag[write_pointer] <= in_tag;
    end
  end

endmodule
