// Return direction

module pwe_return
  import pwe_pkg::CTX_W, pwe_pkg::NET_PORTS;
  import pwe_return_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_n,

  input  logic [3:0]             rxw_valid,
  output logic [3:0]             rxw_ready,
  input  logic [3:0][31:0]       rxw_data,
  input  logic [3:0]             rxw_last,
  input  logic [3:0][1:0]        rxw_bytes,
  input  logic [3:0]             rxw_error,

  output logic [3:0]             txw_valid,
  input  logic [3:0]             txw_ready,
  output logic [3:0][31:0]       txw_data,
  output logic [3:0]             txw_last,
  output logic [3:0][1:0]        txw_bytes,
  output logic [3:0]             txw_error,
  input  logic [3:0][10:0]       tx_free,
  input  logic [3:0]             tx_port_reset,
  input  logic [3:0]             tx_frame_sent,
  output logic [3:0][31:0]       tx_reset_discards,
  input  logic [3:0][47:0]       port_mac,

  input  logic                   return_request,
  input  logic                   reg_write,
  input  logic [23:2]            reg_address,
  input  logic [31:0]            reg_write_data,
  output logic                   return_ack,
  output logic [31:0]            return_read_data,
  output logic [1:0]             return_refused,
  output logic [1:0]             return_clearing
);

  localparam int A = ENCAPSULATORS;

  // Hold the host request
  logic        held_write, started;
  logic [23:2] held_address;
  logic [31:0] held_data;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      started      <= 1'b0;
      held_write   <= 1'b0;
      held_address <= '0;
      held_data    <= '0;
    end else begin
      started <= return_request;
      if (return_request) begin
        held_write   <= reg_write;
        held_address <= reg_address;
        held_data    <= reg_write_data;
      end
    end
  end

  // decode the request
  logic is_labels, is_next_hop, is_counter, is_return, is_register, is_map;

  assign is_labels   = held_address == 22'h000009;
  assign is_next_hop = held_address[23:8] == 16'h0001 && held_address[7:6] == 2'b00 && held_address[3];
  assign is_counter  = held_address[23:8] == 16'h0030;
  assign is_return   = held_address[23:13] == 11'h008 && held_address[3:2] == 2'b10;
  assign is_register = held_address[23:12] == 12'h030;
  assign is_map      = held_address[23:16] == 8'h04;

  // Global return registers
  logic [10:0]                 return_labels;
  next_hop_t [NET_PORTS-1:0]   next_hop;
  logic [1:0]                  hop_port;

  assign hop_port = held_address[5:4];

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      return_labels <= 11'h0FF;
      next_hop      <= '0;
    end else if (started && held_write) begin
      if (is_labels) return_labels <= held_data[10:0];
      if (is_next_hop && !held_address[2]) begin
        next_hop[hop_port].vlan_tagged          <= held_data[31];
        next_hop[hop_port].vlan            <= held_data[27:16];
        next_hop[hop_port].address[47:32]  <= held_data[15:0];
      end
      if (is_next_hop && held_address[2]) next_hop[hop_port].address[31:0] <= held_data;
    end
  end

  // read back a register held here
  logic [A-1:0][ENCAP_COUNTERS-1:0][31:0] counters;
  logic [31:0]                            local_read;
  logic [1:0]                             counter_port;
  logic [3:0]                             counter_index;

  assign counter_port  = held_address[7:6];
  assign counter_index = held_address[5:2];

  always_comb begin
    local_read = '0;
    if (is_labels) local_read = 32'(return_labels);
    if (is_next_hop && !held_address[2])
      local_read = {next_hop[hop_port].vlan_tagged, 3'd0, next_hop[hop_port].vlan,
                    next_hop[hop_port].address[47:32]};
    if (is_next_hop && held_address[2]) local_read = next_hop[hop_port].address[31:0];
    if (is_counter && counter_index < 4'(ENCAP_COUNTERS))
      local_read = counters[counter_port][3'(counter_index)];
  end

  // Pass table and map accesses on
  // Bit 0 of return_refused and return_clearing belongs to the return
  // table, bit 1 to the VLAN maps.
  logic                     table_request, table_done, table_refused, table_clearing;
  logic [31:0]              table_read_data;
  logic [A-1:0]             map_request, map_done, map_refused, map_clearing;
  logic [A-1:0][31:0]       map_read_data;
  logic [1:0]               map_port;

  assign map_port        = held_address[15:14];
  assign return_clearing = {|map_clearing, table_clearing};

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      table_request    <= 1'b0;
      map_request      <= '0;
      return_ack       <= 1'b0;
      return_read_data <= '0;
      return_refused   <= '0;
    end else begin
      return_ack     <= 1'b0;
      return_refused <= '0;

      if (started) begin
        if (is_return || is_register) begin
          table_request <= 1'b1;
        end else if (is_map) begin
          map_request[map_port] <= 1'b1;
        end else begin
          return_ack       <= 1'b1;
          return_read_data <= held_write ? '0 : local_read;
        end
      end

      if (table_done) begin
        table_request     <= 1'b0;
        return_ack        <= 1'b1;
        return_read_data  <= held_write ? '0 : table_read_data;
        return_refused[0] <= table_refused;
      end

      for (int a = 0; a < A; a++) begin
        if (map_done[a]) begin
          map_request[a]    <= 1'b0;
          return_ack        <= 1'b1;
          return_read_data  <= held_write ? '0 : map_read_data[a];
          return_refused[1] <= map_refused[a];
        end
      end
    end
  end

  // Return table
  logic [TABLE_USERS-1:0]            user_request, user_take, user_done;
  logic [TABLE_USERS-1:0][CTX_W-1:0] user_ctx;
  return_entry_t                     table_entry;
  table_field_e                      host_field;

  always_comb begin
    if (is_return)              host_field = FIELD_RETURN;
    else if (held_address[2])   host_field = FIELD_SEQUENCE;
    else                        host_field = FIELD_TUNNEL;
  end

  pwe_return_table table_rows (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .request         (user_request),
    .request_take    (user_take),
    .request_ctx     (user_ctx),
    .done            (user_done),
    .entry           (table_entry),
    .host_request    (table_request),
    .host_write      (held_write),
    .host_field      (host_field),
    .host_ctx        (is_return ? held_address[12:4] : held_address[11:3]),
    .host_write_data (held_data),
    .host_done       (table_done),
    .host_refused    (table_refused),
    .host_read_data  (table_read_data),
    .clearing        (table_clearing)
  );

  // Offer the header registers of the port in the row being read
  // Only one table access is served at a time, so every encapsulator
  // takes its frame's header from this one selection.
  header_t frame_header;

  assign frame_header = '{labels:   return_labels,
                          next_hop: next_hop[table_entry.settings.port],
                          source:   port_mac[table_entry.settings.port]};

  // Encapsulators, one per attachment port
  logic [A-1:0]                   port_request, port_granted, port_in_reset, port_admit, port_release;
  logic [A-1:0][1:0]              port_select;
  logic [A-1:0][RING_LOG2:0]      port_room;
  logic [A-1:0]                   encap_valid, encap_ready, encap_last;
  logic [A-1:0][31:0]             encap_data;
  logic [A-1:0][1:0]              encap_bytes;
  logic [NET_PORTS-1:0]           active, in_ready;
  logic [NET_PORTS-1:0][1:0]      owner;
  logic [NET_PORTS-1:0][RING_LOG2:0] room;

  for (genvar a = 0; a < A; a++) begin : encapsulator
    logic [1:0] selected;

    assign selected          = port_select[a];
    assign port_granted[a]   = active[selected] && owner[selected] == 2'(a);
    assign port_room[a]      = room[selected];
    assign port_in_reset[a]  = tx_port_reset[selected];
    assign encap_ready[a]    = in_ready[selected] && port_granted[a];
    assign user_take[2 * a]     = 1'b0;
    assign user_take[2 * a + 1] = 1'b1;

    pwe_encapsulator encap (
      .clk            (clk_core),
      .rst_n          (rst_n),
      .rxw_valid      (rxw_valid[a]),
      .rxw_ready      (rxw_ready[a]),
      .rxw_data       (rxw_data[a]),
      .rxw_last       (rxw_last[a]),
      .rxw_bytes      (rxw_bytes[a]),
      .rxw_error      (rxw_error[a]),
      .lookup_request (user_request[2 * a]),
      .lookup_ctx     (user_ctx[2 * a]),
      .lookup_done    (user_done[2 * a]),
      .take_request   (user_request[2 * a + 1]),
      .take_ctx       (user_ctx[2 * a + 1]),
      .take_done      (user_done[2 * a + 1]),
      .table_entry    (table_entry),
      .frame_header   (frame_header),
      .port_request   (port_request[a]),
      .port_select    (port_select[a]),
      .port_granted   (port_granted[a]),
      .port_room      (port_room[a]),
      .port_in_reset  (port_in_reset[a]),
      .port_admit     (port_admit[a]),
      .port_release   (port_release[a]),
      .txw_valid      (encap_valid[a]),
      .txw_ready      (encap_ready[a]),
      .txw_data       (encap_data[a]),
      .txw_last       (encap_last[a]),
      .txw_bytes      (encap_bytes[a]),
      .map_request    (map_request[a]),
      .map_write      (held_write),
      .map_index      (held_address[13:2]),
      .map_write_data (held_data),
      .map_done       (map_done[a]),
      .map_refused    (map_refused[a]),
      .map_read_data  (map_read_data[a]),
      .map_clearing   (map_clearing[a]),
      .counters       (counters[a])
    );
  end

  // Network ports
  for (genvar n = 0; n < NET_PORTS; n++) begin : network
    logic [A-1:0] for_port;

    for (genvar a = 0; a < A; a++) begin : select
      assign for_port[a] = port_select[a] == 2'(n);
    end

    pwe_return_port port (
      .clk               (clk_core),
      .rst_n             (rst_n),
      .request           (port_request & for_port),
      .give_back         (port_release & for_port),
      .admit             (port_admit & for_port),
      .active            (active[n]),
      .owner             (owner[n]),
      .room              (room[n]),
      .in_valid          (encap_valid & for_port),
      .in_ready          (in_ready[n]),
      .in_data           (encap_data),
      .in_last           (encap_last),
      .in_bytes          (encap_bytes),
      .txw_valid         (txw_valid[n]),
      .txw_ready         (txw_ready[n]),
      .txw_data          (txw_data[n]),
      .txw_last          (txw_last[n]),
      .txw_bytes         (txw_bytes[n]),
      .tx_free           (tx_free[n]),
      .tx_port_reset     (tx_port_reset[n]),
      .tx_frame_sent     (tx_frame_sent[n]),
      .tx_reset_discards (tx_reset_discards[n])
    );
  end

  assign txw_error = '0;

endmodule
