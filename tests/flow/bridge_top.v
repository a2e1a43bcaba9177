// USB bridge test design on the bridge pins

module bridge_top (
  input  wire       usb_clk,
  inout  wire [7:0] usb_data,
  input  wire       usb_rxf_n,
  input  wire       usb_txe_n,
  output reg        usb_rd_n,
  output reg        usb_wr_n,
  output reg        usb_oe_n,
  output wire       usb_siwu_n
);

  assign usb_siwu_n = 1'b1;

  // capture the bridge outputs, on the rising edge with RISING_CAPTURE
  reg       rxf_seen, txe_seen;
  reg [7:0] byte_seen;
`ifdef RISING_CAPTURE
  always @(posedge usb_clk) begin
`else
  always @(negedge usb_clk) begin
`endif
    rxf_seen  <= usb_rxf_n;
    txe_seen  <= usb_txe_n;
    byte_seen <= usb_data;
  end

  // drive strobes, data and its enable from fabric flip-flops
  reg [7:0] data_out;
  reg       data_oe;
  always @(posedge usb_clk) begin
    usb_rd_n <= rxf_seen;
    usb_oe_n <= !rxf_seen;
    usb_wr_n <= txe_seen;
    data_oe  <= !txe_seen;
    data_out <= byte_seen + 1'b1;
  end

  assign usb_data = data_oe ? data_out : 8'bz;

endmodule
