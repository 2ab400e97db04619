// USB FIFO bridge to the register bus, with every bridge pin registered in its I/O cell.
module toe_usb (
  // BRIDGE CHIP
  input  logic        usb_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        usb_rst_n,           // also blocks the held access loads
  /* verilator lint_on SYNCASYNCNET */
  inout  wire  [7:0]  usb_data,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,

  // RESETS
  input  logic [5:0]  domain_in_reset,     // ref, eng, mem, tx, rx, usb; asynchronous
  input  logic        lock_ok,             // asynchronous
  output logic [5:0]  reset_request,       // usb_clk levels

  // REGISTER BUS
  input  logic        eng_clk,
  input  logic        eng_rst_n,
  input  logic        kept_rst_n,
  output logic        bus_valid,
  output logic        bus_write,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_kept_write,
  input  logic        bus_done,
  input  logic [31:0] bus_rdata,
  input  logic [2:0]  bus_status
);

  // No I/O register of the bridge has a reset or an enable, because the three
  // registers of a data pin share one I/O cell. The pins are held by data.
  logic usb_reset;
  assign usb_reset = !usb_rst_n;

  logic       rxf_n_q, txe_n_q;
  logic [7:0] data_q;
  logic       rd_n_d, wr_n_d, oe_n_d, release_d;
  logic [7:0] data_d;
  logic [7:0] data_in;

  // PIN HOLD
  // The pin registers take the usb reset as data at a usb_clk edge, because
  // an asynchronous preset would move RD#, WR# or OE# inside the chip's setup
  // window. The reset is asserted and released on usb_clk edges, so the
  // registers see it before anything that it clears can move.
  logic pin_hold;

  assign pin_hold = usb_reset;

  // STROBES
  OFS1P3BX rd_register (.PD(1'b0), .D(rd_n_d || pin_hold), .SP(1'b1), .SCLK(usb_clk), .Q(usb_rd_n));
  OFS1P3BX wr_register (.PD(1'b0), .D(wr_n_d || pin_hold), .SP(1'b1), .SCLK(usb_clk), .Q(usb_wr_n));
  OFS1P3BX oe_register (.PD(1'b0), .D(oe_n_d || pin_hold), .SP(1'b1), .SCLK(usb_clk), .Q(usb_oe_n));

  // DATA PADS
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : data_pin
    logic out_q, release_q;

    OFS1P3DX out_register     (.CD(1'b0), .D(data_d[bit_index] && !pin_hold), .SP(1'b1), .SCLK(usb_clk), .Q(out_q));
    OFS1P3BX release_register (.PD(1'b0), .D(release_d || pin_hold), .SP(1'b1), .SCLK(usb_clk), .Q(release_q));
    BB pad (.I(out_q), .T(release_q), .O(data_in[bit_index]), .B(usb_data[bit_index]));
  end

  // INPUT REGISTERS
  // Inputs are taken on the falling edge of usb_clk, in the middle of the
  // chip's output window, because a rising-edge capture behind the clock tree
  // delay from the usb_clk pin leaves too little hold time. The fabric then
  // retimes them to the rising edge, so the logic sees each pin as a rising
  // edge I/O register would.
  (* syn_useioff *) logic       rxf_n_fall, txe_n_fall;
  (* syn_useioff *) logic [7:0] data_fall;

  always_ff @(negedge usb_clk) begin
    rxf_n_fall <= usb_rxf_n;
    txe_n_fall <= usb_txe_n;
    data_fall  <= data_in;
  end

  always_ff @(posedge usb_clk or posedge usb_reset)
    if (usb_reset) begin
      rxf_n_q <= 1'b1;
      txe_n_q <= 1'b1;
      data_q  <= '0;
    end else begin
      rxf_n_q <= rxf_n_fall;
      txe_n_q <= txe_n_fall;
      data_q  <= data_fall;
    end

  // BRIDGE LOGIC
  toe_usb_logic logic_core (
    .usb_clk(usb_clk), .usb_rst_n(usb_rst_n),
    .rxf_n_q(rxf_n_q), .txe_n_q(txe_n_q), .data_q(data_q),
    .rd_n_d(rd_n_d), .wr_n_d(wr_n_d), .oe_n_d(oe_n_d), .release_d(release_d), .data_d(data_d),
    .domain_in_reset(domain_in_reset), .lock_ok(lock_ok), .reset_request(reset_request),
    .eng_clk(eng_clk), .eng_rst_n(eng_rst_n), .kept_rst_n(kept_rst_n),
    .bus_valid(bus_valid), .bus_write(bus_write), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
    .bus_kept_write(bus_kept_write), .bus_done(bus_done), .bus_rdata(bus_rdata), .bus_status(bus_status));

endmodule
