# Station prototype pins and clocks, LFE5U-85F CABGA554

# Clocks
FREQUENCY PORT "adc0_dco_p" 270 MHZ;
FREQUENCY PORT "adc1_dco_p" 270 MHZ;
FREQUENCY PORT "osc_125" 125 MHZ;
FREQUENCY PORT "osc_100" 100 MHZ;
FREQUENCY PORT "rgmii_rxc" 125 MHZ;
FREQUENCY NET "lane_left" 135 MHZ;
FREQUENCY NET "lane_right" 135 MHZ;
FREQUENCY NET "core_clk" 60 MHZ;
FREQUENCY NET "host_clk" 125 MHZ;
FREQUENCY NET "host_clk_txc" 125 MHZ;
FREQUENCY NET "sdram_clk_core" 100 MHZ;
FREQUENCY NET "sdram_clk_pin" 100 MHZ;

# ADC0, bank 6
LOCATE COMP "adc0_dco_p" SITE "H2";
IOBUF PORT "adc0_dco_p" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc0_fco_p" SITE "H3";
IOBUF PORT "adc0_fco_p" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc0_lane_p[0]" SITE "K2";
IOBUF PORT "adc0_lane_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc0_lane_p[1]" SITE "K3";
IOBUF PORT "adc0_lane_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc0_lane_p[2]" SITE "L2";
IOBUF PORT "adc0_lane_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc0_lane_p[3]" SITE "K1";
IOBUF PORT "adc0_lane_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc0_lane_p[4]" SITE "N1";
IOBUF PORT "adc0_lane_p[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc0_lane_p[5]" SITE "N3";
IOBUF PORT "adc0_lane_p[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc0_lane_p[6]" SITE "P4";
IOBUF PORT "adc0_lane_p[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc0_lane_p[7]" SITE "P6";
IOBUF PORT "adc0_lane_p[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc0_lane_p[8]" SITE "R4";
IOBUF PORT "adc0_lane_p[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc0_lane_p[9]" SITE "R6";
IOBUF PORT "adc0_lane_p[9]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc0_lane_p[10]" SITE "V4";
IOBUF PORT "adc0_lane_p[10]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc0_lane_p[11]" SITE "U6";
IOBUF PORT "adc0_lane_p[11]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc0_lane_p[12]" SITE "W4";
IOBUF PORT "adc0_lane_p[12]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc0_lane_p[13]" SITE "W5";
IOBUF PORT "adc0_lane_p[13]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc0_lane_p[14]" SITE "T3";
IOBUF PORT "adc0_lane_p[14]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc0_lane_p[15]" SITE "R3";
IOBUF PORT "adc0_lane_p[15]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "pps_left" SITE "P2";
IOBUF PORT "pps_left" IO_TYPE=LVCMOS25;

# ADC1, bank 3
LOCATE COMP "adc1_dco_p" SITE "H25";
IOBUF PORT "adc1_dco_p" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc1_fco_p" SITE "H24";
IOBUF PORT "adc1_fco_p" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc1_lane_p[0]" SITE "K25";
IOBUF PORT "adc1_lane_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc1_lane_p[1]" SITE "K24";
IOBUF PORT "adc1_lane_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc1_lane_p[2]" SITE "L25";
IOBUF PORT "adc1_lane_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc1_lane_p[3]" SITE "K26";
IOBUF PORT "adc1_lane_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc1_lane_p[4]" SITE "N26";
IOBUF PORT "adc1_lane_p[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc1_lane_p[5]" SITE "N24";
IOBUF PORT "adc1_lane_p[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc1_lane_p[6]" SITE "P23";
IOBUF PORT "adc1_lane_p[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc1_lane_p[7]" SITE "P21";
IOBUF PORT "adc1_lane_p[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc1_lane_p[8]" SITE "R23";
IOBUF PORT "adc1_lane_p[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc1_lane_p[9]" SITE "R21";
IOBUF PORT "adc1_lane_p[9]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc1_lane_p[10]" SITE "V23";
IOBUF PORT "adc1_lane_p[10]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc1_lane_p[11]" SITE "U21";
IOBUF PORT "adc1_lane_p[11]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc1_lane_p[12]" SITE "W23";
IOBUF PORT "adc1_lane_p[12]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc1_lane_p[13]" SITE "W22";
IOBUF PORT "adc1_lane_p[13]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc1_lane_p[14]" SITE "T24";
IOBUF PORT "adc1_lane_p[14]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc1_lane_p[15]" SITE "R24";
IOBUF PORT "adc1_lane_p[15]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "pps_right" SITE "P25";
IOBUF PORT "pps_right" IO_TYPE=LVCMOS25;

