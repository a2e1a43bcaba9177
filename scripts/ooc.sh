#!/bin/sh
# Out-of-context timing of one unit
# usage: scripts/ooc.sh TOP FILELIST CLOCK_MHZ OUTDIR [CLOCK_PORT]
set -eu
top=$1; filelist=$2; mhz=$3; out=$4; clock=${5:-clk}
mkdir -p "$out"

echo "ooc: synthesizing $top"
files=$(grep -v '^\s*#' "$filelist" | grep -v '^\s*$' | tr '\n' ' ')
yosys -q -l "$out/synth.log" -p "read_slang --top $top $files; synth_ecp5 -nowidelut -top $top -json $out/$top.json" 

echo "ooc: placing and routing $top at $mhz MHz"
cat > "$out/clock.py" <<PY
ctx.addClock("$clock", $mhz)
PY
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
  --json "$out/$top.json" --pre-pack "$out/clock.py" --report "$out/report.json" \
  --log "$out/pnr.log" --seed 1 > /dev/null 2>&1 || { echo "ooc: nextpnr failed, see $out/pnr.log"; exit 1; }

echo "ooc: result"
grep -E "Max frequency for clock|Info: \s+(TRELLIS_COMB|TRELLIS_FF|DP16KD)" "$out/pnr.log" | tail -n 8
