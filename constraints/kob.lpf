# oscillator into pll a on URC_GPLL1T_IN
# nextpnr derives the pll output clocks from this input and the EHXPLLL dividers, so they need no FREQUENCY NET
FREQUENCY PORT "osc_25m" 25.000000 MHZ;
LOCATE COMP "osc_25m" SITE "B29";
IOBUF PORT "osc_25m" IO_TYPE=LVCMOS33;

# rx_clk[0], feed phy 0A receive, clock on PCLKT7_0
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
LOCATE COMP "feed_rxd[3]" SITE "L4";
IOBUF PORT "feed_rxd[3]" IO_TYPE=LVCMOS18;

# rx_clk[1], feed phy 0B receive, clock on PCLKT7_1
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

# rx_clk[2], feed phy 1A receive, clock on PCLKT2_0
FREQUENCY PORT "feed_rxc[2]" 125.000000 MHZ;
LOCATE COMP "feed_rxc[2]" SITE "P27";
IOBUF PORT "feed_rxc[2]" IO_TYPE=LVCMOS18;
LOCATE COMP "feed_rx_ctl[2]" SITE "P26";
IOBUF PORT "feed_rx_ctl[2]" IO_TYPE=LVCMOS18;
LOCATE COMP "feed_rxd[8]" SITE "L26";
IOBUF PORT "feed_rxd[8]" IO_TYPE=LVCMOS18;
LOCATE COMP "feed_rxd[9]" SITE "L27";
IOBUF PORT "feed_rxd[9]" IO_TYPE=LVCMOS18;
LOCATE COMP "feed_rxd[10]" SITE "K28";
IOBUF PORT "feed_rxd[10]" IO_TYPE=LVCMOS18;
LOCATE COMP "feed_rxd[11]" SITE "L29";
IOBUF PORT "feed_rxd[11]" IO_TYPE=LVCMOS18;

# rx_clk[3], feed phy 1B receive, clock on PCLKT2_1
FREQUENCY PORT "feed_rxc[3]" 125.000000 MHZ;
LOCATE COMP "feed_rxc[3]" SITE "N27";
IOBUF PORT "feed_rxc[3]" IO_TYPE=LVCMOS18;
LOCATE COMP "feed_rx_ctl[3]" SITE "N26";
IOBUF PORT "feed_rx_ctl[3]" IO_TYPE=LVCMOS18;
LOCATE COMP "feed_rxd[12]" SITE "N30";
IOBUF PORT "feed_rxd[12]" IO_TYPE=LVCMOS18;
LOCATE COMP "feed_rxd[13]" SITE "N29";
IOBUF PORT "feed_rxd[13]" IO_TYPE=LVCMOS18;
LOCATE COMP "feed_rxd[14]" SITE "K27";
IOBUF PORT "feed_rxd[14]" IO_TYPE=LVCMOS18;
LOCATE COMP "feed_rxd[15]" SITE "K26";
IOBUF PORT "feed_rxd[15]" IO_TYPE=LVCMOS18;

# clk_tx, consumer phy 0 transmit
LOCATE COMP "cons_txc[0]" SITE "K4";
IOBUF PORT "cons_txc[0]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "cons_tx_ctl[0]" SITE "K2";
IOBUF PORT "cons_tx_ctl[0]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "cons_txd[0]" SITE "J1";
IOBUF PORT "cons_txd[0]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "cons_txd[1]" SITE "K1";
IOBUF PORT "cons_txd[1]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "cons_txd[2]" SITE "L1";
IOBUF PORT "cons_txd[2]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "cons_txd[3]" SITE "H2";
IOBUF PORT "cons_txd[3]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;

# clk_tx, consumer phy 1 transmit
LOCATE COMP "cons_txc[1]" SITE "K29";
IOBUF PORT "cons_txc[1]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "cons_tx_ctl[1]" SITE "K31";
IOBUF PORT "cons_tx_ctl[1]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "cons_txd[4]" SITE "J32";
IOBUF PORT "cons_txd[4]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "cons_txd[5]" SITE "K32";
IOBUF PORT "cons_txd[5]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "cons_txd[6]" SITE "L32";
IOBUF PORT "cons_txd[6]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "cons_txd[7]" SITE "H31";
IOBUF PORT "cons_txd[7]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;

