#!/bin/bash
# Line coverage of the RTL by the short set
# usage: tb/coverage.sh [THRESHOLD [FILELIST]]
#   THRESHOLD  lowest passing line coverage in percent, 90 unless given
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
threshold=${1:-90}
list=${2:-$root/rtl/files_fpga.f}
top=pwe_fpga_top
build=${BUILD:-$root/build}/testbench/$(basename "$list" .f)-$top-coverage
if ! echo "$threshold" | grep -Eq '^[0-9]+(\.[0-9]+)?$'; then
  echo "coverage: FAIL, threshold $threshold is not a number" >&2
  exit 2
fi

# run the short set on a coverage build
echo "coverage: running the short set with line coverage"
"$root/tb/run_cases.sh" -c -l "$list" short
cases_status=$?

# merge the runs
data=$(find "$build/results-short" -name coverage.dat 2>/dev/null | sort)
if [ -z "$data" ]; then
  echo "coverage: FAIL, no case wrote coverage data"
  exit 1
fi
echo "coverage: merging $(echo "$data" | wc -l) coverage files"
# shellcheck disable=SC2086
if ! verilator_coverage --write "$build/merged.dat" --write-info "$build/merged.info" $data \
    > "$build/merge.log" 2>&1; then
  cat "$build/merge.log" >&2
  echo "coverage: FAIL, verilator_coverage could not merge the runs"
  exit 1
fi
rm -rf "$build/annotated"
verilator_coverage --annotate "$build/annotated" --annotate-min 1 "$build/merged.dat" \
  > /dev/null 2>&1 || true

# line coverage of the files under rtl/, per file and in total
python3 - "$build/merged.info" "$root/rtl/" "$threshold" <<'EOF'
import sys

info, prefix, threshold = sys.argv[1], sys.argv[2], float(sys.argv[3])
files = {}
current = None
with open(info) as handle:
    for text in handle:
        text = text.strip()
        if text.startswith("SF:"):
            current = files.setdefault(text[3:], {}) if text[3:].startswith(prefix) else None
        elif text.startswith("DA:") and current is not None:
            line, hits = text[3:].split(",")[:2]
            current[int(line)] = max(current.get(int(line), 0), int(hits))
if not files:
    print(f"coverage: FAIL, no lines of {prefix} in the coverage data")
    sys.exit(1)
total = sum(len(lines) for lines in files.values())
hit = sum(1 for lines in files.values() for count in lines.values() if count > 0)
print(f"{'File':48} {'lines':>6} {'hit':>6} {'percent':>8}")
for name in sorted(files):
    lines = files[name]
    covered = sum(1 for count in lines.values() if count > 0)
    print(f"{name[len(prefix) - 4:]:48} {len(lines):6} {covered:6} {100.0 * covered / len(lines):8.1f}")
percent = 100.0 * hit / total
print(f"{'total':48} {total:6} {hit:6} {percent:8.1f}")
if percent < threshold:
    print(f"coverage: FAIL, line coverage {percent:.1f}% is below {threshold:g}%")
    sys.exit(1)
print(f"coverage: PASS, line coverage {percent:.1f}% reaches {threshold:g}%")
EOF
status=$?
echo "coverage: uncovered lines are marked in $build/annotated"
[ $cases_status -eq 0 ] || echo "coverage: note that some cases failed, see the list above"
exit $status
