#!/bin/bash
# ============================================================================
# run_bench.sh : build the testbench with Verilator and run its runs
# ============================================================================

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

depth=""
build="${BUILD_DIR:-build/tests}/bench"
while getopts "d:o:" option; do
  case $option in
    d) depth=$OPTARG ;;
    o) build=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))

case "$(realpath -m "$build")" in
  "$root"/tests | "$root"/tests/*)
    echo "build directory $build lies inside tests/"
    exit 2 ;;
esac

# Sources and runs of the design's bench
rtl=$(python3 -c "import json; print(' '.join(json.load(open('designs/msix_top.json'))['files']))") || exit 2
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  mapfile -t runs < <(python3 -c "import json; [print(p.split('=', 1)[1]) for p in json.load(open('designs/msix_top.json'))['bench']['plusargs']]")
fi
defines=()
if [ -n "$depth" ]; then
  defines=("+define+MSIX_QUEUE_DEPTH=$depth")
fi

# Build
mkdir -p "$build"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD \
     "${defines[@]}" --top-module msix_tb -Mdir "$build/obj" -o msix_tb \
     $rtl rtl/macros/*.v tests/models/ICGx2_ASAP7_75t_R.v tb/msix_tb.sv > "$build/build.log" 2>&1; then
  grep -m 20 -i error "$build/build.log"
  echo "build failed: $build/build.log"
  exit 1
fi

# Runs, with the clock period last as the sign-off bench check gives it
failed=0
passed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  log="$build/$run.log"
  start=$(date +%s.%N)
  timeout 600 "$build/obj/msix_tb" "+test=$run" +period_ns=1.111 > "$log" 2>&1
  end=$(date +%s.%N)
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  errors=$(grep -c 'BENCH FAIL\|%Error\|Assertion failed' "$log")
  if [ "$last" = "BENCH PASS" ] && [ "$errors" -eq 0 ]; then
    result=pass
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf "%-12s %-4s %6.2f s  %s\n" "$run" "$result" "$(echo "$end - $start" | bc)" \
         "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
done
total_end=$(date +%s.%N)
printf "runs took %.2f s in all\n" "$(echo "$total_end - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
