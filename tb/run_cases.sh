#!/bin/bash
# Run a set of test cases through the top-level testbench
# usage: tb/run_cases.sh [-l FILELIST] [-j JOBS] [-d DEFINE] [-c] [-p] SET [SIMULATOR_ARGUMENT...]
#   SET  short, full or another set, the cases named in tests/cases/SET.list
#   -l   file list, rtl/files_fpga.f unless given
#   -j   cases run at once, $CASE_JOBS or 8 unless given
#   -d   Verilog define for a diagnostic build, NAME or NAME=VALUE, repeatable
#   -c   build with line coverage, each case writing its coverage.dat
#   -p   log each case's progress lines with the wall-clock time
# The testbench is built under $BUILD/testbench, build/ unless BUILD is set.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
list=$root/rtl/files_fpga.f
top=pwe_fpga_top
jobs=${CASE_JOBS:-8}
defines=""
variant=""
coverage=0
progress=""
while getopts "l:j:d:cp" option; do
  case $option in
    l) list=$(cd "$(dirname "$OPTARG")" && pwd)/$(basename "$OPTARG") ;;
    j) jobs=$OPTARG ;;
    c) coverage=1; defines="$defines --coverage-line"; variant="$variant-coverage" ;;
    d) defines="$defines +define+$OPTARG"; variant="$variant-$(echo "$OPTARG" | tr -c 'A-Za-z0-9\n' '_')" ;;
    p) progress=-p ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
if [ $# -lt 1 ] || { [ "$1" != short ] && [ "$1" != full ] &&
                     [ ! -f "$root/tests/cases/$1.list" ]; }; then
  echo "run_cases: give the set, short, full or one with a list in tests/cases" >&2
  exit 2
fi
set_name=$1
shift

# choose the cases
cases_dir=$root/tests/cases
if [ -f "$cases_dir/$set_name.list" ]; then
  cases=$(sed 's/#.*//' "$cases_dir/$set_name.list" | tr -s ' \t' '\n' | grep -v '^$')
  source_text="tests/cases/$set_name.list"
else
  cases=$(cd "$cases_dir" && for entry in */; do
    entry=${entry%/}
    if [ "$set_name" = short ] && [ "$entry" = full_line_rate ]; then
      continue
    fi
    echo "$entry"
  done)
  source_text="every folder of tests/cases"
fi
count=$(echo "$cases" | grep -c . || true)
if [ "$count" -eq 0 ]; then
  echo "run_cases: FAIL, no cases in the $set_name set" >&2
  exit 1
fi
for name in $cases; do
  if [ ! -f "$cases_dir/$name/stimulus.txt" ]; then
    echo "run_cases: FAIL, case $name has no stimulus.txt" >&2
    exit 1
  fi
done
echo "run_cases: $count cases of the $set_name set from $source_text, $jobs at once"

# build once
start=$(date +%s)
build_root=${BUILD:-$root/build}
case $build_root in /*) ;; *) build_root=$PWD/$build_root ;; esac
build=$build_root/testbench/$(basename "$list" .f)-$top$variant
# shellcheck disable=SC2086
if ! "$root/tb/build.sh" "$build" "$list" "$top" $defines; then
  echo "run_cases: FAIL, the testbench does not build"
  exit 1
fi
echo "run_cases: build took $(( $(date +%s) - start )) s"

# run the cases, one result line each
results=$build/results-$set_name
rm -rf "$results"
mkdir -p "$results"
export root list top results build coverage progress
run_one() {
  name=$1
  shift
  begin=$(date +%s)
  mkdir -p "$results/$name"
  [ "$coverage" -eq 0 ] || set -- "$@" "+verilator+coverage+file+$results/$name/coverage.dat"
  # shellcheck disable=SC2086
  if "$root/tb/run_case.sh" -s $progress -b "$build" -l "$list" -t "$top" "$name" +quiet "$@" \
      > "$results/$name/run.log" 2>&1; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  seconds=$(( $(date +%s) - begin ))
  echo "$verdict $seconds" > "$results/$name/verdict"
  printf 'run_cases: %-4s %-28s %5d s\n' "$verdict" "$name" "$seconds"
}
export -f run_one
echo "$cases" | xargs -P "$jobs" -I {} bash -c 'run_one "$@"' _ {} "$@"

# summary in list order
passed=0
failed=0
for name in $cases; do
  if [ -f "$results/$name/verdict" ] && [ "$(cut -d' ' -f1 "$results/$name/verdict")" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    [ -f "$results/$name/verdict" ] || echo "run_cases: FAIL $name gave no verdict"
  fi
done
echo "run_cases: logs in $results, wall time $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
