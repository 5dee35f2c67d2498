// March C- engine for the slice macros, also used to clear them after reset.
module scb_march (
  input  logic       clk,
  input  logic       rst_n,

  // CONTROL
  input  logic       bist_start,
  input  logic       slice_idle,
  output logic       bist_busy,
  output logic       bist_done,
  output logic       slice_ready,
  output logic       map_hold,

  // COLLARS
  output logic       col_mode,
  output logic       col_ce,
  output logic       col_we,
  output logic [7:0] col_addr,
  output logic       col_data,
  output logic       col_cmp,
  output logic       col_expect,
  output logic       col_clear
);

  typedef enum logic [1:0] {
    CLEAR,
    READY,
    MARCH,
    TAIL
  } state_t;

  state_t     state;
  logic       start_seen;
  logic [2:0] element;        // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  logic [7:0] address;
  logic       address_last;   // the last address of the element
  logic       second_op;
  logic [1:0] tail_count;
  logic       element_end;
  logic       descending;     // properties of the current element
  logic       single_op;
  logic       read_value;

  assign element_end = (single_op || second_op) && address_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
    end else begin
      start_seen <= bist_start;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLEAR;
      element <= '0;
      descending <= 1'b0;
      single_op <= 1'b1;
      read_value <= 1'b0;
      address <= '0;
      address_last <= 1'b0;
      second_op <= 1'b0;
      tail_count <= '0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      slice_ready <= 1'b0;
    end else begin
      case (state)
        CLEAR: begin
          address <= address + 8'd1;
          if (address == 8'd255) begin
            state <= READY;
          end
        end
        READY: begin
          slice_ready <= 1'b1;
          if (start_seen && slice_idle) begin
            element <= '0;
            descending <= 1'b0;
            single_op <= 1'b1;
            read_value <= 1'b0;
            address <= '0;
            address_last <= 1'b0;
            second_op <= 1'b0;
            bist_busy <= 1'b1;
            bist_done <= 1'b0;
            state <= MARCH;
          end
        end
        MARCH: begin
          if (element_end) begin
            second_op <= 1'b0;
            if (element == 3'd5) begin
              tail_count <= 2'd3;
              state <= TAIL;
            end else begin
              element <= element + 3'd1;
              descending <= (element == 3'd2) || (element == 3'd3);
              single_op <= element == 3'd4;
              read_value <= (element == 3'd1) || (element == 3'd3);
              address <= ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;
              address_last <= 1'b0;
            end
          end else if (single_op || second_op) begin
            second_op <= 1'b0;
            address <= address + (descending ? 8'hff : 8'h01);
            address_last <= descending ? (address == 8'd1) : (address == 8'd254);
          end else begin
            second_op <= 1'b1;
          end
        end
        TAIL: begin
          tail_count <= tail_count - 2'd1;
          if (tail_count == 2'd0) begin
            bist_busy <= 1'b0;
            bist_done <= 1'b1;
            state <= READY;
          end
        end
        default: begin
          state <= READY;
        end
      endcase
    end
  end

  // COLLAR OPERATION
  // Registered, so the collar sees each operation one cycle after the sequence step that chose it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      col_mode <= 1'b1;
      col_ce <= 1'b0;
      col_we <= 1'b0;
      col_addr <= '0;
      col_data <= 1'b0;
      col_cmp <= 1'b0;
      col_expect <= 1'b0;
      col_clear <= 1'b0;
    end else begin
      col_mode <= (state == CLEAR) || (state == MARCH) || (state == TAIL) || ((state == READY) && start_seen && slice_idle);
      col_ce <= (state == CLEAR) || (state == MARCH);
      col_we <= (state == CLEAR) || ((state == MARCH) && (single_op ? (element == 3'd0) : second_op));
      col_addr <= address;
      col_data <= (state == MARCH) && (second_op ? !read_value : 1'b0);
      col_cmp <= (state == MARCH) && !second_op && (element != 3'd0);
      col_expect <= read_value;
      col_clear <= (state == READY) && start_seen && slice_idle;
    end
  end

  assign map_hold = !slice_ready || bist_busy;

endmodule
