// Behavioral read path for the egress reader tests

`timescale 1ns / 1ps

module read_path_model #(
  parameter int READERS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [READERS-1:0]      req_valid,
  output logic [READERS-1:0]      req_ready,
  input  logic [READERS-1:0][19:0] req_address,
  input  logic [READERS-1:0][4:0] req_rows,

  output logic                    row_valid,
  output logic [1:0]              row_port,
  output logic [95:0]             row_data,
  output logic                    row_parity_error
);

  // settings the testbench may change at any time
  int min_latency     = 5;
  int max_latency     = 60;
  int accept_percent  = 70;
  int row_percent     = 80;
  int parity_permille = 5;

  // what went back to each port, for the checkers
  int rows_returned [READERS];
  int errors_injected [READERS];
  bit error_flags [READERS][$];
  int protocol_errors = 0;

  typedef struct {
    int          port;
    logic [19:0] address;
    int          rows;
    longint      due;
  } burst_t;

  burst_t bursts [$];
  longint cycle = 0;
  longint last_due = 0;
  int     next_reader = 0;
  int     row_index = 0;

  logic [READERS-1:0]       held_valid = '0;
  logic [READERS-1:0][19:0] held_address;
  logic [READERS-1:0][4:0]  held_rows;

  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] x;
    x = value * 32'h9e3779b1;
    x = x ^ (x >> 15);
    x = x * 32'h85ebca6b;
    return x ^ (x >> 13);
  endfunction

  function automatic logic [95:0] pattern(logic [19:0] address);
    return {mix({12'h0, address} * 3), mix({12'h0, address} * 3 + 1), mix({12'h0, address} * 3 + 2)};
  endfunction

  initial begin
    for (int i = 0; i < READERS; i++) begin
      rows_returned[i] = 0;
      errors_injected[i] = 0;
    end
    req_ready = '0;
    row_valid = 1'b0;
    row_port = '0;
    row_data = '0;
    row_parity_error = 1'b0;
  end

  // take requests and check that a waiting one stays put
  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int i = 0; i < READERS; i++) begin
      if (held_valid[i] && (!req_valid[i] || req_address[i] != held_address[i] || req_rows[i] != held_rows[i])) begin
        $display("FAIL reader %0d withdrew or changed a waiting request", i);
        protocol_errors++;
      end
      if (req_valid[i] && (req_rows[i] == 0 || req_rows[i] > 16)) begin
        $display("FAIL reader %0d requested %0d rows", i, req_rows[i]);
        protocol_errors++;
      end
      if (req_valid[i] && req_ready[i]) begin
        burst_t burst;
        longint due;
        due = cycle + longint'($urandom_range(min_latency, max_latency));
        if (due < last_due) due = last_due;
        last_due = due;
        burst.port = i;
        burst.address = req_address[i];
        burst.rows = int'(req_rows[i]);
        burst.due = due;
        bursts.push_back(burst);
      end
    end
    held_valid   <= req_valid & ~req_ready;
    held_address <= req_address;
    held_rows    <= req_rows;
  end

  // serve one reader per cycle, round robin
  always @(negedge clk) begin
    req_ready = '0;
    if (rst_n && ($urandom_range(1, 100) <= accept_percent)) begin
      for (int step = 0; step < READERS; step++) begin
        int i;
        i = (next_reader + step) % READERS;
        if (req_ready == '0 && req_valid[i]) begin
          req_ready[i] = 1'b1;
          next_reader = (i + 1) % READERS;
        end
      end
    end
  end

  // return rows in burst order, at most one per cycle
  always @(negedge clk) begin
    row_valid = 1'b0;
    row_parity_error = 1'b0;
    if (bursts.size() != 0 && bursts[0].due <= cycle && ($urandom_range(1, 100) <= row_percent)) begin
      logic [19:0] address;
      bit error;
      address = bursts[0].address + 20'(row_index);
      error = ($urandom_range(1, 1000) <= parity_permille);
      row_valid = 1'b1;
      row_port = 2'(bursts[0].port);
      row_data = pattern(address);
      row_parity_error = error;
      rows_returned[bursts[0].port]++;
      error_flags[bursts[0].port].push_back(error);
      if (error) errors_injected[bursts[0].port]++;
      row_index++;
      if (row_index == bursts[0].rows) begin
        row_index = 0;
        void'(bursts.pop_front());
      end
    end
  end

endmodule
