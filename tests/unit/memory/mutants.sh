#!/bin/sh
# Planted faults that the unit tests must catch
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD:-$root/build/memory}/mutants
mkdir -p "$out"

passed=0
failed=0
mutant() {
  name=$1; file=$2; before=$3; after=$4; quick=${5:-1}
  dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl/sram"
  cp "$root"/rtl/sram/*.sv "$dir/rtl/sram/"

  # plant the fault, a fault that does not apply counts as missed
  if ! python3 - "$dir/rtl/sram/$file" "$before" "$after" <<'PY'
import sys
path, before, after = sys.argv[1:4]
text = open(path).read()
if text.count(before) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(before, after))
PY
  then
    echo "mutants: $name does not apply to $file"
    failed=$((failed + 1))
    return
  fi

  echo "mutants: $name"
  if QUICK=$quick RTL_DIR="$dir/rtl/sram" BUILD="$dir" "$root/tests/unit/memory/run.sh" > "$dir/run.log" 2>&1; then
    echo "mutants: $name was not caught"
    failed=$((failed + 1))
  else
    cat "$dir"/unit/*.log | grep -m 3 -E "error at|FAIL" | sed 's/^/mutants:   /' || true
    echo "mutants: $name caught"
    passed=$((passed + 1))
  fi
}

mutant no_turnaround pwe_sram_ctrl.sv \
  "assign issue_read  = mode_read && read_waiting &&" \
  "assign issue_read  = (mode_read || to_read) && read_waiting &&"
mutant early_write_data pwe_sram_ctrl.sv \
  "sram_dq_oe <= write_data_valid[1];" \
  "sram_dq_oe <= write_data_valid[0];"
# a reset between a write command and its data leaves the data undriven; the
# reset case lands its reset on a write, run on every seed all the same
mutant write_data_cut_by_reset pwe_sram_ctrl.sv \
  "  always_ff @(posedge clk_sram) begin
    write_data_valid[1] <= write_data_valid[0];
    sram_dq_oe <= write_data_valid[1];
  end" \
  "  always_ff @(posedge clk_sram or negedge rst_sram_n) begin
    if (!rst_sram_n) begin
      write_data_valid[1] <= 1'b0;
      sram_dq_oe <= 1'b0;
    end else begin
      write_data_valid[1] <= write_data_valid[0];
      sram_dq_oe <= write_data_valid[1];
    end
  end" 0
mutant no_parity_check pwe_sram_ctrl.sv \
  "parity_error(capture_data)" \
  "1'b0"
mutant no_return_room pwe_sram_ctrl.sv \
  "return_room <= headroom >= (RETURN_LOG2 + 1)'(RETURN_MARGIN);" \
  "return_room <= 1'b1;"
mutant commit_without_markers pwe_ingress_path.sv \
  "assign commit_valid = pending_valid && (&marker_seen);" \
  "assign commit_valid = pending_valid;"
mutant fifo_one_short pwe_sram_fifo.sv \
  "assign write_ready  = write_free[DEPTH_LOG2:1] != '0;" \
  "assign write_ready  = write_free != '0;"

# memory test unit
mutant compare_32_lanes pwe_sram_test.sv \
  "wrong              <= compare_valid && compare_difference != '0;" \
  "wrong              <= compare_valid && compare_difference[31:0] != '0;"
mutant compare_sequence_frozen pwe_sram_test.sv \
  "check_sequence <= sequence_step(config_pattern[0], check_sequence);" \
  "check_sequence <= check_sequence;"
mutant seed_zero_kept pwe_sram_test.sv \
  "return {4'h0, zero ? 32'd1 : value};" \
  "return {4'h0, value};"
mutant abort_ignored pwe_sram_test.sv \
  "if (run_final || abort) begin" \
  "if (run_final) begin"
mutant run_of_31 pwe_sram_test.sv \
  "next_span[4:0] : 5'(RUN_LENGTH - 1);" \
  "next_span[4:0] : 5'(RUN_LENGTH - 2);"
mutant first_failure_overwritten pwe_sram_test.sv \
  "if (!fail_valid) begin" \
  "if (1'b1) begin"
mutant test_address_not_merged pwe_sram_ctrl.sv \
  "sram_addr   <= test_active ? test_address : command_address;" \
  "sram_addr   <= command_address;"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
