// MDIO master, clause 22

module pwe_mdio_master (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        command_bus,
  input  logic [1:0]  command_op,
  input  logic [4:0]  command_phy,
  input  logic [4:0]  command_register,
  input  logic [15:0] command_data,
  output logic        busy,
  output logic        done,
  output logic [15:0] read_data,

  output logic [1:0]  mdc,
  output logic [1:0]  mdio_out,
  output logic [1:0]  mdio_oe,
  input  logic [1:0]  mdio_in
);

  localparam logic [1:0] OP_READ = 2'b10;

  // Slot numbers within a frame of 32 preamble bits and 32 frame bits
  localparam int FRAME_FIRST      = 32;
  localparam int TURNAROUND_FIRST = 46;
  localparam int FRAME_END        = 64;
  localparam int SAMPLE_FIRST     = 49;
  localparam int DONE_SLOT        = 65;

  logic mdio_clk, mdio_enable, mdio_fall_enable, mdio_wave, rst_mdio_n;

  // Divide the core clock to 2.5 MHz
  pwe_clock_divider #(.DIVIDE(20)) divider (
    .clk            (clk),
    .rst_n          (rst_n),
    .divided_clk    (mdio_clk),
    .divided_enable (mdio_enable),
    .divided_fall_enable (mdio_fall_enable),
    .divided_wave   (mdio_wave)
  );

  assign mdc = {2{mdio_wave}};

  pwe_reset_sync reset_sync (
    .clk       (mdio_clk),
    .rst_n_in  (rst_n),
    .rst_n_out (rst_mdio_n)
  );

  // Core side of the handshake
  // The command fields stay stable while busy, so only the toggles cross.
  logic        start_toggle, done_toggle, done_toggle_sync, done_seen;
  logic [15:0] read_shift;

  pwe_bit_sync done_sync (
    .clk (clk), .rst_n (rst_n), .d (done_toggle), .q (done_toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_toggle <= 1'b0;
      done_seen    <= 1'b0;
      busy         <= 1'b0;
      done         <= 1'b0;
      read_data    <= '0;
    end else begin
      done <= 1'b0;
      if (start && !busy) begin
        start_toggle <= !start_toggle;
        busy         <= 1'b1;
      end
      if (done_toggle_sync != done_seen) begin
        done_seen <= done_toggle_sync;
        busy      <= 1'b0;
        done      <= 1'b1;
        read_data <= read_shift;
      end
    end
  end

  // MDIO side, one step per rising MDC edge
  logic        start_toggle_sync, start_seen;
  logic        active, frame_read, frame_bus;
  logic [6:0]  slot;
  logic [31:0] frame;
  logic        out_bit, oe_bit;

  pwe_bit_sync start_sync (
    .clk (mdio_clk), .rst_n (rst_mdio_n), .d (start_toggle), .q (start_toggle_sync)
  );

  always_ff @(posedge mdio_clk or negedge rst_mdio_n) begin
    if (!rst_mdio_n) begin
      start_seen  <= 1'b0;
      done_toggle <= 1'b0;
      active      <= 1'b0;
      frame_read  <= 1'b0;
      frame_bus   <= 1'b0;
      slot        <= '0;
      frame       <= '0;
      read_shift  <= '0;
      out_bit     <= 1'b1;
      oe_bit      <= 1'b0;
    end else if (mdio_enable) begin
      if (!active) begin
        out_bit <= 1'b1;
        oe_bit  <= 1'b0;
        if (start_toggle_sync != start_seen) begin
          start_seen <= start_toggle_sync;
          active     <= 1'b1;
          slot       <= '0;
          frame_read <= command_op == OP_READ;
          frame_bus  <= command_bus;
          frame      <= {2'b01, command_op, command_phy, command_register, 2'b10, command_data};
        end
      end else begin
        slot <= slot + 1'b1;

        // drive preamble, frame, then release
        if (slot < 7'(FRAME_FIRST)) begin
          out_bit <= 1'b1;
          oe_bit  <= 1'b1;
        end else if (slot < 7'(FRAME_END)) begin
          out_bit <= frame[31];
          oe_bit  <= !(frame_read && slot >= 7'(TURNAROUND_FIRST));
          frame   <= {frame[30:0], 1'b0};
        end else begin
          out_bit <= 1'b1;
          oe_bit  <= 1'b0;
        end

        // sample the slot the PHY drove after the previous edge
        if (frame_read && slot >= 7'(SAMPLE_FIRST) && slot <= 7'(FRAME_END))
          read_shift <= {read_shift[14:0], mdio_in[frame_bus]};

        if (slot == 7'(DONE_SLOT)) begin
          active      <= 1'b0;
          done_toggle <= !done_toggle;
        end
      end
    end
  end

  // launch MDIO on the falling MDC edge
  // The PHY samples on the rising edge and needs 10 ns of hold, which a
  // launch from the same rising edge would not give on the ASIC side.
  always_ff @(negedge mdio_clk or negedge rst_mdio_n) begin
    if (!rst_mdio_n) begin
      mdio_out <= '1;
      mdio_oe  <= '0;
    end else if (mdio_fall_enable) begin
      mdio_out <= {2{out_bit}};
      mdio_oe  <= {oe_bit && frame_bus, oe_bit && !frame_bus};
    end
  end

endmodule
