# Copy of the pin constraints with planted faults: a pin used twice, the
# bridge clock off its PLL input, a missing clock constraint and a 3.3 V
# standard in a 2.5 V bank. check_pins.py must reject it.

# clocks
FREQUENCY PORT "clk_ref_25" 25 MHZ;
FREQUENCY PORT "usb_clk" 100 MHZ;
FREQUENCY PORT "eth0_rxc" 125 MHZ;
FREQUENCY PORT "eth1_rxc" 125 MHZ;
FREQUENCY NET "clk_root" 100 MHZ;
FREQUENCY NET "clk_tx" 125 MHZ;
FREQUENCY NET "clk_tx90" 125 MHZ;
FREQUENCY NET "clk_sdram0" 133.333 MHZ;
FREQUENCY NET "clk_sdram0_shift" 133.333 MHZ;
FREQUENCY NET "clk_sdram1" 133.333 MHZ;
FREQUENCY NET "clk_sdram1_shift" 133.333 MHZ;
FREQUENCY NET "clk_usb" 100 MHZ;

# board, bank 6
LOCATE COMP "btn_n" SITE "T5";
IOBUF PORT "btn_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "trig_in" SITE "R6";
IOBUF PORT "trig_in" IO_TYPE=LVCMOS25;
LOCATE COMP "trig_out" SITE "T4";
IOBUF PORT "trig_out" IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "led[0]" SITE "V4";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "led[1]" SITE "U5";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "led[2]" SITE "U6";
IOBUF PORT "led[2]" IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "led[3]" SITE "U4";
IOBUF PORT "led[3]" IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "clk_ref_25" SITE "W2";
IOBUF PORT "clk_ref_25" IO_TYPE=LVCMOS25;

# RGMII port 0, bank 7
LOCATE COMP "eth0_mdc" SITE "C3";
IOBUF PORT "eth0_mdc" IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "eth0_mdio" SITE "C3";
IOBUF PORT "eth0_mdio" IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "eth0_phy_rst_n" SITE "D4";
IOBUF PORT "eth0_phy_rst_n" IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "eth0_tx_ctl" SITE "F2";
IOBUF PORT "eth0_tx_ctl" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "eth0_txd[0]" SITE "F1";
IOBUF PORT "eth0_txd[0]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "eth0_txd[1]" SITE "F5";
IOBUF PORT "eth0_txd[1]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "eth0_txd[2]" SITE "F4";
IOBUF PORT "eth0_txd[2]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "eth0_txd[3]" SITE "H6";
IOBUF PORT "eth0_txd[3]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "eth0_txc" SITE "J6";
IOBUF PORT "eth0_txc" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "eth0_rx_ctl" SITE "K6";
IOBUF PORT "eth0_rx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "eth0_rxd[0]" SITE "H4";
IOBUF PORT "eth0_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "eth0_rxd[1]" SITE "L5";
IOBUF PORT "eth0_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "eth0_rxd[2]" SITE "J4";
IOBUF PORT "eth0_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "eth0_rxd[3]" SITE "M4";
IOBUF PORT "eth0_rxd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "eth0_rxc" SITE "N6";
IOBUF PORT "eth0_rxc" IO_TYPE=LVCMOS25;

# RGMII port 1, bank 6
LOCATE COMP "eth1_rxc" SITE "H2";
IOBUF PORT "eth1_rxc" IO_TYPE=LVCMOS25;
LOCATE COMP "eth1_rx_ctl" SITE "J1";
IOBUF PORT "eth1_rx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "eth1_rxd[0]" SITE "L3";
IOBUF PORT "eth1_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "eth1_txc" SITE "L2";
IOBUF PORT "eth1_txc" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "eth1_rxd[1]" SITE "M1";
IOBUF PORT "eth1_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "eth1_rxd[2]" SITE "K1";
IOBUF PORT "eth1_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "eth1_rxd[3]" SITE "L1";
IOBUF PORT "eth1_rxd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "eth1_tx_ctl" SITE "N1";
IOBUF PORT "eth1_tx_ctl" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "eth1_txd[0]" SITE "N3";
IOBUF PORT "eth1_txd[0]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "eth1_txd[1]" SITE "M3";
IOBUF PORT "eth1_txd[1]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "eth1_txd[2]" SITE "P4";
IOBUF PORT "eth1_txd[2]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "eth1_txd[3]" SITE "P5";
IOBUF PORT "eth1_txd[3]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "eth1_mdc" SITE "P6";
IOBUF PORT "eth1_mdc" IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "eth1_mdio" SITE "N4";
IOBUF PORT "eth1_mdio" IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "eth1_phy_rst_n" SITE "R4";
IOBUF PORT "eth1_phy_rst_n" IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW;