# clk_tx, feed phys 0A and 0B transmit, clock forwarded and data held idle
LOCATE COMP "feed_txc[0]" SITE "H3";
IOBUF PORT "feed_txc[0]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "feed_tx_ctl[0]" SITE "J3";
IOBUF PORT "feed_tx_ctl[0]" IO_TYPE=LVCMOS18 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "feed_txd[0]" SITE "K3";
IOBUF PORT "feed_txd[0]" IO_TYPE=LVCMOS18 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "feed_txd[1]" SITE "F2";
IOBUF PORT "feed_txd[1]" IO_TYPE=LVCMOS18 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "feed_txd[2]" SITE "E1";
IOBUF PORT "feed_txd[2]" IO_TYPE=LVCMOS18 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "feed_txd[3]" SITE "F1";
IOBUF PORT "feed_txd[3]" IO_TYPE=LVCMOS18 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "feed_txc[1]" SITE "H1";
IOBUF PORT "feed_txc[1]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "feed_tx_ctl[1]" SITE "F3";
IOBUF PORT "feed_tx_ctl[1]" IO_TYPE=LVCMOS18 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "feed_txd[4]" SITE "E3";
IOBUF PORT "feed_txd[4]" IO_TYPE=LVCMOS18 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "feed_txd[5]" SITE "C1";
IOBUF PORT "feed_txd[5]" IO_TYPE=LVCMOS18 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "feed_txd[6]" SITE "D1";
IOBUF PORT "feed_txd[6]" IO_TYPE=LVCMOS18 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "feed_txd[7]" SITE "B1";
IOBUF PORT "feed_txd[7]" IO_TYPE=LVCMOS18 DRIVE=4 SLEWRATE=SLOW;

# clk_tx, feed phys 1A and 1B transmit, clock forwarded and data held idle
LOCATE COMP "feed_txc[2]" SITE "H30";
IOBUF PORT "feed_txc[2]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "feed_tx_ctl[2]" SITE "J30";
IOBUF PORT "feed_tx_ctl[2]" IO_TYPE=LVCMOS18 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "feed_txd[8]" SITE "K30";
IOBUF PORT "feed_txd[8]" IO_TYPE=LVCMOS18 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "feed_txd[9]" SITE "F31";
IOBUF PORT "feed_txd[9]" IO_TYPE=LVCMOS18 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "feed_txd[10]" SITE "E32";
IOBUF PORT "feed_txd[10]" IO_TYPE=LVCMOS18 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "feed_txd[11]" SITE "F32";
IOBUF PORT "feed_txd[11]" IO_TYPE=LVCMOS18 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "feed_txc[3]" SITE "H32";
IOBUF PORT "feed_txc[3]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "feed_tx_ctl[3]" SITE "F30";
IOBUF PORT "feed_tx_ctl[3]" IO_TYPE=LVCMOS18 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "feed_txd[12]" SITE "E30";
IOBUF PORT "feed_txd[12]" IO_TYPE=LVCMOS18 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "feed_txd[13]" SITE "C32";
IOBUF PORT "feed_txd[13]" IO_TYPE=LVCMOS18 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "feed_txd[14]" SITE "D32";
IOBUF PORT "feed_txd[14]" IO_TYPE=LVCMOS18 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "feed_txd[15]" SITE "B32";
IOBUF PORT "feed_txd[15]" IO_TYPE=LVCMOS18 DRIVE=4 SLEWRATE=SLOW;

