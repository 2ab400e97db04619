Pin and bank plan
=================

The prototype uses 97 ports of the LFE5U-85F in the CABGA381 package. With
the complementary pins of the 20 LVDS pairs that is 117 of the 205 bonded
pins. Pins, banks and pin functions below are taken from the Trellis device
database for the LFE5U-85F, and ``scripts/check_pinout.py`` checks the LPF
(``syn/toe_top.lpf``) against that database every time CI runs.

Banks
-----

.. list-table::
   :header-rows: 1

   * - bank
     - side
     - VCCIO
     - bonded
     - used
     - use
   * - 0
     - top
     - 3.3 V
     - 27
     - 27
     - SDRAM data 0 to 15, DQM 0 and 1, address 0 to 7; USB CLKOUT
   * - 1
     - top
     - 3.3 V
     - 33
     - 33
     - SDRAM data 16 to 31, DQM 2 and 3, address 8 to 12, bank address,
       clock and commands; 25 MHz oscillator; USB WR# (B20)
   * - 2
     - right
     - 2.5 V
     - 34
     - 10
     - transmit clock, frame and data 0 to 2
   * - 3
     - right
     - 2.5 V
     - 33
     - 10
     - transmit data 3 to 7
   * - 6
     - left
     - 2.5 V
     - 33
     - 10
     - receive data 3 to 7
   * - 7
     - left
     - 2.5 V
     - 32
     - 15
     - receive clock, frame and data 0 to 2; LEDs and reset button
   * - 8
     - bottom
     - 3.3 V
     - 13
     - 12
     - USB FIFO data, RD#, OE#, RXF# and TXE# (configuration pins); T3
       unused

Bank 4 has no bonded pins in this package, so the bottom side is bank 8
alone. The top banks have 60 pins for the SDRAM's 57, the oscillator, the
USB clock and the USB WR# strobe. Every bank holds one I/O standard, so no
bank mixes VCCIO levels.

Clock pins
----------

- The 25 MHz oscillator (``clk_25m``) is on A19, function URC_GPLL1T_IN, the
  dedicated reference input of the upper-right PLL. nextpnr places the
  EHXPLLL next to its driving pin, and the pack log shows
  ``placed PLL 'clocks.pll' at bel 'X125/Y4/EHXPLL_UR'``. The complementary
  pin B20 carries the USB WR# strobe (see below), which toggles at most once
  per usb_clk cycle beside the PLL reference.
- The USB bridge's 60 MHz CLKOUT (``usb_clk``) is on B11, PCLKT0_0, a
  primary clock input of bank 0.
- The receive clock (``rx_clk``) is on the pair G3/F3, PCLKT7_1, next to the
  bank 7/6 boundary. It feeds the receive edge clock through ECLKBRIDGECS, so
  both left banks get the same edge clock.

Link pins
---------

Rows 35 to 56 of the left side hold only eight bonded A/B pairs (rows 35,
38, 41, 44 in bank 7 and 47, 50, 53, 56 in bank 6), against ten receive
pairs. We use those eight and the nearest two beyond them, row 20 in bank 7
and row 83 in bank 6. The receive lanes therefore span banks 7 and 6 and the
edge clock is bridged. The transmit side mirrors this with rows 29 to 44 of
bank 2 and rows 47 to 56 and 83 of bank 3, again bridged, and the transmit
edge clock comes from the PLL's CLKOP.

Every link port is the A pin of a bonded A/B pair, with IO_TYPE=LVDS. Its B
pin is the complement and is implied by the LPF. Transmit pairs are true
LVDS outputs, which the device has only on A/B pairs of banks 2, 3, 6 and 7,
and they need a VCCIO of 2.5 V. The receive pairs use the on-chip
100 ohm differential termination (DIFFRESISTOR=100), so the board needs no
termination resistors.

The full image places and routes on these pins without
``--allow-fabric-eclk``. nextpnr promotes the transmit edge clock to banks 2
and 3 and the receive edge clock to banks 7 and 6. It needs the bridge in
front of the ECLKSYNCB, with CLK1 left open: an ECLKSYNCB feeding the bridge
makes the placer bind both ECLKSYNCBs to one bank's site, and a CLK1 tied to a
constant has no dedicated route.

