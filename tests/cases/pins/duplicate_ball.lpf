# Bad case for the pin check: trig_in[2] is put on D10, the ball of trig_out[0]
# Pin and input clock constraints, LFE5U-85F-8BG381 (CABGA381)

# Reference clock, bank 0
LOCATE COMP "clk_ref" SITE "A6";
IOBUF PORT "clk_ref" IO_TYPE=LVCMOS33 PULLMODE=NONE;
FREQUENCY PORT "clk_ref" 25 MHZ;

# Link 0, data in bank 7, clock on PCLKT6_0
# Only the true ball of an LVDS pair is located. The board terminates every pair,
# so the on-chip differential resistor stays off.
LOCATE COMP "link0_clk" SITE "H2";
IOBUF PORT "link0_clk" IO_TYPE=LVDS DIFFRESISTOR=OFF;
FREQUENCY PORT "link0_clk" 250 MHZ;
LOCATE COMP "link0_data[0]" SITE "G3";
LOCATE COMP "link0_data[1]" SITE "F2";
LOCATE COMP "link0_data[2]" SITE "H4";
LOCATE COMP "link0_data[3]" SITE "H5";
LOCATE COMP "link0_data[4]" SITE "C1";
LOCATE COMP "link0_data[5]" SITE "D2";
LOCATE COMP "link0_data[6]" SITE "A2";
LOCATE COMP "link0_data[7]" SITE "B2";
IOBUF PORT "link0_data[0]" IO_TYPE=LVDS DIFFRESISTOR=OFF;
IOBUF PORT "link0_data[1]" IO_TYPE=LVDS DIFFRESISTOR=OFF;
IOBUF PORT "link0_data[2]" IO_TYPE=LVDS DIFFRESISTOR=OFF;
IOBUF PORT "link0_data[3]" IO_TYPE=LVDS DIFFRESISTOR=OFF;
IOBUF PORT "link0_data[4]" IO_TYPE=LVDS DIFFRESISTOR=OFF;
IOBUF PORT "link0_data[5]" IO_TYPE=LVDS DIFFRESISTOR=OFF;
IOBUF PORT "link0_data[6]" IO_TYPE=LVDS DIFFRESISTOR=OFF;
IOBUF PORT "link0_data[7]" IO_TYPE=LVDS DIFFRESISTOR=OFF;

# Link 1, data in bank 7, clock on PCLKT6_1
LOCATE COMP "link1_clk" SITE "G2";
IOBUF PORT "link1_clk" IO_TYPE=LVDS DIFFRESISTOR=OFF;
FREQUENCY PORT "link1_clk" 250 MHZ;
LOCATE COMP "link1_data[0]" SITE "F4";
LOCATE COMP "link1_data[1]" SITE "E5";
LOCATE COMP "link1_data[2]" SITE "E4";
LOCATE COMP "link1_data[3]" SITE "C3";
LOCATE COMP "link1_data[4]" SITE "C4";
LOCATE COMP "link1_data[5]" SITE "A3";
LOCATE COMP "link1_data[6]" SITE "A4";
LOCATE COMP "link1_data[7]" SITE "B5";
IOBUF PORT "link1_data[0]" IO_TYPE=LVDS DIFFRESISTOR=OFF;
IOBUF PORT "link1_data[1]" IO_TYPE=LVDS DIFFRESISTOR=OFF;
IOBUF PORT "link1_data[2]" IO_TYPE=LVDS DIFFRESISTOR=OFF;
IOBUF PORT "link1_data[3]" IO_TYPE=LVDS DIFFRESISTOR=OFF;
IOBUF PORT "link1_data[4]" IO_TYPE=LVDS DIFFRESISTOR=OFF;
IOBUF PORT "link1_data[5]" IO_TYPE=LVDS DIFFRESISTOR=OFF;
IOBUF PORT "link1_data[6]" IO_TYPE=LVDS DIFFRESISTOR=OFF;
IOBUF PORT "link1_data[7]" IO_TYPE=LVDS DIFFRESISTOR=OFF;

# Link 2, data in bank 2, clock on PCLKT3_0
LOCATE COMP "link2_clk" SITE "L19";
IOBUF PORT "link2_clk" IO_TYPE=LVDS DIFFRESISTOR=OFF;
FREQUENCY PORT "link2_clk" 250 MHZ;
LOCATE COMP "link2_data[0]" SITE "J19";
LOCATE COMP "link2_data[1]" SITE "J20";
LOCATE COMP "link2_data[2]" SITE "G19";
LOCATE COMP "link2_data[3]" SITE "J18";
LOCATE COMP "link2_data[4]" SITE "E20";
LOCATE COMP "link2_data[5]" SITE "F20";
LOCATE COMP "link2_data[6]" SITE "C20";
LOCATE COMP "link2_data[7]" SITE "D20";
IOBUF PORT "link2_data[0]" IO_TYPE=LVDS DIFFRESISTOR=OFF;
IOBUF PORT "link2_data[1]" IO_TYPE=LVDS DIFFRESISTOR=OFF;
IOBUF PORT "link2_data[2]" IO_TYPE=LVDS DIFFRESISTOR=OFF;
IOBUF PORT "link2_data[3]" IO_TYPE=LVDS DIFFRESISTOR=OFF;
IOBUF PORT "link2_data[4]" IO_TYPE=LVDS DIFFRESISTOR=OFF;
IOBUF PORT "link2_data[5]" IO_TYPE=LVDS DIFFRESISTOR=OFF;
IOBUF PORT "link2_data[6]" IO_TYPE=LVDS DIFFRESISTOR=OFF;
IOBUF PORT "link2_data[7]" IO_TYPE=LVDS DIFFRESISTOR=OFF;

