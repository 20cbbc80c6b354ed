#!/bin/bash
# ============================================================================
# run.sh : bank 3 stream and credit runs at queue depths 8 and 20
# ============================================================================

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build="${BUILD_DIR:-build/tests}/queue_depth"
status=0
for depth in 8 20; do
  echo "queue depth $depth"
  "$root/tests/run_bench.sh" -d "$depth" -o "$build/depth_$depth" single_bank credits || status=1
done
exit $status
