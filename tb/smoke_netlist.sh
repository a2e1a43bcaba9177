#!/bin/sh
# Top-level testbench on the synthesized netlist
# usage: tb/smoke_netlist.sh CASE [FILELIST [TOP]]
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -lt 1 ]; then
  echo "smoke_netlist: no case given" >&2
  exit 2
fi
case_name=$1
list=${2:-$root/rtl/files_fpga.f}
top=${3:-pwe_fpga_top}
out=$root/build/testbench/netlist-$top
mkdir -p "$out"
if [ ! -f "$list" ]; then
  echo "smoke_netlist: FAIL, file list $list not found" >&2
  exit 1
fi
files=""
while IFS= read -r line || [ -n "$line" ]; do
  line=$(echo "$line" | sed 's/#.*//; s/^[ \t]*//; s/[ \t]*$//')
  [ -z "$line" ] && continue
  case "$line" in
    /*) files="$files $line" ;;
    *) files="$files $root/$line" ;;
  esac
done < "$list"

# synthesize with the clock and DDR primitives kept as black boxes
echo "smoke_netlist: synthesizing $top"
if ! yosys -q -l "$out/synth.log" -p "read_slang --top $top $root/tb/primitives/ecp5_blackbox.sv $files; synth_ecp5 -top $top; write_verilog -noattr $out/netlist.v" > /dev/null 2>&1; then
  grep -iE 'error' "$out/synth.log" | head -n 10 >&2
  echo "smoke_netlist: FAIL, synthesis failed, see $out/synth.log" >&2
  exit 1
fi
echo "$out/netlist.v" > "$out/netlist.f"

# run the case through the same testbench
"$root/tb/run_case.sh" -l "$out/netlist.f" -t "$top" "$case_name"