SDRAM pins
----------

The 57 SDRAM pins are LVCMOS33 with fast slew and 8 mA drive. Data, mask and
address are split between banks 0 and 1 in column order. The clock and the
command pins sit together in bank 1.

USB bridge and configuration pins
---------------------------------

The USB FIFO bridge's data and strobe pins take 12 of the 13 bonded pins of
bank 8, which are the dual-purpose sysCONFIG pins, and WR# is on B20 in bank
1. Every bridge pin has its register in the I/O cell, and the Trellis
database holds no I/O register bits for the cell of T3 (WRITEN, tile type
SPICB0), so ecppack cannot make a bitstream with WR# there
(runs/floorplan-history.rst). ``scripts/check_pinout.py`` fails any pin of
the top or bottom edge whose I/O cell has no register bits in the database,
and ``make usb-pack`` packs the bridge-alone run into a bitstream. B20 was
the only free 3.3 V pin.

The bank 8 pins become user I/O only after configuration, and only when no
configuration port is kept active afterwards. The LPF sets::

    SYSCONFIG CONFIG_IOVOLTAGE=3.3 MASTER_SPI_PORT=DISABLE SLAVE_SPI_PORT=DISABLE SLAVE_PARALLEL_PORT=DISABLE;

The three port settings are the Trellis defaults, so nextpnr writes only
``.sysconfig CONFIG_IOVOLTAGE 3.3`` into the textual configuration, and
ecppack needs no extra option (no ``--spimode``, no ``--background``).
CONFIG_IOVOLTAGE must equal the bank 8 VCCIO of 3.3 V.

The risk is what the bridge sees while the device is not yet configured:

- A master SPI load drives CSSPIN (R2) and MOSI (W2), the flash drives MISO
  (V2), and DOUT/CSON (R3) can be driven as well. We put RD# on R2 and three
  data bits on W2, V2 and R3. The bridge drives its data lines only while OE#
  is low, so these pins see no contention.
- RXF# and TXE# (driven by the bridge at all times) and OE# are on SN (T2),
  CS1N (U2) and D7 (R1), which no master SPI or JTAG configuration drives.
  WR# on B20 is an ordinary I/O of bank 1, which no configuration mode
  drives either.
- The board must pull RD#, WR# and OE# high, so that the bridge stays idle
  until the image drives them. The LPF also enables the internal pull-ups.
- A master SPI load pulses RD# low while the flash is selected. With OE# high
  and the receive FIFO empty this has no effect, so the host must not send
  to the bridge before the image is running. Configuration over JTAG avoids
  the issue.
- After configuration, RD# low also selects the flash. The flash stays idle
  because its clock (MCLK) no longer toggles, since the image does not
  instantiate USRMCLK. An image that uses USRMCLK or background
  reconfiguration would conflict with this pin use.

LEDs and button
---------------

The four LEDs and the reset button are LVCMOS25 on bank 7 (rows 11 and 14),
away from the receive pairs. We assume the board lights an LED when its pin is
high and that the button pulls ``reset_button_n`` low. The internal pull-up
is enabled on the button pin.

.. list-table::
   :header-rows: 1

   * - port
     - lit when
   * - ``led_link_up``
     - the link is up
   * - ``led_pll_lock``
     - the PLL is locked and its lock has been steady for the filter time
   * - ``led_clock_lost``
     - the receive clock has been lost since the last status clear (sticky)
   * - ``led_heartbeat``
     - toggles every 2^25 engine cycles (0.67 s) while the engine is out of
       reset

Floorplan
---------

Block RAM sits in four rows of 52 DP16KD sites (rows 22, 46, 70 and 82,
columns 4 to 120). The 26th site of a row is at column 60 and the 27th at
column 62, so each half of a row holds 26 sites. A slice needs 30 block RAMs,
so each slice's block RAMs get the halves of two rows on its side, and the
other block RAMs take row 46. The static placer's legaliser does not finish
when a region has too few sites.

