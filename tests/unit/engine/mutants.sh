#!/bin/sh
# Engine planted faults
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=${ENGINE_BUILD:-build/engine}/mutants
sources=${ENGINE_DIR:-rtl/engine}
names=$(grep -v '^\s*#' "$sources/files.f" | grep -v '^\s*$' | xargs -n 1 basename)
chosen="$*"
mkdir -p "$out"
rm -f "$out/results"

# Copy the engine sources, apply the sed expressions to one file and run the unit tests on the copy
plant() {
  name=$1
  target=$2
  shift 2
  if [ -n "$chosen" ] && ! echo " $chosen " | grep -q " $name "; then
    return
  fi
  mkdir -p "$out/$name"
  files=""
  for file in $names; do
    cp "$sources/$file" "$out/$name/$file"
    files="$files $out/$name/$file"
  done
  for expression in "$@"; do
    sed -i "$expression" "$out/$name/$target"
  done
  if cmp -s "$sources/$target" "$out/$name/$target"; then
    echo "mutants: $name does not apply"
    echo "$name missed" >> "$out/results"
    return
  fi
  echo "mutants: running $name"
  if ENGINE_FILES="$files" ENGINE_BUILD="$out/$name" ENGINE_SEEDS=1 \
     tests/unit/engine/run.sh > "$out/$name/run.log" 2>&1; then
    echo "mutants: $name was not caught"
    echo "$name missed" >> "$out/results"
  elif grep -q "does not build" "$out/$name/run.log"; then
    echo "mutants: $name does not build, see $out/$name/build.log"
    echo "$name missed" >> "$out/results"
  else
    echo "mutants: $name caught, $(tail -n 1 "$out/$name/run.log")"
    echo "$name caught" >> "$out/results"
  fi
}

# Forwarding and window
plant no_result_forwarding pwe_engine.sv \
  "s/if (result_valid \&\& result_ctx == event_b.ctx) word_newer/if (1'b0) word_newer/"
plant no_older_forwarding pwe_engine.sv \
  "s/ || (older_valid \&\& older_ctx == event_b.ctx);/;/"
plant no_decide_forwarding pwe_engine.sv \
  "s/assign forward_b            = valid_c \&\& event_c.ctx == event_b.ctx;/assign forward_b            = 1'b0;/"
plant no_descriptor_forwarding pwe_engine.sv \
  "s/assign descriptor_forward_b = forward_b/assign descriptor_forward_b = 1'b0/"
plant no_window_shift pwe_engine.sv \
  "s/band_step <= forward_b \&\& (/band_step <= 1'b0 \&\& (/"
plant no_lap_reread pwe_engine.sv \
  "s/assign window_lap       = forwarded ?/assign window_lap       = 1'b0 ?/"
plant no_range_shift pwe_engine.sv \
  "s/assign window_through   = forwarded ?/assign window_through   = 1'b0 ?/"

# Sequencing rules
plant no_credit_check pwe_engine.sv \
  "s/assign credit_ok        = credits\[word.att_port\] != '0;/assign credit_ok        = 1'b1;/"
plant no_hold_failed pwe_engine.sv \
  "s/if (hold \&\& (event_c.final_request || word.hold_failed))/if (hold \&\& event_c.final_request)/"
plant no_full_ring_step pwe_engine.sv \
  "s/assign unsequenced_head = (pending\[SLOTS-1:1\] != '0)/assign unsequenced_head = (pending[SLOTS-1:1] != '0 \&\& word.tail != word.head)/"

# Forced host grant
plant no_forced_grant pwe_engine.sv \
  "s/assign host_forced  = host_wait == 4'(HOST_PATIENCE);/assign host_forced  = 1'b0;/"
plant forced_grant_waits_for_room pwe_engine.sv \
  "s/assign force_config = host_forced \&\& !clearing/assign force_config = host_forced \&\& room/" \
  "s/assign force_status = host_forced \&\& !clearing/assign force_status = host_forced \&\& room/"
plant allocation_waits_for_room pwe_engine.sv \
  "s/    pick_allocation = !clearing \&\& !forcing/    pick_allocation = room \&\& !forcing/"

# Maintenance
plant maintenance_releases pwe_engine.sv \
  "s/^\\( *\\)!in_maintenance;$/\\11'b1;/"
plant maintenance_credit_shown pwe_engine.sv \
  "s/credit_available\[p\] = credits\[p\] != '0 \&\& !in_maintenance;/credit_available[p] = credits[p] != '0;/"
plant maintenance_allocation_accepted pwe_engine.sv \
  "s/if (in_maintenance) begin/if (1'b0) begin/"

# Slot counts
plant occupied_misses_aborts pwe_engine.sv \
  "s/OCCUPIED_W'(result_old_state != SLOT_EMPTY)/OCCUPIED_W'(result_old_state == SLOT_READING)/"
plant open_misses_pipeline pwe_engine.sv \
  "s/allocation_open <= filling_next != '0 || allocation_ahead;/allocation_open <= filling_next != '0;/"

# Aged events
plant scan_never_ages pwe_engine.sv \
  "s/scan_aged <= scan_wait == 2'(SCAN_PATIENCE - 1);/scan_aged <= 1'b0;/"
plant scan_ages_late pwe_engine.sv \
  "s/localparam int SCAN_PATIENCE = 2;/localparam int SCAN_PATIENCE = 3;/"
plant follow_never_ages pwe_engine.sv \
  "s/follow_aged <= follow_wait == 2'(FOLLOW_PATIENCE - 1);/follow_aged <= 1'b0;/"
plant scan_limit_high pwe_engine.sv \
  "s/scan_room     = !clearing \&\& follow_claims < (QUEUE_LOG2 + 1)'(2 \* FOLLOW_DEPTH - 1);/scan_room     = !clearing \&\& follow_claims < (QUEUE_LOG2 + 1)'(2 * FOLLOW_DEPTH);/"
plant scan_limit_low pwe_engine.sv \
  "s/scan_room     = !clearing \&\& follow_claims < (QUEUE_LOG2 + 1)'(2 \* FOLLOW_DEPTH - 1);/scan_room     = !clearing \&\& follow_claims < (QUEUE_LOG2 + 1)'(2 * FOLLOW_DEPTH - 2);/"

# Read-done skid buffer
plant buffer_ready_combinational pwe_read_done_buffer.sv \
  "s/^      in_ready    <= 1'b0;$//" \
  "s/^      in_ready    <= fill_next != 2'd2;$//" \
  "s/^  assign out_valid = fill != 2'd0;$/  assign out_valid = fill != 2'd0;\n  assign in_ready  = fill != 2'd2 || out_ready;/"
plant buffer_one_entry pwe_read_done_buffer.sv \
  "s/in_ready    <= fill_next != 2'd2;/in_ready    <= fill_next == 2'd0;/"

caught=$(grep -c caught "$out/results" 2>/dev/null || true)
missed=$(grep -c missed "$out/results" 2>/dev/null || true)
rm -f "$out/results"
echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ] && [ "$caught" -gt 0 ]
