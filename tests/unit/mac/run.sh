#!/bin/sh
# Unit tests of the MAC ports and the common FIFOs
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${MAC_TEST_DIR:-$root/build/mac/tests}
seed=${SEED:-1}
mkdir -p "$out"
cd "$root"

common="rtl/pkg/pwe_pkg.sv rtl/common/pwe_reset_sync.sv rtl/common/pwe_bit_sync.sv
  rtl/common/pwe_pulse_sync.sv rtl/common/pwe_async_fifo.sv rtl/common/pwe_sync_fifo.sv
  rtl/wrap/asic/pwe_ram_1r1w.sv rtl/wrap/asic/pwe_ram_1r1w_2c.sv"
mac=$(grep -v '^\s*$' rtl/mac/files.f | tr '\n' ' ')
status=0
total_passed=0
total_failed=0

run() {
  name=$1; shift
  echo "run.sh: building $name"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --Mdir "$out/$name" \
      -o "$name" "$@" > "$out/$name.build.log" 2>&1; then
    echo "run.sh: $name failed to build, see $out/$name.build.log"
    total_failed=$((total_failed + 1))
    status=1
    return
  fi
  echo "run.sh: running $name"
  "$out/$name/$name" +verilator+seed+$seed > "$out/$name.log" 2>&1
  grep -E "phase|ERROR|passed|failed|dropped|back|cut at" "$out/$name.log" | sed "s/^/  /"
  result=$(grep -E "^[a-z_0-9]+: [0-9]+ passed, [0-9]+ failed" "$out/$name.log" | tail -n 1)
  if [ -z "$result" ]; then
    echo "run.sh: $name gave no result line"
    total_failed=$((total_failed + 1))
    status=1
    return
  fi
  passed=$(echo "$result" | sed -E 's/.*: ([0-9]+) passed.*/\1/')
  failed=$(echo "$result" | sed -E 's/.* ([0-9]+) failed.*/\1/')
  total_passed=$((total_passed + passed))
  total_failed=$((total_failed + failed))
  [ "$failed" -eq 0 ] || status=1
}

run tb_fifo $common tests/unit/mac/tb_fifo.sv --top-module tb_fifo
run tb_mac_10 $common $mac tests/unit/mac/tb_mac.sv --top-module tb_mac -GRX_DEPTH_LOG2=10
run tb_mac_11 $common $mac tests/unit/mac/tb_mac.sv --top-module tb_mac -GRX_DEPTH_LOG2=11

echo "$total_passed passed, $total_failed failed"
exit $status
