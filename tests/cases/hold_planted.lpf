LOCATE COMP "clk" SITE "B12";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk" 25 MHZ;
LOCATE COMP "enable" SITE "A12";
IOBUF PORT "enable" IO_TYPE=LVCMOS33;
LOCATE COMP "data_in" SITE "A13";
IOBUF PORT "data_in" IO_TYPE=LVCMOS33;
LOCATE COMP "data_out" SITE "B13";
IOBUF PORT "data_out" IO_TYPE=LVCMOS33;
