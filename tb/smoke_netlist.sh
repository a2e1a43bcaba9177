#!/bin/sh
# Top-level testbench on the synthesized netlist
# usage: tb/smoke_netlist.sh [-j JSON] [CASE...]
#   -j    netlist of make synth, build/synth/pwe_fpga_top.json unless given
#   CASE  test cases, host_config, reorder_a and return_headers unless given
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
build_root=${BUILD:-$root/build}
case $build_root in /*) ;; *) build_root=$PWD/$build_root ;; esac
json=$build_root/synth/pwe_fpga_top.json
while getopts "j:" option; do
  case $option in
    j) json=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
cases=${*:-host_config reorder_a return_headers}
top=pwe_fpga_top
cells=${YOSYS_ECP5:-/usr/local/share/yosys/ecp5}
out=$build_root/testbench/netlist-$top
mkdir -p "$out"
if [ ! -f "$json" ]; then
  echo "smoke_netlist: FAIL, $json not found, run make synth first" >&2
  exit 1
fi

# Write the mapped netlist as Verilog, with the I/O buffers renamed to the
# testbench's model.
echo "smoke_netlist: writing $out/netlist.v from $json"
if ! yosys -q -l "$out/write.log" -p "read_json $json; chtype -set ecp5_trellis_io t:TRELLIS_IO; write_verilog -noattr $out/netlist.v" \
    > /dev/null 2>&1; then
  grep -iE 'error' "$out/write.log" | head -n 10 >&2
  echo "smoke_netlist: FAIL, yosys cannot read $json" >&2
  exit 1
fi
# The netlist's SRAM I/O registers are plain flip-flops without a pin delay,
# so it runs without output delays (IO_DELAY_NONE) and with the forwarded
# clock moved to 34 eighths (CLKOS3_CPHASE 8), where a zero-delay bus works.
sed -i "s/CLKOS3_CPHASE(32'd[0-9]*)/CLKOS3_CPHASE(32'd8)/; s/CLKOS3_FPHASE(32'd[0-9]*)/CLKOS3_FPHASE(32'd2)/" "$out/netlist.v"
grep -q "CLKOS3_CPHASE(32'd8)" "$out/netlist.v" || { echo "smoke_netlist: FAIL, no SRAM clock phase found in the netlist" >&2; exit 1; }

printf '%s\n' "$cells/../simcells.v" "$cells/common_sim.vh" "$cells/ccu2c_sim.vh" \
  "$root/tb/primitives/ecp5_bram.sv" "$out/netlist.v" > "$out/netlist.f"

# every cell of the netlist needs a simulation model, from yosys or the testbench
python3 - "$json" "$top" "$cells" "$root/tb/primitives" <<'EOF'
import json
import os
import re
import sys

netlist, top, cells, primitives = sys.argv[1:]
with open(netlist) as handle:
    design = json.load(handle)
modules = design["modules"]
library = ("blackbox", "whitebox", "lib_whitebox")
used = {}
for name, module in modules.items():
    if any(module.get("attributes", {}).get(kind) for kind in library):
        continue
    for cell in module.get("cells", {}).values():
        used[cell["type"]] = used.get(cell["type"], 0) + 1
defined = set(name for name, module in modules.items()
              if not any(module.get("attributes", {}).get(kind) for kind in library))
sources = [os.path.join(cells, name) for name in ("../simcells.v", "common_sim.vh", "ccu2c_sim.vh")]
sources += [os.path.join(primitives, name)
            for name in ("ecp5_pll.sv", "ecp5_ddr.sv", "ecp5_io.sv", "ecp5_bram.sv")]
models = set()
for path in sources:
    text = open(path).read()
    for match in re.finditer(r"^\s*(\(\*\s*blackbox\s*\*\)\s*)?module\s+([\\\w$]+)", text,
                             re.MULTILINE):
        if not match.group(1):
            models.add(match.group(2).lstrip("\\"))
missing = sorted(kind for kind in used if kind not in defined and kind not in models)
print("smoke_netlist: cells " + ", ".join(f"{kind} {count}" for kind, count in sorted(used.items())
                                          if kind not in defined))
if missing:
    print("smoke_netlist: FAIL, no simulation model of " +
          ", ".join(f"{kind} ({used[kind]} cells)" for kind in missing))
    sys.exit(1)
EOF

# run the cases through the same testbench, with the cell models of the list
if ! SRAM_CLOCK_PHASE="" TB_CELLS="" TB_PROBES=0 "$root/tb/build.sh" "$out" "$out/netlist.f" "$top" \
    +define+IO_DELAY_NONE; then
  echo "smoke_netlist: FAIL, the testbench does not build around the netlist" >&2
  exit 1
fi
failed=0
for case_name in $cases; do
  if "$root/tb/run_case.sh" -s -b "$out" -l "$out/netlist.f" -t "$top" "$case_name"; then
    echo "smoke_netlist: PASS $case_name"
  else
    echo "smoke_netlist: FAIL $case_name"
    failed=$((failed + 1))
  fi
done
count=$(echo $cases | wc -w)
echo "$((count - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
