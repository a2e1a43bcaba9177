// Pseudowire termination subsystem

module pwe_subsystem
  import pwe_pkg::*;
#(
  parameter int SRAM_PHASE_BUILT = 26
) (
  input  logic                 clk_core,
  input  logic                 clk_sram,
  input  logic                 clk_tx,
  input  logic [7:0]           clk_rx,
  input  logic                 clk_usb,
  input  logic                 rst_por_n,
  input  logic                 scan_enable,

  input  logic [7:0][7:0]      rx_data,
  input  logic [7:0]           rx_dv,
  input  logic [7:0]           rx_er,
  output logic [7:0][7:0]      tx_data,
  output logic [7:0]           tx_en,
  output logic [7:0]           tx_er,

  output logic [2:0]           sram_ce_n,
  output logic [2:0]           sram_we_n,
  output logic [2:0]           sram_adv_ld,
  output logic [2:0]           sram_oe_n,
  output logic [2:0][3:0]      sram_bw_n,
  output logic [2:0][19:0]     sram_addr,
  output logic [2:0][35:0]     sram_dq_out,
  output logic [2:0]           sram_dq_oe,
  output logic [2:0][3:0]      sram_dq_off,
  input  logic [2:0][35:0]     sram_dq_in,

  output logic [1:0]           mdc,
  output logic [1:0]           mdio_out,
  output logic [1:0]           mdio_oe,
  input  logic [1:0]           mdio_in,
  output logic [1:0]           phy_rst_n,

  input  logic                 spi_sck,
  input  logic                 spi_cs_n,
  input  logic                 spi_mosi,
  output logic                 spi_miso,
  output logic                 spi_miso_oe,
  output logic                 host_irq_n,

  input  logic [7:0]           usb_data_in,
  output logic [7:0]           usb_data_out,
  output logic                 usb_data_oe,
  input  logic                 usb_rxf_n,
  input  logic                 usb_txe_n,
  output logic                 usb_rd_n,
  output logic                 usb_wr_n,
  output logic                 usb_oe_n,
  output logic                 usb_siwu_n,

  output logic                 phase_step_request,
  output logic                 phase_step_direction,
  input  logic                 phase_step_ack,
  output logic [7:0][RX_DELAY_W-1:0] rx_delay_offset,
  output logic [7:0]           rx_delay_load_n,
  input  logic [7:0][RX_DELAY_W-1:0] rx_delay_applied,
  input  logic [7:0]           rx_delay_limit
);

  // core and SRAM reset group
  logic rst_core_n;

  pwe_reset_sync core_reset (.clk(clk_core), .rst_n_in(rst_por_n), .rst_n_out(rst_core_n));

  // timebase
  logic               tick;
  logic [TIME_W-1:0]  now;
  logic [5:0]         cycle;
  logic [TIMER_W-1:0] timer;

  pwe_timebase #(
    .TIME_WIDTH     (TIME_W),
    .FRACTION_WIDTH (TIMER_FRACTION_W),
    .TIMER_WIDTH    (TIMER_W)
  ) timebase (.clk(clk_core), .rst_n(rst_core_n), .tick(tick), .now(now), .cycle(cycle), .timer(timer));

  // host registers
  logic [19:0]             label_base;
  logic [3:0]              tunnel_label_valid;
  logic [3:0][19:0]        tunnel_label;
  logic [16:0]             port_reset;
  logic [24:0]             port_status;
  logic [MAC_PORTS-1:0]    port_pause;
  logic [NET_PORTS-1:0][47:0] port_mac;
  logic [MAC_PORTS-1:0]    clock_lost;
  logic                    parity_fault;

  logic [MAC_PORTS*12-1:0][31:0] mac_counters;
  logic [NET_PORTS*CLASSIFIER_COUNTERS-1:0][31:0] classifier_counters;

  logic                    cfg_write_valid, cfg_write_ready;
  logic [CTX_W-1:0]        cfg_write_ctx;
  ctx_config_t             cfg_write_data;
  logic                    cfg_write_timers;
  logic                    trace_request, trace_ack, bus_write;
  logic [31:0]             trace_read_data, bus_write_data;
  logic [23:2]             bus_address;
  logic                    ctx_write, ctx_write_control_word;
  logic [CTX_W-1:0]        ctx_write_ctx;
  logic                    status_request_valid, status_request_ready;
  logic [CTX_W-1:0]        status_request_ctx;
  logic                    status_response_valid;
  logic [31:0]             status_response_data;
  logic                    ctx_count_valid;
  ctx_count_t              ctx_count;
  logic [ATT_PORTS-1:0][4:0] credits;
  logic                    return_request, return_ack;
  logic [31:0]             return_read_data;
  logic [1:0]              return_refused, return_clearing;

  // memory maintenance, memory test, SRAM phase and receive delay
  logic                                 maintenance, allocation_open;
  logic [OCCUPIED_W-1:0]                occupied_slots;
  logic [ATT_PORTS-1:0]                 release_queue_empty, reader_holding, read_done_pending;
  logic [SRAM_DEVICES-1:0]              controller_idle, test_start, test_abort;
  logic [1:0]                           test_pattern;
  logic [SRAM_AW-1:0]                   test_first, test_last;
  logic [31:0]                          test_seed;
  logic [SRAM_DEVICES-1:0]              test_running, test_done, test_aborted, test_fail_valid;
  logic [SRAM_DEVICES-1:0][TEST_ERRORS_W-1:0] test_errors;
  logic [SRAM_DEVICES-1:0][SRAM_DW-1:0] test_lanes, test_fail_expected, test_fail_received;
  logic [SRAM_DEVICES-1:0][SRAM_AW-1:0] test_fail_address;

  pwe_host #(.SRAM_PHASE_BUILT(SRAM_PHASE_BUILT)) host (
    .maintenance            (maintenance),
    .occupied_slots         (occupied_slots),
    .allocation_open        (allocation_open),
    .release_queue_empty    (release_queue_empty),
    .reader_holding         (reader_holding),
    .read_done_pending      (read_done_pending),
    .controller_idle        (controller_idle),
    .test_start             (test_start),
    .test_abort             (test_abort),
    .test_pattern           (test_pattern),
    .test_first             (test_first),
    .test_last              (test_last),
    .test_seed              (test_seed),
    .test_running           (test_running),
    .test_done              (test_done),
    .test_aborted           (test_aborted),
    .test_errors            (test_errors),
    .test_lanes             (test_lanes),
    .test_fail_valid        (test_fail_valid),
    .test_fail_address      (test_fail_address),
    .test_fail_expected     (test_fail_expected),
    .test_fail_received     (test_fail_received),
    .phase_step_request     (phase_step_request),
    .phase_step_direction   (phase_step_direction),
    .phase_step_ack         (phase_step_ack),
    .rx_delay_offset        (rx_delay_offset),
    .rx_delay_load_n        (rx_delay_load_n),
    .rx_delay_applied       (rx_delay_applied),
    .rx_delay_limit         (rx_delay_limit),
    .clk_core               (clk_core),
    .rst_n                  (rst_core_n),
    .spi_sck                (spi_sck),
    .spi_cs_n               (spi_cs_n),
    .spi_mosi               (spi_mosi),
    .spi_miso               (spi_miso),
    .spi_miso_oe            (spi_miso_oe),
    .host_irq_n             (host_irq_n),
    .now                    (now),
    .clock_lost             (clock_lost),
    .parity_error           (parity_fault),
    .label_base             (label_base),
    .tunnel_label_valid     (tunnel_label_valid),
    .tunnel_label           (tunnel_label),
    .port_reset             (port_reset),
    .port_status            (port_status),
    .port_pause             (port_pause),
    .credits                (credits),
    .port_mac               (port_mac),
    .mac_counters           (mac_counters),
    .classifier_counters    (classifier_counters),
    .cfg_write_valid        (cfg_write_valid),
    .cfg_write_ready        (cfg_write_ready),
    .cfg_write_ctx          (cfg_write_ctx),
    .cfg_write_data         (cfg_write_data),
    .cfg_write_timers       (cfg_write_timers),
    .ctx_write              (ctx_write),
    .ctx_write_ctx          (ctx_write_ctx),
    .ctx_write_control_word (ctx_write_control_word),
    .status_request_valid   (status_request_valid),
    .status_request_ready   (status_request_ready),
    .status_request_ctx     (status_request_ctx),
    .status_response_valid  (status_response_valid),
    .status_response_data   (status_response_data),
    .ctx_count_valid        (ctx_count_valid),
    .ctx_count              (ctx_count),
    .return_request         (return_request),
    .return_ack             (return_ack),
    .return_read_data       (return_read_data),
    .return_refused         (return_refused),
    .return_clearing        (return_clearing),
    .mdc                    (mdc),
    .mdio_out               (mdio_out),
    .mdio_oe                (mdio_oe),
    .mdio_in                (mdio_in),
    .phy_reset_n            (phy_rst_n),
    .trace_request          (trace_request),
    .trace_ack              (trace_ack),
    .trace_read_data        (trace_read_data),
    .bus_write              (bus_write),
    .bus_address            (bus_address),
    .bus_write_data         (bus_write_data)
  );

  // receive ports, 0 to 3 network, 4 to 7 attachment
  logic [MAC_PORTS-1:0]       rxw_valid, rxw_ready, rxw_last, rxw_error;
  logic [MAC_PORTS-1:0][31:0] rxw_data;
  logic [MAC_PORTS-1:0][1:0]  rxw_bytes;
  logic [MAC_PORTS-1:0]       rx_clock_present, rx_port_in_reset;
  logic [31:0]                rx_counters [MAC_PORTS][8];
  logic [MAC_PORTS-1:0]       rx_end_valid;
  logic [MAC_PORTS-1:0][2:0]  rx_end_flags;
  logic [MAC_PORTS-1:0][10:0] rx_end_bytes;

  for (genvar m = 0; m < MAC_PORTS; m++) begin : rx_port
    pwe_rx_port #(.FIFO_DEPTH_LOG2(m < NET_PORTS ? 11 : 10)) port (
      .clk_rx             (clk_rx[m]),
      .clk_core           (clk_core),
      .rst_core_n         (rst_core_n),
      .port_reset_request (port_reset[m]),
      .rx_data            (rx_data[m]),
      .rx_dv              (rx_dv[m]),
      .rx_er              (rx_er[m]),
      .rxw_valid          (rxw_valid[m]),
      .rxw_ready          (rxw_ready[m]),
      .rxw_data           (rxw_data[m]),
      .rxw_last           (rxw_last[m]),
      .rxw_bytes          (rxw_bytes[m]),
      .rxw_error          (rxw_error[m]),
      .clock_present      (rx_clock_present[m]),
      .port_in_reset      (rx_port_in_reset[m]),
      .clock_lost         (clock_lost[m]),
      .frame_end          (rx_end_valid[m]),
      .frame_end_flags    (rx_end_flags[m]),
      .frame_end_bytes    (rx_end_bytes[m]),
      .counters           (rx_counters[m])
    );
  end

  // transmit ports
  logic [MAC_PORTS-1:0]       txw_valid, txw_ready, txw_last, txw_error;
  logic [MAC_PORTS-1:0][31:0] txw_data;
  logic [MAC_PORTS-1:0][1:0]  txw_bytes;
  logic [MAC_PORTS-1:0]       tx_port_reset, tx_frame_sent;
  logic [31:0]                tx_counters [MAC_PORTS][3];
  logic [MAC_PORTS-1:0][31:0] tx_reset_discards;
  logic [MAC_PORTS-1:0][10:0] tx_free;
  logic [MAC_PORTS-1:0][10:0] tx_sent_bytes;
  logic [MAC_PORTS-1:0]       tx_sent_bad_fcs;

  for (genvar m = 0; m < MAC_PORTS; m++) begin : tx_port
    pwe_tx_port #(.FIFO_DEPTH_LOG2(10)) port (
      .clk_tx             (clk_tx),
      .clk_core           (clk_core),
      .rst_core_n         (rst_core_n),
      .port_reset_request (port_reset[8 + m]),
      .pause              (port_pause[m]),
      .txw_valid          (txw_valid[m]),
      .txw_ready          (txw_ready[m]),
      .txw_data           (txw_data[m]),
      .txw_last           (txw_last[m]),
      .txw_bytes          (txw_bytes[m]),
      .txw_error          (txw_error[m]),
      .tx_port_reset      (tx_port_reset[m]),
      .frame_sent         (tx_frame_sent[m]),
      .tx_free            (tx_free[m]),
      .tx_data            (tx_data[m]),
      .tx_en              (tx_en[m]),
      .tx_er              (tx_er[m]),
      .sent_bytes         (tx_sent_bytes[m]),
      .sent_bad_fcs       (tx_sent_bad_fcs[m]),
      .counters           (tx_counters[m])
    );
  end

  // return direction, attachment receive to network transmit
  pwe_return return_path (
    .clk_core          (clk_core),
    .rst_n             (rst_core_n),
    .rxw_valid         (rxw_valid[MAC_PORTS-1:NET_PORTS]),
    .rxw_ready         (rxw_ready[MAC_PORTS-1:NET_PORTS]),
    .rxw_data          (rxw_data[MAC_PORTS-1:NET_PORTS]),
    .rxw_last          (rxw_last[MAC_PORTS-1:NET_PORTS]),
    .rxw_bytes         (rxw_bytes[MAC_PORTS-1:NET_PORTS]),
    .rxw_error         (rxw_error[MAC_PORTS-1:NET_PORTS]),
    .txw_valid         (txw_valid[NET_PORTS-1:0]),
    .txw_ready         (txw_ready[NET_PORTS-1:0]),
    .txw_data          (txw_data[NET_PORTS-1:0]),
    .txw_last          (txw_last[NET_PORTS-1:0]),
    .txw_bytes         (txw_bytes[NET_PORTS-1:0]),
    .txw_error         (txw_error[NET_PORTS-1:0]),
    .tx_free           (tx_free[NET_PORTS-1:0]),
    .tx_port_reset     (tx_port_reset[NET_PORTS-1:0]),
    .tx_frame_sent     (tx_frame_sent[NET_PORTS-1:0]),
    .tx_reset_discards (tx_reset_discards[NET_PORTS-1:0]),
    .port_mac          (port_mac),
    .return_request    (return_request),
    .reg_write         (bus_write),
    .reg_address       (bus_address),
    .reg_write_data    (bus_write_data),
    .return_ack        (return_ack),
    .return_read_data  (return_read_data),
    .return_refused    (return_refused),
    .return_clearing   (return_clearing)
  );

  // gather port counters and status
  for (genvar m = 0; m < MAC_PORTS; m++) begin : port_counters
    for (genvar n = 0; n < 6; n++) begin : rx
      assign mac_counters[m * 12 + n] = rx_counters[m][n];
    end
    for (genvar n = 0; n < 3; n++) begin : tx
      assign mac_counters[m * 12 + 6 + n] = tx_counters[m][n];
    end
    assign mac_counters[m * 12 + 9]  = tx_reset_discards[m];
    assign mac_counters[m * 12 + 10] = rx_counters[m][6];
    assign mac_counters[m * 12 + 11] = rx_counters[m][7];
  end

  logic rst_usb_n, usb_in_reset;
  assign port_status = {usb_in_reset, tx_port_reset, rx_port_in_reset, rx_clock_present};

  // bring the bridge domain's reset state into the core domain
  pwe_bit_sync usb_reset_state (
    .clk(clk_core), .rst_n(rst_core_n), .d(~rst_usb_n), .q(usb_in_reset)
  );

  // classifiers, one per network port
  logic [NET_PORTS-1:0] alloc_req_valid, alloc_req_ready, alloc_final, alloc_rsp_valid;
  logic [NET_PORTS-1:0] verdict_valid, verdict_ready;
  verdict_t             verdict [NET_PORTS];
  alloc_req_t           alloc_req [NET_PORTS];
  alloc_rsp_t           alloc_rsp [NET_PORTS];
  logic [NET_PORTS-1:0] ing_valid, ing_ready;
  ingress_t [NET_PORTS-1:0] ing;
  logic [31:0]          classifier_counter_set [NET_PORTS][CLASSIFIER_COUNTERS];
  logic [19:0]          tunnel_label_array [4];

  for (genvar i = 0; i < 4; i++) begin : tunnel
    assign tunnel_label_array[i] = tunnel_label[i];
  end

  for (genvar p = 0; p < NET_PORTS; p++) begin : classifier
    pwe_classifier walk (
      .clk_core               (clk_core),
      .rst_n                  (rst_core_n),
      .port_mac               (port_mac[p]),
      .label_base             (label_base),
      .tunnel_label_valid     (tunnel_label_valid),
      .tunnel_label           (tunnel_label_array),
      .ctx_write              (ctx_write),
      .ctx_write_ctx          (ctx_write_ctx),
      .ctx_write_control_word (ctx_write_control_word),
      .rxw_valid              (rxw_valid[p]),
      .rxw_ready              (rxw_ready[p]),
      .rxw_data               (rxw_data[p]),
      .rxw_last               (rxw_last[p]),
      .rxw_bytes              (rxw_bytes[p]),
      .rxw_error              (rxw_error[p]),
      .alloc_req_valid        (alloc_req_valid[p]),
      .alloc_req_ready        (alloc_req_ready[p]),
      .alloc_req              (alloc_req[p]),
      .alloc_final            (alloc_final[p]),
      .verdict_valid          (verdict_valid[p]),
      .verdict_ready          (verdict_ready[p]),
      .verdict                (verdict[p]),
      .alloc_rsp_valid        (alloc_rsp_valid[p]),
      .alloc_rsp              (alloc_rsp[p]),
      .ing_valid              (ing_valid[p]),
      .ing_ready              (ing_ready[p]),
      .ing                    (ing[p]),
      .counters               (classifier_counter_set[p])
    );

    for (genvar n = 0; n < CLASSIFIER_COUNTERS; n++) begin : counters
      assign classifier_counters[p * CLASSIFIER_COUNTERS + n] = classifier_counter_set[p][n];
    end
  end

  // payload memory path
  logic [SRAM_DEVICES-1:0]              wr_valid, wr_ready, wr_marker, marker_return;
  logic [SRAM_DEVICES-1:0][SRAM_AW-1:0] wr_address, rd_address;
  logic [SRAM_DEVICES-1:0][31:0]        wr_data, ret_data;
  logic [SRAM_DEVICES-1:0]              rd_valid, rd_ready, ret_valid, ret_ready, ret_parity_error;
  logic [SRAM_DEVICES-1:0][4:0]         rd_rows;
  logic [SRAM_DEVICES-1:0][PORT_W-1:0]  rd_tag, ret_tag;
  logic [SRAM_DEVICES-1:0]              sram_parity_error;
  logic                                 commit_valid, commit_ready;
  commit_t                              commit;

  pwe_ingress_path ingress (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .ing_valid     (ing_valid),
    .ing_ready     (ing_ready),
    .ing           (ing),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_marker     (wr_marker),
    .wr_address    (wr_address),
    .wr_data       (wr_data),
    .marker_return (marker_return),
    .commit_valid  (commit_valid),
    .commit_ready  (commit_ready),
    .commit        (commit)
  );

  for (genvar d = 0; d < SRAM_DEVICES; d++) begin : sram
    logic rst_device_n;

    // Synchronize the release next to each controller, its reset reaches the
    // I/O edge. Each device gets a chain of its own length, so synthesis
    // keeps three synchronizers instead of merging them into one.
    pwe_reset_sync #(.STAGES(2 + d)) device_reset (
      .clk(clk_sram), .rst_n_in(rst_por_n), .rst_n_out(rst_device_n)
    );

    pwe_sram_ctrl controller (
      .clk_core           (clk_core),
      .rst_core_n         (rst_core_n),
      .wr_valid           (wr_valid[d]),
      .wr_ready           (wr_ready[d]),
      .wr_marker          (wr_marker[d]),
      .wr_address         (wr_address[d]),
      .wr_data            (wr_data[d]),
      .rd_valid           (rd_valid[d]),
      .rd_ready           (rd_ready[d]),
      .rd_address         (rd_address[d]),
      .rd_rows            (rd_rows[d]),
      .rd_tag             (rd_tag[d]),
      .ret_valid          (ret_valid[d]),
      .ret_ready          (ret_ready[d]),
      .ret_data           (ret_data[d]),
      .ret_tag            (ret_tag[d]),
      .ret_parity_error   (ret_parity_error[d]),
      .marker_return      (marker_return[d]),
      .parity_error_pulse (sram_parity_error[d]),
      .controller_idle    (controller_idle[d]),
      .test_start         (test_start[d]),
      .test_abort         (test_abort[d]),
      .test_pattern       (test_pattern),
      .test_first         (test_first),
      .test_last          (test_last),
      .test_seed          (test_seed),
      .test_running       (test_running[d]),
      .test_done          (test_done[d]),
      .test_aborted       (test_aborted[d]),
      .test_errors        (test_errors[d]),
      .test_lanes         (test_lanes[d]),
      .test_fail_valid    (test_fail_valid[d]),
      .test_fail_address  (test_fail_address[d]),
      .test_fail_expected (test_fail_expected[d]),
      .test_fail_received (test_fail_received[d]),
      .clk_sram           (clk_sram),
      .rst_sram_n         (rst_device_n),
      .sram_ce_n          (sram_ce_n[d]),
      .sram_we_n          (sram_we_n[d]),
      .sram_adv_ld        (sram_adv_ld[d]),
      .sram_oe_n          (sram_oe_n[d]),
      .sram_bw_n          (sram_bw_n[d]),
      .sram_addr          (sram_addr[d]),
      .sram_dq_out        (sram_dq_out[d]),
      .sram_dq_oe         (sram_dq_oe[d]),
      .sram_dq_off        (sram_dq_off[d]),
      .sram_dq_in         (sram_dq_in[d])
    );
  end

  logic [ATT_PORTS-1:0]              req_valid, req_ready;
  logic [ATT_PORTS-1:0][SRAM_AW-1:0] req_address;
  logic [ATT_PORTS-1:0][4:0]         req_rows;
  logic                              row_valid, row_parity_error;
  logic [PORT_W-1:0]                 row_port;
  logic [95:0]                       row_data;

  pwe_read_path read (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_address      (req_address),
    .req_rows         (req_rows),
    .rd_valid         (rd_valid),
    .rd_ready         (rd_ready),
    .rd_address       (rd_address),
    .rd_rows          (rd_rows),
    .rd_tag           (rd_tag),
    .ret_valid        (ret_valid),
    .ret_ready        (ret_ready),
    .ret_data         (ret_data),
    .ret_tag          (ret_tag),
    .ret_parity_error (ret_parity_error),
    .row_valid        (row_valid),
    .row_port         (row_port),
    .row_data         (row_data),
    .row_parity_error (row_parity_error)
  );

  // sequence engine
  logic                 scan_req_valid, scan_req_ready;
  scan_req_t            scan_req;
  logic [ATT_PORTS-1:0] read_done_valid, read_done_ready;
  read_done_t           read_done [ATT_PORTS];
  logic [ATT_PORTS-1:0] reader_done_valid, reader_done_ready;
  read_done_t           reader_done [ATT_PORTS];
  logic [ATT_PORTS-1:0] release_push, credit_return, credit_available;
  release_t             release_data;
  logic                 shadow_write;
  logic [CTX_W-1:0]     shadow_ctx;
  timer_shadow_t        shadow_data;

  logic [1:0]           engine_trace_valid;
  trace_event_t         engine_trace_event [2];

  pwe_engine engine (
    .clk                   (clk_core),
    .rst_n                 (rst_core_n),
    .now                   (timer),
    .alloc_req_valid       (alloc_req_valid),
    .alloc_req_ready       (alloc_req_ready),
    .alloc_req             (alloc_req),
    .alloc_final           (alloc_final),
    .alloc_rsp_valid       (alloc_rsp_valid),
    .alloc_rsp             (alloc_rsp),
    .verdict_valid         (verdict_valid),
    .verdict_ready         (verdict_ready),
    .verdict               (verdict),
    .commit_valid          (commit_valid),
    .commit_ready          (commit_ready),
    .commit                (commit),
    .scan_req_valid        (scan_req_valid),
    .scan_req_ready        (scan_req_ready),
    .scan_req              (scan_req),
    .read_done_valid       (read_done_valid),
    .read_done_ready       (read_done_ready),
    .read_done             (read_done),
    .release_push          (release_push),
    .release_data          (release_data),
    .credit_return         (credit_return),
    .credit_available      (credit_available),
    .credits               (credits),
    .shadow_write          (shadow_write),
    .shadow_ctx            (shadow_ctx),
    .shadow_data           (shadow_data),
    .cfg_write_valid       (cfg_write_valid),
    .cfg_write_ready       (cfg_write_ready),
    .cfg_write_ctx         (cfg_write_ctx),
    .cfg_write_data        (cfg_write_data),
    .cfg_write_timers      (cfg_write_timers),
    .status_request_valid  (status_request_valid),
    .status_request_ready  (status_request_ready),
    .status_request_ctx    (status_request_ctx),
    .status_response_valid (status_response_valid),
    .status_response_data  (status_response_data),
    .ctx_count_valid       (ctx_count_valid),
    .ctx_count             (ctx_count),
    .trace_valid           (engine_trace_valid),
    .trace_event           (engine_trace_event),
    .maintenance           (maintenance),
    .occupied_slots        (occupied_slots),
    .allocation_open       (allocation_open)
  );

  // read-done skid buffers beside the engine, one per attachment port
  for (genvar a = 0; a < ATT_PORTS; a++) begin : read_done_skid
    pwe_read_done_buffer buffer (
      .clk       (clk_core),
      .rst_n     (rst_core_n),
      .in_valid  (reader_done_valid[a]),
      .in_ready  (reader_done_ready[a]),
      .in_data   (reader_done[a]),
      .out_valid (read_done_valid[a]),
      .out_ready (read_done_ready[a]),
      .out_data  (read_done[a])
    );
  end

  // read dones not yet taken by the engine
  assign read_done_pending = reader_done_valid | read_done_valid;

  // release scanners
  logic [3:0] scanner_valid, scanner_ready;
  scan_req_t [3:0] scanner_req;

  for (genvar s = 0; s < 4; s++) begin : scanner
    pwe_scanner #(.INDEX(s)) sweep (
      .clk              (clk_core),
      .rst_n            (rst_core_n),
      .now              (timer),
      .credit_available (credit_available),
      .shadow_write     (shadow_write),
      .shadow_ctx       (shadow_ctx),
      .shadow_data      (shadow_data),
      .scan_req_valid   (scanner_valid[s]),
      .scan_req_ready   (scanner_ready[s]),
      .scan_req         (scanner_req[s])
    );
  end

  pwe_scan_arbiter #(.INPUTS(4)) scan_arbiter (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .in_valid  (scanner_valid),
    .in_ready  (scanner_ready),
    .in_req    (scanner_req),
    .out_valid (scan_req_valid),
    .out_ready (scan_req_ready),
    .out_req   (scan_req)
  );

  // release queues and egress readers, one per attachment port
  logic [ATT_PORTS-1:0] reader_parity_error;

  for (genvar a = 0; a < ATT_PORTS; a++) begin : egress
    logic     queue_valid, queue_ready;
    release_t queue_data;

    pwe_release_queue queue (
      .clk           (clk_core),
      .rst_n         (rst_core_n),
      .release_push  (release_push[a]),
      .release_data  (release_data),
      .pop_valid     (queue_valid),
      .pop_ready     (queue_ready),
      .pop_data      (queue_data),
      .credit_return (credit_return[a])
    );

    pwe_egress_reader #(.PORT(a)) reader (
      .clk               (clk_core),
      .rst_n             (rst_core_n),
      .release_valid     (queue_valid),
      .release_ready     (queue_ready),
      .release_data      (queue_data),
      .req_valid         (req_valid[a]),
      .req_ready         (req_ready[a]),
      .req_address       (req_address[a]),
      .req_rows          (req_rows[a]),
      .row_valid         (row_valid),
      .row_port          (row_port),
      .row_data          (row_data),
      .row_parity_error  (row_parity_error),
      .txw_valid         (txw_valid[NET_PORTS + a]),
      .txw_ready         (txw_ready[NET_PORTS + a]),
      .txw_data          (txw_data[NET_PORTS + a]),
      .txw_last          (txw_last[NET_PORTS + a]),
      .txw_bytes         (txw_bytes[NET_PORTS + a]),
      .txw_error         (txw_error[NET_PORTS + a]),
      .tx_port_reset     (tx_port_reset[NET_PORTS + a]),
      .tx_frame_sent     (tx_frame_sent[NET_PORTS + a]),
      .read_done_valid   (reader_done_valid[a]),
      .read_done_ready   (reader_done_ready[a]),
      .read_done         (reader_done[a]),
      .parity_error      (reader_parity_error[a]),
      .tx_reset_discards (tx_reset_discards[NET_PORTS + a]),
      .holding           (reader_holding[a])
    );

    assign release_queue_empty[a] = !queue_valid;
  end

  // parity errors seen on the core side
  assign parity_fault = |reader_parity_error;

  // trace capture and the bridge domain
  pwe_reset_sync usb_reset (
    .clk(clk_usb), .rst_n_in(rst_por_n & ~port_reset[16]), .rst_n_out(rst_usb_n)
  );

  pwe_trace trace (
    .clk_core        (clk_core),
    .rst_n           (rst_core_n),
    .now             (now),
    .cycle           (cycle),
    .engine_valid    (engine_trace_valid),
    .engine_event    (engine_trace_event),
    .rx_end_valid    (rx_end_valid),
    .rx_end_flags    (rx_end_flags),
    .rx_end_bytes    (rx_end_bytes),
    .tx_sent_valid   (tx_frame_sent),
    .tx_sent_bad_fcs (tx_sent_bad_fcs),
    .tx_sent_bytes   (tx_sent_bytes),
    .trace_request   (trace_request),
    .reg_write       (bus_write),
    .reg_address     (bus_address),
    .reg_write_data  (bus_write_data),
    .trace_ack       (trace_ack),
    .trace_read_data (trace_read_data),
    .clk_usb         (clk_usb),
    .rst_usb_n       (rst_usb_n),
    .usb_data_in     (usb_data_in),
    .usb_data_out    (usb_data_out),
    .usb_data_oe     (usb_data_oe),
    .usb_rxf_n       (usb_rxf_n),
    .usb_txe_n       (usb_txe_n),
    .usb_rd_n        (usb_rd_n),
    .usb_wr_n        (usb_wr_n),
    .usb_oe_n        (usb_oe_n),
    .usb_siwu_n      (usb_siwu_n)
  );

  logic unused;
  assign unused = ^{tick, scan_enable, sram_parity_error,
                    tx_free[MAC_PORTS-1:NET_PORTS]};

endmodule
