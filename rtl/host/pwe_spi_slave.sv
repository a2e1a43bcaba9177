// Host SPI slave

module pwe_spi_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_oe,

  output logic        reg_request,
  output logic        reg_write,
  output logic [23:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic        reg_ack,
  input  logic [31:0] reg_read_data
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ  = 8'h0B;

  typedef enum logic [2:0] {
    FRAME_IDLE,
    FRAME_COMMAND,
    FRAME_ADDRESS,
    FRAME_WRITE,
    FRAME_DUMMY,
    FRAME_READ,
    FRAME_IGNORE
  } frame_state_e;

  frame_state_e frame_state;
  logic         sck_sync, cs_n_sync, mosi_sync;
  logic         sck_previous, cs_n_previous;
  logic         sck_rise, frame_start, byte_done;
  logic [2:0]   bit_count;
  logic [1:0]   byte_count;
  logic [6:0]   shift_in;
  logic [7:0]   byte_in;
  logic [23:0]  address;
  logic [23:0]  write_word;
  logic [31:0]  miso_shift;
  logic [31:0]  read_buffer;
  logic         frame_write;
  logic         read_wanted;
  logic         issue, issue_write;
  logic [31:0]  issue_data;

  // Synchronize the pins
  // Chip select resets to active, so a frame already running when reset ends is ignored.
  pwe_bit_sync #(.WIDTH(3), .RESET_VALUE(0)) pin_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({spi_sck, spi_cs_n, spi_mosi}),
    .q     ({sck_sync, cs_n_sync, mosi_sync})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sck_previous  <= 1'b0;
      cs_n_previous <= 1'b0;
    end else begin
      sck_previous  <= sck_sync;
      cs_n_previous <= cs_n_sync;
    end
  end

  assign sck_rise    = sck_sync && !sck_previous && !cs_n_sync;
  assign frame_start = cs_n_previous && !cs_n_sync;
  assign byte_done   = sck_rise && bit_count == 3'd7;
  assign byte_in     = {shift_in, mosi_sync};

  // Decide which bus request a completed byte starts
  always_comb begin
    issue       = 1'b0;
    issue_write = 1'b0;
    issue_data  = '0;
    if (byte_done) begin
      unique case (frame_state)
        FRAME_ADDRESS: issue = byte_count == 2'd2 && !frame_write;
        FRAME_WRITE: begin
          issue       = byte_count == 2'd3;
          issue_write = 1'b1;
          issue_data  = {write_word, byte_in};
        end
        FRAME_DUMMY:   issue = 1'b1;
        FRAME_READ:    issue = byte_count == 2'd3;
        default:       issue = 1'b0;
      endcase
    end
  end

  // Walk the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_state <= FRAME_IDLE;
      bit_count   <= '0;
      byte_count  <= '0;
      shift_in    <= '0;
      address     <= '0;
      write_word  <= '0;
      miso_shift  <= '0;
      frame_write <= 1'b0;
    end else if (cs_n_sync) begin
      frame_state <= FRAME_IDLE;
      bit_count   <= '0;
      byte_count  <= '0;
    end else begin
      if (frame_start) frame_state <= FRAME_COMMAND;

      if (sck_rise) begin
        shift_in  <= byte_in[6:0];
        bit_count <= bit_count + 1'b1;
        if (frame_state == FRAME_READ) miso_shift <= {miso_shift[30:0], 1'b0};
      end

      if (byte_done) begin
        unique case (frame_state)
          FRAME_COMMAND: begin
            byte_count  <= '0;
            frame_write <= byte_in == COMMAND_WRITE;
            if (byte_in == COMMAND_WRITE || byte_in == COMMAND_READ) frame_state <= FRAME_ADDRESS;
            else                                                    frame_state <= FRAME_IGNORE;
          end
          FRAME_ADDRESS: begin
            address    <= {address[15:0], byte_in};
            byte_count <= byte_count + 1'b1;
            if (byte_count == 2'd2) begin
              byte_count  <= '0;
              frame_state <= frame_write ? FRAME_WRITE : FRAME_DUMMY;
              if (!frame_write) address <= {address[15:0], byte_in} + 24'd4;
            end
          end
          FRAME_WRITE: begin
            write_word <= {write_word[15:0], byte_in};
            byte_count <= byte_count + 1'b1;
            if (byte_count == 2'd3) address <= address + 24'd4;
          end
          FRAME_DUMMY: begin
            frame_state <= FRAME_READ;
            miso_shift  <= read_buffer;
            address     <= address + 24'd4;
          end
          FRAME_READ: begin
            byte_count <= byte_count + 1'b1;
            if (byte_count == 2'd3) begin
              miso_shift <= read_buffer;
              address    <= address + 24'd4;
            end
          end
          default: ;
        endcase
      end
    end
  end

  // Hold each request until its acknowledge
  // A request that meets one still open is dropped, so every register must
  // answer within one word time (32 SCK periods).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_request    <= 1'b0;
      reg_write      <= 1'b0;
      reg_address    <= '0;
      reg_write_data <= '0;
      read_wanted    <= 1'b0;
      read_buffer    <= '0;
    end else begin
      if (reg_ack) begin
        reg_request <= 1'b0;
        if (read_wanted && !reg_write) read_buffer <= reg_read_data;
      end

      if (cs_n_sync) read_wanted <= 1'b0;

      if (issue && (!reg_request || reg_ack)) begin
        reg_request    <= 1'b1;
        reg_write      <= issue_write;
        reg_address    <= frame_state == FRAME_ADDRESS ? {address[15:0], byte_in} : address;
        reg_write_data <= issue_data;
        read_wanted    <= !issue_write;
      end
    end
  end

  // Drive MISO from the end of the dummy byte
  // The output steps on the detected rising edge of SCK, not the falling
  // one, because the synchronizer delay exceeds half an SCK period at 10 MHz.
  assign spi_miso    = miso_shift[31];
  assign spi_miso_oe = frame_state == FRAME_READ && !spi_cs_n;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (issue && reg_request && !reg_ack)
      $error("pwe_spi_slave: register request dropped, the previous one is still open");
  end
`endif

endmodule
