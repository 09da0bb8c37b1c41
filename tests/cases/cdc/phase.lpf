# Pins and the reference clock of phase.sv on the LFE5U-85F, CABGA381
LOCATE COMP "clk_ref" SITE "A6";
IOBUF PORT "clk_ref" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_ref" 25 MHZ;
LOCATE COMP "data_in" SITE "P20";
IOBUF PORT "data_in" IO_TYPE=LVCMOS33;
LOCATE COMP "data_out" SITE "R20";
IOBUF PORT "data_out" IO_TYPE=LVCMOS33;
LOCATE COMP "toggles[0]" SITE "T20";
IOBUF PORT "toggles[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "toggles[1]" SITE "U20";
IOBUF PORT "toggles[1]" IO_TYPE=LVCMOS33;