# Link 3, data in bank 2, clock on PCLKT3_1
LOCATE COMP "link3_clk" SITE "L20";
IOBUF PORT "link3_clk" IO_TYPE=LVDS DIFFRESISTOR=OFF;
FREQUENCY PORT "link3_clk" 250 MHZ;
LOCATE COMP "link3_data[0]" SITE "K16";
LOCATE COMP "link3_data[1]" SITE "H18";
LOCATE COMP "link3_data[2]" SITE "J17";
LOCATE COMP "link3_data[3]" SITE "F17";
LOCATE COMP "link3_data[4]" SITE "G16";
LOCATE COMP "link3_data[5]" SITE "D18";
LOCATE COMP "link3_data[6]" SITE "E18";
LOCATE COMP "link3_data[7]" SITE "E16";
IOBUF PORT "link3_data[0]" IO_TYPE=LVDS DIFFRESISTOR=OFF;
IOBUF PORT "link3_data[1]" IO_TYPE=LVDS DIFFRESISTOR=OFF;
IOBUF PORT "link3_data[2]" IO_TYPE=LVDS DIFFRESISTOR=OFF;
IOBUF PORT "link3_data[3]" IO_TYPE=LVDS DIFFRESISTOR=OFF;
IOBUF PORT "link3_data[4]" IO_TYPE=LVDS DIFFRESISTOR=OFF;
IOBUF PORT "link3_data[5]" IO_TYPE=LVDS DIFFRESISTOR=OFF;
IOBUF PORT "link3_data[6]" IO_TYPE=LVDS DIFFRESISTOR=OFF;
IOBUF PORT "link3_data[7]" IO_TYPE=LVDS DIFFRESISTOR=OFF;

# SDRAM clock and command, clk_sdram
LOCATE COMP "sdram_clk" SITE "U18";
LOCATE COMP "sdram_cke" SITE "U17";
LOCATE COMP "sdram_cs_n" SITE "U16";
LOCATE COMP "sdram_ras_n" SITE "T17";
LOCATE COMP "sdram_cas_n" SITE "T19";
LOCATE COMP "sdram_we_n" SITE "R18";
LOCATE COMP "sdram_ba[0]" SITE "U19";
LOCATE COMP "sdram_ba[1]" SITE "T18";
IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;

# SDRAM address
LOCATE COMP "sdram_a[0]" SITE "P20";
LOCATE COMP "sdram_a[1]" SITE "R20";
LOCATE COMP "sdram_a[2]" SITE "T20";
LOCATE COMP "sdram_a[3]" SITE "U20";
LOCATE COMP "sdram_a[4]" SITE "N19";
LOCATE COMP "sdram_a[5]" SITE "N20";
LOCATE COMP "sdram_a[6]" SITE "P19";
LOCATE COMP "sdram_a[7]" SITE "P18";
LOCATE COMP "sdram_a[8]" SITE "T16";
LOCATE COMP "sdram_a[9]" SITE "N17";
LOCATE COMP "sdram_a[10]" SITE "P16";
LOCATE COMP "sdram_a[11]" SITE "R16";
LOCATE COMP "sdram_a[12]" SITE "R17";
IOBUF PORT "sdram_a[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_a[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_a[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_a[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_a[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_a[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_a[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_a[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_a[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_a[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_a[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;

