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
FREQUENCY PORT "usb_clk" 60 MHz;
