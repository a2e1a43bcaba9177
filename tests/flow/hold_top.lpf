LOCATE COMP "clk_core" SITE "P6";
LOCATE COMP "d" SITE "N4";
LOCATE COMP "q" SITE "K5";
IOBUF PORT "clk_core" IO_TYPE=LVCMOS25;
IOBUF PORT "d" IO_TYPE=LVCMOS25;
IOBUF PORT "q" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk_core" 50 MHz;
FREQUENCY NET "clk_core_late" 50 MHz;
