# BANK 8 CONFIGURATION PINS
# The USB bridge uses the dual-purpose configuration pins of bank 8, so no
# configuration port may stay active after configuration. CONFIG_IOVOLTAGE
# must match the 3.3 V VCCIO of bank 8.
SYSCONFIG CONFIG_IOVOLTAGE=3.3 MASTER_SPI_PORT=DISABLE SLAVE_SPI_PORT=DISABLE SLAVE_PARALLEL_PORT=DISABLE;

# REFERENCE CLOCK AND PLL OUTPUTS
LOCATE COMP "clk_25m" SITE "A19";
IOBUF PORT "clk_25m" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_25m" 25 MHZ;
FREQUENCY NET "eng_clk" 50 MHZ;
FREQUENCY NET "mem_clk" 100 MHZ;
FREQUENCY NET "mem_clk_shift" 100 MHZ;
FREQUENCY NET "tx_eclk_raw" 300 MHZ;

# RECEIVE LINK, BANKS 7 AND 6
LOCATE COMP "rx_clk" SITE "G3";
LOCATE COMP "rx_frame" SITE "H4";
LOCATE COMP "rx_data[0]" SITE "C1";
LOCATE COMP "rx_data[1]" SITE "A2";
LOCATE COMP "rx_data[2]" SITE "F4";
LOCATE COMP "rx_data[3]" SITE "G2";
LOCATE COMP "rx_data[4]" SITE "J4";
LOCATE COMP "rx_data[5]" SITE "K2";
LOCATE COMP "rx_data[6]" SITE "K4";
LOCATE COMP "rx_data[7]" SITE "M4";
IOBUF PORT "rx_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_frame" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "rx_clk" 300 MHZ;
FREQUENCY NET "link.rx_phy.eclk" 300 MHZ;
FREQUENCY NET "link.rx_sclk" 150 MHZ;

# TRANSMIT LINK, BANKS 2 AND 3
LOCATE COMP "tx_clk" SITE "J19";
LOCATE COMP "tx_frame" SITE "G19";
LOCATE COMP "tx_data[0]" SITE "E20";
LOCATE COMP "tx_data[1]" SITE "C20";
LOCATE COMP "tx_data[2]" SITE "K16";
LOCATE COMP "tx_data[3]" SITE "L20";
LOCATE COMP "tx_data[4]" SITE "L16";
LOCATE COMP "tx_data[5]" SITE "N16";
LOCATE COMP "tx_data[6]" SITE "N17";
LOCATE COMP "tx_data[7]" SITE "N19";
IOBUF PORT "tx_clk" IO_TYPE=LVDS;
IOBUF PORT "tx_frame" IO_TYPE=LVDS;
IOBUF PORT "tx_data[0]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[1]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[2]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[3]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[4]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[5]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[6]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[7]" IO_TYPE=LVDS;
FREQUENCY NET "link.tx_phy.eclk" 300 MHZ;
FREQUENCY NET "link.tx_sclk" 150 MHZ;

# SDRAM, BANK 0
LOCATE COMP "sdram_dq[0]" SITE "A6";
LOCATE COMP "sdram_dq[1]" SITE "B6";
LOCATE COMP "sdram_dq[2]" SITE "E6";
LOCATE COMP "sdram_dq[3]" SITE "D6";
LOCATE COMP "sdram_dq[4]" SITE "E7";
LOCATE COMP "sdram_dq[5]" SITE "D7";
LOCATE COMP "sdram_dq[6]" SITE "C6";
LOCATE COMP "sdram_dq[7]" SITE "C7";
LOCATE COMP "sdram_dq[8]" SITE "E8";
LOCATE COMP "sdram_dq[9]" SITE "D8";
LOCATE COMP "sdram_dq[10]" SITE "C8";
LOCATE COMP "sdram_dq[11]" SITE "B8";
LOCATE COMP "sdram_dq[12]" SITE "A7";
LOCATE COMP "sdram_dq[13]" SITE "A8";
LOCATE COMP "sdram_dq[14]" SITE "D9";
LOCATE COMP "sdram_dq[15]" SITE "E9";
LOCATE COMP "sdram_dqm[0]" SITE "C9";
LOCATE COMP "sdram_dqm[1]" SITE "D10";
LOCATE COMP "sdram_a[0]" SITE "E10";
LOCATE COMP "sdram_a[1]" SITE "B9";
LOCATE COMP "sdram_a[2]" SITE "C10";
LOCATE COMP "sdram_a[3]" SITE "A9";
LOCATE COMP "sdram_a[4]" SITE "B10";
LOCATE COMP "sdram_a[5]" SITE "A10";
LOCATE COMP "sdram_a[6]" SITE "A11";
LOCATE COMP "sdram_a[7]" SITE "C11";

