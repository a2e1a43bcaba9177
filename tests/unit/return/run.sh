#!/bin/sh
# Unit test of the return direction
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
rtl=${RETURN_RTL:-rtl/return}
out=${RETURN_BUILD:-build/return/tests}
seed=${SEED:-1}
mkdir -p "$out"

common=$(grep -v '^\s*$' rtl/files_common.f | tr '\n' ' ')
if [ -f "$rtl/files.f" ]; then
  unit=$(grep -v '^\s*#' "$rtl/files.f" | grep -v '^\s*$' | tr '\n' ' ')
else
  unit=$(ls "$rtl"/*.sv 2>/dev/null | tr '\n' ' ')
fi
total_passed=0
total_failed=0

if [ -z "$unit" ]; then
  echo "run.sh: no RTL found in $rtl"
  echo "0 passed, 1 failed"
  exit 1
fi

for side in asic fpga; do
  name=tb_return_$side
  echo "run.sh: building $name"
  rm -rf "$out/$name"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O1 -j 3 \
      --top-module tb_return --Mdir "$out/$name" -o tb_return \
      $common rtl/wrap/$side/*.sv $unit tests/unit/return/tb_return.sv \
      > "$out/$name.build.log" 2>&1; then
    echo "run.sh: $name does not build, see $out/$name.build.log"
    total_failed=$((total_failed + 1))
    continue
  fi

  echo "run.sh: running $name"
  timeout 1800 "$out/$name/tb_return" +verilator+seed+$seed > "$out/$name.log" 2>&1
  code=$?
  grep -E "^(test:|FAIL|  also|note:|      )" "$out/$name.log" | head -n 80
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/$name.log" | tail -n 1)
  if [ -z "$summary" ]; then
    echo "run.sh: $name stopped without a summary (exit $code), see $out/$name.log"
    total_failed=$((total_failed + 1))
    continue
  fi
  echo "run.sh: $name: $summary"
  passed=${summary%% passed*}
  rest=${summary#*, }
  failed=${rest%% failed*}
  total_passed=$((total_passed + passed))
  total_failed=$((total_failed + failed))
  if [ "$passed" -eq 0 ] || [ "$code" -ne 0 ]; then
    total_failed=$((total_failed + 1))
  fi
done

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ] && [ "$total_passed" -gt 0 ]
