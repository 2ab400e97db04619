// Kept limit loaded on a write flag with no term of the reset net.
module reset_check_unblocked (
  input  logic       eng_clk,
  input  logic       hold_n,
  input  logic       write,
  input  logic [3:0] value,
  output logic [3:0] limit
);

  logic meta;
  logic rst_n;
  (* keep *) logic write_q;

  always_ff @(posedge eng_clk)
    {rst_n, meta} <= {meta, hold_n};

  always_ff @(posedge eng_clk or negedge rst_n)
    if (!rst_n) write_q <= 1'b0;
    else        write_q <= write;

  always_ff @(posedge eng_clk)
    if (write_q) limit <= value;

endmodule