# SDRAM, BANK 1
LOCATE COMP "sdram_a[8]" SITE "D11";
LOCATE COMP "sdram_a[9]" SITE "E11";
LOCATE COMP "sdram_a[10]" SITE "B12";
LOCATE COMP "sdram_a[11]" SITE "C12";
LOCATE COMP "sdram_a[12]" SITE "D12";
LOCATE COMP "sdram_ba[0]" SITE "E12";
LOCATE COMP "sdram_ba[1]" SITE "A12";
LOCATE COMP "sdram_clk" SITE "A13";
LOCATE COMP "sdram_cke" SITE "B13";
LOCATE COMP "sdram_cs_n" SITE "C13";
LOCATE COMP "sdram_ras_n" SITE "D13";
LOCATE COMP "sdram_cas_n" SITE "E13";
LOCATE COMP "sdram_we_n" SITE "A14";
LOCATE COMP "sdram_dqm[2]" SITE "C14";
LOCATE COMP "sdram_dqm[3]" SITE "D14";
LOCATE COMP "sdram_dq[16]" SITE "E14";
LOCATE COMP "sdram_dq[17]" SITE "A15";
LOCATE COMP "sdram_dq[18]" SITE "B15";
LOCATE COMP "sdram_dq[19]" SITE "C15";
LOCATE COMP "sdram_dq[20]" SITE "D15";
LOCATE COMP "sdram_dq[21]" SITE "E15";
LOCATE COMP "sdram_dq[22]" SITE "A16";
LOCATE COMP "sdram_dq[23]" SITE "B16";
LOCATE COMP "sdram_dq[24]" SITE "C16";
LOCATE COMP "sdram_dq[25]" SITE "D16";
LOCATE COMP "sdram_dq[26]" SITE "B17";
LOCATE COMP "sdram_dq[27]" SITE "C17";
LOCATE COMP "sdram_dq[28]" SITE "A17";
LOCATE COMP "sdram_dq[29]" SITE "B18";
LOCATE COMP "sdram_dq[30]" SITE "A18";
LOCATE COMP "sdram_dq[31]" SITE "B19";

# SDRAM STANDARDS
IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dqm[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dqm[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[16]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[17]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[18]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[19]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[20]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[21]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[22]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[23]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[24]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[25]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[26]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[27]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[28]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[29]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[30]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[31]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;

# USB FIFO BRIDGE CLOCK, BANK 0
LOCATE COMP "usb_clk" SITE "B11";
IOBUF PORT "usb_clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "usb_clk" 60 MHZ;

# USB FIFO BRIDGE, BANK 8
# RXF#, TXE#, WR# and OE# sit on pins that no configuration mode drives, and
# RD# on the flash chip select (see the pin plan).
LOCATE COMP "usb_data[0]" SITE "W2";
LOCATE COMP "usb_data[1]" SITE "V2";
LOCATE COMP "usb_data[2]" SITE "Y2";
LOCATE COMP "usb_data[3]" SITE "W1";
LOCATE COMP "usb_data[4]" SITE "V1";
LOCATE COMP "usb_data[5]" SITE "U1";
LOCATE COMP "usb_data[6]" SITE "T1";
LOCATE COMP "usb_data[7]" SITE "R3";
LOCATE COMP "usb_rxf_n" SITE "T2";
LOCATE COMP "usb_txe_n" SITE "U2";
LOCATE COMP "usb_wr_n" SITE "B20";
LOCATE COMP "usb_oe_n" SITE "R1";
LOCATE COMP "usb_rd_n" SITE "R2";
IOBUF PORT "usb_data[0]" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "usb_data[1]" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "usb_data[2]" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "usb_data[3]" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "usb_data[4]" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "usb_data[5]" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "usb_data[6]" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "usb_data[7]" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "usb_rxf_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "usb_txe_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "usb_wr_n" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8;
IOBUF PORT "usb_oe_n" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8;
IOBUF PORT "usb_rd_n" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8;

# BUTTON AND LEDS, BANK 7
LOCATE COMP "reset_button_n" SITE "B5";
LOCATE COMP "led_link_up" SITE "C4";
LOCATE COMP "led_pll_lock" SITE "B4";
LOCATE COMP "led_clock_lost" SITE "A3";
LOCATE COMP "led_heartbeat" SITE "B3";
IOBUF PORT "reset_button_n" IO_TYPE=LVCMOS25 PULLMODE=UP;
IOBUF PORT "led_link_up" IO_TYPE=LVCMOS25;
IOBUF PORT "led_pll_lock" IO_TYPE=LVCMOS25;
IOBUF PORT "led_clock_lost" IO_TYPE=LVCMOS25;
IOBUF PORT "led_heartbeat" IO_TYPE=LVCMOS25;
