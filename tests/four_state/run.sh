#!/bin/bash
# ============================================================================
# run.sh : four-state simulation of msix_top under Icarus
# ============================================================================

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build="${BUILD_DIR:-build/tests}/four_state"
bench=tests/four_state/four_state_tb.sv
expect=PASS
forced_x=0
if [ "${1:-}" = "--forced-x" ]; then
  build="${BUILD_DIR:-build/tests}/four_state_forced_x"
  forced_x=1
fi

case "$(realpath -m "$build")" in
  "$root"/tests | "$root"/tests/*)
    echo "build directory $build lies inside tests/"
    exit 2 ;;
esac
mkdir -p "$build"

# With --forced-x a copy of the bench forces tl_msg_valid to X after reset, and the check must fail
if [ $forced_x -eq 1 ]; then
  sed 's|^  msix_top dut (|  initial begin\n    #700.0;\n    force dut.tl_msg_valid = 1'"'"'bx;\n  end\n\n  msix_top dut (|' \
      "$bench" > "$build/four_state_tb.sv"
  grep -q "force dut.tl_msg_valid" "$build/four_state_tb.sv" || { echo "forced X not inserted"; exit 1; }
  bench=$build/four_state_tb.sv
  expect=FAIL
fi

# Revision B names its patched copy's design file in FOUR_STATE_DESIGN
design=${FOUR_STATE_DESIGN:-designs/msix_top.json}
rtl=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design") || exit 2
iverilog -g2012 -o "$build/sim.vvp" -s four_state_tb $rtl rtl/macros/*.v tests/models/ICGx2_ASAP7_75t_R.v \
         "$bench" > "$build/build.log" 2>&1 || { cat "$build/build.log"; echo "build failed"; exit 1; }
vvp -n "$build/sim.vvp" > "$build/sim.log" 2>&1
grep "FOUR_STATE" "$build/sim.log"
result=$(grep -o "FOUR_STATE \(PASS\|FAIL\)" "$build/sim.log" | tail -n 1 | cut -d' ' -f2)
if [ "$result" != "$expect" ]; then
  echo "four-state run gave ${result:-nothing}, expected $expect"
  exit 1
fi
echo "four-state run gave $expect as expected"
