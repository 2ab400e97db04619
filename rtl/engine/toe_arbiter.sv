// Merges the slices' release and reply records into sequence order.
module toe_arbiter import toe_pkg::*; (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [SLICES*SEQ_BITS-1:0]  horizon,
  input  logic [SLICES*SEQ_BITS-1:0]  release_horizon,

  // SLICE RELEASE HEADS
  input  logic [SLICES-1:0]           slice_rel_valid,
  output logic [SLICES-1:0]           slice_rel_pop,
  input  logic [SLICES*REL_BITS-1:0]  slice_rel_data,

  // SLICE REPLY HEADS
  input  logic [SLICES-1:0]           slice_rpl_valid,
  output logic [SLICES-1:0]           slice_rpl_pop,
  input  logic [SLICES*RPL_BITS-1:0]  slice_rpl_data,

  // SLICE HANDLE RETURNS
  input  logic [SLICES-1:0]           slice_ret_valid,
  output logic [SLICES-1:0]           slice_ret_pop,
  input  logic [SLICES*HANDLE_BITS-1:0] slice_ret_handle,

  // ENGINE OUTPUTS
  output logic                        rel_valid,
  input  logic                        rel_ready,
  output logic [REL_BITS-1:0]         rel_data,
  output logic                        rpl_valid,
  input  logic                        rpl_ready,
  output logic [RPL_BITS-1:0]         rpl_data,
  output logic                        df_valid,
  input  logic                        df_ready,
  output logic [HANDLE_BITS-1:0]      df_handle
);

  // MERGES
  // A head may leave when it is older than every other valid head and older
  // than every other slice's horizon. Releases are judged against the
  // release horizons, which pass messages that push no release record, and
  // replies against the horizons. The own horizon is left out because it
  // can be the head's own message, still walking and waiting for FIFO room
  // that only this pop makes. Heads of two slices never hold the same
  // number, so their compare needs no equality term.
  function automatic logic [SLICES-1:0] merge_winner(input logic [SLICES-1:0] valid,
                                                     input logic [SLICES*SEQ_BITS-1:0] key,
                                                     input logic [SLICES*SEQ_BITS-1:0] limit);
    logic [SLICES-1:0] winner;
    logic [SLICES-1:0] older [SLICES];
    logic [SEQ_BITS-1:0] difference;

    for (int slice = 0; slice < SLICES; slice++)
      for (int other = slice + 1; other < SLICES; other++) begin
        difference = key[SEQ_BITS*other +: SEQ_BITS] - key[SEQ_BITS*slice +: SEQ_BITS];
        older[slice][other] = !difference[SEQ_BITS-1];
        older[other][slice] = difference[SEQ_BITS-1];
      end

    for (int slice = 0; slice < SLICES; slice++) begin
      winner[slice] = valid[slice];
      for (int other = 0; other < SLICES; other++)
        if (other != slice) begin
          if (!seq_before(key[SEQ_BITS*slice +: SEQ_BITS], limit[SEQ_BITS*other +: SEQ_BITS]))
            winner[slice] = 1'b0;
          if (valid[other] && !older[slice][other])
            winner[slice] = 1'b0;
        end
    end
    return winner;
  endfunction

  logic [SLICES*SEQ_BITS-1:0] rel_key;
  logic [SLICES*SEQ_BITS-1:0] rpl_key;
  logic [SLICES-1:0]          rel_winner;
  logic [SLICES-1:0]          rpl_winner;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      rel_key[SEQ_BITS*slice +: SEQ_BITS] = slice_rel_data[REL_BITS*slice + REL_TRIGGER_LSB +: SEQ_BITS];
      rpl_key[SEQ_BITS*slice +: SEQ_BITS] = slice_rpl_data[RPL_BITS*slice + RPL_SEQ_LSB +: SEQ_BITS];
    end
    rel_winner = merge_winner(slice_rel_valid, rel_key, release_horizon);
    rpl_winner = merge_winner(slice_rpl_valid, rpl_key, horizon);
  end

  // Winning records
  logic [REL_BITS-1:0]    rel_next;
  logic [RPL_BITS-1:0]    rpl_next;
  logic                   rpl_returns_handle;

  always_comb begin
    rel_next = '0;
    rpl_next = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (rel_winner[slice])
        rel_next = slice_rel_data[REL_BITS*slice +: REL_BITS];
      if (rpl_winner[slice])
        rpl_next = slice_rpl_data[RPL_BITS*slice +: RPL_BITS];
    end
    rpl_returns_handle = !rpl_next[RPL_KIND_LSB]
                      && (rpl_next[RPL_STATUS_LSB +: 3] == ST_CHAIN_FULL
                          || rpl_next[RPL_STATUS_LSB +: 3] == ST_FANOUT
                          || rpl_next[RPL_STATUS_LSB +: 3] == ST_WALK_LIMIT);
  end

  // OUTPUT BUFFERS
  // Each output has a register and a skid register, so a pop depends only on
  // registered state. A rejected POST's reply pops only when the handle
  // return has room as well, and the two then leave independently.
  logic rel_skid_valid;
  logic rpl_skid_valid;
  logic df_skid_valid;
  logic rpl_pop;

  assign rpl_pop = |rpl_winner && !rpl_skid_valid && !(rpl_returns_handle && df_skid_valid);

  assign slice_rpl_pop = rpl_pop ? rpl_winner : '0;

  // Release pop a cycle after the judgement
  // The winner is registered and popped in the next cycle, so that no path
  // runs from one slice's flip-flops through the merge into another slice's
  // FIFO. No merge is judged in the pop cycle, while the winner's old head
  // is still shown. The winner stays the oldest record, because a record
  // pushed later by another slice has a trigger past that slice's
  // release_horizon, which the winner was before. The skid register stays
  // empty in between, since only the pop pushes.
  logic                rel_judge;
  logic                rel_judged;
  logic [SLICES-1:0]   rel_taken;
  logic [REL_BITS-1:0] rel_taken_data;

  assign rel_judge = |rel_winner && !rel_skid_valid && !rel_judged;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rel_judged <= 1'b0;
      rel_taken  <= '0;
    end else begin
      rel_judged <= rel_judge;
      rel_taken  <= rel_judge ? rel_winner : '0;
    end

  always_ff @(posedge clk)
    if (rel_judge)
      rel_taken_data <= rel_next;

  assign slice_rel_pop = rel_taken;

  toe_skid #(.WIDTH(REL_BITS)) rel_buffer (
    .clk, .rst_n,
    .push(rel_judged), .push_data(rel_taken_data), .skid_valid(rel_skid_valid),
    .out_valid(rel_valid), .out_ready(rel_ready), .out_data(rel_data));

  toe_skid #(.WIDTH(RPL_BITS)) rpl_buffer (
    .clk, .rst_n,
    .push(rpl_pop), .push_data(rpl_next), .skid_valid(rpl_skid_valid),
    .out_valid(rpl_valid), .out_ready(rpl_ready), .out_data(rpl_data));

  logic                   reject_valid;
  logic [HANDLE_BITS-1:0] reject_handle;
  logic                   reclaim_select;   // df shows the reclaimed handle

  toe_skid #(.WIDTH(HANDLE_BITS)) df_buffer (
    .clk, .rst_n,
    .push(rpl_pop && rpl_returns_handle), .push_data(rpl_next[RPL_HANDLE_LSB +: HANDLE_BITS]),
    .skid_valid(df_skid_valid),
    .out_valid(reject_valid), .out_ready(df_ready && !reclaim_select), .out_data(reject_handle));

  // RECLAIMED HANDLES
  // Each slice's reclaims keep their order, and the slices are taken lowest
  // first into a buffer of their own. A rejected POST's handle goes ahead of
  // a reclaimed handle not yet shown on df. One once shown stays on df until
  // it is taken, because df_handle must not change before the transfer.
  logic                   reclaim_skid_valid;
  logic                   reclaim_pop;
  logic [SLICES-1:0]      reclaim_winner;
  logic [HANDLE_BITS-1:0] reclaim_next;
  logic                   reclaim_valid;
  logic [HANDLE_BITS-1:0] reclaim_handle;
  logic                   reclaim_shown;    // shown on df and not yet taken

  always_comb begin
    reclaim_winner = slice_ret_valid & ~(slice_ret_valid - SLICES'(1));
    reclaim_next   = '0;
    for (int slice = 0; slice < SLICES; slice++)
      if (reclaim_winner[slice])
        reclaim_next = slice_ret_handle[HANDLE_BITS*slice +: HANDLE_BITS];
  end

  assign reclaim_pop   = |slice_ret_valid && !reclaim_skid_valid;
  assign slice_ret_pop = reclaim_pop ? reclaim_winner : '0;

  toe_skid #(.WIDTH(HANDLE_BITS)) reclaim_buffer (
    .clk, .rst_n,
    .push(reclaim_pop), .push_data(reclaim_next), .skid_valid(reclaim_skid_valid),
    .out_valid(reclaim_valid), .out_ready(df_ready && reclaim_select), .out_data(reclaim_handle));

  assign reclaim_select = reclaim_valid && (!reject_valid || reclaim_shown);
  assign df_valid       = reject_valid || reclaim_valid;
  assign df_handle      = reclaim_select ? reclaim_handle : reject_handle;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      reclaim_shown <= 1'b0;
    else
      reclaim_shown <= reclaim_select && !df_ready;

endmodule
