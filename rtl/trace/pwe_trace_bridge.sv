// USB FIFO bridge interface

module pwe_trace_bridge
  import pwe_trace_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [7:0]           usb_data_in,
  output logic [7:0]           usb_data_out,
  output logic                 usb_data_oe,
  input  logic                 usb_rxf_n,
  input  logic                 usb_txe_n,
  output logic                 usb_rd_n,
  output logic                 usb_wr_n,
  output logic                 usb_oe_n,
  output logic                 usb_siwu_n,

  output logic [ADDRESS_W-1:0] buffer_address,
  input  logic [RECORD_W-1:0]  buffer_data,
  input  logic [POINTER_W-1:0] write_gray,
  output logic [POINTER_W-1:0] read_count_gray,
  input  capture_view_t        view_core,
  input  logic                 view_toggle,
  output logic                 view_answer,
  input  logic                 arm_request,
  output logic                 arm_answer,
  output logic                 command_toggle,
  (* fsm_encoding = "none" *)
  output bridge_command_e      command_code
);

  localparam logic [7:0] BYTE_READ    = 8'h52;
  localparam logic [7:0] BYTE_STATUS  = 8'h53;
  localparam logic [7:0] BYTE_ARM     = 8'h41;
  localparam logic [7:0] BYTE_DISARM  = 8'h44;
  localparam logic [7:0] BYTE_TRIGGER = 8'h54;
  localparam logic [7:0] BYTE_REWIND  = 8'h5A;
  localparam logic [7:0] BYTE_HEADER  = 8'hA5;

  typedef enum logic [2:0] {
    BRIDGE_IDLE,
    BRIDGE_READ_WAIT,
    BRIDGE_READ_TAKE,
    BRIDGE_COMMAND_WAIT,
    BRIDGE_HOLD,
    BRIDGE_GAP,
    BRIDGE_SEND
  } bridge_state_e;

  assign usb_siwu_n = 1'b1;

  // Capture the bridge outputs on the falling edge

  // The bridge drives its flags and data late in the cycle, so the rising
  // edge would miss hold once the clock has its insertion delay.
  logic       rxf_seen, txe_seen;
  logic [7:0] byte_seen;

  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rxf_seen  <= 1'b1;
      txe_seen  <= 1'b1;
      byte_seen <= '0;
    end else begin
      rxf_seen  <= usb_rxf_n;
      txe_seen  <= usb_txe_n;
      byte_seen <= usb_data_in;
    end
  end

  // Take the capture view

  capture_view_t view;
  logic          view_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      view        <= '0;
      view_answer <= 1'b0;
      view_valid  <= 1'b0;
    end else if (view_toggle != view_answer) begin
      view        <= view_core;
      view_answer <= view_toggle;
      view_valid  <= 1'b1;
    end
  end

  // Count what can be read

  logic [POINTER_W-1:0] write_pointer, held, unread, readable, read_count;
  logic                 readable_state, arm_outstanding;

  assign readable_state  = view.state == CAPTURE_TRIGGERED || view.state == CAPTURE_STOPPED;
  assign arm_outstanding = arm_request != view.arm_done;

  // The write pointer may run a few cycles ahead of or behind the view, so a
  // difference past a full buffer is taken as nothing held.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      held          <= '0;
      unread        <= '0;
      readable      <= '0;
    end else begin
      write_pointer <= from_gray(write_gray);
      held          <= (write_pointer - view.first) > POINTER_W'(RECORDS) ? '0 : write_pointer - view.first;
      unread        <= read_count <= held ? held - read_count : '0;
      readable      <= readable_state ? unread : '0;
    end
  end

  assign buffer_address = ADDRESS_W'(view.first + read_count);

  // Start no command until the counts behind a new view have settled
  // The held and unread counts trail the view by two cycles, and the write
  // pointer needs the synchronizer after a usb reset, so a status byte
  // waiting at the release would otherwise report the old capture's count.
  logic [2:0] settle;
  logic       view_settled;

  assign view_settled = settle == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                          settle <= '0;
    else if (view_toggle != view_answer) settle <= '0;
    else if (!view_settled)              settle <= settle + 1'b1;
  end

  // Read commands and send responses

  bridge_state_e        state;
  logic [1:0]           byte_index;
  logic [7:0]           command;
  logic [15:0]          requested, count;
  logic [POINTER_W-1:0] units_left;
  logic [3:0]           unit_byte;
  logic [RECORD_W-1:0]  shift;
  logic                 taken, answer_arm, start;

  assign taken      = !usb_wr_n && !txe_seen;
  assign answer_arm = arm_request != arm_answer && state != BRIDGE_GAP && state != BRIDGE_SEND;
  assign start      = view_valid && view_settled && !arm_outstanding && arm_request == arm_answer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= BRIDGE_IDLE;
      usb_oe_n        <= 1'b1;
      usb_rd_n        <= 1'b1;
      usb_wr_n        <= 1'b1;
      usb_data_oe     <= 1'b0;
      usb_data_out    <= '0;
      byte_index      <= '0;
      command         <= '0;
      requested       <= '0;
      count           <= '0;
      units_left      <= '0;
      unit_byte       <= '0;
      shift           <= '0;
      read_count      <= '0;
      read_count_gray <= '0;
      arm_answer      <= 1'b0;
      command_toggle  <= 1'b0;
      command_code    <= COMMAND_NONE;
    end else begin
      // a new capture starts reading at its first record
      if (answer_arm) begin
        arm_answer      <= arm_request;
        read_count      <= '0;
        read_count_gray <= '0;
      end

      case (state)
        BRIDGE_IDLE: begin
          if (view_valid && !rxf_seen) begin
            usb_oe_n   <= 1'b0;
            byte_index <= '0;
            state      <= BRIDGE_READ_WAIT;
          end
        end

        // wait a cycle after each byte, because the flag is seen a cycle late
        BRIDGE_READ_WAIT: begin
          if (!rxf_seen) begin
            usb_rd_n <= 1'b0;
            state    <= BRIDGE_READ_TAKE;
          end
        end

        BRIDGE_READ_TAKE: begin
          usb_rd_n <= 1'b1;
          state    <= BRIDGE_READ_WAIT;
          case (byte_index)
            2'd0: begin
              command    <= byte_seen;
              byte_index <= 2'd1;
              if (byte_seen != BYTE_READ) begin
                usb_oe_n <= 1'b1;
                state    <= BRIDGE_IDLE;
              end
              case (byte_seen)
                BYTE_STATUS: state <= BRIDGE_HOLD;
                BYTE_ARM, BYTE_DISARM, BYTE_TRIGGER: begin
                  command_toggle <= !command_toggle;
                  command_code   <= byte_seen == BYTE_ARM    ? COMMAND_ARM :
                                    byte_seen == BYTE_DISARM ? COMMAND_DISARM : COMMAND_TRIGGER;
                  state          <= BRIDGE_COMMAND_WAIT;
                end
                BYTE_REWIND: begin
                  read_count      <= '0;
                  read_count_gray <= '0;
                end
                default: ;
              endcase
            end
            2'd1: begin
              requested[15:8] <= byte_seen;
              byte_index      <= 2'd2;
            end
            default: begin
              requested[7:0] <= byte_seen;
              usb_oe_n       <= 1'b1;
              state          <= BRIDGE_HOLD;
            end
          endcase
        end

        BRIDGE_COMMAND_WAIT: begin
          if (view.command_done == command_toggle) state <= BRIDGE_IDLE;
        end

        // wait out a pending arm, so the response shows the new capture
        BRIDGE_HOLD: begin
          if (start) begin
            if (command == BYTE_STATUS)                                 count <= '0;
            else if (requested == '0 || requested > 16'(readable))     count <= 16'(readable);
            else                                                        count <= requested;
            state <= BRIDGE_GAP;
          end
        end

        // the bridge still drives the bus in the first cycle after a read
        BRIDGE_GAP: begin
          shift        <= {BYTE_HEADER, command, count, 3'b000, view.records_lost, view.host_triggered,
                           view.trigger_held, view.state, 16'(unread) - count,
                           view.trigger_held ? {3'b000, view.trigger_position} : 16'd0};
          usb_data_out <= BYTE_HEADER;
          usb_data_oe  <= 1'b1;
          usb_wr_n     <= txe_seen;
          units_left   <= POINTER_W'(count);
          unit_byte    <= '0;
          state        <= BRIDGE_SEND;
        end

        // offer a byte again after a full bridge refused it
        BRIDGE_SEND: begin
          usb_wr_n <= txe_seen;
          if (taken) begin
            if (unit_byte != 4'd8) begin
              shift        <= shift << 8;
              usb_data_out <= shift[RECORD_W-9 -: 8];
              unit_byte    <= unit_byte + 1'b1;
            end else if (units_left != '0) begin
              shift           <= buffer_data;
              usb_data_out    <= buffer_data[RECORD_W-1 -: 8];
              unit_byte       <= '0;
              units_left      <= units_left - 1'b1;
              read_count      <= read_count + 1'b1;
              read_count_gray <= to_gray(read_count + 1'b1);
            end else begin
              usb_wr_n    <= 1'b1;
              usb_data_oe <= 1'b0;
              state       <= BRIDGE_IDLE;
            end
          end
        end

        default: state <= BRIDGE_IDLE;
      endcase
    end
  end

endmodule
