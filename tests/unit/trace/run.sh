#!/bin/sh
# Trace capture unit tests
# usage: tests/unit/trace/run.sh [asic|fpga|selftest]...
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=${TRACE_BUILD:-build/trace/tests}
rtl=${TRACE_RTL:-rtl/trace}
seed=${SEED:-1}
mkdir -p "$out"

common=$(grep -v '^\s*$' rtl/files_common.f | tr '\n' ' ')
if [ -f "$rtl/files.f" ]; then
  trace=$(grep -v '^\s*#' "$rtl/files.f" | grep -v '^\s*$' | tr '\n' ' ')
else
  trace=$(ls "$rtl"/*.sv 2>/dev/null | tr '\n' ' ')
fi
bench="tb/tb_pkg.sv tb/models/usb_fifo_bridge.sv tests/unit/trace/tb_trace.sv"
passed=0
failed=0

# build the testbench on one wrapper side and run it, print its checks
simulate() {
  name=$1; side=$2; sources=$3
  echo "run.sh: building $name on the $side wrappers"
  rm -rf "$out/$name"
  if [ -z "$sources" ]; then
    echo "run.sh: no trace capture sources in $rtl"
    return 2
  fi
  if ! verilator --binary --timing --timescale-override 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O1 -j 3 \
      --top-module tb_trace -Mdir "$out/$name" -o tb_trace \
      $common rtl/wrap/$side/*.sv $sources $bench > "$out/$name.build.log" 2>&1; then
    echo "run.sh: $name does not build, see $out/$name.build.log"
    return 2
  fi
  echo "run.sh: simulating $name"
  timeout 1200 "$out/$name/tb_trace" +verilator+seed+"$seed" > "$out/$name.log" 2>&1
  code=$?
  grep -E '^(tb_trace:|FAIL|%Error)' "$out/$name.log" | head -n 80
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/$name.log" | tail -n 1)
  if [ -z "$result" ]; then
    echo "run.sh: $name ended without a result line (exit $code), see $out/$name.log"
    return 1
  fi
  echo "run.sh: $name: $result"
  case $result in
    *" 0 failed") [ "$code" -eq 0 ] || { echo "run.sh: $name exit $code"; return 1; } ;;
    *) return 1 ;;
  esac
  case $result in
    "0 passed,"*) return 1 ;;
  esac
  return 0
}

# a unit that never answers must fail the testbench
selftest() {
  mkdir -p "$out/silent"
  cat > "$out/silent/pwe_trace.sv" <<'SV'
module pwe_trace (
  input  logic clk_core, rst_n, input logic [19:0] now, input logic [5:0] cycle,
  input  logic [1:0] engine_valid, input pwe_pkg::trace_event_t engine_event [2],
  input  logic [7:0] rx_end_valid, input logic [7:0][2:0] rx_end_flags, input logic [7:0][10:0] rx_end_bytes,
  input  logic [7:0] tx_sent_valid, input logic [7:0] tx_sent_bad_fcs, input logic [7:0][10:0] tx_sent_bytes,
  input  logic trace_request, reg_write, input logic [23:2] reg_address, input logic [31:0] reg_write_data,
  output logic trace_ack, output logic [31:0] trace_read_data,
  input  logic clk_usb, rst_usb_n, input logic [7:0] usb_data_in,
  output logic [7:0] usb_data_out, output logic usb_data_oe,
  input  logic usb_rxf_n, usb_txe_n,
  output logic usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n
);
  assign trace_ack = trace_request;
  assign trace_read_data = '0;
  assign usb_data_out = '0;
  assign usb_data_oe = 1'b0;
  assign {usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n} = 4'hF;
endmodule
SV
  if simulate tb_silent asic "$out/silent/pwe_trace.sv" > "$out/silent.log" 2>&1; then
    echo "run.sh: selftest, a unit that never answers passed"
    return 1
  fi
  if ! grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$' "$out/tb_silent.log"; then
    echo "run.sh: selftest, the silent unit did not fail by its checks, see $out/silent.log"
    return 1
  fi
  echo "run.sh: selftest, a unit that never answers fails ($(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/tb_silent.log" | tail -n 1))"
  return 0
}

for target in ${*:-asic fpga}; do
  case $target in
    asic|fpga)
      if simulate "tb_$target" "$target" "$trace"; then passed=$((passed + 1)); else failed=$((failed + 1)); fi ;;
    selftest)
      if selftest; then passed=$((passed + 1)); else failed=$((failed + 1)); fi ;;
    *)
      echo "run.sh: unknown target $target"; failed=$((failed + 1)) ;;
  esac
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
