// Start-up sequence of one x2 gearing group, run from ref_clk.
module toe_link_gear_start (
  input  logic clk,                      // ref_clk
  input  logic rst_n,
  input  logic hold,                     // synchronous; restart the sequence
  output logic stop,                     // to ECLKSYNCB
  output logic gear_reset,               // to CLKDIVF and every DDR cell of the group
  output logic ready,                    // sclk runs in phase with the DDR cells
  output logic clear                     // the divider has been held in reset for two cycles
);

  // The edge clock is stopped before the divider and the DDR cells leave reset
  // and restarted after, so all of them see the same first edge and agree on
  // the word phase.
  typedef enum logic [1:0] {RESET, RELEASE, START, RUN} state_t;
  state_t     state;
  logic [2:0] wait_count;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state      <= RESET;
      wait_count <= '0;
    end else if (hold) begin
      state      <= RESET;
      wait_count <= '0;
    end else begin
      wait_count <= wait_count + 3'd1;
      if (wait_count == 3'd7)
        case (state)
          RESET:   state <= RELEASE;
          RELEASE: state <= START;
          START:   state <= RUN;
          default: ;
        endcase
    end

  assign ready = (state == RUN);

  // GEARING CONTROLS
  // STOP and RST come straight from flops, and RST follows STOP by a cycle,
  // so the edge clock has stopped when the divider's reset rises. A held RST
  // keeps sclk low whatever the edge clock does, so a domain reset may be
  // cleared at once only after two cycles of RST.
  logic gear_reset_held;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stop            <= 1'b1;
      gear_reset      <= 1'b1;
      gear_reset_held <= 1'b0;
      clear           <= 1'b0;
    end else begin
      stop            <= (state == RESET) || (state == RELEASE);
      gear_reset      <= (state == RESET) && stop;
      gear_reset_held <= gear_reset;
      clear           <= gear_reset && gear_reset_held;
    end

endmodule
