// SRAM memory test unit

module pwe_sram_test
  import pwe_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     start,
  input  logic                     abort,
  input  logic [1:0]               pattern,
  input  logic [SRAM_AW-1:0]       first,
  input  logic [SRAM_AW-1:0]       last,
  input  logic [31:0]              seed,

  output logic                     active,
  output logic                     command_write,
  output logic                     command_read,
  output logic [SRAM_AW-1:0]       command_address,
  output logic [SRAM_DW-1:0]       command_data,

  input  logic                     capture_valid,
  input  logic [SRAM_DW-1:0]       capture_data,

  output logic                     running,
  output logic                     finish_toggle,
  output logic                     aborted,
  output logic [TEST_ERRORS_W-1:0] errors,
  output logic [SRAM_DW-1:0]       lanes,
  output logic                     fail_valid,
  output logic [SRAM_AW-1:0]       fail_address,
  output logic [SRAM_DW-1:0]       fail_expected,
  output logic [SRAM_DW-1:0]       fail_received
);

  localparam int          RUN_LENGTH = 32;
  localparam logic [31:0] LFSR_TAPS  = 32'h8020_0003;
  localparam int          DRAIN      = 15;

  typedef enum logic [2:0] {IDLE, SETUP, TO_WRITE, WRITE, TO_READ, READ, DRAINING} state_e;

  // One sequence register serves both data patterns. The LFSR pattern
  // steps a Galois LFSR in lanes 31 to 0 and shifts its output bit into
  // lanes 35 to 32, and the walking one rotates a single 1 across all 36.
  function automatic logic [SRAM_DW-1:0] sequence_step(logic walking, logic [SRAM_DW-1:0] value);
    if (walking) return {value[SRAM_DW-2:0], value[SRAM_DW-1]};
    return {value[34:32], value[0], (value[31:0] >> 1) ^ (value[0] ? LFSR_TAPS : 32'h0)};
  endfunction

  function automatic logic [SRAM_DW-1:0] sequence_start(logic walking, logic zero, logic [31:0] value);
    if (walking) return SRAM_DW'(1);
    return {4'h0, zero ? 32'd1 : value};
  endfunction

  function automatic logic [SRAM_DW-1:0] pattern_word(logic [1:0] kind, logic [SRAM_AW-1:0] address,
                                                      logic [SRAM_DW-1:0] generated);
    if (kind[1]) return generated;
    return {address[15:0], address} ^ {SRAM_DW{kind[0]}};
  endfunction

  // configuration, sampled at start
  logic [1:0]         config_pattern;
  logic [SRAM_AW-1:0] config_first, config_last;
  logic [31:0]        config_seed;

  // run bookkeeping
  state_e             state;
  logic [1:0]         setup_count;
  logic [3:0]         drain_count;
  logic [SRAM_AW-1:0] next_start, run_start, issue_address;
  logic [SRAM_AW:0]   next_span;
  logic               next_final, run_final;
  logic [4:0]         next_final_index, run_final_index, run_index;
  logic [SRAM_DW-1:0] write_sequence;
  logic               seed_zero, run_end;

  assign run_end = run_index == run_final_index;

  // Work out the length of the run after the current one while the current
  // one runs. The figures are two cycles behind next_start, which moves only
  // at the start of a run, and a run that has a successor lasts 66 cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_span        <= '0;
      next_final       <= 1'b0;
      next_final_index <= '0;
    end else begin
      next_span        <= {1'b0, config_last} - {1'b0, next_start};
      next_final       <= next_span[SRAM_AW:5] == '0;
      next_final_index <= next_span[SRAM_AW:5] == '0 ? next_span[4:0] : 5'(RUN_LENGTH - 1);
    end
  end

  // issue the runs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      config_pattern  <= '0;
      config_first    <= '0;
      config_last     <= '0;
      config_seed     <= '0;
      setup_count     <= '0;
      drain_count     <= '0;
      next_start      <= '0;
      run_start       <= '0;
      run_final       <= 1'b0;
      run_final_index <= '0;
      run_index       <= '0;
      issue_address   <= '0;
      write_sequence  <= SRAM_DW'(1);
      seed_zero       <= 1'b0;
      active          <= 1'b0;
      running         <= 1'b0;
      finish_toggle   <= 1'b0;
      aborted         <= 1'b0;
      command_write   <= 1'b0;
      command_read    <= 1'b0;
      command_address <= '0;
      command_data    <= '0;
    end else begin
      command_write <= 1'b0;
      command_read  <= 1'b0;

      case (state)
        IDLE: if (start) begin
          config_pattern <= pattern;
          config_first   <= first;
          config_last    <= last;
          config_seed    <= seed;
          active         <= 1'b1;
          running        <= 1'b1;
          aborted        <= 1'b0;
          setup_count    <= '1;
          state          <= SETUP;
        end

        // Load the generators a cycle after the seed's zero test, which
        // would otherwise lie in series with the load.
        SETUP: begin
          if (setup_count == '1) begin
            next_start <= config_first;
            seed_zero  <= config_seed == '0;
          end
          if (setup_count == 2'd2)
            write_sequence <= sequence_start(config_pattern[0], seed_zero, config_seed);
          setup_count <= setup_count - 1'b1;
          if (setup_count == '0) state <= TO_WRITE;
        end

        TO_WRITE: begin
          run_start       <= next_start;
          issue_address   <= next_start;
          run_final       <= next_final;
          run_final_index <= next_final_index;
          run_index       <= '0;
          next_start      <= next_start + SRAM_AW'(RUN_LENGTH);
          state           <= WRITE;
        end

        WRITE: begin
          command_write   <= 1'b1;
          command_address <= issue_address;
          command_data    <= pattern_word(config_pattern, issue_address, write_sequence);
          write_sequence  <= sequence_step(config_pattern[0], write_sequence);
          issue_address   <= issue_address + 1'b1;
          run_index       <= run_index + 1'b1;
          if (run_end) state <= TO_READ;
        end

        TO_READ: begin
          issue_address <= run_start;
          run_index     <= '0;
          state         <= READ;
        end

        // an abort takes effect here, at the end of a run
        READ: begin
          command_read    <= 1'b1;
          command_address <= issue_address;
          issue_address   <= issue_address + 1'b1;
          run_index       <= run_index + 1'b1;
          if (run_end) begin
            if (run_final || abort) begin
              aborted     <= !run_final;
              drain_count <= 4'(DRAIN);
              state       <= DRAINING;
            end else begin
              state <= TO_WRITE;
            end
          end
        end

        // let the last reads reach the compare
        DRAINING: begin
          drain_count <= drain_count - 1'b1;
          if (drain_count == '0) begin
            active        <= 1'b0;
            running       <= 1'b0;
            finish_toggle <= !finish_toggle;
            state         <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Regenerate the expected words at the compare. Every word is read back
  // once, in the order of its write, so the compare steps its own address
  // and sequence with the captured reads and never needs the issue side's.
  logic [SRAM_AW-1:0] check_address;
  logic [SRAM_DW-1:0] check_sequence;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_address  <= '0;
      check_sequence <= SRAM_DW'(1);
    end else if (state == SETUP && setup_count == 2'd2) begin
      check_address  <= config_first;
      check_sequence <= sequence_start(config_pattern[0], seed_zero, config_seed);
    end else if (capture_valid) begin
      check_address  <= check_address + 1'b1;
      check_sequence <= sequence_step(config_pattern[0], check_sequence);
    end
  end

  // Compare all 36 lanes, then act on a registered verdict. The compare
  // register keeps the lane differences rather than the expected word, so
  // the verdict is one OR tree over registers; the expected word of a
  // failure is rebuilt from the difference and the received word.
  logic               compare_valid, wrong;
  logic [SRAM_DW-1:0] compare_difference, compare_received, wrong_difference, wrong_received;
  logic [SRAM_AW-1:0] compare_address, wrong_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid      <= 1'b0;
      compare_difference <= '0;
      compare_received   <= '0;
      compare_address    <= '0;
      wrong              <= 1'b0;
      wrong_difference   <= '0;
      wrong_received     <= '0;
      wrong_address      <= '0;
    end else begin
      compare_valid      <= capture_valid;
      compare_difference <= pattern_word(config_pattern, check_address, check_sequence) ^ capture_data;
      compare_received   <= capture_data;
      compare_address    <= check_address;
      wrong              <= compare_valid && compare_difference != '0;
      wrong_difference   <= compare_difference;
      wrong_received     <= compare_received;
      wrong_address      <= compare_address;
    end
  end

  // Clear the figures a cycle after the start, from a register, because
  // they spread along the data pins. The first compare comes at least 34
  // cycles later.
  logic clear_figures;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) clear_figures <= 1'b0;
    else        clear_figures <= state == IDLE && start;
  end

  // count and record failures
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      errors        <= '0;
      lanes         <= '0;
      fail_valid    <= 1'b0;
      fail_address  <= '0;
      fail_expected <= '0;
      fail_received <= '0;
    end else if (clear_figures) begin
      errors     <= '0;
      lanes      <= '0;
      fail_valid <= 1'b0;
    end else if (wrong) begin
      if (errors != '1) errors <= errors + 1'b1;
      lanes <= lanes | wrong_difference;
      if (!fail_valid) begin
        fail_valid    <= 1'b1;
        fail_address  <= wrong_address;
        fail_expected <= wrong_difference ^ wrong_received;
        fail_received <= wrong_received;
      end
    end
  end

endmodule