Every region is a rectangle, and a block RAM region begins and ends on a block
RAM row. The annealing refinement after the static placer picks a new site
for a constrained cell near its place, clamped to the bounding box of its
region, and retries until the site is in the region. A region whose bounding
box holds points with no site of the region near them therefore stops the
refinement (runs/floorplan-history.rst). ``syn/floorplan.py`` runs before
placement and gives nextpnr these regions (tile coordinates, inclusive):

.. list-table::
   :header-rows: 1

   * - region
     - columns
     - rows
     - contents
   * - slice0, slice1
     - 1 to 61, 62 to 125
     - 1 to 30
     - flip-flops of engine slices 0 and 1
   * - slice0_ram, slice1_ram
     - 1 to 61, 62 to 125
     - 22 to 46
     - block RAMs of slices 0 and 1 (the halves of rows 22 and 46)
   * - slice2, slice3
     - 1 to 61, 62 to 125
     - 62 to 94
     - flip-flops of engine slices 2 and 3
   * - slice2_ram, slice3_ram
     - 1 to 61, 62 to 125
     - 70 to 82
     - block RAMs of slices 2 and 3 (the halves of rows 70 and 82)
   * - middle_ram
     - 1 to 125
     - 46
     - every other block RAM: link, store, register file, trace capture
   * - core
     - 16 to 110
     - 28 to 64
     - every other eng_clk flip-flop: router, arbiter, the link's engine
       side, egress merge, register file, trace capture
   * - store_core
     - 16 to 62
     - 31 to 61
     - the store's eng_clk flip-flops (the core band's left half)
   * - transmit_core
     - 63 to 110
     - 31 to 61
     - the eng_clk flip-flops of egress, the link's transmit queue and its
       transmit FIFO (the core band's right half)
   * - receive
     - 1 to 24
     - 12 to 90
     - rx_sclk flip-flops, beside the receive pins
   * - transmit
     - 102 to 125
     - 12 to 90
     - tx_sclk flip-flops, beside the transmit pins
   * - sdram
     - 10 to 116
     - 1 to 10
     - mem_clk flip-flops, under the top banks

The bands are sized to their LUTs, which follow their flip-flops. The
eng_clk logic outside the slices synthesizes to about 13,700 LUTs, and with
the core band at rows 31 to 61 it fills 60% of its LUT sites, the slice
quarters 59 to 67%. The store's engine side is the largest unit of the core
band, and its handle CAM and lookup nets led router2's congestion maps, so its
eng_clk flip-flops take the band's left half. The store's output runs through
egress into the link's transmit queue and transmit FIFO, whose write side
ends beside the transmit pins, so the eng_clk flip-flops of egress, the
transmit queue and the transmit FIFO take the band's right half. On four
seeds of commit 56d5e43 every clock is met and eng_clk reaches 53.33 to
55.12 MHz (runs/image.rst). The earlier bands are in
runs/floorplan-history.rst.

The core region reaches three rows into each slice band, to rows 28 and 64.
Held to the band, the static placer's strict legalisation of every netlist
from commit 9edafb5 on ran without end, and the cell that it could not place
was not found (runs/image.rst).

Slice cells are found by name (``engine.g_slice[k]``), the others by the
clock of their flip-flop. An eng_clk flip-flop without a clock enable whose
loads are all flip-flops of one of the faster clocks above (the link's
accept level) is placed in that clock's region instead, so that the
crossing's routed delay stays within the faster period. A source with a
clock enable (the transmit control payload, the transmit FIFO's Gray write
pointer) stays by its own logic, because its enable path can already be
long. Only flip-flops and block RAMs are constrained, and every block RAM
outside the slices takes row 46, so that none of them displaces a slice's.
LUTs follow their loads, and a carry chain or a distributed RAM must stay in
one region, which the script cannot see from the Python interface. The script prints the number of cells per region and the crossing
sources it moved, and stops the run if a region matches none, so a renamed
hierarchy or clock cannot silently drop the floorplan.

Checks
------

``make pinout-check`` runs ``scripts/check_pinout.py``, which reads the LPF,
the port list of ``rtl/top/toe_top.sv`` (or, with ``--json``, of the
synthesized netlist) and the Trellis package database, and fails when:

- a port has no LOCATE or no IOBUF IO_TYPE, or the LPF constrains a name that
  is not a port,
- a pin, or the complement of an LVDS pin, is used twice,
- a pin is not bonded in CABGA381,
- an LVDS port is not on the A pin of a bonded A/B pair, or an LVDS output is
  outside banks 2, 3, 6 and 7,
- a bank mixes VCCIO levels or differs from the planned VCCIO above,
- a port breaks its side rule (receive left, transmit right, SDRAM top, USB
  data and strobes bottom, LEDs and button left) or its I/O standard,
- the oscillator is not on a PLL reference input (GPLLnT_IN) or a clock input
  is not on a PCLK pin,
- a planned clock has no FREQUENCY or a different one, or (with ``--json``)
  a FREQUENCY NET names no net of the netlist,
- the SYSCONFIG settings above are missing,
- the table below differs from the LPF.

Its closing line is ``pinout: N passed, M failed``, and it exits non-zero on
any failure, an unparsed LPF command or a missing database.

Pin table
---------

The table is generated by ``python3 scripts/check_pinout.py --table`` and
checked against the LPF.

==============  =========  ===  ====  ============  ====  ========================
port            direction  pin  bank  I/O standard  pair  pin function
==============  =========  ===  ====  ============  ====  ========================
clk_25m         input      A19  1     LVCMOS33            URC_GPLL1T_IN
reset_button_n  input      B5   7     LVCMOS25
rx_clk          input      G3   7     LVDS          F3    PCLKT7_1
rx_data[0]      input      C1   7     LVDS          D1
rx_data[1]      input      A2   7     LVDS          B1
rx_data[2]      input      F4   7     LVDS          E3
rx_data[3]      input      G2   6     LVDS          F1    PCLKT6_1
rx_data[4]      input      J4   6     LVDS          J5    GR_PCLK6_0
rx_data[5]      input      K2   6     LVDS          J1
rx_data[6]      input      K4   6     LVDS          K5
rx_data[7]      input      M4   6     LVDS          N5
rx_frame        input      H4   7     LVDS          G5    GR_PCLK7_1
tx_clk          output     J19  2     LVDS          K19   PCLKT2_1
tx_data[0]      output     E20  2     LVDS          F19
tx_data[1]      output     C20  2     LVDS          D19
tx_data[2]      output     K16  2     LVDS          K17
tx_data[3]      output     L20  3     LVDS          M20   PCLKT3_1
tx_data[4]      output     L16  3     LVDS          L17   GR_PCLK3_0
tx_data[5]      output     N16  3     LVDS          M17
tx_data[6]      output     N17  3     LVDS          P16
tx_data[7]      output     N19  3     LVDS          N20
tx_frame        output     G19  2     LVDS          H20   GR_PCLK2_1
sdram_a[0]      output     E10  0     LVCMOS33
sdram_a[1]      output     B9   0     LVCMOS33
sdram_a[2]      output     C10  0     LVCMOS33
sdram_a[3]      output     A9   0     LVCMOS33            GR_PCLK0_1
sdram_a[4]      output     B10  0     LVCMOS33            GR_PCLK0_0
sdram_a[5]      output     A10  0     LVCMOS33            PCLKT0_1
sdram_a[6]      output     A11  0     LVCMOS33            PCLKC0_1
sdram_a[7]      output     C11  0     LVCMOS33            PCLKC0_0
sdram_a[8]      output     D11  1     LVCMOS33            PCLKT1_1
sdram_a[9]      output     E11  1     LVCMOS33            PCLKC1_1
sdram_a[10]     output     B12  1     LVCMOS33            PCLKT1_0
sdram_a[11]     output     C12  1     LVCMOS33            PCLKC1_0
sdram_a[12]     output     D12  1     LVCMOS33            GR_PCLK1_0
sdram_ba[0]     output     E12  1     LVCMOS33            GR_PCLK1_1
sdram_ba[1]     output     A12  1     LVCMOS33
sdram_cas_n     output     E13  1     LVCMOS33
sdram_cke       output     B13  1     LVCMOS33
sdram_clk       output     A13  1     LVCMOS33
sdram_cs_n      output     C13  1     LVCMOS33
sdram_dq[0]     inout      A6   0     LVCMOS33            ULC_GPLL1T_IN
sdram_dq[1]     inout      B6   0     LVCMOS33            ULC_GPLL1C_IN
sdram_dq[2]     inout      E6   0     LVCMOS33
sdram_dq[3]     inout      D6   0     LVCMOS33
sdram_dq[4]     inout      E7   0     LVCMOS33
sdram_dq[5]     inout      D7   0     LVCMOS33
sdram_dq[6]     inout      C6   0     LVCMOS33
sdram_dq[7]     inout      C7   0     LVCMOS33
sdram_dq[8]     inout      E8   0     LVCMOS33
sdram_dq[9]     inout      D8   0     LVCMOS33
sdram_dq[10]    inout      C8   0     LVCMOS33
sdram_dq[11]    inout      B8   0     LVCMOS33
sdram_dq[12]    inout      A7   0     LVCMOS33
sdram_dq[13]    inout      A8   0     LVCMOS33
sdram_dq[14]    inout      D9   0     LVCMOS33
sdram_dq[15]    inout      E9   0     LVCMOS33
sdram_dq[16]    inout      E14  1     LVCMOS33
sdram_dq[17]    inout      A15  1     LVCMOS33
sdram_dq[18]    inout      B15  1     LVCMOS33
sdram_dq[19]    inout      C15  1     LVCMOS33
sdram_dq[20]    inout      D15  1     LVCMOS33
sdram_dq[21]    inout      E15  1     LVCMOS33
sdram_dq[22]    inout      A16  1     LVCMOS33
sdram_dq[23]    inout      B16  1     LVCMOS33
sdram_dq[24]    inout      C16  1     LVCMOS33
sdram_dq[25]    inout      D16  1     LVCMOS33
sdram_dq[26]    inout      B17  1     LVCMOS33
sdram_dq[27]    inout      C17  1     LVCMOS33
sdram_dq[28]    inout      A17  1     LVCMOS33
sdram_dq[29]    inout      B18  1     LVCMOS33
sdram_dq[30]    inout      A18  1     LVCMOS33
sdram_dq[31]    inout      B19  1     LVCMOS33
sdram_dqm[0]    output     C9   0     LVCMOS33
sdram_dqm[1]    output     D10  0     LVCMOS33
sdram_dqm[2]    output     C14  1     LVCMOS33
sdram_dqm[3]    output     D14  1     LVCMOS33
sdram_ras_n     output     D13  1     LVCMOS33
sdram_we_n      output     A14  1     LVCMOS33
usb_clk         input      B11  0     LVCMOS33            PCLKT0_0
usb_data[0]     inout      W2   8     LVCMOS33            D0/MOSI/IO0
usb_data[1]     inout      V2   8     LVCMOS33            D1/MISO/IO1
usb_data[2]     inout      Y2   8     LVCMOS33            D2/IO2
usb_data[3]     inout      W1   8     LVCMOS33            D3/IO3
usb_data[4]     inout      V1   8     LVCMOS33            D4/MOSI2/IO4
usb_data[5]     inout      U1   8     LVCMOS33            D5/MISO2/IO5
usb_data[6]     inout      T1   8     LVCMOS33            D6/IO6
usb_data[7]     inout      R3   8     LVCMOS33            DOUT/CSON
usb_oe_n        output     R1   8     LVCMOS33            D7/IO7
usb_rd_n        output     R2   8     LVCMOS33            HOLDN/DI/BUSY/CSSPIN/CEN
usb_rxf_n       input      T2   8     LVCMOS33            SN/CSN
usb_txe_n       input      U2   8     LVCMOS33            CS1N
usb_wr_n        output     B20  1     LVCMOS33            URC_GPLL1C_IN
led_clock_lost  output     A3   7     LVCMOS25
led_heartbeat   output     B3   7     LVCMOS25
led_link_up     output     C4   7     LVCMOS25
led_pll_lock    output     B4   7     LVCMOS25
==============  =========  ===  ====  ============  ====  ========================
