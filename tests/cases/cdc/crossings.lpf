# Pins and clocks of crossings.sv on the LFE5U-85F, CABGA381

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
LOCATE COMP "push" SITE "R20";
IOBUF PORT "push" IO_TYPE=LVCMOS33;
LOCATE COMP "mode_in" SITE "T20";
IOBUF PORT "mode_in" IO_TYPE=LVCMOS33;
LOCATE COMP "push_data[0]" SITE "U20";
IOBUF PORT "push_data[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "push_data[1]" SITE "N19";
IOBUF PORT "push_data[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "push_data[2]" SITE "N20";
IOBUF PORT "push_data[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "push_data[3]" SITE "P19";
IOBUF PORT "push_data[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "push_data[4]" SITE "P18";
IOBUF PORT "push_data[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "push_data[5]" SITE "T16";
IOBUF PORT "push_data[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "push_data[6]" SITE "N17";
IOBUF PORT "push_data[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "push_data[7]" SITE "P16";
IOBUF PORT "push_data[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "pop_data[0]" SITE "R16";
IOBUF PORT "pop_data[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "pop_data[1]" SITE "R17";
IOBUF PORT "pop_data[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "pop_data[2]" SITE "N16";
IOBUF PORT "pop_data[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "pop_data[3]" SITE "M17";
IOBUF PORT "pop_data[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "pop_data[4]" SITE "N18";
IOBUF PORT "pop_data[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "pop_data[5]" SITE "P17";
IOBUF PORT "pop_data[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "pop_data[6]" SITE "R1";
IOBUF PORT "pop_data[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "pop_data[7]" SITE "T1";
IOBUF PORT "pop_data[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "pop_valid" SITE "U1";
IOBUF PORT "pop_valid" IO_TYPE=LVCMOS33;
LOCATE COMP "flag_seen" SITE "V1";
IOBUF PORT "flag_seen" IO_TYPE=LVCMOS33;
LOCATE COMP "mode_seen" SITE "T2";
IOBUF PORT "mode_seen" IO_TYPE=LVCMOS33;
LOCATE COMP "fault" SITE "U2";
IOBUF PORT "fault" IO_TYPE=LVCMOS33;
