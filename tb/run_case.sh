#!/bin/sh
# Run one test case through the top-level testbench
# usage: tb/run_case.sh [-l FILELIST] [-t TOP] [-c CASE_DIR] [-n] [-s] [-p] [-b BUILD] CASE [SIMULATOR_ARGUMENT...]
#   -l  file list, rtl/files_fpga.f unless given (rtl/files_asic.f builds the ASIC side)
#   -t  top-level module, pwe_fpga_top unless given
#   -c  folder of the case files, tests/cases/CASE unless given
#   -n  leave out scripts/check_case.py, for self-tests that check on their own
#   -s  skip the build, which tb/run_cases.sh has done already
#   -p  copy the progress lines to progress.log as they come, each with the wall-clock time
#   -b  build folder, build/testbench/LIST-TOP unless given
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
list=$root/rtl/files_fpga.f
top=pwe_fpga_top
case_dir=""
check=1
build_first=1
build=""
progress=0
while getopts "l:t:c:nspb:" option; do
  case $option in
    l) list=$OPTARG ;;
    t) top=$OPTARG ;;
    c) case_dir=$OPTARG ;;
    n) check=0 ;;
    s) build_first=0 ;;
    p) progress=1 ;;
    b) build=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
if [ $# -lt 1 ]; then
  echo "run_case: no case given" >&2
  exit 2
fi
case_name=$1
shift
[ -n "$case_dir" ] || case_dir=$root/tests/cases/$case_name
if [ ! -f "$case_dir/stimulus.txt" ] || [ ! -f "$case_dir/expect.txt" ]; then
  echo "run_case: $case_dir has no stimulus.txt and expect.txt" >&2
  exit 1
fi

# build once per file list and top
[ -n "$build" ] || build=$root/build/testbench/$(basename "$list" .f)-$top
if [ $build_first -eq 1 ]; then
  "$root/tb/build.sh" "$build" "$list" "$top"
elif [ ! -x "$build/obj/tb_top" ]; then
  echo "run_case: FAIL, $build/obj/tb_top has not been built" >&2
  exit 1
fi

# run the case
out=$build/cases/$case_name
mkdir -p "$out"
observed=$out/observed.txt
rm -f "$observed"
echo "run_case: running $case_name, log in $out/sim.log"
status=0
if [ $progress -eq 0 ]; then
  "$build/obj/tb_top" +case_dir="$case_dir" +observed="$observed" \
    +verilator+seed+1 +verilator+rand+reset+2 "$@" > "$out/sim.log" 2>&1 || status=$?
else
  : > "$out/sim.log"
  "$build/obj/tb_top" +case_dir="$case_dir" +observed="$observed" \
    +verilator+seed+1 +verilator+rand+reset+2 "$@" > "$out/sim.log" 2>&1 &
  simulation=$!
  echo "run_case: simulation $simulation, progress in $out/progress.log"
  tail --pid=$simulation -n +1 -F "$out/sim.log" 2>/dev/null | while IFS= read -r line; do
    case $line in
      *progress:*|*testbench:*|*Verilator:*|*latency*) echo "$(date '+%F %T') $line" ;;
    esac
  done > "$out/progress.log" &
  wait $simulation || status=$?
  wait
fi
grep -E 'testbench:|progress:|watchdog|error' "$out/sim.log" | head -n 40 || true
sed -n '/^Port /,$p' "$out/sim.log" | grep -v '^- ' || true
if [ $status -ne 0 ] || ! grep -q 'testbench: run complete' "$out/sim.log"; then
  echo "run_case: FAIL, simulation ended with status $status" >&2
  exit 1
fi
if [ ! -s "$observed" ]; then
  echo "run_case: FAIL, no $observed" >&2
  exit 1
fi
errors=$(grep -c '^error ' "$observed" || true)
echo "run_case: $errors error records from the pin models"

# compare against the model
if [ $check -eq 0 ]; then
  [ "$errors" -eq 0 ] || { echo "run_case: FAIL" >&2; exit 1; }
  echo "run_case: simulation passed, checker left out"
  exit 0
fi
if [ ! -f "$root/scripts/check_case.py" ]; then
  echo "run_case: FAIL, scripts/check_case.py not found" >&2
  exit 1
fi
echo "run_case: checking $case_name"
if ! python3 "$root/scripts/check_case.py" "$case_dir" "$observed"; then
  echo "run_case: FAIL, $case_name does not match the model" >&2
  exit 1
fi
if [ "$errors" -ne 0 ]; then
  echo "run_case: FAIL, the checker passed but the pin models reported errors" >&2
  exit 1
fi
echo "run_case: PASS $case_name"
