#!/bin/sh
# Four-state run in Icarus, no unknown control output after reset
# usage: tb/xcheck.sh [FILELIST [TOP]]
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
list=${1:-$root/rtl/files_fpga.f}
top=${2:-pwe_fpga_top}
build_root=${BUILD:-$root/build}
case $build_root in /*) ;; *) build_root=$PWD/$build_root ;; esac
out=$build_root/testbench/xcheck-$(basename "$list" .f)-$top
mkdir -p "$out"

# check the inputs
if [ ! -f "$list" ]; then
  echo "xcheck: FAIL, file list $list not found" >&2
  exit 1
fi
design=""
while IFS= read -r line || [ -n "$line" ]; do
  line=$(echo "$line" | sed 's/#.*//; s/^[ \t]*//; s/[ \t]*$//')
  [ -z "$line" ] && continue
  case "$line" in
    /*) path=$line ;;
    *) path=$root/$line ;;
  esac
  if [ ! -f "$path" ]; then
    echo "xcheck: FAIL, $path from $list not found" >&2
    exit 1
  fi
  design="$design $path"
done < "$list"

# Elaborate the RTL into plain Verilog, because Icarus cannot read the
# design's SystemVerilog. Processes become multiplexers and flip-flops
# without optimization, so an unknown select stays unknown as in the
# hardware, and a register without a defined value shows as x.
echo "xcheck: elaborating $top from $list with yosys"
if ! yosys -q -l "$out/elaborate.log" -p "read_slang --top $top $root/tb/primitives/ecp5_blackbox.sv $design; proc; bwmuxmap; opt_clean; write_verilog -noattr $out/elaborated.v" > /dev/null 2>&1; then
  grep -iE 'error' "$out/elaborate.log" | head -n 10 >&2
  echo "xcheck: FAIL, yosys cannot elaborate the design, see $out/elaborate.log" >&2
  exit 1
fi
constant_x=$(grep -c "= [0-9]*'hx;" "$out/elaborated.v" || true)
echo "xcheck: $constant_x signals elaborate to a constant x"
grep "= [0-9]*'hx;" "$out/elaborated.v" | sed 's/^ *assign /xcheck:   /' | head -n 20

echo "xcheck: compiling with Icarus"
if ! iverilog -g2012 -DXCHECK ${XCHECK_DEFINES:-} -DPWE_TOP=$top -s xcheck_top \
    -o "$out/xcheck.vvp" "$root/tb/xcheck_timescale.sv" "$root/tb/primitives/ecp5_timing.sv" \
    "$root/tb/primitives/ecp5_pll.sv" "$root/tb/primitives/ecp5_ddr.sv" "$root/tb/primitives/ecp5_io.sv" \
    "$root/tb/primitives/ecp5_bram.sv" "$out/elaborated.v" \
    "$root/tb/xcheck_top.sv" > "$out/compile.log" 2>&1; then
  grep -v 'Static variable initialization' "$out/compile.log" | head -n 20 >&2
  echo "xcheck: FAIL, Icarus cannot compile the design, see $out/compile.log" >&2
  exit 1
fi

echo "xcheck: running"
if ! vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1; then
  grep 'xcheck' "$out/run.log" | head -n 30
  echo "xcheck: FAIL" >&2
  exit 1
fi
grep 'xcheck' "$out/run.log" | head -n 30
grep -q 'xcheck: PASS' "$out/run.log" || { echo "xcheck: FAIL, no verdict" >&2; exit 1; }
