# expect: pin L6 already used by feed_rxd[1]
FREQUENCY PORT "osc_25m" 25.000000 MHZ;
LOCATE COMP "osc_25m" SITE "B29";
IOBUF PORT "osc_25m" IO_TYPE=LVCMOS33;

FREQUENCY PORT "feed_rxc[0]" 125.000000 MHZ;
LOCATE COMP "feed_rxc[0]" SITE "P6";
IOBUF PORT "feed_rxc[0]" IO_TYPE=LVCMOS18;
LOCATE COMP "feed_rx_ctl[0]" SITE "P7";
IOBUF PORT "feed_rx_ctl[0]" IO_TYPE=LVCMOS18;
LOCATE COMP "feed_rxd[0]" SITE "L7";
IOBUF PORT "feed_rxd[0]" IO_TYPE=LVCMOS18;
LOCATE COMP "feed_rxd[1]" SITE "L6";
IOBUF PORT "feed_rxd[1]" IO_TYPE=LVCMOS18;
LOCATE COMP "feed_rxd[2]" SITE "K5";
IOBUF PORT "feed_rxd[2]" IO_TYPE=LVCMOS18;
LOCATE COMP "feed_rxd[3]" SITE "L6";
IOBUF PORT "feed_rxd[3]" IO_TYPE=LVCMOS18;

FREQUENCY PORT "feed_rxc[1]" 125.000000 MHZ;
LOCATE COMP "feed_rxc[1]" SITE "N6";
IOBUF PORT "feed_rxc[1]" IO_TYPE=LVCMOS18;
LOCATE COMP "feed_rx_ctl[1]" SITE "N7";
IOBUF PORT "feed_rx_ctl[1]" IO_TYPE=LVCMOS18;
LOCATE COMP "feed_rxd[4]" SITE "N3";
IOBUF PORT "feed_rxd[4]" IO_TYPE=LVCMOS18;
LOCATE COMP "feed_rxd[5]" SITE "N4";
IOBUF PORT "feed_rxd[5]" IO_TYPE=LVCMOS18;
LOCATE COMP "feed_rxd[6]" SITE "K6";
IOBUF PORT "feed_rxd[6]" IO_TYPE=LVCMOS18;
LOCATE COMP "feed_rxd[7]" SITE "K7";
IOBUF PORT "feed_rxd[7]" IO_TYPE=LVCMOS18;

LOCATE COMP "sram0_clk" SITE "Y4";
IOBUF PORT "sram0_clk" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_dq[0]" SITE "P2";
IOBUF PORT "sram0_dq[0]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_dq[1]" SITE "P3";
IOBUF PORT "sram0_dq[1]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;

FREQUENCY PORT "usb_clk" 60.000000 MHZ;
LOCATE COMP "usb_clk" SITE "A18";
IOBUF PORT "usb_clk" IO_TYPE=LVCMOS33;

LOCATE COMP "led[0]" SITE "A2";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "led[1]" SITE "A3";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
