#!/bin/sh
# Testbench build
# usage: tb/build.sh OUTDIR FILELIST [TOP] [VERILATOR_OPTION...]
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
out=$1
list=$2
top=${3:-pwe_fpga_top}
shift 2
[ $# -gt 0 ] && shift
library=${YOSYS_ECP5:-/usr/local/share/yosys/ecp5}
# The block RAM wrappers place DP16KD cells, which the yosys library has
# only as a black box, so the RTL runs take the testbench's model. The
# netlist run sets TB_CELLS empty and lists its cell models itself.
# TB_OPT_FAST sets the C++ optimization of the model, Verilator's own unless set.
cells=${TB_CELLS-$root/tb/primitives/ecp5_bram.sv}

# check the inputs
if [ ! -f "$list" ]; then
  echo "build: file list $list not found" >&2
  exit 1
fi
if [ -n "$cells" ] && [ ! -f "$cells" ]; then
  echo "build: cell models $cells not found" >&2
  exit 1
fi

# collect design files, paths relative to the repository root
design=""
files=""
missing=0
while IFS= read -r line || [ -n "$line" ]; do
  line=$(echo "$line" | sed 's/#.*//; s/^[ \t]*//; s/[ \t]*$//')
  [ -z "$line" ] && continue
  case "$line" in
    +*|-*) design="$design $line"; continue ;;
    /*) path=$line ;;
    *) path=$root/$line ;;
  esac
  if [ ! -f "$path" ]; then
    echo "build: $path from $list not found" >&2
    missing=1
  fi
  design="$design $path"
  files="$files $path"
done < "$list"
[ $missing -eq 0 ] || exit 1
if [ -z "$design" ]; then
  echo "build: $list lists no files" >&2
  exit 1
fi

bench="$root/tb/tb_pkg.sv $root/tb/primitives/ecp5_timing.sv $root/tb/primitives/ecp5_pll.sv
  $root/tb/primitives/ecp5_ddr.sv $root/tb/primitives/ecp5_io.sv $root/tb/models/rgmii_phy.sv $root/tb/models/sram_nobl.sv
  $root/tb/models/spi_host.sv $root/tb/models/usb_fifo_bridge.sv $root/tb/tb_resets.sv $root/tb/tb_top.sv"

# skip the build when nothing changed
mkdir -p "$out"
stamp="$out/obj/tb_top"
# The top runs at its own SRAM clock phase unless SRAM_CLOCK_PHASE (in
# eighths of a VCO period) moves it.
phase=""
[ -n "${SRAM_CLOCK_PHASE-}" ] && phase="+define+SRAM_CLOCK_PHASE=$SRAM_CLOCK_PHASE"
# The testbench looks at resets inside the RTL to place first-cycle accesses,
# which a netlist does not have, so the netlist run sets TB_PROBES=0.
[ "${TB_PROBES-1}" = 1 ] && phase="$phase +define+RTL_PROBES"
# The SRAM models take the planted faults of the sram_fault record.
phase="$phase +define+TB_SRAM_FAULTS"

make_flags=""
[ -n "${TB_OPT_FAST-}" ] && make_flags="OPT_FAST=$TB_OPT_FAST"

# Compare the content of the inputs, not their dates, so that a checkout
# laid again over an old build folder does not rebuild.
{
  echo "$top $phase $make_flags $cells $design $* $bench"
  sha256sum $cells $files $bench "$list" "$0"
} > "$out/sources.new"
if [ -x "$stamp" ] && cmp -s "$out/sources.new" "$out/sources.txt"; then
  echo "build: $stamp is up to date"
  exit 0
fi
mv "$out/sources.new" "$out/sources.txt"

echo "build: verilating tb_top around $top from $list"
if ! verilator --binary --timing -j 0 --build-jobs "$(nproc)" \
    --timescale-override 1ns/1fs --x-assign unique --x-initial unique \
    -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_top +define+PWE_TOP=$top +define+NO_INCLUDES $phase \
    -I"$library" --Mdir "$out/obj" -o tb_top ${make_flags:+-MAKEFLAGS "$make_flags"} "$@" \
    $cells $design $bench > "$out/build.log" 2>&1; then
  grep -E '%Error' "$out/build.log" | head -n 20 >&2
  echo "build: failed, see $out/build.log" >&2
  rm -f "$stamp"
  exit 1
fi
echo "build: done, $(grep -c '%Warning' "$out/build.log" || true) warnings in $out/build.log"