# clk_sram, sram 0 address, data and byte writes in bank 6, its clock forwarded from clk_sram_rd
LOCATE COMP "sram0_clk" SITE "Y4";
IOBUF PORT "sram0_clk" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_a[0]" SITE "P5";
IOBUF PORT "sram0_a[0]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_a[1]" SITE "P4";
IOBUF PORT "sram0_a[1]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_a[2]" SITE "R7";
IOBUF PORT "sram0_a[2]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_a[3]" SITE "T7";
IOBUF PORT "sram0_a[3]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_a[4]" SITE "R6";
IOBUF PORT "sram0_a[4]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_a[5]" SITE "T6";
IOBUF PORT "sram0_a[5]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_a[6]" SITE "U6";
IOBUF PORT "sram0_a[6]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_a[7]" SITE "U7";
IOBUF PORT "sram0_a[7]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_a[8]" SITE "R4";
IOBUF PORT "sram0_a[8]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_a[9]" SITE "T5";
IOBUF PORT "sram0_a[9]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_a[10]" SITE "T4";
IOBUF PORT "sram0_a[10]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_a[11]" SITE "U5";
IOBUF PORT "sram0_a[11]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_a[12]" SITE "U4";
IOBUF PORT "sram0_a[12]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_a[13]" SITE "V6";
IOBUF PORT "sram0_a[13]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_a[14]" SITE "V7";
IOBUF PORT "sram0_a[14]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_a[15]" SITE "AB2";
IOBUF PORT "sram0_a[15]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_a[16]" SITE "AC2";
IOBUF PORT "sram0_a[16]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_a[17]" SITE "AE2";
IOBUF PORT "sram0_a[17]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_a[18]" SITE "AB1";
IOBUF PORT "sram0_a[18]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_a[19]" SITE "AC1";
IOBUF PORT "sram0_a[19]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_dq[0]" SITE "P2";
IOBUF PORT "sram0_dq[0]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_dq[1]" SITE "P3";
IOBUF PORT "sram0_dq[1]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_dq[2]" SITE "R3";
IOBUF PORT "sram0_dq[2]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_dq[3]" SITE "T3";
IOBUF PORT "sram0_dq[3]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_dq[4]" SITE "N1";
IOBUF PORT "sram0_dq[4]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_dq[5]" SITE "P1";
IOBUF PORT "sram0_dq[5]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_dq[6]" SITE "U2";
IOBUF PORT "sram0_dq[6]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_dq[7]" SITE "U3";
IOBUF PORT "sram0_dq[7]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_dq[8]" SITE "R1";
IOBUF PORT "sram0_dq[8]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_dq[9]" SITE "Y3";
IOBUF PORT "sram0_dq[9]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_dq[10]" SITE "T1";
IOBUF PORT "sram0_dq[10]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_dq[11]" SITE "U1";
IOBUF PORT "sram0_dq[11]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_dq[12]" SITE "V1";
IOBUF PORT "sram0_dq[12]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_dq[13]" SITE "W1";
IOBUF PORT "sram0_dq[13]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_dq[14]" SITE "Y7";
IOBUF PORT "sram0_dq[14]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_dq[15]" SITE "Y6";
IOBUF PORT "sram0_dq[15]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_dq[16]" SITE "Y5";
IOBUF PORT "sram0_dq[16]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_dq[17]" SITE "W5";
IOBUF PORT "sram0_dq[17]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_dq[18]" SITE "W4";
IOBUF PORT "sram0_dq[18]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_dq[19]" SITE "AB7";
IOBUF PORT "sram0_dq[19]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_dq[20]" SITE "AC6";
IOBUF PORT "sram0_dq[20]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_dq[21]" SITE "AB5";
IOBUF PORT "sram0_dq[21]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_dq[22]" SITE "AB6";
IOBUF PORT "sram0_dq[22]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_dq[23]" SITE "AC7";
IOBUF PORT "sram0_dq[23]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_dq[24]" SITE "AD7";
IOBUF PORT "sram0_dq[24]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_dq[25]" SITE "AD6";
IOBUF PORT "sram0_dq[25]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_dq[26]" SITE "AE6";
IOBUF PORT "sram0_dq[26]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_dq[27]" SITE "AB3";
IOBUF PORT "sram0_dq[27]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_dq[28]" SITE "AB4";
IOBUF PORT "sram0_dq[28]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_dq[29]" SITE "AC5";
IOBUF PORT "sram0_dq[29]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_dq[30]" SITE "AD4";
IOBUF PORT "sram0_dq[30]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_dq[31]" SITE "W2";
IOBUF PORT "sram0_dq[31]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_dq[32]" SITE "Y1";
IOBUF PORT "sram0_dq[32]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_dq[33]" SITE "AD3";
IOBUF PORT "sram0_dq[33]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_dq[34]" SITE "AE3";
IOBUF PORT "sram0_dq[34]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_dq[35]" SITE "AC3";
IOBUF PORT "sram0_dq[35]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_bw_n[0]" SITE "T2";
IOBUF PORT "sram0_bw_n[0]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_bw_n[1]" SITE "W3";
IOBUF PORT "sram0_bw_n[1]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_bw_n[2]" SITE "AE5";
IOBUF PORT "sram0_bw_n[2]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_bw_n[3]" SITE "AE4";
IOBUF PORT "sram0_bw_n[3]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;

# clk_sram, sram 0 controls in bank 7
LOCATE COMP "sram0_we_n" SITE "H6";
IOBUF PORT "sram0_we_n" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_ce_n" SITE "H5";
IOBUF PORT "sram0_ce_n" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_oe_n" SITE "J6";
IOBUF PORT "sram0_oe_n" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_adv_ld_n" SITE "L2";
IOBUF PORT "sram0_adv_ld_n" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_cke_n" SITE "L3";
IOBUF PORT "sram0_cke_n" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram0_zz" SITE "J4";
IOBUF PORT "sram0_zz" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;

