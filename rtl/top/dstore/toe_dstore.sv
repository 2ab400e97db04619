// Descriptor store with its SDRAM pins: forwarded clock and data buffers.
module toe_dstore import toe_pkg::*; #(
  parameter int T_RCD            = 3,
  parameter int T_RP             = 3,
  parameter int T_RC             = 7,
  parameter int T_WR             = 2,
  parameter int T_RFC            = 11,
  parameter int T_MRD            = 2,
  parameter int CAS_LATENCY      = 3,
  parameter int MODE_CAS_LATENCY = 3,
  parameter int MODE_BURST_CODE  = 3,
  parameter int TURNAROUND       = 2,
  parameter int REFRESH_INTERVAL = 750,
  parameter int REFRESH_EARLY    = 400,
  parameter int POWER_UP_CYCLES  = 20000
) (
  input  logic                     eng_clk,
  input  logic                     eng_rst_n,
  input  logic                     mem_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                     mem_rst_n,          // also blocks the kept pointer and pin loads
  /* verilator lint_on SYNCASYNCNET */

  output logic [1:0]               hdl_valid,
  output logic [2*HANDLE_BITS-1:0] hdl_handle,
  input  logic [1:0]               hdl_take,
  output logic                     hdl_empty,

  input  logic                     dw_valid,
  output logic                     dw_ready,
  input  logic [HANDLE_BITS-1:0]   dw_handle,
  input  logic [255:0]             dw_data,
  input  logic                     df_valid,
  output logic                     df_ready,
  input  logic [HANDLE_BITS-1:0]   df_handle,

  input  logic                     rel_valid,
  output logic                     rel_ready,
  input  logic [REL_BITS-1:0]      rel_data,
  output logic                     rd_valid,
  input  logic                     rd_ready,
  output logic [REL_BITS-1:0]      rd_record,
  output logic [255:0]             rd_data,

  input  logic                     flush_request,
  output logic                     flush_done,
  input  logic                     mem_stop_request,
  output logic                     mem_stopped,

  output logic                     sdram_clk,
  output logic                     sdram_cke,
  output logic                     sdram_cs_n,
  output logic                     sdram_ras_n,
  output logic                     sdram_cas_n,
  output logic                     sdram_we_n,
  output logic [1:0]               sdram_ba,
  output logic [12:0]              sdram_a,
  output logic [3:0]               sdram_dqm,
  inout  wire  [31:0]              sdram_dq
);

  logic [31:0] dq_out;
  logic [31:0] dq_enable;

  toe_dstore_core #(
    .T_RCD(T_RCD), .T_RP(T_RP), .T_RC(T_RC), .T_WR(T_WR), .T_RFC(T_RFC), .T_MRD(T_MRD),
    .CAS_LATENCY(CAS_LATENCY), .MODE_CAS_LATENCY(MODE_CAS_LATENCY), .MODE_BURST_CODE(MODE_BURST_CODE),
    .TURNAROUND(TURNAROUND), .REFRESH_INTERVAL(REFRESH_INTERVAL), .REFRESH_EARLY(REFRESH_EARLY), .POWER_UP_CYCLES(POWER_UP_CYCLES)
  ) u_core (
    .eng_clk(eng_clk), .eng_rst_n(eng_rst_n), .mem_clk(mem_clk), .mem_rst_n(mem_rst_n),
    .hdl_valid(hdl_valid), .hdl_handle(hdl_handle), .hdl_take(hdl_take), .hdl_empty(hdl_empty),
    .dw_valid(dw_valid), .dw_ready(dw_ready), .dw_handle(dw_handle), .dw_data(dw_data),
    .df_valid(df_valid), .df_ready(df_ready), .df_handle(df_handle),
    .rel_valid(rel_valid), .rel_ready(rel_ready), .rel_data(rel_data),
    .rd_valid(rd_valid), .rd_ready(rd_ready), .rd_record(rd_record), .rd_data(rd_data),
    .flush_request(flush_request), .flush_done(flush_done),
    .mem_stop_request(mem_stop_request), .mem_stopped(mem_stopped),
    .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n),
    .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm),
    .sdram_dq_out(dq_out), .sdram_dq_enable(dq_enable), .sdram_dq_in(sdram_dq)
  );

  // The SDRAM clock is mem_clk inverted, so the SDRAM samples commands and
  // write data in the middle of their cycle.
  ODDRX1F u_clock_out (.SCLK(mem_clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sdram_clk));

  for (genvar i = 0; i < 32; i++) begin : g_dq
    assign sdram_dq[i] = dq_enable[i] ? dq_out[i] : 1'bz;
  end

endmodule
