// Hold plant, one clock delayed through a chain of LUTs

module hold_top (
  input  wire clk_core,
  input  wire d,
  output wire q
);

  wire [7:0] chain;
  wire       clk_core_late;
  assign chain[0] = clk_core;

  genvar i;
  for (i = 0; i < 7; i = i + 1) begin : stage
    (* keep *) LUT4 #(.INIT(16'hAAAA)) buffer (.A(chain[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain[i + 1]));
  end
  (* keep *) LUT4 #(.INIT(16'hAAAA)) last (.A(chain[7]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(clk_core_late));

  // count on the clock itself, so that it has a figure
  reg [3:0] count;
  always @(posedge clk_core) count <= count + 1'b1;

  // launch on the late clock by default, capture on it with LATE_CAPTURE
  reg first, second;
`ifdef LATE_CAPTURE
  always @(posedge clk_core)      first  <= d;
  always @(posedge clk_core_late) second <= first;
`else
  always @(posedge clk_core_late) first  <= d;
  always @(posedge clk_core)      second <= first;
`endif
  assign q = second ^ count[3];

endmodule
