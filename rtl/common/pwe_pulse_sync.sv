// Pulse synchronizer

module pwe_pulse_sync (
  input  logic source_clk,
  input  logic source_rst_n,
  input  logic source_pulse,
  input  logic dest_clk,
  input  logic dest_rst_n,
  output logic dest_pulse
);

  logic toggle;
  logic toggle_sync;
  logic toggle_seen;

  // toggle per pulse, pulses must be three destination cycles apart
  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n)     toggle <= 1'b0;
    else if (source_pulse) toggle <= ~toggle;
  end

  pwe_bit_sync sync (
    .clk(dest_clk), .rst_n(dest_rst_n), .d(toggle), .q(toggle_sync)
  );

  always_ff @(posedge dest_clk or negedge dest_rst_n) begin
    if (!dest_rst_n) toggle_seen <= 1'b0;
    else             toggle_seen <= toggle_sync;
  end

  assign dest_pulse = toggle_sync ^ toggle_seen;

endmodule
