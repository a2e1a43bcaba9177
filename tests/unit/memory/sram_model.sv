// Pipelined NoBL SRAM with its I/O registers

module sram_model #(
  parameter int DEVICE = 0
) (
  input  logic        clk,

  input  logic        ce_n,
  input  logic        we_n,
  input  logic        adv_ld,
  input  logic        oe_n,
  input  logic [3:0]  bw_n,
  input  logic [19:0] addr,
  input  logic [35:0] dq_out,
  input  logic        dq_oe,
  output logic [35:0] dq_in,

  input  logic        check_cycles,
  input  logic        measure,
  input  logic        clear,
  output int          errors,
  output int          reads,
  output int          writes,
  output int          turnarounds,
  output int          cycles
);

  // I/O registers of the top level
  logic        pin_ce_n = 1'b1, pin_we_n = 1'b1, pin_adv_ld = 1'b0, pin_oe_n = 1'b1;
  logic [3:0]  pin_bw_n = 4'hF;
  logic [19:0] pin_addr = '0;
  logic [35:0] pin_dq_fpga = '0;
  logic        pin_fpga_drive = 1'b0;

  // device state
  logic [35:0] memory [int];
  logic [35:0] corrupt [int];
  logic        read_sampled = 1'b0, write_sampled_1 = 1'b0, write_sampled_2 = 1'b0;
  logic [19:0] read_address = '0, write_address_1 = '0, write_address_2 = '0;
  logic        sram_drive = 1'b0;
  logic [35:0] sram_data = '0;
  logic        fpga_was_on = 1'b0, sram_was_on = 1'b0;

  int contention = 0;
  int last_direction = 0;

  initial begin
    errors = 0;
    reads = 0;
    writes = 0;
    turnarounds = 0;
    cycles = 0;
  end

  // flip bits of one word on its next read, to plant a parity error
  function automatic void plant_error(int address, logic [35:0] mask);
    corrupt[address] = mask;
  endfunction

  function automatic void fault(string text);
    errors++;
    if (errors <= 10) $display("sram %0d: error at %0t: %s", DEVICE, $time, text);
  endfunction

  always @(posedge clk) begin
    logic        fpga_on, sram_on;
    logic [35:0] bus;

    // resolve the bus for the cycle that ends now
    fpga_on = pin_fpga_drive;
    sram_on = sram_drive && !pin_oe_n;
    if (fpga_on && sram_on) begin
      contention++;
      fault("DQ driven by the FPGA and the SRAM together");
    end
    if ((fpga_on && sram_was_on) || (sram_on && fpga_was_on)) begin
      contention++;
      fault("no idle cycle between the two drivers of DQ");
    end
    if (sram_drive && pin_oe_n && check_cycles) fault("read data cycle with OE high");
    fpga_was_on = fpga_on;
    sram_was_on = sram_on;
    if (fpga_on)      bus = pin_dq_fpga;
    else if (sram_on) bus = sram_data;
    else              bus = {$urandom, $urandom} & 36'hF_FFFF_FFFF;

    // capture write data two edges after its command
    if (write_sampled_2) begin
      if (!fpga_on && check_cycles) fault($sformatf("write data not driven, address %05h", write_address_2));
      memory[int'(write_address_2)] = bus;
      if (corrupt.exists(int'(write_address_2))) corrupt.delete(int'(write_address_2));
    end

    // drive read data one edge after its command
    if (read_sampled) begin
      sram_drive <= 1'b1;
      if (memory.exists(int'(read_address))) sram_data <= memory[int'(read_address)];
      else                                   sram_data <= '0;
      if (corrupt.exists(int'(read_address))) begin
        sram_data <= memory[int'(read_address)] ^ corrupt[int'(read_address)];
        corrupt.delete(int'(read_address));
      end
    end else begin
      sram_drive <= 1'b0;
    end

    // sample the command at the pins
    write_sampled_2 <= write_sampled_1;
    write_address_2 <= write_address_1;
    write_sampled_1 <= 1'b0;
    read_sampled    <= 1'b0;
    if (!pin_ce_n) begin
      if (pin_adv_ld) fault("burst advance is not used");
      if (!pin_we_n) begin
        if (pin_bw_n != 4'h0) fault("write without all byte writes");
        write_sampled_1 <= 1'b1;
        write_address_1 <= pin_addr;
      end else begin
        read_sampled <= 1'b1;
        read_address <= pin_addr;
      end
    end

    // count bus use
    if (clear) begin
      reads = 0;
      writes = 0;
      turnarounds = 0;
      cycles = 0;
    end
    if (measure) begin
      cycles++;
      if (!pin_ce_n) begin
        if (!pin_we_n) writes++;
        else           reads++;
        if (last_direction != 0 && last_direction != (pin_we_n ? 2 : 1)) turnarounds++;
      end
    end
    if (!pin_ce_n) last_direction = pin_we_n ? 2 : 1;

    // I/O registers
    dq_in          <= bus;
    pin_ce_n       <= ce_n;
    pin_we_n       <= we_n;
    pin_adv_ld     <= adv_ld;
    pin_oe_n       <= oe_n;
    pin_bw_n       <= bw_n;
    pin_addr       <= addr;
    pin_dq_fpga    <= dq_out;
    pin_fpga_drive <= dq_oe;
  end

endmodule
