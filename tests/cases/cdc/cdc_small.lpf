# cdc_small on the board's clock, button and LED pins
FREQUENCY PORT "clk_a" 100 MHZ;
FREQUENCY PORT "clk_b" 125 MHZ;
LOCATE COMP "clk_a" SITE "N6";
IOBUF PORT "clk_a" IO_TYPE=LVCMOS25;
LOCATE COMP "clk_b" SITE "H2";
IOBUF PORT "clk_b" IO_TYPE=LVCMOS25;
LOCATE COMP "btn_n" SITE "T5";
IOBUF PORT "btn_n" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "led[0]" SITE "V4";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "led[1]" SITE "U5";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "led[2]" SITE "U6";
IOBUF PORT "led[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "led[3]" SITE "U4";
IOBUF PORT "led[3]" IO_TYPE=LVCMOS25;
