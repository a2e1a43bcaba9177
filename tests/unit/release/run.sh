#!/bin/sh
# Unit tests of the release scanners, queues and egress readers
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
rtl=${RELEASE_RTL:-rtl/release}
out=${RELEASE_BUILD:-build/release/tests}
common="rtl/pkg/pwe_pkg.sv rtl/common/pwe_sync_fifo.sv rtl/wrap/asic/pwe_ram_1r1w.sv"
mkdir -p "$out"
status=0

for test in tb_scanner tb_release_queue tb_reader tb_readers4; do
  echo "run.sh: building $test"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
       --top-module "$test" --Mdir "$out/$test" -o "$test" \
       $common "$rtl"/pwe_*.sv tests/unit/release/read_path_model.sv tests/unit/release/reader_harness.sv "tests/unit/release/$test.sv" > "$out/$test.build.log" 2>&1; then
    echo "run.sh: $test does not build, see $out/$test.build.log"
    status=1
    continue
  fi

  echo "run.sh: running $test"
  "$out/$test/$test" > "$out/$test.log" 2>&1
  grep -E "^(FAIL|pass)" "$out/$test.log" | grep -v "^pass random" | tail -n 40
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/$test.log" | tail -n 1)
  if [ -z "$summary" ]; then
    echo "run.sh: $test gave no summary, see $out/$test.log"
    status=1
  else
    echo "run.sh: $test: $summary"
    case "$summary" in
      *" 0 failed") ;;
      *) status=1 ;;
    esac
    case "$summary" in
      "0 passed,"*) status=1 ;;
    esac
  fi
done

# count the run as one test, its own lines give the detail
if [ "$status" -eq 0 ]; then echo "run.sh: all tests passed"; echo "1 passed, 0 failed"; else echo "run.sh: FAILED"; echo "0 passed, 1 failed"; fi
exit "$status"