# SDRAM channel 0, banks 3 and 4
LOCATE COMP "sd0_a[0]" SITE "H24";
IOBUF PORT "sd0_a[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_a[1]" SITE "J24";
IOBUF PORT "sd0_a[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_a[2]" SITE "H25";
IOBUF PORT "sd0_a[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_a[3]" SITE "H26";
IOBUF PORT "sd0_a[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_a[4]" SITE "K25";
IOBUF PORT "sd0_a[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_dq[0]" SITE "J26";
IOBUF PORT "sd0_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_a[5]" SITE "K24";
IOBUF PORT "sd0_a[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_dq[1]" SITE "L24";
IOBUF PORT "sd0_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_dq[2]" SITE "L25";
IOBUF PORT "sd0_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_dq[3]" SITE "M26";
IOBUF PORT "sd0_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_dq[4]" SITE "K26";
IOBUF PORT "sd0_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_dq[5]" SITE "L26";
IOBUF PORT "sd0_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_dq[6]" SITE "N26";
IOBUF PORT "sd0_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_a[6]" SITE "N25";
IOBUF PORT "sd0_a[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_dq[7]" SITE "N24";
IOBUF PORT "sd0_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_dq[8]" SITE "M24";
IOBUF PORT "sd0_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_dq[9]" SITE "P23";
IOBUF PORT "sd0_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_dq[10]" SITE "P22";
IOBUF PORT "sd0_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_dq[11]" SITE "P21";
IOBUF PORT "sd0_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_dq[12]" SITE "N23";
IOBUF PORT "sd0_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_dq[13]" SITE "R23";
IOBUF PORT "sd0_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_dq[14]" SITE "T22";
IOBUF PORT "sd0_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_dq[15]" SITE "R21";
IOBUF PORT "sd0_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_dq[16]" SITE "T23";
IOBUF PORT "sd0_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_dq[17]" SITE "V23";
IOBUF PORT "sd0_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_dq[18]" SITE "U22";
IOBUF PORT "sd0_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_dq[19]" SITE "U21";
IOBUF PORT "sd0_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_dq[20]" SITE "U23";
IOBUF PORT "sd0_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_dq[21]" SITE "W23";
IOBUF PORT "sd0_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_dq[22]" SITE "V21";
IOBUF PORT "sd0_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_dq[23]" SITE "W22";
IOBUF PORT "sd0_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_dq[24]" SITE "W21";
IOBUF PORT "sd0_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_dq[25]" SITE "T24";
IOBUF PORT "sd0_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_dq[26]" SITE "U24";
IOBUF PORT "sd0_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_dq[27]" SITE "R24";
IOBUF PORT "sd0_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_dq[28]" SITE "P24";
IOBUF PORT "sd0_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_dq[29]" SITE "P25";
IOBUF PORT "sd0_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_dq[30]" SITE "P26";
IOBUF PORT "sd0_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_dq[31]" SITE "T25";
IOBUF PORT "sd0_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_dqm[0]" SITE "R26";
IOBUF PORT "sd0_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_dqm[1]" SITE "V26";
IOBUF PORT "sd0_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_dqm[2]" SITE "U25";
IOBUF PORT "sd0_dqm[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_dqm[3]" SITE "U26";
IOBUF PORT "sd0_dqm[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_a[7]" SITE "T26";
IOBUF PORT "sd0_a[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_a[8]" SITE "V24";
IOBUF PORT "sd0_a[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_a[9]" SITE "W26";
IOBUF PORT "sd0_a[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_a[10]" SITE "W25";
IOBUF PORT "sd0_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_a[11]" SITE "W24";
IOBUF PORT "sd0_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_cke" SITE "AA22";
IOBUF PORT "sd0_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_cs_n" SITE "AA23";
IOBUF PORT "sd0_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_clk" SITE "AB24";
IOBUF PORT "sd0_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_ras_n" SITE "AA24";
IOBUF PORT "sd0_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_cas_n" SITE "AB25";
IOBUF PORT "sd0_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_we_n" SITE "AA25";
IOBUF PORT "sd0_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_ba[0]" SITE "AE25";
IOBUF PORT "sd0_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_ba[1]" SITE "AD25";
IOBUF PORT "sd0_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SDRAM channel 1, banks 0 and 1
LOCATE COMP "sd1_dq[0]" SITE "A2";
IOBUF PORT "sd1_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_dq[1]" SITE "A3";
IOBUF PORT "sd1_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_dq[2]" SITE "B4";
IOBUF PORT "sd1_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_dq[3]" SITE "A4";
IOBUF PORT "sd1_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_dq[4]" SITE "D5";
IOBUF PORT "sd1_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_dq[5]" SITE "C5";
IOBUF PORT "sd1_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_dq[6]" SITE "E6";
IOBUF PORT "sd1_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_dq[7]" SITE "D6";
IOBUF PORT "sd1_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_dq[8]" SITE "C6";
IOBUF PORT "sd1_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_dq[9]" SITE "B6";
IOBUF PORT "sd1_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_dq[10]" SITE "A5";
IOBUF PORT "sd1_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_dq[11]" SITE "A6";
IOBUF PORT "sd1_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_dq[12]" SITE "A8";
IOBUF PORT "sd1_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_dq[13]" SITE "A9";
IOBUF PORT "sd1_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_dq[14]" SITE "B8";
IOBUF PORT "sd1_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_dq[15]" SITE "C8";
IOBUF PORT "sd1_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_dq[16]" SITE "E8";
IOBUF PORT "sd1_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_dq[17]" SITE "D8";
IOBUF PORT "sd1_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_dq[18]" SITE "D9";
IOBUF PORT "sd1_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_dq[19]" SITE "C9";
IOBUF PORT "sd1_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_dq[20]" SITE "E10";
IOBUF PORT "sd1_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_dq[21]" SITE "D10";
IOBUF PORT "sd1_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_dq[22]" SITE "C10";
IOBUF PORT "sd1_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_dq[23]" SITE "B10";
IOBUF PORT "sd1_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_dq[24]" SITE "A10";
IOBUF PORT "sd1_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_dq[25]" SITE "A11";
IOBUF PORT "sd1_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_dq[26]" SITE "C11";
IOBUF PORT "sd1_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_dq[27]" SITE "B11";
IOBUF PORT "sd1_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_dq[28]" SITE "E11";
IOBUF PORT "sd1_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_dq[29]" SITE "D11";
IOBUF PORT "sd1_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_dq[30]" SITE "A12";
IOBUF PORT "sd1_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_dq[31]" SITE "A13";
IOBUF PORT "sd1_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_cke" SITE "E14";
IOBUF PORT "sd1_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_cs_n" SITE "D13";
IOBUF PORT "sd1_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_ras_n" SITE "D14";
IOBUF PORT "sd1_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_cas_n" SITE "C13";
IOBUF PORT "sd1_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_we_n" SITE "C14";
IOBUF PORT "sd1_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_ba[0]" SITE "B13";
IOBUF PORT "sd1_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_ba[1]" SITE "B14";
IOBUF PORT "sd1_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_a[0]" SITE "A14";
IOBUF PORT "sd1_a[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_a[1]" SITE "A15";
IOBUF PORT "sd1_a[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_a[2]" SITE "D16";
IOBUF PORT "sd1_a[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_a[3]" SITE "E16";
IOBUF PORT "sd1_a[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_clk" SITE "B16";
IOBUF PORT "sd1_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_a[4]" SITE "C16";
IOBUF PORT "sd1_a[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_a[5]" SITE "A16";
IOBUF PORT "sd1_a[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_a[6]" SITE "A17";
IOBUF PORT "sd1_a[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_a[7]" SITE "B17";
IOBUF PORT "sd1_a[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_a[8]" SITE "C17";
IOBUF PORT "sd1_a[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_a[9]" SITE "D17";
IOBUF PORT "sd1_a[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_a[10]" SITE "E17";
IOBUF PORT "sd1_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_a[11]" SITE "C18";
IOBUF PORT "sd1_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_dqm[0]" SITE "D18";
IOBUF PORT "sd1_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_dqm[1]" SITE "E19";
IOBUF PORT "sd1_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_dqm[2]" SITE "D19";
IOBUF PORT "sd1_dqm[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_dqm[3]" SITE "B19";
IOBUF PORT "sd1_dqm[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# USB FIFO, banks 1 and 2
LOCATE COMP "usb_be[0]" SITE "C19";
IOBUF PORT "usb_be[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_be[1]" SITE "A18";
IOBUF PORT "usb_be[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_be[2]" SITE "A19";
IOBUF PORT "usb_be[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_be[3]" SITE "A21";
IOBUF PORT "usb_be[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_txe_n" SITE "A22";
IOBUF PORT "usb_txe_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "usb_rxf_n" SITE "B21";
IOBUF PORT "usb_rxf_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "usb_wr_n" SITE "C21";
IOBUF PORT "usb_wr_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
LOCATE COMP "usb_rd_n" SITE "D21";
IOBUF PORT "usb_rd_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
LOCATE COMP "usb_oe_n" SITE "E21";
IOBUF PORT "usb_oe_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
LOCATE COMP "usb_siwu_n" SITE "C22";
IOBUF PORT "usb_siwu_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
LOCATE COMP "usb_rst_n" SITE "D22";
IOBUF PORT "usb_rst_n" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "usb_wakeup_n" SITE "A23";
IOBUF PORT "usb_wakeup_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "usb_data[31]" SITE "B23";
IOBUF PORT "usb_data[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_clk" SITE "A24";
IOBUF PORT "usb_clk" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[0]" SITE "C26";
IOBUF PORT "usb_data[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_data[1]" SITE "C23";
IOBUF PORT "usb_data[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_data[2]" SITE "C24";
IOBUF PORT "usb_data[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_data[3]" SITE "D23";
IOBUF PORT "usb_data[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_data[4]" SITE "D24";
IOBUF PORT "usb_data[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_data[5]" SITE "B26";
IOBUF PORT "usb_data[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_data[6]" SITE "B24";
IOBUF PORT "usb_data[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_data[7]" SITE "D25";
IOBUF PORT "usb_data[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_data[8]" SITE "E26";
IOBUF PORT "usb_data[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_data[9]" SITE "E24";
IOBUF PORT "usb_data[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_data[10]" SITE "D26";
IOBUF PORT "usb_data[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_data[11]" SITE "F25";
IOBUF PORT "usb_data[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_data[12]" SITE "F26";
IOBUF PORT "usb_data[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_data[13]" SITE "E23";
IOBUF PORT "usb_data[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_data[14]" SITE "F24";
IOBUF PORT "usb_data[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_data[15]" SITE "F22";
IOBUF PORT "usb_data[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_data[16]" SITE "F23";
IOBUF PORT "usb_data[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_data[17]" SITE "H22";
IOBUF PORT "usb_data[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_data[18]" SITE "H21";
IOBUF PORT "usb_data[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_data[19]" SITE "J21";
IOBUF PORT "usb_data[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_data[20]" SITE "K21";
IOBUF PORT "usb_data[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_data[21]" SITE "H23";
IOBUF PORT "usb_data[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_data[22]" SITE "L22";
IOBUF PORT "usb_data[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_data[23]" SITE "K22";
IOBUF PORT "usb_data[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_data[24]" SITE "J23";
IOBUF PORT "usb_data[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_data[25]" SITE "M21";
IOBUF PORT "usb_data[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_data[26]" SITE "M23";
IOBUF PORT "usb_data[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_data[27]" SITE "K23";
IOBUF PORT "usb_data[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_data[28]" SITE "L23";
IOBUF PORT "usb_data[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_data[29]" SITE "N21";
IOBUF PORT "usb_data[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_data[30]" SITE "N22";
IOBUF PORT "usb_data[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
