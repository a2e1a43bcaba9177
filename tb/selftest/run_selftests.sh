#!/bin/sh
# Self-tests of the testbench models and harness
# usage: tb/selftest/run_selftests.sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build_root=${BUILD:-$root/build}
case $build_root in /*) ;; *) build_root=$PWD/$build_root ;; esac
out=$build_root/testbench/selftest
mkdir -p "$out"
failed=0

verilate() {
  target=$1
  shift
  echo "selftest: building $target"
  verilator --binary --timing -j 0 --timescale-override 1ns/1fs --x-assign unique \
    --x-initial unique -Wno-fatal -Wno-lint -Wno-style --Mdir "$out/$target" -o sim "$@" \
    > "$out/$target.build.log" 2>&1 || { echo "selftest: $target does not build"; return 1; }
}

# record one result, PASS when the run's status matches the wanted one
result() {
  if { [ "$2" = pass ] && [ "$3" -eq 0 ]; } || { [ "$2" = fail ] && [ "$3" -ne 0 ]; }; then
    echo "selftest: PASS $1 (run status $3, wanted $2)"
  else
    echo "selftest: FAIL $1 (run status $3, wanted $2)"
    failed=1
  fi
}

# SRAM model on a tristate bus against a driver with planted faults
if verilate sram_check --top-module sram_check_tb +define+IO_DELAY_NONE "$root/tb/tb_pkg.sv" \
    "$root/tb/models/sram_nobl.sv" "$root/tb/selftest/sram_check_tb.sv"; then
  (cd "$out" && ./sram_check/sim +verilator+rand+reset+2 > sram_check.log 2>&1)
  result "sram checks" pass $?
  grep 'selftest' "$out/sram_check.log"
else
  failed=1
fi

# block RAM model in the shapes yosys maps to, then with a planted fault
for shape in 18:18:0 9:9:0 4:4:0 36:36:0 36:18:0 36:18:1; do
  width=${shape%%:*}
  rest=${shape#*:}
  read_width=${rest%%:*}
  plant=${rest#*:}
  name=bram_${width}_${read_width}_$plant
  if verilate "$name" --top-module bram_check_tb -GWIDTH=$width -GREAD_WIDTH=$read_width \
      -GPLANT=$plant "$root/tb/primitives/ecp5_bram.sv" "$root/tb/selftest/bram_check_tb.sv"; then
    (cd "$out" && "./$name/sim" > "$name.log" 2>&1)
    status=$?
    grep -h 'selftest' "$out/$name.log" | head -n 2
    if [ "$plant" = 1 ]; then
      result "block RAM $width to $read_width with a flipped bit" fail $status
    else
      result "block RAM $width to $read_width" pass $status
    fi
  else
    failed=1
  fi
done

# PHY model looped into itself, centred and then skewed
for delay in 2.0 0.5; do
  name=phy_loop_$delay
  if verilate "$name" --top-module phy_loop_tb -GDATA_DELAY=$delay "$root/tb/tb_pkg.sv" \
      "$root/tb/models/rgmii_phy.sv" "$root/tb/selftest/phy_loop_tb.sv"; then
    (cd "$out" && "./$name/sim" > "$name.log" 2>&1)
    result "phy loop with data delay $delay ns" pass $?
    grep -E 'selftest' "$out/$name.log"
  else
    failed=1
  fi
done

# Bring-up controllers of the top level against the PLL and DELAYF models,
# then each with a planted fault that counts one move twice.
plant() {
  mkdir -p "$out/planted"
  sed "$2" "$root/$1" > "$out/planted/$(basename "$1")"
  if cmp -s "$root/$1" "$out/planted/$(basename "$1")"; then
    echo "selftest: the planted fault does not apply to $1"
    return 1
  fi
}

controller() {
  name=$1
  wanted=$2
  shift 2
  if verilate "$name" "$@"; then
    (cd "$out" && "./$name/sim" +verilator+rand+reset+2 > "$name.log" 2>&1)
    status=$?
    grep -q 'selftest: .* passed$' "$out/$name.log" || [ "$wanted" = fail ] || status=1
    grep -E 'selftest (FAIL|pass: model)|FAILED|time-out' "$out/$name.log" | head -n 3
    result "$name" "$wanted" $status
  else
    failed=1
  fi
}

phase_sources="$root/tb/tb_pkg.sv $root/tb/primitives/ecp5_timing.sv $root/tb/primitives/ecp5_pll.sv
  $root/rtl/common/pwe_bit_sync.sv $root/rtl/common/pwe_reset_sync.sv"
delay_sources="$root/tb/tb_pkg.sv $root/tb/primitives/ecp5_timing.sv $root/tb/primitives/ecp5_ddr.sv
  $root/rtl/common/pwe_bit_sync.sv"

# shellcheck disable=SC2086
controller phase_control pass --top-module phase_control_tb $phase_sources \
  "$root/rtl/fpga/pwe_phase_control.sv" "$root/tb/selftest/phase_control_tb.sv"
if plant rtl/fpga/pwe_phase_control.sv "s/^        settle     <= '0;/&\n        applied    <= stepped;/"; then
  # shellcheck disable=SC2086
  controller phase_control_planted fail --top-module phase_control_tb $phase_sources \
    "$out/planted/pwe_phase_control.sv" "$root/tb/selftest/phase_control_tb.sv"
else
  failed=1
fi

# shellcheck disable=SC2086
controller rx_delay_control pass --top-module rx_delay_control_tb $delay_sources \
  "$root/rtl/fpga/pwe_rx_delay_control.sv" "$root/tb/selftest/rx_delay_control_tb.sv"
if plant rtl/fpga/pwe_rx_delay_control.sv "s/: count + 1'b1;/: count + 2'sd2;/"; then
  # shellcheck disable=SC2086
  controller rx_delay_control_planted fail --top-module rx_delay_control_tb $delay_sources \
    "$out/planted/pwe_rx_delay_control.sv" "$root/tb/selftest/rx_delay_control_tb.sv"
else
  failed=1
fi

# Harness around the stand-in top level, whose pads the testbench cannot
# reach, so it runs without FPGA output delays as the netlist does. The
# stand-in has none of the subsystem's signals that the probes watch.
python3 "$root/tb/selftest/make_case.py" "$out/loopback_case"
for turnaround in 2 0; do
  name=loopback_$turnaround
  if TB_PROBES=0 "$root/tb/build.sh" "$out/$name" "$root/tb/selftest/loopback.f" loopback_top \
      +define+LOOPBACK_TURNAROUND=$turnaround +define+IO_DELAY_NONE; then
    # The reference times count from lock, with no settling time.
    "$out/$name/obj/tb_top" +case_dir="$out/loopback_case" +observed="$out/$name.observed.txt" \
      +verilator+rand+reset+2 +settle_ns=0 > "$out/$name.log" 2>&1
    status=$?
    grep -q 'testbench: run complete' "$out/$name.log" || status=1
    errors=$(grep -c '^error ' "$out/$name.observed.txt" || true)
    echo "selftest: $name gave $errors error records"
    if [ "$turnaround" = 2 ]; then
      # compare with the reference, frame times included
      if [ "$errors" -ne 0 ] || ! diff "$out/loopback_case/reference.txt" "$out/$name.observed.txt"; then
        status=1
      fi
      result "loopback against its reference" pass $status
    else
      grep -m 2 '^error' "$out/$name.observed.txt"
      [ "$errors" -ne 0 ] && status=1
      result "loopback with a read running into a write" fail $status
    fi
  else
    failed=1
  fi
done

# The alignment checks watch the engine, so a build without the RTL probes
# must refuse them rather than pass them unseen.
if [ -x "$out/loopback_2/obj/tb_top" ]; then
  mkdir -p "$out/alignment_case"
  cp "$out/loopback_case/expect.txt" "$out/alignment_case/"
  { cat "$out/loopback_case/stimulus.txt"; echo "check_commit 20000 5 2 40"; } \
    > "$out/alignment_case/stimulus.txt"
  "$out/loopback_2/obj/tb_top" +case_dir="$out/alignment_case" \
    +observed="$out/alignment.observed.txt" +verilator+rand+reset+2 +settle_ns=0 \
    > "$out/alignment.log" 2>&1
  status=$?
  grep -m 1 'needs the RTL probes' "$out/alignment.log" || status=0
  result "loopback refusing check_commit without the RTL probes" fail $status
else
  echo "selftest: loopback_2 was not built, so the refusal of check_commit is not run"
  failed=1
fi

if [ $failed -ne 0 ]; then
  echo "selftest: FAIL"
  exit 1
fi
echo "selftest: all passed"
