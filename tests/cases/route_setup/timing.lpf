FREQUENCY PORT "clk_ref" 25 MHZ;