# SDRAM data masks
LOCATE COMP "sdram_dqm[0]" SITE "N16";
LOCATE COMP "sdram_dqm[1]" SITE "M17";
LOCATE COMP "sdram_dqm[2]" SITE "N18";
LOCATE COMP "sdram_dqm[3]" SITE "P17";
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dqm[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dqm[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;

# SDRAM data
# Byte 0 takes the free balls of bank 8. T2, U2, R3 and T3 are configuration balls
# that the SPI master boot leaves idle, and the SDRAM never drives DQ before a read.
LOCATE COMP "sdram_dq[0]" SITE "R1";
LOCATE COMP "sdram_dq[1]" SITE "T1";
LOCATE COMP "sdram_dq[2]" SITE "U1";
LOCATE COMP "sdram_dq[3]" SITE "V1";
LOCATE COMP "sdram_dq[4]" SITE "T2";
LOCATE COMP "sdram_dq[5]" SITE "U2";
LOCATE COMP "sdram_dq[6]" SITE "R3";
LOCATE COMP "sdram_dq[7]" SITE "T3";
LOCATE COMP "sdram_dq[8]" SITE "P1";
LOCATE COMP "sdram_dq[9]" SITE "P2";
LOCATE COMP "sdram_dq[10]" SITE "P3";
LOCATE COMP "sdram_dq[11]" SITE "P4";
LOCATE COMP "sdram_dq[12]" SITE "N2";
LOCATE COMP "sdram_dq[13]" SITE "M1";
LOCATE COMP "sdram_dq[14]" SITE "L1";
LOCATE COMP "sdram_dq[15]" SITE "N1";
LOCATE COMP "sdram_dq[16]" SITE "N3";
LOCATE COMP "sdram_dq[17]" SITE "M3";
LOCATE COMP "sdram_dq[18]" SITE "L3";
LOCATE COMP "sdram_dq[19]" SITE "L2";
LOCATE COMP "sdram_dq[20]" SITE "M4";
LOCATE COMP "sdram_dq[21]" SITE "N5";
LOCATE COMP "sdram_dq[22]" SITE "N4";
LOCATE COMP "sdram_dq[23]" SITE "P5";
LOCATE COMP "sdram_dq[24]" SITE "M5";
LOCATE COMP "sdram_dq[25]" SITE "K4";
LOCATE COMP "sdram_dq[26]" SITE "K5";
LOCATE COMP "sdram_dq[27]" SITE "L4";
LOCATE COMP "sdram_dq[28]" SITE "L5";
LOCATE COMP "sdram_dq[29]" SITE "K2";
LOCATE COMP "sdram_dq[30]" SITE "J1";
LOCATE COMP "sdram_dq[31]" SITE "H1";
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;

# USB FIFO, clk_usb, bank 1
LOCATE COMP "usb_clk" SITE "A19";
IOBUF PORT "usb_clk" IO_TYPE=LVCMOS33 PULLMODE=NONE;
FREQUENCY PORT "usb_clk" 60 MHZ;
LOCATE COMP "usb_rxf_n" SITE "A18";
LOCATE COMP "usb_txe_n" SITE "B19";
IOBUF PORT "usb_rxf_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "usb_txe_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "usb_rd_n" SITE "A17";
LOCATE COMP "usb_wr_n" SITE "B18";
LOCATE COMP "usb_oe_n" SITE "B17";
LOCATE COMP "usb_siwu_n" SITE "C17";
IOBUF PORT "usb_rd_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "usb_wr_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "usb_oe_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "usb_siwu_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "usb_d[0]" SITE "C16";
LOCATE COMP "usb_d[1]" SITE "D16";
LOCATE COMP "usb_d[2]" SITE "A16";
LOCATE COMP "usb_d[3]" SITE "B16";
LOCATE COMP "usb_d[4]" SITE "D15";
LOCATE COMP "usb_d[5]" SITE "E15";
LOCATE COMP "usb_d[6]" SITE "B15";
LOCATE COMP "usb_d[7]" SITE "C15";
IOBUF PORT "usb_d[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "usb_d[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "usb_d[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "usb_d[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "usb_d[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "usb_d[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "usb_d[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "usb_d[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;

# Prototype stop and triggers, bank 0
LOCATE COMP "clk_stop" SITE "B9";
IOBUF PORT "clk_stop" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW PULLMODE=NONE;
LOCATE COMP "stop_ack" SITE "C10";
IOBUF PORT "stop_ack" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "trig_out[0]" SITE "D10";
LOCATE COMP "trig_out[1]" SITE "E10";
LOCATE COMP "trig_out[2]" SITE "C9";
IOBUF PORT "trig_out[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW PULLMODE=NONE;
IOBUF PORT "trig_out[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW PULLMODE=NONE;
IOBUF PORT "trig_out[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW PULLMODE=NONE;
LOCATE COMP "trig_in[0]" SITE "D9";
LOCATE COMP "trig_in[1]" SITE "E9";
LOCATE COMP "trig_in[2]" SITE "D10";
IOBUF PORT "trig_in[0]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
IOBUF PORT "trig_in[1]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
IOBUF PORT "trig_in[2]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;

# Configuration flash, bank 8
# CCLK has its own ball and is driven through USRMCLK, so it is not located here.
LOCATE COMP "flash_cs_n" SITE "R2";
LOCATE COMP "flash_io[0]" SITE "W2";
LOCATE COMP "flash_io[1]" SITE "V2";
LOCATE COMP "flash_io[2]" SITE "Y2";
LOCATE COMP "flash_io[3]" SITE "W1";
IOBUF PORT "flash_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "flash_io[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "flash_io[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "flash_io[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "flash_io[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
