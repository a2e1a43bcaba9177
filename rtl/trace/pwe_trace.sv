// Trace capture and USB bridge

module pwe_trace
  import pwe_trace_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_n,
  input  logic [19:0]           now,
  input  logic [5:0]            cycle,
  input  logic [1:0]            engine_valid,
  input  pwe_pkg::trace_event_t engine_event [2],
  input  logic [7:0]            rx_end_valid,
  input  logic [7:0][2:0]       rx_end_flags,
  input  logic [7:0][10:0]      rx_end_bytes,
  input  logic [7:0]            tx_sent_valid,
  input  logic [7:0]            tx_sent_bad_fcs,
  input  logic [7:0][10:0]      tx_sent_bytes,
  input  logic                  trace_request,
  input  logic                  reg_write,
  input  logic [23:2]           reg_address,
  input  logic [31:0]           reg_write_data,
  output logic                  trace_ack,
  output logic [31:0]           trace_read_data,
  input  logic                  clk_usb,
  input  logic                  rst_usb_n,
  input  logic [7:0]            usb_data_in,
  output logic [7:0]            usb_data_out,
  output logic                  usb_data_oe,
  input  logic                  usb_rxf_n,
  input  logic                  usb_txe_n,
  output logic                  usb_rd_n,
  output logic                  usb_wr_n,
  output logic                  usb_oe_n,
  output logic                  usb_siwu_n
);

  logic                 buffer_write;
  logic [ADDRESS_W-1:0] buffer_write_address, buffer_read_address;
  logic [RECORD_W-1:0]  buffer_write_data, buffer_read_data;
  logic [POINTER_W-1:0] write_gray, write_gray_usb, read_count_gray, read_count_gray_core;
  capture_view_t        view;
  logic                 view_toggle, view_toggle_usb, view_answer, view_answer_core;
  logic                 arm_request, arm_request_usb, arm_answer, arm_answer_core;
  logic                 command_toggle, command_toggle_core, usb_in_reset;
  bridge_command_e      command_code;

  pwe_trace_capture capture (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .now             (now),
    .cycle           (cycle),
    .engine_valid    (engine_valid),
    .engine_event    (engine_event),
    .rx_end_valid    (rx_end_valid),
    .rx_end_flags    (rx_end_flags),
    .rx_end_bytes    (rx_end_bytes),
    .tx_sent_valid   (tx_sent_valid),
    .tx_sent_bad_fcs (tx_sent_bad_fcs),
    .tx_sent_bytes   (tx_sent_bytes),
    .trace_request   (trace_request),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .trace_ack       (trace_ack),
    .trace_read_data (trace_read_data),
    .buffer_write    (buffer_write),
    .buffer_address  (buffer_write_address),
    .buffer_data     (buffer_write_data),
    .write_gray      (write_gray),
    .read_count_gray (read_count_gray_core),
    .view            (view),
    .view_toggle     (view_toggle),
    .view_answer     (view_answer_core),
    .arm_request     (arm_request),
    .arm_answer      (arm_answer_core),
    .command_toggle  (command_toggle_core),
    .command_code    (command_code),
    .usb_in_reset    (usb_in_reset)
  );

  // record buffer, written on the core clock and read on the usb clock
  pwe_ram_1r1w_2c #(.WIDTH(RECORD_W), .DEPTH(RECORDS)) buffer (
    .write_clk     (clk_core),
    .write_enable  (buffer_write),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data),
    .read_clk      (clk_usb),
    .read_enable   (1'b1),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data)
  );

  // core to usb
  pwe_bit_sync #(.WIDTH(POINTER_W)) write_gray_to_usb (
    .clk(clk_usb), .rst_n(rst_usb_n), .d(write_gray), .q(write_gray_usb)
  );

  pwe_bit_sync view_toggle_to_usb (
    .clk(clk_usb), .rst_n(rst_usb_n), .d(view_toggle), .q(view_toggle_usb)
  );

  pwe_bit_sync arm_request_to_usb (
    .clk(clk_usb), .rst_n(rst_usb_n), .d(arm_request), .q(arm_request_usb)
  );

  // usb to core
  pwe_bit_sync #(.WIDTH(POINTER_W)) read_count_to_core (
    .clk(clk_core), .rst_n(rst_n), .d(read_count_gray), .q(read_count_gray_core)
  );

  pwe_bit_sync view_answer_to_core (
    .clk(clk_core), .rst_n(rst_n), .d(view_answer), .q(view_answer_core)
  );

  pwe_bit_sync arm_answer_to_core (
    .clk(clk_core), .rst_n(rst_n), .d(arm_answer), .q(arm_answer_core)
  );

  pwe_bit_sync command_toggle_to_core (
    .clk(clk_core), .rst_n(rst_n), .d(command_toggle), .q(command_toggle_core)
  );

  pwe_bit_sync usb_reset_to_core (
    .clk(clk_core), .rst_n(rst_n), .d(!rst_usb_n), .q(usb_in_reset)
  );

  pwe_trace_bridge bridge (
    .clk             (clk_usb),
    .rst_n           (rst_usb_n),
    .usb_data_in     (usb_data_in),
    .usb_data_out    (usb_data_out),
    .usb_data_oe     (usb_data_oe),
    .usb_rxf_n       (usb_rxf_n),
    .usb_txe_n       (usb_txe_n),
    .usb_rd_n        (usb_rd_n),
    .usb_wr_n        (usb_wr_n),
    .usb_oe_n        (usb_oe_n),
    .usb_siwu_n      (usb_siwu_n),
    .buffer_address  (buffer_read_address),
    .buffer_data     (buffer_read_data),
    .write_gray      (write_gray_usb),
    .read_count_gray (read_count_gray),
    .view_core       (view),
    .view_toggle     (view_toggle_usb),
    .view_answer     (view_answer),
    .arm_request     (arm_request_usb),
    .arm_answer      (arm_answer),
    .command_toggle  (command_toggle),
    .command_code    (command_code)
  );

endmodule
