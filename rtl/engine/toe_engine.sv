// Triggered-operation engine: router, four slices and the record arbiter.
module toe_engine import toe_pkg::*; (
  input  logic                     clk_src,
  output logic                     eng_clk,
  input  logic                     rst_n,
  output logic                     init_done,
  input  logic [SEQ_BITS-1:0]      cfg_seq_start,
  input  logic [LIMIT_BITS-1:0]    cfg_fanout_limit,
  input  logic [LIMIT_BITS-1:0]    cfg_chain_limit,

  input  logic [1:0]               in_valid,
  output logic                     in_ready,
  input  logic [511:0]             in_data,

  input  logic [1:0]               hdl_valid,
  input  logic [2*HANDLE_BITS-1:0] hdl_handle,
  output logic [1:0]               hdl_take,
  input  logic                     hdl_empty,
  output logic                     dw_valid,
  input  logic                     dw_ready,
  output logic [HANDLE_BITS-1:0]   dw_handle,
  output logic [255:0]             dw_data,
  output logic                     df_valid,
  input  logic                     df_ready,
  output logic [HANDLE_BITS-1:0]   df_handle,

  output logic                     rel_valid,
  input  logic                     rel_ready,
  output logic [REL_BITS-1:0]      rel_data,
  output logic                     rpl_valid,
  input  logic                     rpl_ready,
  output logic [RPL_BITS-1:0]      rpl_data,

  output logic [2*SLICES-1:0]      trc_valid,
  output logic [2*SLICES*TRACE_BITS-1:0] trc_data,
  output logic [SLICES-1:0]        trc_lost,

  output logic [SLICES-1:0]        stat_hold_step       // a hold step entered S2
);

  // CLOCK AND RESET
  toe_clkdiv divider (.clk_src, .rst_n, .clk_out(eng_clk));

  logic [1:0] reset_sync;
  logic       engine_rst_n;

  always_ff @(posedge eng_clk or negedge rst_n) begin
    if (!rst_n)
      reset_sync <= '0;
    else
      reset_sync <= {reset_sync[0], 1'b1};
  end

  assign engine_rst_n = reset_sync[1];

  // SLICE CONNECTIONS
  logic [SLICES-1:0]          slice_init_done;
  logic [2*SLICES-1:0]        slice_valid;
  logic [2*SLICES-1:0]        slice_space;
  logic [282*SLICES-1:0]      slice_data;
  logic [SEQ_BITS-1:0]        next_seq;
  logic [SLICES*SEQ_BITS-1:0] horizon;
  logic [SLICES*SEQ_BITS-1:0] release_horizon;
  logic [SLICES-1:0]          slice_rel_valid;
  logic [SLICES-1:0]          slice_rel_pop;
  logic [SLICES*REL_BITS-1:0] slice_rel_data;
  logic [SLICES-1:0]          slice_rpl_valid;
  logic [SLICES-1:0]          slice_rpl_pop;
  logic [SLICES*RPL_BITS-1:0] slice_rpl_data;
  logic [SLICES-1:0]          slice_ret_valid;
  logic [SLICES-1:0]          slice_ret_pop;
  logic [SLICES*HANDLE_BITS-1:0] slice_ret_handle;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLICES-1:0]          stat_walk_stall;     // not brought out of the engine
  logic [SLICES-1:0]          stat_queue_stall;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge eng_clk or negedge engine_rst_n) begin
    if (!engine_rst_n)
      init_done <= 1'b0;
    else
      init_done <= &slice_init_done;
  end

  // ROUTER
  logic [11:0]            live_valid;
  logic [12*SEQ_BITS-1:0] live_seq;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      live_valid[slice]              = slice_rel_valid[slice];
      live_valid[SLICES + slice]     = slice_rpl_valid[slice];
      live_valid[2*SLICES + slice]   = 1'b1;
      live_seq[SEQ_BITS*slice +: SEQ_BITS]            = slice_rel_data[REL_BITS*slice + REL_TRIGGER_LSB +: SEQ_BITS];
      live_seq[SEQ_BITS*(SLICES + slice) +: SEQ_BITS] = slice_rpl_data[RPL_BITS*slice + RPL_SEQ_LSB +: SEQ_BITS];
      live_seq[SEQ_BITS*(2*SLICES + slice) +: SEQ_BITS] = horizon[SEQ_BITS*slice +: SEQ_BITS];
    end
  end

  toe_router router (
    .clk(eng_clk), .rst_n(engine_rst_n), .cfg_seq_start, .enable(init_done),
    .in_valid, .in_ready, .in_data,
    .hdl_valid, .hdl_handle, .hdl_take, .hdl_empty,
    .dw_valid, .dw_ready, .dw_handle, .dw_data,
    .slice_valid, .slice_space, .slice_data, .next_seq,
    .live_valid, .live_seq);

  // SLICES
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    toe_slice #(.SLICE_INDEX(2'(slice))) slice_unit (
      .clk(eng_clk), .rst_n(engine_rst_n),
      .cfg_fanout_limit, .cfg_chain_limit,
      .init_done(slice_init_done[slice]),
      .in_valid(slice_valid[2*slice +: 2]),
      .in_space(slice_space[2*slice +: 2]),
      .in_data(slice_data[282*slice +: 282]),
      .next_seq,
      .horizon(horizon[SEQ_BITS*slice +: SEQ_BITS]),
      .release_horizon(release_horizon[SEQ_BITS*slice +: SEQ_BITS]),
      .rel_valid(slice_rel_valid[slice]), .rel_pop(slice_rel_pop[slice]),
      .rel_data(slice_rel_data[REL_BITS*slice +: REL_BITS]),
      .rpl_valid(slice_rpl_valid[slice]), .rpl_pop(slice_rpl_pop[slice]),
      .rpl_data(slice_rpl_data[RPL_BITS*slice +: RPL_BITS]),
      .ret_valid(slice_ret_valid[slice]), .ret_pop(slice_ret_pop[slice]),
      .ret_handle(slice_ret_handle[HANDLE_BITS*slice +: HANDLE_BITS]),
      .stat_walk_stall(stat_walk_stall[slice]),
      .stat_queue_stall(stat_queue_stall[slice]),
      .stat_hold_step(stat_hold_step[slice]),
      .trc_valid(trc_valid[2*slice +: 2]),
      .trc_data(trc_data[2*TRACE_BITS*slice +: 2*TRACE_BITS]),
      .trc_lost(trc_lost[slice]));
  end

  // ARBITER
  toe_arbiter arbiter (
    .clk(eng_clk), .rst_n(engine_rst_n), .horizon, .release_horizon,
    .slice_rel_valid, .slice_rel_pop, .slice_rel_data,
    .slice_rpl_valid, .slice_rpl_pop, .slice_rpl_data,
    .slice_ret_valid, .slice_ret_pop, .slice_ret_handle,
    .rel_valid, .rel_ready, .rel_data,
    .rpl_valid, .rpl_ready, .rpl_data,
    .df_valid, .df_ready, .df_handle);

endmodule