# clk_sram, sram 1 address, data and byte writes in bank 3, its clock forwarded from clk_sram_rd
LOCATE COMP "sram1_clk" SITE "Y29";
IOBUF PORT "sram1_clk" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_a[0]" SITE "P28";
IOBUF PORT "sram1_a[0]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_a[1]" SITE "P29";
IOBUF PORT "sram1_a[1]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_a[2]" SITE "R26";
IOBUF PORT "sram1_a[2]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_a[3]" SITE "T26";
IOBUF PORT "sram1_a[3]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_a[4]" SITE "R27";
IOBUF PORT "sram1_a[4]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_a[5]" SITE "T27";
IOBUF PORT "sram1_a[5]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_a[6]" SITE "U27";
IOBUF PORT "sram1_a[6]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_a[7]" SITE "U26";
IOBUF PORT "sram1_a[7]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_a[8]" SITE "R29";
IOBUF PORT "sram1_a[8]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_a[9]" SITE "T28";
IOBUF PORT "sram1_a[9]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_a[10]" SITE "T29";
IOBUF PORT "sram1_a[10]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_a[11]" SITE "U28";
IOBUF PORT "sram1_a[11]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_a[12]" SITE "U29";
IOBUF PORT "sram1_a[12]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_a[13]" SITE "V27";
IOBUF PORT "sram1_a[13]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_a[14]" SITE "V26";
IOBUF PORT "sram1_a[14]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_a[15]" SITE "AB31";
IOBUF PORT "sram1_a[15]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_a[16]" SITE "AC31";
IOBUF PORT "sram1_a[16]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_a[17]" SITE "AE31";
IOBUF PORT "sram1_a[17]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_a[18]" SITE "AB32";
IOBUF PORT "sram1_a[18]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_a[19]" SITE "AC32";
IOBUF PORT "sram1_a[19]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_dq[0]" SITE "P31";
IOBUF PORT "sram1_dq[0]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_dq[1]" SITE "P30";
IOBUF PORT "sram1_dq[1]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_dq[2]" SITE "R30";
IOBUF PORT "sram1_dq[2]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_dq[3]" SITE "T30";
IOBUF PORT "sram1_dq[3]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_dq[4]" SITE "N32";
IOBUF PORT "sram1_dq[4]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_dq[5]" SITE "P32";
IOBUF PORT "sram1_dq[5]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_dq[6]" SITE "U31";
IOBUF PORT "sram1_dq[6]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_dq[7]" SITE "U30";
IOBUF PORT "sram1_dq[7]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_dq[8]" SITE "R32";
IOBUF PORT "sram1_dq[8]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_dq[9]" SITE "Y30";
IOBUF PORT "sram1_dq[9]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_dq[10]" SITE "T32";
IOBUF PORT "sram1_dq[10]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_dq[11]" SITE "U32";
IOBUF PORT "sram1_dq[11]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_dq[12]" SITE "V32";
IOBUF PORT "sram1_dq[12]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_dq[13]" SITE "W32";
IOBUF PORT "sram1_dq[13]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_dq[14]" SITE "Y26";
IOBUF PORT "sram1_dq[14]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_dq[15]" SITE "Y27";
IOBUF PORT "sram1_dq[15]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_dq[16]" SITE "Y28";
IOBUF PORT "sram1_dq[16]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_dq[17]" SITE "W28";
IOBUF PORT "sram1_dq[17]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_dq[18]" SITE "W29";
IOBUF PORT "sram1_dq[18]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_dq[19]" SITE "AB26";
IOBUF PORT "sram1_dq[19]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_dq[20]" SITE "AC27";
IOBUF PORT "sram1_dq[20]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_dq[21]" SITE "AB28";
IOBUF PORT "sram1_dq[21]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_dq[22]" SITE "AB27";
IOBUF PORT "sram1_dq[22]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_dq[23]" SITE "AC26";
IOBUF PORT "sram1_dq[23]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_dq[24]" SITE "AD26";
IOBUF PORT "sram1_dq[24]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_dq[25]" SITE "AD27";
IOBUF PORT "sram1_dq[25]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_dq[26]" SITE "AE27";
IOBUF PORT "sram1_dq[26]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_dq[27]" SITE "AB30";
IOBUF PORT "sram1_dq[27]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_dq[28]" SITE "AB29";
IOBUF PORT "sram1_dq[28]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_dq[29]" SITE "AC28";
IOBUF PORT "sram1_dq[29]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_dq[30]" SITE "AD29";
IOBUF PORT "sram1_dq[30]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_dq[31]" SITE "W31";
IOBUF PORT "sram1_dq[31]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_dq[32]" SITE "Y32";
IOBUF PORT "sram1_dq[32]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_dq[33]" SITE "AD30";
IOBUF PORT "sram1_dq[33]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_dq[34]" SITE "AE30";
IOBUF PORT "sram1_dq[34]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_dq[35]" SITE "AC30";
IOBUF PORT "sram1_dq[35]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_bw_n[0]" SITE "T31";
IOBUF PORT "sram1_bw_n[0]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_bw_n[1]" SITE "W30";
IOBUF PORT "sram1_bw_n[1]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_bw_n[2]" SITE "AE28";
IOBUF PORT "sram1_bw_n[2]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_bw_n[3]" SITE "AE29";
IOBUF PORT "sram1_bw_n[3]" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;