# RGMII, PHY management and the 125 MHz oscillator, bank 7
LOCATE COMP "osc_125" SITE "C2";
IOBUF PORT "osc_125" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxc" SITE "N6";
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl" SITE "K5";
IOBUF PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[0]" SITE "K4";
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[1]" SITE "L4";
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[2]" SITE "M6";
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[3]" SITE "M4";
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc" SITE "D4";
IOBUF PORT "rgmii_txc" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl" SITE "D3";
IOBUF PORT "rgmii_tx_ctl" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[0]" SITE "B1";
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[1]" SITE "B3";
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[2]" SITE "D2";
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[3]" SITE "E1";
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "phy_mdc" SITE "E3";
IOBUF PORT "phy_mdc" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_mdio" SITE "D1";
IOBUF PORT "phy_mdio" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "phy_reset_n" SITE "F2";
IOBUF PORT "phy_reset_n" IO_TYPE=LVCMOS25;

# ADC control, coincidence input and LEDs, bank 2
LOCATE COMP "adc_sclk" SITE "C23";
IOBUF PORT "adc_sclk" IO_TYPE=LVCMOS25;
LOCATE COMP "adc_sdata" SITE "C24";
IOBUF PORT "adc_sdata" IO_TYPE=LVCMOS25;
LOCATE COMP "adc_cs_n[0]" SITE "D23";
IOBUF PORT "adc_cs_n[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "adc_cs_n[1]" SITE "D24";
IOBUF PORT "adc_cs_n[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "adc_reset" SITE "B26";
IOBUF PORT "adc_reset" IO_TYPE=LVCMOS25;
LOCATE COMP "coincidence_in" SITE "B24";
IOBUF PORT "coincidence_in" IO_TYPE=LVCMOS25;
LOCATE COMP "led[0]" SITE "D25";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "led[1]" SITE "E26";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "led[2]" SITE "E24";
IOBUF PORT "led[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "led[3]" SITE "D26";
IOBUF PORT "led[3]" IO_TYPE=LVCMOS25;

# SDRAM data, bank 0
LOCATE COMP "sdram_dq[0]" SITE "A2";
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[1]" SITE "A3";
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[2]" SITE "B4";
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[3]" SITE "A4";
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[4]" SITE "D5";
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[5]" SITE "C5";
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[6]" SITE "E6";
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[7]" SITE "D6";
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[8]" SITE "C6";
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[9]" SITE "B6";
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[10]" SITE "A5";
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[11]" SITE "A6";
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[12]" SITE "A8";
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[13]" SITE "A9";
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[14]" SITE "B8";
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[15]" SITE "C8";
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[16]" SITE "E8";
IOBUF PORT "sdram_dq[16]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[17]" SITE "D8";
IOBUF PORT "sdram_dq[17]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[18]" SITE "D9";
IOBUF PORT "sdram_dq[18]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[19]" SITE "C9";
IOBUF PORT "sdram_dq[19]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[20]" SITE "E10";
IOBUF PORT "sdram_dq[20]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[21]" SITE "D10";
IOBUF PORT "sdram_dq[21]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[22]" SITE "C10";
IOBUF PORT "sdram_dq[22]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[23]" SITE "B10";
IOBUF PORT "sdram_dq[23]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[24]" SITE "A10";
IOBUF PORT "sdram_dq[24]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[25]" SITE "A11";
IOBUF PORT "sdram_dq[25]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[26]" SITE "C11";
IOBUF PORT "sdram_dq[26]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[27]" SITE "B11";
IOBUF PORT "sdram_dq[27]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[28]" SITE "E11";
IOBUF PORT "sdram_dq[28]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[29]" SITE "D11";
IOBUF PORT "sdram_dq[29]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[30]" SITE "A12";
IOBUF PORT "sdram_dq[30]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[31]" SITE "A13";
IOBUF PORT "sdram_dq[31]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

# SDRAM clock, control, address and the 100 MHz oscillator, bank 1
LOCATE COMP "osc_100" SITE "A24";
IOBUF PORT "osc_100" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_clk" SITE "E13";
IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_cke" SITE "E14";
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_cs_n" SITE "D13";
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_ras_n" SITE "D14";
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_cas_n" SITE "C13";
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_we_n" SITE "C14";
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_ba[0]" SITE "B13";
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_ba[1]" SITE "B14";
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[0]" SITE "A14";
IOBUF PORT "sdram_a[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[1]" SITE "A15";
IOBUF PORT "sdram_a[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[2]" SITE "D16";
IOBUF PORT "sdram_a[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[3]" SITE "E16";
IOBUF PORT "sdram_a[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[4]" SITE "B16";
IOBUF PORT "sdram_a[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[5]" SITE "C16";
IOBUF PORT "sdram_a[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[6]" SITE "A16";
IOBUF PORT "sdram_a[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[7]" SITE "A17";
IOBUF PORT "sdram_a[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[8]" SITE "B17";
IOBUF PORT "sdram_a[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[9]" SITE "C17";
IOBUF PORT "sdram_a[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[10]" SITE "D17";
IOBUF PORT "sdram_a[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[11]" SITE "E17";
IOBUF PORT "sdram_a[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[12]" SITE "C18";
IOBUF PORT "sdram_a[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[0]" SITE "D18";
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[1]" SITE "E19";
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[2]" SITE "D19";
IOBUF PORT "sdram_dqm[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[3]" SITE "C19";
IOBUF PORT "sdram_dqm[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
