#!/bin/sh
# Plant known bugs in copies of the engine and expect the unit tests to fail
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=${ENGINE_BUILD:-build/engine}/mutants
source=${ENGINE_SOURCE:-rtl/engine/pwe_engine.sv}
package=${ENGINE_PACKAGE:-rtl/engine/pwe_engine_pkg.sv}
mkdir -p "$out"

# name, pattern of the line to change, replacement
mutants='
no_result_forwarding#if (result_valid && result_ctx == event_b.ctx) word_newer#if (1'"'"'b0) word_newer
no_older_forwarding# || (older_valid && older_ctx == event_b.ctx);#;
no_decide_forwarding#assign forward_b            = valid_c && event_c.ctx == event_b.ctx;#assign forward_b            = 1'"'"'b0;
no_descriptor_forwarding#assign descriptor_forward_b = forward_b#assign descriptor_forward_b = 1'"'"'b0
no_window_shift#band_step <= forward_b && (#band_step <= 1'"'"'b0 \&\& (
no_lap_reread#assign window_lap       = forwarded ?#assign window_lap       = 1'"'"'b0 ?
no_range_shift#assign window_through   = forwarded ?#assign window_through   = 1'"'"'b0 ?
no_credit_check#assign credit_ok        = credits\[word.att_port\] != '"'"'0;#assign credit_ok        = 1'"'"'b1;
no_hold_failed#if (hold && (event_c.final_request || word.hold_failed))#if (hold \&\& event_c.final_request)
no_full_ring_step#assign unsequenced_head = (pending\[SLOTS-1:1\] != '"'"'0)#assign unsequenced_head = (pending[SLOTS-1:1] != '"'"'0 \&\& word.tail != word.head)
'

rm -f "$out/results"
echo "$mutants" | while IFS='#' read -r name pattern replacement; do
  [ -z "$name" ] && continue
  mkdir -p "$out/$name"
  sed "s/$pattern/$replacement/" "$source" > "$out/$name/pwe_engine.sv"
  if cmp -s "$source" "$out/$name/pwe_engine.sv"; then
    echo "mutants: $name does not apply"
    echo "$name missed" >> "$out/results"
    continue
  fi
  echo "mutants: running $name"
  if ENGINE_FILES="$package $out/$name/pwe_engine.sv" ENGINE_BUILD="$out/$name" ENGINE_SEEDS=1 \
     tests/unit/engine/run.sh > "$out/$name/run.log" 2>&1; then
    echo "mutants: $name was not caught"
    echo "$name missed" >> "$out/results"
  else
    echo "mutants: $name caught, $(tail -n 1 "$out/$name/run.log")"
    echo "$name caught" >> "$out/results"
  fi
done

caught=$(grep -c caught "$out/results" 2>/dev/null || true)
missed=$(grep -c missed "$out/results" 2>/dev/null || true)
rm -f "$out/results"
echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ] && [ "$caught" -gt 0 ]