# clk_sram, sram 1 controls in bank 2
LOCATE COMP "sram1_we_n" SITE "H27";
IOBUF PORT "sram1_we_n" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_ce_n" SITE "H28";
IOBUF PORT "sram1_ce_n" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_oe_n" SITE "J27";
IOBUF PORT "sram1_oe_n" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_adv_ld_n" SITE "L31";
IOBUF PORT "sram1_adv_ld_n" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_cke_n" SITE "L30";
IOBUF PORT "sram1_cke_n" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram1_zz" SITE "J29";
IOBUF PORT "sram1_zz" IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;

# clk_host, usb fifo bridge, clock on PCLKT1_0
FREQUENCY PORT "usb_clk" 60.000000 MHZ;
LOCATE COMP "usb_clk" SITE "A18";
IOBUF PORT "usb_clk" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_d[0]" SITE "D18";
IOBUF PORT "usb_d[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_d[1]" SITE "F18";
IOBUF PORT "usb_d[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_d[2]" SITE "A19";
IOBUF PORT "usb_d[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_d[3]" SITE "B19";
IOBUF PORT "usb_d[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_d[4]" SITE "C19";
IOBUF PORT "usb_d[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_d[5]" SITE "D19";
IOBUF PORT "usb_d[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_d[6]" SITE "E19";
IOBUF PORT "usb_d[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_d[7]" SITE "F19";
IOBUF PORT "usb_d[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_rxf_n" SITE "A20";
IOBUF PORT "usb_rxf_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "usb_txe_n" SITE "C20";
IOBUF PORT "usb_txe_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "usb_rd_n" SITE "D20";
IOBUF PORT "usb_rd_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_wr_n" SITE "F20";
IOBUF PORT "usb_wr_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_oe_n" SITE "A22";
IOBUF PORT "usb_oe_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_siwu_n" SITE "B22";
IOBUF PORT "usb_siwu_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# slow, left phy management and resets
LOCATE COMP "mdc[0]" SITE "C2";
IOBUF PORT "mdc[0]" IO_TYPE=LVCMOS18 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "mdio[0]" SITE "D3";
IOBUF PORT "mdio[0]" IO_TYPE=LVCMOS18 DRIVE=4 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "phy_rst_n[0]" SITE "D2";
IOBUF PORT "phy_rst_n[0]" IO_TYPE=LVCMOS18 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "phy_rst_n[1]" SITE "D4";
IOBUF PORT "phy_rst_n[1]" IO_TYPE=LVCMOS18 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "phy_rst_n[2]" SITE "E4";
IOBUF PORT "phy_rst_n[2]" IO_TYPE=LVCMOS18 DRIVE=4 SLEWRATE=SLOW;

# slow, right phy management and resets
LOCATE COMP "mdc[1]" SITE "C31";
IOBUF PORT "mdc[1]" IO_TYPE=LVCMOS18 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "mdio[1]" SITE "D30";
IOBUF PORT "mdio[1]" IO_TYPE=LVCMOS18 DRIVE=4 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "phy_rst_n[3]" SITE "D31";
IOBUF PORT "phy_rst_n[3]" IO_TYPE=LVCMOS18 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "phy_rst_n[4]" SITE "D29";
IOBUF PORT "phy_rst_n[4]" IO_TYPE=LVCMOS18 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "phy_rst_n[5]" SITE "E29";
IOBUF PORT "phy_rst_n[5]" IO_TYPE=LVCMOS18 DRIVE=4 SLEWRATE=SLOW;

# slow, board reset button and leds
LOCATE COMP "btn_rst_n" SITE "D7";
IOBUF PORT "btn_rst_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "led[0]" SITE "A2";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "led[1]" SITE "A3";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "led[2]" SITE "A4";
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "led[3]" SITE "A5";
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
