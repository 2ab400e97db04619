// Limit register cleared synchronously from a two-flop synchronizer of a reset from another clock.
module reset_check_sync (
  input  logic       ref_clk,
  input  logic       eng_clk,
  input  logic       hold_n,
  input  logic       write,
  input  logic [3:0] value,
  output logic [3:0] limit_copy
);

  logic       ref_meta;
  logic       ref_rst_n;
  logic [1:0] kept_sync;
  logic [3:0] limit;

  always_ff @(posedge ref_clk or negedge hold_n)
    if (!hold_n) {ref_rst_n, ref_meta} <= '0;
    else         {ref_rst_n, ref_meta} <= {ref_meta, 1'b1};

  always_ff @(posedge eng_clk)
    kept_sync <= {kept_sync[0], ref_rst_n};

  always_ff @(posedge eng_clk)
    if (!kept_sync[1]) limit <= 4'd5;
    else if (write)    limit <= value;

  always_ff @(posedge eng_clk)
    limit_copy <= limit;

endmodule
