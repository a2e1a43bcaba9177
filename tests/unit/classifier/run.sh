#!/bin/sh
# Classifier unit tests
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/classifier}/unit
mkdir -p "$out"
cd "$root"
sources="rtl/pkg/pwe_pkg.sv rtl/wrap/asic/pwe_ram_1r1w.sv $(cat rtl/classify/files.f) $here/tb_classifier.sv"

echo "run: generating cases"
rm -rf "$out/cases"
PYTHONDONTWRITEBYTECODE=1 python3 "$here/gen_cases.py" "$out/cases" "$@" || { echo "run: case generation failed"; exit 1; }

echo "run: building the testbench with verilator and icarus"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_classifier \
  -Mdir "$out/obj" -o tb_classifier $sources > "$out/build.log" 2>&1 \
  || { echo "run: verilator failed, see $out/build.log"; exit 1; }
iverilog -g2012 -s tb_classifier -o "$out/tb_classifier.vvp" $sources > "$out/build_icarus.log" 2>&1 \
  || { echo "run: iverilog failed, see $out/build_icarus.log"; exit 1; }

passed=0
failed=0

# run one case, check its summary line
check() {
  label=$1; log=$2; status=$3
  summary=$(grep "passed, .* failed" "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && echo "$summary" | grep -q " 0 failed"; then
    passed=$((passed + 1))
    echo "run: $label PASS ($summary)"
  else
    failed=$((failed + 1))
    echo "run: $label FAIL, see $log"
    grep "FAIL" "$log" | head -n 5
  fi
}

seed=1
for folder in "$out"/cases/*/; do
  name=$(basename "$folder")
  seed=$((seed + 1))
  "$out/obj/tb_classifier" +case="$folder" +verilator+seed+$seed > "$out/$name.log" 2>&1
  check "$name verilator" "$out/$name.log" $?
  vvp -n "$out/tb_classifier.vvp" +case="$folder" > "$out/$name.icarus.log" 2>&1
  check "$name icarus" "$out/$name.icarus.log" $?
done

# corrupt one row and one counter of a copy, which must fail
echo "run: checking that a corrupted expectation fails"
rm -rf "$out/corrupt"
cp -r "$(ls -d "$out"/cases/*/ | head -n 1)" "$out/corrupt"
python3 - "$out/corrupt/expect.txt" <<'PY'
import sys
lines = open(sys.argv[1]).read().splitlines()
row = next(i for i, line in enumerate(lines) if line.startswith("row "))
kind, address, data = lines[row].split()
lines[row] = f"{kind} {address} {int(data, 16) ^ 1 << 40:024x}"
count = next(i for i, line in enumerate(lines) if line.startswith("counter 0 "))
lines[count] = "counter 0 " + str(int(lines[count].split()[2]) + 1)
open(sys.argv[1], "w").write("\n".join(lines) + "\n")
PY
"$out/obj/tb_classifier" +case="$out/corrupt" > "$out/corrupt.log" 2>&1
if grep -q "passed, 2 failed" "$out/corrupt.log"; then
  passed=$((passed + 1))
  echo "run: corrupted expectation caught ($(grep "passed, .* failed" "$out/corrupt.log"))"
else
  failed=$((failed + 1))
  echo "run: corrupted expectation NOT caught, see $out/corrupt.log"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
