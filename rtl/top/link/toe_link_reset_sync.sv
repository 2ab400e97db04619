// Reset synchronizer: a request is asserted and released on the second edge, a held divider clears at once.
module toe_link_reset_sync (
  input  logic clk,
  input  logic arst_n,                   // only while the gearing holds clk low
  input  logic request_n,                // asynchronous level
  output logic rst_n
);

  logic stage;

  always_ff @(posedge clk or negedge arst_n)
    if (!arst_n) {rst_n, stage} <= 2'b00;
    else         {rst_n, stage} <= {stage, request_n};

endmodule
