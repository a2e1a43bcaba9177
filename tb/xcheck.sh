#!/bin/sh
# Four-state run in Icarus, no unknown control output after reset
# usage: tb/xcheck.sh [FILELIST [TOP]]
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
list=${1:-$root/rtl/files_fpga.f}
top=${2:-pwe_fpga_top}
cells=${YOSYS_ECP5:-/usr/local/share/yosys/ecp5}/cells_sim.v
out=$root/build/testbench/xcheck-$(basename "$list" .f)-$top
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

echo "xcheck: compiling $top from $list with Icarus"
if ! iverilog -g2012 -DXCHECK ${XCHECK_DEFINES:-} -DNO_INCLUDES -DPWE_TOP=$top -I"$(dirname "$cells")" \
    -s xcheck_top -o "$out/xcheck.vvp" $root/tb/xcheck_timescale.sv "$cells" $root/tb/primitives/ecp5_pll.sv \
    $root/tb/primitives/ecp5_ddr.sv $root/tb/primitives/ecp5_io.sv $design \
    $root/tb/xcheck_top.sv > "$out/compile.log" 2>&1; then
  grep -v 'Static variable initialization' "$out/compile.log" | head -n 20 >&2
  echo "xcheck: FAIL, Icarus cannot compile the design, see $out/compile.log" >&2
  exit 1
fi

echo "xcheck: running"
if ! vvp -n "$out/xcheck.vvp" | tee "$out/run.log"; then
  echo "xcheck: FAIL" >&2
  exit 1
fi
grep -q 'xcheck: PASS' "$out/run.log" || { echo "xcheck: FAIL, no verdict" >&2; exit 1; }
