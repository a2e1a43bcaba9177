// Round-robin arbiter of scanner requests

module pwe_scan_arbiter
  import pwe_pkg::*;
#(
  parameter int INPUTS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic      [INPUTS-1:0]       in_valid,
  output logic      [INPUTS-1:0]       in_ready,
  input  scan_req_t [INPUTS-1:0]       in_req,

  output logic                         out_valid,
  input  logic                         out_ready,
  output scan_req_t                    out_req
);

  localparam int IW = (INPUTS > 1) ? $clog2(INPUTS) : 1;

  logic [IW-1:0] last_grant, held_grant, grant;
  logic          held;

  // pick the first valid input after the last grant
  always_comb begin
    logic [IW-1:0] candidate;
    logic          found;
    grant = last_grant;
    found = 1'b0;
    for (int step = 1; step <= INPUTS; step++) begin
      candidate = IW'((int'(last_grant) + step) % INPUTS);
      if (!found && in_valid[candidate]) begin
        grant = candidate;
        found = 1'b1;
      end
    end

    // Keep a stalled grant, because a new winner would change the request
    // that is already on the output.
    if (held) grant = held_grant;
  end

  // Pass the winner through a two-entry output buffer, so that neither the
  // request nor the engine's ready crosses between the scanners and the
  // engine in one cycle.
  logic      pick_valid, accept, skid_valid, main_valid;
  scan_req_t skid_req, main_req;

  assign pick_valid = |in_valid;
  assign accept     = pick_valid && !skid_valid;
  assign out_valid  = main_valid;
  assign out_req    = main_req;

  always_comb begin
    in_ready        = '0;
    in_ready[grant] = !skid_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= IW'(INPUTS - 1);
      held_grant <= '0;
      held       <= 1'b0;
    end else if (pick_valid) begin
      held       <= !accept;
      held_grant <= grant;
      if (accept) last_grant <= grant;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!main_valid || out_ready) begin
      main_valid <= skid_valid || accept;
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!main_valid || out_ready) main_req <= skid_valid ? skid_req : in_req[grant];
    if (main_valid && !out_ready && accept) skid_req <= in_req[grant];
  end

endmodule
