// Kept limit loaded, on an enable from outside, from a register that samples cleared data.
module reset_check_chain (
  input  logic       eng_clk,
  input  logic       hold_n,
  input  logic       write,
  input  logic       update,
  input  logic [3:0] value,
  output logic [3:0] limit
);

  logic meta;
  logic rst_n;
  (* keep *) logic write_q;
  logic [3:0] value_q;
  logic [3:0] staged;

  always_ff @(posedge eng_clk)
    {rst_n, meta} <= {meta, hold_n};

  always_ff @(posedge eng_clk or negedge rst_n)
    if (!rst_n) begin
      write_q <= 1'b0;
      value_q <= '0;
    end else begin
      write_q <= write;
      value_q <= value;
    end

  always_ff @(posedge eng_clk)
    staged <= write_q ? value_q : staged;

  always_ff @(posedge eng_clk)
    if (update) limit <= staged;

endmodule
