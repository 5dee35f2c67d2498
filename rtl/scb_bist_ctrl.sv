// Starts March C- on every slice together and collects the result.
module scb_bist_ctrl
  import scb_pkg::*;
(
  input  logic                                      clk_core,
  input  logic                                      rst_n,
  input  logic                                      start,        // accepted start, block idle
  input  logic                                      idle,         // registered block idle
  input  logic [SLICES-1:0]                         slice_busy,
  input  logic [SLICES-1:0]                         slice_done,
  input  logic [SLICES-1:0][MACROS_PER_SLICE-1:0]   slice_fail,
  output logic                                      bist_start,   // pulse to every slice port
  output logic                                      busy,
  output logic                                      done,
  output logic                                      pass,
  output logic [15:0]                               cycles,
  output logic [SLICES*MACROS_PER_SLICE-1:0]        fail
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    WAIT_IDLE,
    LAUNCH,
    RUN
  } state_t;

  // Ingress ready falls two cycles after busy rises, and a word taken in that
  // window shows in the idle flag one cycle later. Eight cycles cover that
  // before idle is checked again. After launch, the same wait covers the
  // start pulse reaching the slices and their busy flags coming back.
  localparam int WAIT_CYCLES = 8;

  state_t     state;
  logic [3:0] wait_count;

  assign busy = (state != IDLE);
  assign fail = slice_fail;
  assign pass = done && (slice_fail == '0);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      bist_start <= 1'b0;
      done <= 1'b0;
    end else begin
      bist_start <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SETTLE;
            wait_count <= 4'(WAIT_CYCLES - 1);
            done <= 1'b0;
          end
        end
        SETTLE: begin
          wait_count <= wait_count - 1'b1;
          if (wait_count == '0) begin
            state <= WAIT_IDLE;
          end
        end
        WAIT_IDLE: begin
          if (idle) begin
            bist_start <= 1'b1;
            wait_count <= 4'(WAIT_CYCLES - 1);
            state <= LAUNCH;
          end
        end
        LAUNCH: begin
          wait_count <= wait_count - 1'b1;
          if (wait_count == '0) begin
            state <= RUN;
          end
        end
        default: begin
          if ((&slice_done) && !(|slice_busy)) begin
            done <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Counted from the accepted start, so the settle and launch waits are included.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cycles <= '0;
    end else if ((state == IDLE) && start) begin
      cycles <= 16'd1;
    end else if (busy && !(&cycles)) begin
      cycles <= cycles + 1'b1;
    end
  end

endmodule
