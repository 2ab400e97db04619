// Kept limit behind a geared reset net that a held divider reset clears at once.
module reset_check_gated (
  input  logic       ref_clk,
  input  logic       eclk,
  input  logic       restart,
  input  logic       declared,
  input  logic       hold_n,
  input  logic       write,
  input  logic       update,
  input  logic [3:0] value,
  output logic [3:0] limit
);

  // GEARING
  logic sclk;
  logic gear_reset, gear_reset_held, clear;

  CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(gear_reset), .ALIGNWD(1'b0), .CDIVX(sclk));

  always_ff @(posedge ref_clk) begin
    gear_reset      <= restart;
    gear_reset_held <= gear_reset;
    clear           <= gear_reset && gear_reset_held;
  end

  // RESET NET
  logic meta;
  logic rst_n;

  always_ff @(posedge sclk or posedge clear)
    if (clear) {rst_n, meta} <= 2'b00;
    else       {rst_n, meta} <= {meta, hold_n};

  // KEPT REGISTER
  (* keep *) logic write_q;
  logic [3:0] value_q;
  logic [3:0] staged;

  always_ff @(posedge sclk or negedge rst_n)
    if (!rst_n) begin
      write_q <= 1'b0;
      value_q <= '0;
    end else begin
      write_q <= write;
      value_q <= value;
    end

  always_ff @(posedge sclk)
    staged <= value_q;

  always_ff @(posedge sclk)
    if (rst_n && (write_q || update)) limit <= write_q ? value_q : staged;

endmodule
