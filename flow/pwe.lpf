# Pin and bank plan of pwe_fpga_top
# Written by flow/pins.py from the Trellis database, do not edit

BLOCK RESETPATHS;
BLOCK ASYNCPATHS;

LOCATE COMP "sram_a[40]" SITE "F9";
IOBUF PORT "sram_a[40]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[41]" SITE "A9";
IOBUF PORT "sram_a[41]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[42]" SITE "C9";
IOBUF PORT "sram_a[42]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[43]" SITE "E10";
IOBUF PORT "sram_a[43]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[44]" SITE "F10";
IOBUF PORT "sram_a[44]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[45]" SITE "C10";
IOBUF PORT "sram_a[45]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[46]" SITE "D10";
IOBUF PORT "sram_a[46]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[47]" SITE "A10";
IOBUF PORT "sram_a[47]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[48]" SITE "B10";
IOBUF PORT "sram_a[48]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[49]" SITE "E11";
IOBUF PORT "sram_a[49]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[50]" SITE "F11";
IOBUF PORT "sram_a[50]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[51]" SITE "C11";
IOBUF PORT "sram_a[51]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[52]" SITE "D11";
IOBUF PORT "sram_a[52]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[53]" SITE "A11";
IOBUF PORT "sram_a[53]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[54]" SITE "B11";
IOBUF PORT "sram_a[54]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[55]" SITE "D13";
IOBUF PORT "sram_a[55]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[56]" SITE "F13";
IOBUF PORT "sram_a[56]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[57]" SITE "A13";
IOBUF PORT "sram_a[57]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[58]" SITE "C13";
IOBUF PORT "sram_a[58]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[59]" SITE "E14";
IOBUF PORT "sram_a[59]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_adv_ld[2]" SITE "F8";
IOBUF PORT "sram_adv_ld[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_bw_n[10]" SITE "B8";
IOBUF PORT "sram_bw_n[10]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_bw_n[11]" SITE "D9";
IOBUF PORT "sram_bw_n[11]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_bw_n[8]" SITE "D8";
IOBUF PORT "sram_bw_n[8]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_bw_n[9]" SITE "A8";
IOBUF PORT "sram_bw_n[9]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_ce_n[2]" SITE "B7";
IOBUF PORT "sram_ce_n[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_clk[2]" SITE "A7";
IOBUF PORT "sram_clk[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[30]" SITE "A2";
IOBUF PORT "sram_dq[30]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[31]" SITE "A3";
IOBUF PORT "sram_dq[31]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[32]" SITE "A4";
IOBUF PORT "sram_dq[32]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[33]" SITE "A5";
IOBUF PORT "sram_dq[33]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[34]" SITE "C7";
IOBUF PORT "sram_dq[34]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[35]" SITE "D7";
IOBUF PORT "sram_dq[35]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[72]" SITE "F14";
IOBUF PORT "sram_dq[72]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[73]" SITE "C14";
IOBUF PORT "sram_dq[73]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[74]" SITE "D14";
IOBUF PORT "sram_dq[74]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[75]" SITE "A14";
IOBUF PORT "sram_dq[75]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[76]" SITE "B14";
IOBUF PORT "sram_dq[76]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[77]" SITE "D15";
IOBUF PORT "sram_dq[77]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[78]" SITE "F15";
IOBUF PORT "sram_dq[78]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[79]" SITE "A15";
IOBUF PORT "sram_dq[79]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[80]" SITE "C15";
IOBUF PORT "sram_dq[80]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[81]" SITE "E16";
IOBUF PORT "sram_dq[81]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[82]" SITE "F16";
IOBUF PORT "sram_dq[82]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[83]" SITE "C16";
IOBUF PORT "sram_dq[83]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[84]" SITE "D16";
IOBUF PORT "sram_dq[84]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[85]" SITE "A16";
IOBUF PORT "sram_dq[85]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[86]" SITE "A17";
IOBUF PORT "sram_dq[86]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[87]" SITE "B16";
IOBUF PORT "sram_dq[87]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[88]" SITE "B17";
IOBUF PORT "sram_dq[88]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[89]" SITE "B3";
IOBUF PORT "sram_dq[89]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[90]" SITE "B4";
IOBUF PORT "sram_dq[90]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[91]" SITE "C17";
IOBUF PORT "sram_dq[91]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[92]" SITE "D17";
IOBUF PORT "sram_dq[92]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_oe_n[2]" SITE "C8";
IOBUF PORT "sram_oe_n[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_we_n[2]" SITE "E8";
IOBUF PORT "sram_we_n[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[100]" SITE "B22";
IOBUF PORT "sram_dq[100]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[101]" SITE "C22";
IOBUF PORT "sram_dq[101]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[102]" SITE "D22";
IOBUF PORT "sram_dq[102]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[103]" SITE "E22";
IOBUF PORT "sram_dq[103]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[104]" SITE "F22";
IOBUF PORT "sram_dq[104]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[105]" SITE "A23";
IOBUF PORT "sram_dq[105]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[106]" SITE "B23";
IOBUF PORT "sram_dq[106]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[107]" SITE "C23";
IOBUF PORT "sram_dq[107]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[68]" SITE "A19";
IOBUF PORT "sram_dq[68]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[69]" SITE "B19";
IOBUF PORT "sram_dq[69]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[70]" SITE "C19";
IOBUF PORT "sram_dq[70]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[71]" SITE "D19";
IOBUF PORT "sram_dq[71]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[93]" SITE "E19";
IOBUF PORT "sram_dq[93]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[94]" SITE "F19";
IOBUF PORT "sram_dq[94]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[95]" SITE "A20";
IOBUF PORT "sram_dq[95]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[96]" SITE "C20";
IOBUF PORT "sram_dq[96]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[97]" SITE "D20";
IOBUF PORT "sram_dq[97]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[98]" SITE "F20";
IOBUF PORT "sram_dq[98]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[99]" SITE "A22";
IOBUF PORT "sram_dq[99]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_rx_ctl[0]" SITE "L27";
IOBUF PORT "att_rx_ctl[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_rx_ctl[1]" SITE "L30";
IOBUF PORT "att_rx_ctl[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_rxc[0]" SITE "P27";
IOBUF PORT "att_rxc[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_rxc[1]" SITE "N27";
IOBUF PORT "att_rxc[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_rxd[0]" SITE "N29";
IOBUF PORT "att_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_rxd[1]" SITE "K26";
IOBUF PORT "att_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_rxd[2]" SITE "K27";
IOBUF PORT "att_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_rxd[3]" SITE "K28";
IOBUF PORT "att_rxd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_rxd[4]" SITE "L31";
IOBUF PORT "att_rxd[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_rxd[5]" SITE "J32";
IOBUF PORT "att_rxd[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_rxd[6]" SITE "K31";
IOBUF PORT "att_rxd[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_rxd[7]" SITE "K32";
IOBUF PORT "att_rxd[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_tx_ctl[0]" SITE "H27";
IOBUF PORT "att_tx_ctl[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_tx_ctl[1]" SITE "H30";
IOBUF PORT "att_tx_ctl[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_txc[0]" SITE "L29";
IOBUF PORT "att_txc[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_txc[1]" SITE "L32";
IOBUF PORT "att_txc[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_txd[0]" SITE "H28";
IOBUF PORT "att_txd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_txd[1]" SITE "J27";
IOBUF PORT "att_txd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_txd[2]" SITE "J29";
IOBUF PORT "att_txd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_txd[3]" SITE "K29";
IOBUF PORT "att_txd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_txd[4]" SITE "H31";
IOBUF PORT "att_txd[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_txd[5]" SITE "J30";
IOBUF PORT "att_txd[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_txd[6]" SITE "K30";
IOBUF PORT "att_txd[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_txd[7]" SITE "E32";
IOBUF PORT "att_txd[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[20]" SITE "D31";
IOBUF PORT "sram_a[20]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[21]" SITE "C32";
IOBUF PORT "sram_a[21]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[22]" SITE "D32";
IOBUF PORT "sram_a[22]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[23]" SITE "E30";
IOBUF PORT "sram_a[23]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[24]" SITE "F30";
IOBUF PORT "sram_a[24]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[25]" SITE "F31";
IOBUF PORT "sram_a[25]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[26]" SITE "F32";
IOBUF PORT "sram_a[26]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[27]" SITE "H32";
IOBUF PORT "sram_a[27]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[28]" SITE "C28";
IOBUF PORT "sram_a[28]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[29]" SITE "D28";
IOBUF PORT "sram_a[29]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[30]" SITE "J26";
IOBUF PORT "sram_a[30]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[31]" SITE "L26";
IOBUF PORT "sram_a[31]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[32]" SITE "N26";
IOBUF PORT "sram_a[32]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[33]" SITE "N30";
IOBUF PORT "sram_a[33]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[34]" SITE "P26";
IOBUF PORT "sram_a[34]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_adv_ld[1]" SITE "E29";
IOBUF PORT "sram_adv_ld[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_bw_n[4]" SITE "F29";
IOBUF PORT "sram_bw_n[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_bw_n[5]" SITE "B32";
IOBUF PORT "sram_bw_n[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_bw_n[6]" SITE "C31";
IOBUF PORT "sram_bw_n[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_bw_n[7]" SITE "D30";
IOBUF PORT "sram_bw_n[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_ce_n[1]" SITE "C30";
IOBUF PORT "sram_ce_n[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_clk[1]" SITE "C29";
IOBUF PORT "sram_clk[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_oe_n[1]" SITE "F28";
IOBUF PORT "sram_oe_n[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_we_n[1]" SITE "D29";
IOBUF PORT "sram_we_n[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_mdc" SITE "U32";
IOBUF PORT "att_mdc" IO_TYPE=LVCMOS25;
LOCATE COMP "att_mdio" SITE "V32";
IOBUF PORT "att_mdio" IO_TYPE=LVCMOS25;
LOCATE COMP "att_phy_rst_n" SITE "W32";
IOBUF PORT "att_phy_rst_n" IO_TYPE=LVCMOS25;
LOCATE COMP "att_rx_ctl[2]" SITE "T27";
IOBUF PORT "att_rx_ctl[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_rx_ctl[3]" SITE "R30";
IOBUF PORT "att_rx_ctl[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_rxc[2]" SITE "R26";
IOBUF PORT "att_rxc[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_rxc[3]" SITE "P28";
IOBUF PORT "att_rxc[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_rxd[10]" SITE "T28";
IOBUF PORT "att_rxd[10]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_rxd[11]" SITE "T29";
IOBUF PORT "att_rxd[11]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_rxd[12]" SITE "T30";
IOBUF PORT "att_rxd[12]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_rxd[13]" SITE "N32";
IOBUF PORT "att_rxd[13]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_rxd[14]" SITE "P32";
IOBUF PORT "att_rxd[14]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_rxd[15]" SITE "U30";
IOBUF PORT "att_rxd[15]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_rxd[8]" SITE "U26";
IOBUF PORT "att_rxd[8]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_rxd[9]" SITE "R29";
IOBUF PORT "att_rxd[9]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_tx_ctl[2]" SITE "U29";
IOBUF PORT "att_tx_ctl[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_tx_ctl[3]" SITE "R32";
IOBUF PORT "att_tx_ctl[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_txc[2]" SITE "U28";
IOBUF PORT "att_txc[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_txc[3]" SITE "U31";
IOBUF PORT "att_txc[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_txd[10]" SITE "P30";
IOBUF PORT "att_txd[10]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_txd[11]" SITE "P31";
IOBUF PORT "att_txd[11]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_txd[12]" SITE "T31";
IOBUF PORT "att_txd[12]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_txd[13]" SITE "W30";
IOBUF PORT "att_txd[13]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_txd[14]" SITE "Y30";
IOBUF PORT "att_txd[14]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_txd[15]" SITE "T32";
IOBUF PORT "att_txd[15]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_txd[8]" SITE "V26";
IOBUF PORT "att_txd[8]" IO_TYPE=LVCMOS25;
LOCATE COMP "att_txd[9]" SITE "V27";
IOBUF PORT "att_txd[9]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[35]" SITE "W28";
IOBUF PORT "sram_a[35]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[36]" SITE "Y26";
IOBUF PORT "sram_a[36]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[37]" SITE "Y27";
IOBUF PORT "sram_a[37]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[38]" SITE "Y28";
IOBUF PORT "sram_a[38]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[39]" SITE "AB26";
IOBUF PORT "sram_a[39]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[36]" SITE "AC27";
IOBUF PORT "sram_dq[36]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[37]" SITE "W29";
IOBUF PORT "sram_dq[37]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[38]" SITE "Y29";
IOBUF PORT "sram_dq[38]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[39]" SITE "AB27";
IOBUF PORT "sram_dq[39]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[40]" SITE "AB28";
IOBUF PORT "sram_dq[40]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[41]" SITE "AC26";
IOBUF PORT "sram_dq[41]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[42]" SITE "AD26";
IOBUF PORT "sram_dq[42]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[43]" SITE "AD27";
IOBUF PORT "sram_dq[43]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[44]" SITE "AE27";
IOBUF PORT "sram_dq[44]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[45]" SITE "AE28";
IOBUF PORT "sram_dq[45]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[46]" SITE "AE29";
IOBUF PORT "sram_dq[46]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[47]" SITE "AB29";
IOBUF PORT "sram_dq[47]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[48]" SITE "AB30";
IOBUF PORT "sram_dq[48]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[49]" SITE "AC28";
IOBUF PORT "sram_dq[49]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[50]" SITE "AD29";
IOBUF PORT "sram_dq[50]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[51]" SITE "AD30";
IOBUF PORT "sram_dq[51]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[52]" SITE "AE30";
IOBUF PORT "sram_dq[52]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[53]" SITE "W31";
IOBUF PORT "sram_dq[53]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[54]" SITE "Y32";
IOBUF PORT "sram_dq[54]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[55]" SITE "AB31";
IOBUF PORT "sram_dq[55]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[56]" SITE "AC30";
IOBUF PORT "sram_dq[56]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[57]" SITE "AC31";
IOBUF PORT "sram_dq[57]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[58]" SITE "AE31";
IOBUF PORT "sram_dq[58]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[59]" SITE "AB32";
IOBUF PORT "sram_dq[59]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[60]" SITE "AC32";
IOBUF PORT "sram_dq[60]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[61]" SITE "AD32";
IOBUF PORT "sram_dq[61]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[62]" SITE "AE32";
IOBUF PORT "sram_dq[62]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[63]" SITE "P29";
IOBUF PORT "sram_dq[63]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[64]" SITE "R27";
IOBUF PORT "sram_dq[64]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[65]" SITE "T26";
IOBUF PORT "sram_dq[65]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[66]" SITE "U27";
IOBUF PORT "sram_dq[66]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[67]" SITE "V29";
IOBUF PORT "sram_dq[67]" IO_TYPE=LVCMOS25;
LOCATE COMP "host_irq_n" SITE "AJ32";
IOBUF PORT "host_irq_n" IO_TYPE=LVCMOS33;
LOCATE COMP "spi_cs_n" SITE "AM29";
IOBUF PORT "spi_cs_n" IO_TYPE=LVCMOS33;
LOCATE COMP "spi_miso" SITE "AL28";
IOBUF PORT "spi_miso" IO_TYPE=LVCMOS33;
LOCATE COMP "spi_mosi" SITE "AK28";
IOBUF PORT "spi_mosi" IO_TYPE=LVCMOS33;
LOCATE COMP "spi_sck" SITE "AM28";
IOBUF PORT "spi_sck" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_clk" SITE "AK32";
IOBUF PORT "usb_clk" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[0]" SITE "AG28";
IOBUF PORT "usb_data[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[1]" SITE "AG29";
IOBUF PORT "usb_data[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[2]" SITE "AH28";
IOBUF PORT "usb_data[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[3]" SITE "AJ28";
IOBUF PORT "usb_data[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[4]" SITE "AG30";
IOBUF PORT "usb_data[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[5]" SITE "AH30";
IOBUF PORT "usb_data[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[6]" SITE "AK29";
IOBUF PORT "usb_data[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[7]" SITE "AK30";
IOBUF PORT "usb_data[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_oe_n" SITE "AL32";
IOBUF PORT "usb_oe_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_rd_n" SITE "AJ31";
IOBUF PORT "usb_rd_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_rxf_n" SITE "AL30";
IOBUF PORT "usb_rxf_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_siwu_n" SITE "AM31";
IOBUF PORT "usb_siwu_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_txe_n" SITE "AM30";
IOBUF PORT "usb_txe_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_wr_n" SITE "AK31";
IOBUF PORT "usb_wr_n" IO_TYPE=LVCMOS33;
LOCATE COMP "clk_ref" SITE "AD1";
IOBUF PORT "clk_ref" IO_TYPE=LVCMOS25;
LOCATE COMP "net_mdc" SITE "V1";
IOBUF PORT "net_mdc" IO_TYPE=LVCMOS25;
LOCATE COMP "net_mdio" SITE "W1";
IOBUF PORT "net_mdio" IO_TYPE=LVCMOS25;
LOCATE COMP "net_phy_rst_n" SITE "W5";
IOBUF PORT "net_phy_rst_n" IO_TYPE=LVCMOS25;
LOCATE COMP "net_rx_ctl[2]" SITE "T6";
IOBUF PORT "net_rx_ctl[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_rx_ctl[3]" SITE "R3";
IOBUF PORT "net_rx_ctl[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_rxc[2]" SITE "R7";
IOBUF PORT "net_rxc[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_rxc[3]" SITE "P5";
IOBUF PORT "net_rxc[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_rxd[10]" SITE "T4";
IOBUF PORT "net_rxd[10]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_rxd[11]" SITE "T5";
IOBUF PORT "net_rxd[11]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_rxd[12]" SITE "T3";
IOBUF PORT "net_rxd[12]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_rxd[13]" SITE "N1";
IOBUF PORT "net_rxd[13]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_rxd[14]" SITE "P1";
IOBUF PORT "net_rxd[14]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_rxd[15]" SITE "U2";
IOBUF PORT "net_rxd[15]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_rxd[8]" SITE "U7";
IOBUF PORT "net_rxd[8]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_rxd[9]" SITE "R4";
IOBUF PORT "net_rxd[9]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_tx_ctl[2]" SITE "U4";
IOBUF PORT "net_tx_ctl[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_tx_ctl[3]" SITE "R1";
IOBUF PORT "net_tx_ctl[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_txc[2]" SITE "U5";
IOBUF PORT "net_txc[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_txc[3]" SITE "U3";
IOBUF PORT "net_txc[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_txd[10]" SITE "P2";
IOBUF PORT "net_txd[10]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_txd[11]" SITE "P3";
IOBUF PORT "net_txd[11]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_txd[12]" SITE "T2";
IOBUF PORT "net_txd[12]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_txd[13]" SITE "W3";
IOBUF PORT "net_txd[13]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_txd[14]" SITE "Y3";
IOBUF PORT "net_txd[14]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_txd[15]" SITE "T1";
IOBUF PORT "net_txd[15]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_txd[8]" SITE "V6";
IOBUF PORT "net_txd[8]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_txd[9]" SITE "V7";
IOBUF PORT "net_txd[9]" IO_TYPE=LVCMOS25;
LOCATE COMP "rst_n" SITE "U1";
IOBUF PORT "rst_n" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[15]" SITE "Y5";
IOBUF PORT "sram_a[15]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[16]" SITE "Y6";
IOBUF PORT "sram_a[16]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[17]" SITE "Y7";
IOBUF PORT "sram_a[17]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[18]" SITE "AB7";
IOBUF PORT "sram_a[18]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[19]" SITE "AC6";
IOBUF PORT "sram_a[19]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[0]" SITE "W4";
IOBUF PORT "sram_dq[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[10]" SITE "AB3";
IOBUF PORT "sram_dq[10]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[11]" SITE "AB4";
IOBUF PORT "sram_dq[11]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[12]" SITE "AC5";
IOBUF PORT "sram_dq[12]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[13]" SITE "AD4";
IOBUF PORT "sram_dq[13]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[14]" SITE "AD3";
IOBUF PORT "sram_dq[14]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[15]" SITE "AE3";
IOBUF PORT "sram_dq[15]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[16]" SITE "W2";
IOBUF PORT "sram_dq[16]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[17]" SITE "Y1";
IOBUF PORT "sram_dq[17]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[18]" SITE "AB2";
IOBUF PORT "sram_dq[18]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[19]" SITE "AC2";
IOBUF PORT "sram_dq[19]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[1]" SITE "Y4";
IOBUF PORT "sram_dq[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[20]" SITE "AC3";
IOBUF PORT "sram_dq[20]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[21]" SITE "AE2";
IOBUF PORT "sram_dq[21]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[22]" SITE "AB1";
IOBUF PORT "sram_dq[22]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[23]" SITE "AC1";
IOBUF PORT "sram_dq[23]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[24]" SITE "AE1";
IOBUF PORT "sram_dq[24]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[25]" SITE "P4";
IOBUF PORT "sram_dq[25]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[26]" SITE "R6";
IOBUF PORT "sram_dq[26]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[27]" SITE "T7";
IOBUF PORT "sram_dq[27]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[28]" SITE "U6";
IOBUF PORT "sram_dq[28]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[29]" SITE "V4";
IOBUF PORT "sram_dq[29]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[2]" SITE "AB5";
IOBUF PORT "sram_dq[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[3]" SITE "AB6";
IOBUF PORT "sram_dq[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[4]" SITE "AC7";
IOBUF PORT "sram_dq[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[5]" SITE "AD7";
IOBUF PORT "sram_dq[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[6]" SITE "AD6";
IOBUF PORT "sram_dq[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[7]" SITE "AE4";
IOBUF PORT "sram_dq[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[8]" SITE "AE5";
IOBUF PORT "sram_dq[8]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[9]" SITE "AE6";
IOBUF PORT "sram_dq[9]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_rx_ctl[0]" SITE "L6";
IOBUF PORT "net_rx_ctl[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_rx_ctl[1]" SITE "L2";
IOBUF PORT "net_rx_ctl[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_rxc[0]" SITE "P6";
IOBUF PORT "net_rxc[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_rxc[1]" SITE "N6";
IOBUF PORT "net_rxc[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_rxd[0]" SITE "N4";
IOBUF PORT "net_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_rxd[1]" SITE "K5";
IOBUF PORT "net_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_rxd[2]" SITE "K6";
IOBUF PORT "net_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_rxd[3]" SITE "K7";
IOBUF PORT "net_rxd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_rxd[4]" SITE "L3";
IOBUF PORT "net_rxd[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_rxd[5]" SITE "J1";
IOBUF PORT "net_rxd[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_rxd[6]" SITE "K1";
IOBUF PORT "net_rxd[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_rxd[7]" SITE "K2";
IOBUF PORT "net_rxd[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_tx_ctl[0]" SITE "H5";
IOBUF PORT "net_tx_ctl[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_tx_ctl[1]" SITE "H2";
IOBUF PORT "net_tx_ctl[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_txc[0]" SITE "L4";
IOBUF PORT "net_txc[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_txc[1]" SITE "L1";
IOBUF PORT "net_txc[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_txd[0]" SITE "H6";
IOBUF PORT "net_txd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_txd[1]" SITE "J6";
IOBUF PORT "net_txd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_txd[2]" SITE "J4";
IOBUF PORT "net_txd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_txd[3]" SITE "K4";
IOBUF PORT "net_txd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_txd[4]" SITE "H3";
IOBUF PORT "net_txd[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_txd[5]" SITE "J3";
IOBUF PORT "net_txd[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_txd[6]" SITE "K3";
IOBUF PORT "net_txd[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_txd[7]" SITE "E1";
IOBUF PORT "net_txd[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[0]" SITE "D3";
IOBUF PORT "sram_a[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[10]" SITE "J7";
IOBUF PORT "sram_a[10]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[11]" SITE "L7";
IOBUF PORT "sram_a[11]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[12]" SITE "N3";
IOBUF PORT "sram_a[12]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[13]" SITE "N7";
IOBUF PORT "sram_a[13]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[14]" SITE "P7";
IOBUF PORT "sram_a[14]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[1]" SITE "C1";
IOBUF PORT "sram_a[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[2]" SITE "D1";
IOBUF PORT "sram_a[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[3]" SITE "E3";
IOBUF PORT "sram_a[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[4]" SITE "F3";
IOBUF PORT "sram_a[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[5]" SITE "F1";
IOBUF PORT "sram_a[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[6]" SITE "F2";
IOBUF PORT "sram_a[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[7]" SITE "H1";
IOBUF PORT "sram_a[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[8]" SITE "C5";
IOBUF PORT "sram_a[8]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[9]" SITE "D5";
IOBUF PORT "sram_a[9]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_adv_ld[0]" SITE "E4";
IOBUF PORT "sram_adv_ld[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_bw_n[0]" SITE "F5";
IOBUF PORT "sram_bw_n[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_bw_n[1]" SITE "B1";
IOBUF PORT "sram_bw_n[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_bw_n[2]" SITE "C2";
IOBUF PORT "sram_bw_n[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_bw_n[3]" SITE "D2";
IOBUF PORT "sram_bw_n[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_ce_n[0]" SITE "C4";
IOBUF PORT "sram_ce_n[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_clk[0]" SITE "C3";
IOBUF PORT "sram_clk[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_oe_n[0]" SITE "F4";
IOBUF PORT "sram_oe_n[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_we_n[0]" SITE "D4";
IOBUF PORT "sram_we_n[0]" IO_TYPE=LVCMOS25;

# clocks at the pins, the PLL outputs are derived from clk_ref
FREQUENCY PORT "clk_ref" 25 MHz;
FREQUENCY PORT "net_rxc[0]" 125 MHz;
FREQUENCY PORT "net_rxc[1]" 125 MHz;
FREQUENCY PORT "net_rxc[2]" 125 MHz;
FREQUENCY PORT "net_rxc[3]" 125 MHz;
FREQUENCY PORT "att_rxc[0]" 125 MHz;
FREQUENCY PORT "att_rxc[1]" 125 MHz;
FREQUENCY PORT "att_rxc[2]" 125 MHz;
FREQUENCY PORT "att_rxc[3]" 125 MHz;
FREQUENCY PORT "usb_clk" 60 MHz;
