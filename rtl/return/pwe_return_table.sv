// Return table

module pwe_return_table
  import pwe_pkg::CONTEXTS, pwe_pkg::CTX_W, pwe_pkg::SEQ_W;
  import pwe_return_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [TABLE_USERS-1:0]           request,
  input  logic [TABLE_USERS-1:0]           request_take,
  input  logic [TABLE_USERS-1:0][CTX_W-1:0] request_ctx,
  output logic [TABLE_USERS-1:0]           done,
  output return_entry_t                    entry,

  input  logic                             host_request,
  input  logic                             host_write,
  input  table_field_e                     host_field,
  input  logic [CTX_W-1:0]                 host_ctx,
  input  logic [31:0]                      host_write_data,
  output logic                             host_done,
  output logic                             host_refused,
  output logic [31:0]                      host_read_data,
  output logic                             clearing
);

  localparam int USER_W = $clog2(TABLE_USERS);

  typedef enum logic [1:0] {
    TABLE_CLEAR,
    TABLE_IDLE,
    TABLE_ACCESS
  } state_e;

  state_e              state;
  logic [CTX_W-1:0]    clear_ctx, access_ctx;
  logic                access_host, access_take;
  logic [USER_W-1:0]   access_user, last_user;

  // Pick the next user round robin
  logic              any_request;
  logic [USER_W-1:0] next_user;

  always_comb begin
    any_request = 1'b0;
    next_user   = last_user;
    for (int step = TABLE_USERS; step >= 1; step--) begin
      if (request[USER_W'(32'(last_user) + step)]) begin
        any_request = 1'b1;
        next_user   = USER_W'(32'(last_user) + step);
      end
    end
  end

  // Start an access, the host first
  logic issue, issue_host;

  assign issue_host = state == TABLE_IDLE && host_request;
  assign issue      = issue_host || (state == TABLE_IDLE && any_request);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= TABLE_CLEAR;
      clear_ctx   <= '0;
      access_ctx  <= '0;
      access_host <= 1'b0;
      access_take <= 1'b0;
      access_user <= '0;
      last_user   <= '0;
    end else begin
      unique case (state)
        TABLE_CLEAR: begin
          clear_ctx <= clear_ctx + 1'b1;
          if (clear_ctx == CTX_W'(CONTEXTS - 1)) state <= TABLE_IDLE;
        end
        TABLE_IDLE: begin
          if (issue) begin
            state       <= TABLE_ACCESS;
            access_host <= issue_host;
            access_ctx  <= issue_host ? host_ctx : request_ctx[next_user];
            access_take <= !issue_host && request_take[next_user];
            access_user <= next_user;
            if (!issue_host) last_user <= next_user;
          end
        end
        default: state <= TABLE_IDLE;
      endcase
    end
  end

  // Keep the rows in one RAM
  logic          write_enable;
  logic [CTX_W-1:0] write_ctx;
  return_entry_t write_entry, updated;

  pwe_ram_1r1w #(.WIDTH($bits(return_entry_t)), .DEPTH(CONTEXTS)) rows (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_ctx),
    .write_data    (write_entry),
    .read_enable   (issue),
    .read_address  (issue_host ? host_ctx : request_ctx[next_user]),
    .read_data     (entry)
  );

  // Update the row read in the access cycle
  // An access is written back in its second cycle and the next one reads
  // a cycle later, so no read can see a row before its update.
  return_settings_t written;

  assign written = {host_write_data[27:24], host_write_data[21:0]};

  always_comb begin
    updated = entry;
    if (access_host) begin
      unique case (host_field)
        FIELD_RETURN: begin
          updated.settings = written;
          if (written.enable && !entry.settings.enable) updated.next_number = SEQ_W'(1);
        end
        FIELD_TUNNEL:   updated.tunnel_label = host_write_data[19:0];
        default:        updated.next_number  = host_write_data[15:0] == '0 ? SEQ_W'(1) : host_write_data[15:0];
      endcase
    end else begin
      updated.next_number = step_number(entry.next_number);
    end
  end

  assign write_enable = state == TABLE_CLEAR ||
                        (state == TABLE_ACCESS && (access_host ? host_write : access_take));
  assign write_ctx    = state == TABLE_CLEAR ? clear_ctx : access_ctx;
  assign write_entry  = state == TABLE_CLEAR ? '0 : updated;

  // Answer the user
  // Every host access during the clear is answered at once, a read with 0
  // and a write refused, as the context registers answer theirs.
  logic host_during_clear;

  assign clearing          = state == TABLE_CLEAR;
  assign host_during_clear = clearing && host_request;
  assign host_refused      = host_during_clear && host_write;

  always_comb begin
    done = '0;
    if (state == TABLE_ACCESS && !access_host) done[access_user] = 1'b1;
  end

  assign host_done = (state == TABLE_ACCESS && access_host) || host_during_clear;

  always_comb begin
    host_read_data = '0;
    if (state == TABLE_ACCESS) begin
      unique case (host_field)
        FIELD_RETURN:   host_read_data = {4'd0, entry.settings[25:22], 2'd0, entry.settings[21:0]};
        FIELD_TUNNEL:   host_read_data = 32'(entry.tunnel_label);
        default:        host_read_data = 32'(entry.next_number);
      endcase
    end
  end

  logic unused;
  assign unused = ^{host_write_data[31:28], host_write_data[23:22]};

endmodule
