// Context registers

module pwe_context_registers
  import pwe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              request,
  input  logic              request_write,
  input  logic [CTX_W-1:0]  request_ctx,
  input  logic [1:0]        request_offset,
  input  logic [31:0]       request_data,
  output logic              ack,
  output logic [31:0]       read_data,
  output logic              refused,
  output logic              clearing,

  output logic              cfg_write_valid,
  input  logic              cfg_write_ready,
  output logic [CTX_W-1:0]  cfg_write_ctx,
  output ctx_config_t       cfg_write_data,
  output logic              cfg_write_timers,

  output logic              ctx_write,
  output logic [CTX_W-1:0]  ctx_write_ctx,
  output logic              ctx_write_control_word,

  output logic              status_request_valid,
  input  logic              status_request_ready,
  output logic [CTX_W-1:0]  status_request_ctx,
  input  logic              status_response_valid,
  input  logic [31:0]       status_response_data
);

  localparam logic [1:0] OFFSET_CONFIG = 2'd0;
  localparam logic [1:0] OFFSET_TIMERS = 2'd1;
  localparam logic [1:0] OFFSET_STATUS = 2'd3;

  // enable, sequenced, control word, attachment port, resync threshold
  localparam int CONFIG_W = 13;

  typedef enum logic [2:0] {
    STATE_CLEAR,
    STATE_IDLE,
    STATE_START,
    STATE_READ,
    STATE_FORWARD,
    STATE_STATUS
  } state_e;

  state_e           state;
  logic [CTX_W-1:0] clear_ctx;
  logic             held_write;
  logic [CTX_W-1:0] held_ctx;
  logic [1:0]       held_offset;
  logic [31:0]      held_data;

  // Pack the register fields
  function automatic logic [31:0] config_word(logic [CONFIG_W-1:0] field);
    return {16'd0, field[12:5], 2'd0, field[4:3], 1'b0, field[2:0]};
  endfunction

  // Keep the shadow in RAM
  logic [CONFIG_W-1:0] held_config;
  logic                start;
  logic                config_write, timers_write, shadow_read;
  logic [CTX_W-1:0]    shadow_address;
  logic [CONFIG_W-1:0] config_read;
  logic [31:0]         timers_read;

  assign held_config    = {held_data[15:8], held_data[5:4], held_data[2:0]};
  assign clearing       = state == STATE_CLEAR;
  assign start          = state == STATE_START;
  assign shadow_address = clearing ? clear_ctx : held_ctx;
  assign config_write   = clearing || (start && held_write && held_offset == OFFSET_CONFIG);
  assign timers_write   = clearing || (start && held_write && held_offset == OFFSET_TIMERS);
  assign shadow_read    = start;

  pwe_ram_1r1w #(.WIDTH(CONFIG_W), .DEPTH(CONTEXTS)) config_shadow (
    .clk           (clk),
    .write_enable  (config_write),
    .write_address (shadow_address),
    .write_data    (clearing ? '0 : held_config),
    .read_enable   (shadow_read),
    .read_address  (held_ctx),
    .read_data     (config_read)
  );

  pwe_ram_1r1w #(.WIDTH(32), .DEPTH(CONTEXTS)) timers_shadow (
    .clk           (clk),
    .write_enable  (timers_write),
    .write_address (shadow_address),
    .write_data    (clearing ? '0 : held_data),
    .read_enable   (shadow_read),
    .read_address  (held_ctx),
    .read_data     (timers_read)
  );

  // Build the engine's view from the shadow and the new value
  logic [CONFIG_W-1:0] new_config;
  logic [31:0]         new_timers;

  assign new_config = held_offset == OFFSET_CONFIG ? held_config : config_read;
  assign new_timers = held_offset == OFFSET_TIMERS ? held_data : timers_read;

  // Serve one request at a time
  // Every request during the clear after reset is answered at once, because
  // holding it would outlast the SPI dummy byte. Reads give 0, CTX_STATUS
  // included, and a write of CTX_CONFIG or CTX_TIMERS is refused.
  logic request_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state                  <= STATE_CLEAR;
      clear_ctx              <= '0;
      request_held           <= 1'b0;
      held_write             <= 1'b0;
      held_ctx               <= '0;
      held_offset            <= '0;
      held_data              <= '0;
      ack                    <= 1'b0;
      read_data              <= '0;
      refused                <= 1'b0;
      cfg_write_valid        <= 1'b0;
      cfg_write_ctx          <= '0;
      cfg_write_data         <= '0;
      cfg_write_timers       <= 1'b0;
      ctx_write              <= 1'b0;
      ctx_write_ctx          <= '0;
      ctx_write_control_word <= 1'b0;
      status_request_valid   <= 1'b0;
      status_request_ctx     <= '0;
    end else begin
      ack       <= 1'b0;
      refused   <= 1'b0;
      ctx_write <= 1'b0;

      if (request) begin
        held_write   <= request_write;
        held_ctx     <= request_ctx;
        held_offset  <= request_offset;
        held_data    <= request_data;
        request_held <= 1'b1;
      end

      unique case (state)
        STATE_CLEAR: begin
          clear_ctx <= clear_ctx + 1'b1;
          if (clear_ctx == CTX_W'(CONTEXTS - 1)) state <= STATE_IDLE;
          if (request) begin
            request_held <= 1'b0;
            ack          <= 1'b1;
            read_data    <= '0;
            refused      <= request_write &&
                            (request_offset == OFFSET_CONFIG || request_offset == OFFSET_TIMERS);
          end
        end

        STATE_IDLE: begin
          if (request_held) begin
            request_held <= 1'b0;
            state        <= STATE_START;
          end
        end

        STATE_START: begin
          if (held_write) begin
            unique case (held_offset)
              OFFSET_CONFIG, OFFSET_TIMERS: state <= STATE_FORWARD;
              default: begin
                ack   <= 1'b1;
                state <= STATE_IDLE;
              end
            endcase
          end else if (held_offset == OFFSET_STATUS) begin
            status_request_valid <= 1'b1;
            status_request_ctx   <= held_ctx;
            state                <= STATE_STATUS;
          end else begin
            state <= STATE_READ;
          end
        end

        STATE_READ: begin
          ack   <= 1'b1;
          state <= STATE_IDLE;
          unique case (held_offset)
            OFFSET_CONFIG: read_data <= config_word(config_read);
            OFFSET_TIMERS: read_data <= timers_read;
            default:       read_data <= '0;
          endcase
        end

        STATE_FORWARD: begin
          if (!cfg_write_valid) begin
            cfg_write_valid <= 1'b1;
            cfg_write_ctx    <= held_ctx;
            cfg_write_timers <= held_offset == OFFSET_TIMERS;
            cfg_write_data   <= '{
              enable:           new_config[0],
              sequenced:        new_config[1],
              control_word:     new_config[2],
              att_port:         new_config[4:3],
              resync_threshold: new_config[12:5],
              jitter_delay:     new_timers[15:0],
              loss_wait:        new_timers[31:16]
            };
            if (held_offset == OFFSET_CONFIG) begin
              ctx_write              <= 1'b1;
              ctx_write_ctx          <= held_ctx;
              ctx_write_control_word <= held_data[2];
            end
          end else if (cfg_write_ready) begin
            cfg_write_valid <= 1'b0;
            ack             <= 1'b1;
            state           <= STATE_IDLE;
          end
        end

        STATE_STATUS: begin
          if (status_request_ready) status_request_valid <= 1'b0;
          if (status_response_valid && (!status_request_valid || status_request_ready)) begin
            ack       <= 1'b1;
            read_data <= status_response_data;
            state     <= STATE_IDLE;
          end
        end

        default: state <= STATE_IDLE;
      endcase
    end
  end

endmodule
