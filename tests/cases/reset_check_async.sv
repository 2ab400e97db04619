// Kept limit loaded on a write flag that a reset asserted at any instant clears.
module reset_check_async (
  input  logic       eng_clk,
  input  logic       hold_n,
  input  logic       write,
  input  logic [3:0] value,
  output logic [3:0] limit
);

  logic meta;
  logic rst_n;
  (* keep *) logic write_q;

  always_ff @(posedge eng_clk or negedge hold_n)
    if (!hold_n) {rst_n, meta} <= '0;
    else         {rst_n, meta} <= {meta, 1'b1};

  always_ff @(posedge eng_clk or negedge rst_n)
    if (!rst_n) write_q <= 1'b0;
    else        write_q <= write;

  always_ff @(posedge eng_clk)
    if (write_q && rst_n) limit <= value;

endmodule
