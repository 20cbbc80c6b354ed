#!/bin/bash
# ============================================================================
# seeded.sh : run each Murphi model once with a known bug
# ============================================================================
# Every copy must fail with the expected message, so that a model that
# cannot see the bug fails this script.

set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD:-$here/../build/model}/seeded
rumur=${RUMUR:-rumur}
cc=${CC:-cc}
mkdir -p "$build"
failures=0

seed() {
  local name=$1 model=$2 expect=$3
  shift 3
  local copy=$build/$name.m

  sed "$@" "$here/murphi/$model.m" > "$copy"
  if cmp -s "$copy" "$here/murphi/$model.m"; then
    echo "FAIL $name: the bug did not apply"
    failures=$((failures + 1))
    return
  fi

  # One thread, so that the search is breadth first and the trace is short.
  if ! "$rumur" --threads 1 --deadlock-detection off --output "$build/$name.c" "$copy" > "$build/$name.gen" 2>&1 \
     || ! "$cc" -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "FAIL $name: the copy did not build"
    failures=$((failures + 1))
    return
  fi

  "$build/$name" > "$build/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "$expect" "$build/$name.log"; then
    echo "caught $name: $expect ($(grep -c '^Rule' "$build/$name.log") steps)"
  else
    echo "FAIL $name: exit $status, expected '$expect'"
    failures=$((failures + 1))
  fi
}

# ----------------------------------------------------------------------------
# messages.m
# ----------------------------------------------------------------------------
seed sweep_on_mask_clear_only messages "no pending bit left on a live vector" \
  -e 's/rose          := !(enable & !function_mask) & new_enable & !new_mask;/rose          := function_mask \& !new_mask \& enable \& new_enable;/'

seed sweep_ignores_vector_mask messages "message decided while masked" \
  -e 's/if table\[sweep_next\].pending & !table\[sweep_next\].mask & enable/if table[sweep_next].pending \& enable/'

seed defer_without_sweep messages "no pending bit left on a live vector" \
  -e 's/^  sweep_queued  := true;/  sweep_queued  := sweep_queued;/'

seed request_merged_into_running_sweep messages "no pending bit left on a live vector" \
  -e 's/^  sweep_queued  := true;/  sweep_queued  := !sweep_active;/' \
  -e 's/^      sweep_queued := true;/      sweep_queued := !sweep_active;/'

seed completion_before_messages messages "completion passed an older message" \
  -e 's/^  read_waiting & read_ahead = 0$/  read_waiting/'

# ----------------------------------------------------------------------------
# pipeline.m
# ----------------------------------------------------------------------------
seed no_stage2_forwarding pipeline "differs from one-at-a-time execution" \
  -e 's/if s.stage2.valid & s.stage2.entry = e then/if false then/'

seed one_bit_credit_return pipeline "bank drains when the front end stops" \
  -e 's/returned := returned + 1;/returned := 1;/'

seed no_slot_rule pipeline "SRAM read and write-back in one cycle" \
  -e 's/^       & !(bank.read.valid & bank.read.operation.kind = TWRITE)$/       \& true/'

seed spare_slot_ignored pipeline "spare slots" \
  -e 's/^  spare_free := spare_in_use(s) < SPARE;/  spare_free := true;/'

# ----------------------------------------------------------------------------
# pipeline.m, revision B
# ----------------------------------------------------------------------------
seed eco_no_stage2_window pipeline "differs from one-at-a-time execution" \
  -e 's/^  ECO        : false;$/  ECO        : true;/' \
  -e 's/^      view_window  := s.stage2.replay_sent;$/      view_window  := false;/'

seed eco_no_replay_behind_stage1 pipeline "differs from one-at-a-time execution" \
  -e 's/^  ECO        : false;$/  ECO        : true;/' \
  -e 's/^      behind       := s.stage1.replay_near & s.stage1.sent;$/      behind       := false;/'

if [ $failures -ne 0 ]; then
  echo "$failures seeded bug(s) not caught"
  exit 1
fi
echo "every seeded bug caught"
