// Limit register cleared asynchronously by a reset from another clock, sampled by a flop outside that reset.
module reset_check_async (
  input  logic       ref_clk,
  input  logic       eng_clk,
  input  logic       hold_n,
  input  logic       write,
  input  logic [3:0] value,
  output logic [3:0] limit_copy
);

  logic       ref_meta;
  logic       ref_rst_n;
  logic       kept_meta;
  logic       kept_rst_n;
  logic [3:0] limit;

  always_ff @(posedge ref_clk or negedge hold_n)
    if (!hold_n) {ref_rst_n, ref_meta} <= '0;
    else         {ref_rst_n, ref_meta} <= {ref_meta, 1'b1};

  always_ff @(posedge eng_clk or negedge ref_rst_n)
    if (!ref_rst_n) {kept_rst_n, kept_meta} <= '0;
    else            {kept_rst_n, kept_meta} <= {kept_meta, 1'b1};

  always_ff @(posedge eng_clk or negedge kept_rst_n)
    if (!kept_rst_n) limit <= 4'd5;
    else if (write)  limit <= value;

  always_ff @(posedge eng_clk)
    limit_copy <= limit;

endmodule
