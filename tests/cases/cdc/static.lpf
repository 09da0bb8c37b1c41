# Pins and clocks of static.sv on the LFE5U-85F, CABGA381

# clocks
LOCATE COMP "clk_a" SITE "A6";
IOBUF PORT "clk_a" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_a" 100 MHZ;
LOCATE COMP "clk_b" SITE "A19";
IOBUF PORT "clk_b" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_b" 80 MHZ;

# inputs and outputs
LOCATE COMP "rst_n" SITE "P20";
IOBUF PORT "rst_n" IO_TYPE=LVCMOS33;
LOCATE COMP "load" SITE "R20";
IOBUF PORT "load" IO_TYPE=LVCMOS33;
LOCATE COMP "hold_in" SITE "T20";
IOBUF PORT "hold_in" IO_TYPE=LVCMOS33;
LOCATE COMP "setting_in[0]" SITE "U20";
IOBUF PORT "setting_in[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "setting_in[1]" SITE "N19";
IOBUF PORT "setting_in[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "setting_in[2]" SITE "N20";
IOBUF PORT "setting_in[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "setting_in[3]" SITE "P19";
IOBUF PORT "setting_in[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "setting_in[4]" SITE "P18";
IOBUF PORT "setting_in[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "setting_in[5]" SITE "T16";
IOBUF PORT "setting_in[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "setting_in[6]" SITE "N17";
IOBUF PORT "setting_in[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "setting_in[7]" SITE "P16";
IOBUF PORT "setting_in[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "applied[0]" SITE "R16";
IOBUF PORT "applied[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "applied[1]" SITE "R17";
IOBUF PORT "applied[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "applied[2]" SITE "N16";
IOBUF PORT "applied[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "applied[3]" SITE "M17";
IOBUF PORT "applied[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "applied[4]" SITE "N18";
IOBUF PORT "applied[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "applied[5]" SITE "P17";
IOBUF PORT "applied[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "applied[6]" SITE "R1";
IOBUF PORT "applied[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "applied[7]" SITE "T1";
IOBUF PORT "applied[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "hold_seen" SITE "U1";
IOBUF PORT "hold_seen" IO_TYPE=LVCMOS33;
