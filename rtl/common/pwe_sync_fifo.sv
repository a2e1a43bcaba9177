// Single-clock FIFO

module pwe_sync_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,
  input  logic                write_valid,
  output logic                write_ready,
  input  logic [WIDTH-1:0]    write_data,
  output logic                read_valid,
  input  logic                read_ready,
  output logic [WIDTH-1:0]    read_data,
  output logic [DEPTH_LOG2:0] count
);

  localparam int DEPTH = 2 ** DEPTH_LOG2;

  logic [DEPTH_LOG2:0]   write_pointer, read_pointer;
  logic                  write_accept;

  assign write_accept = write_valid && write_ready;

  generate
    if (WIDTH * DEPTH <= 256) begin : flops
      logic [WIDTH-1:0] cells [DEPTH];
      logic             read_accept;

      assign read_accept = read_valid && read_ready;
      assign write_ready = (write_pointer - read_pointer) != (DEPTH_LOG2 + 1)'(DEPTH);
      assign read_valid  = write_pointer != read_pointer;
      assign read_data   = cells[read_pointer[DEPTH_LOG2-1:0]];
      assign count       = write_pointer - read_pointer;

      always_ff @(posedge clk) begin
        if (write_accept) cells[write_pointer[DEPTH_LOG2-1:0]] <= write_data;
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          write_pointer <= '0;
          read_pointer  <= '0;
        end else if (flush) begin
          write_pointer <= '0;
          read_pointer  <= '0;
        end else begin
          if (write_accept) write_pointer <= write_pointer + 1'b1;
          if (read_accept)  read_pointer  <= read_pointer + 1'b1;
        end
      end
    end else begin : ram
      logic fetch, data_valid;

      // the RAM output register is the head of the FIFO
      assign write_ready = (write_pointer - read_pointer) != (DEPTH_LOG2 + 1)'(DEPTH);
      assign fetch       = (write_pointer != read_pointer) && (!data_valid || read_ready);
      assign read_valid  = data_valid;
      assign count       = (write_pointer - read_pointer) + (DEPTH_LOG2 + 1)'(data_valid);

      pwe_ram_1r1w #(.WIDTH(WIDTH), .DEPTH(DEPTH)) storage (
        .clk           (clk),
        .write_enable  (write_accept),
        .write_address (write_pointer[DEPTH_LOG2-1:0]),
        .write_data    (write_data),
        .read_enable   (fetch),
        .read_address  (read_pointer[DEPTH_LOG2-1:0]),
        .read_data     (read_data)
      );

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          write_pointer <= '0;
          read_pointer  <= '0;
          data_valid    <= 1'b0;
        end else if (flush) begin
          write_pointer <= '0;
          read_pointer  <= '0;
          data_valid    <= 1'b0;
        end else begin
          if (write_accept) write_pointer <= write_pointer + 1'b1;
          if (fetch) begin
            read_pointer <= read_pointer + 1'b1;
            data_valid   <= 1'b1;
          end else if (read_ready) begin
            data_valid   <= 1'b0;
          end
        end
      end
    end
  endgenerate

endmodule
