#!/bin/bash
# ============================================================================
# handoff.sh : collect the hand-off views of both revisions
# ============================================================================

set -euo pipefail
export LC_ALL=C

if [ $# -ne 2 ]; then
  echo "usage: $0 BUILD_DIR HANDOFF_DIR"
  exit 2
fi
build=$(cd "$1" && pwd)
mkdir -p "$2"
out=$(cd "$2" && pwd)
corners="SS TT FF"
modes="func shift"
root=$(cd "$(dirname "$0")/../.." && pwd)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Each line gives a revision and level, then the folders that hold its
# database, GDS and final reports, its LEF, Liberty and SDC, and its netlist
# and SPEF. The front end is the same in both revisions. Revision B's top is
# the base top's layout streamed with revision B's bank, with timing views of
# its own.
sources="
base msix_bank     $build/msix_bank      $build/msix_bank/views      $build/msix_bank/views
base msix_frontend $build/msix_frontend  $build/msix_frontend/views  $build/msix_frontend/views
base msix_top      $build/msix_top       $build/msix_top/views       $build/msix_top/views
eco  msix_bank     $build/msix_bank-eco  $build/msix_bank-eco/views  $build/msix_bank-eco/views
eco  msix_frontend $build/msix_frontend  $build/msix_frontend/views  $build/msix_frontend/views
eco  msix_top      $build/msix_top-eco   $build/msix_top-eco/views   $build/msix_top-eco
"

# Source and target of every file
pairs=()
while read -r revision level layout views netlist; do
  [ -n "$revision" ] || continue
  target=$revision/$level
  pairs+=("$layout/6_final.odb" "$target/$level.odb")
  pairs+=("$layout/6_final.gds" "$target/$level.gds")
  pairs+=("$views/$level.lef" "$target/$level.lef")
  for corner in $corners; do
    pairs+=("$views/${level}_$corner.lib" "$target/${level}_$corner.lib")
    pairs+=("$views/${level}_shift_$corner.lib" "$target/${level}_shift_$corner.lib")
  done
  pairs+=("$netlist/6_final.v" "$target/$level.v")

  # The kit's extraction rules have one process corner, so every timing
  # corner gets the same extraction under its own name.
  for corner in $corners; do
    pairs+=("$netlist/6_final.spef" "$target/${level}_$corner.spef")
  done

  # The constraints written from the final database, with every port
  # budget's reference pin named, one file for each mode and corner
  for mode in $modes; do
    for corner in $corners; do
      pairs+=("$views/${level}_${mode}_$corner.sdc" "$target/${level}_${mode}_$corner.sdc")
    done
  done
done <<< "$sources"

# The documents that an integrator reads with the views: the register map
# that the ring reads (the same in both revisions), the ports and outcomes,
# and the integration rules with what differs between the revisions.
for revision in base eco; do
  for doc in registers interface integration; do
    pairs+=("$root/doc/$doc.rst" "$revision/doc/$doc.rst")
  done
done

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
# An empty file is a write that failed, so it counts as missing.
missing=0
for ((i = 0; i < ${#pairs[@]}; i += 2)); do
  if [ ! -s "${pairs[i]}" ]; then
    echo "[ERROR] missing or empty: ${pairs[i]} (for ${pairs[i + 1]})"
    missing=$((missing + 1))
  fi
done
if [ $missing -gt 0 ]; then
  echo "[ERROR] nothing collected, missing or empty: $missing"
  exit 1
fi

# ----------------------------------------------------------------------------
# Copy
# ----------------------------------------------------------------------------
rm -rf "$out/base" "$out/eco"
for ((i = 0; i < ${#pairs[@]}; i += 2)); do
  mkdir -p "$(dirname "$out/${pairs[i + 1]}")"
  cp "${pairs[i]}" "$out/${pairs[i + 1]}"
done

# ----------------------------------------------------------------------------
# Constraints check
# ----------------------------------------------------------------------------
# A bare OpenSTA session reads each level's hand-off copy at each mode and
# corner and must repeat the flow's final worst slacks.
checks=$build/checks/handoff_sdc
rm -rf "$checks"
mkdir -p "$checks"
while read -r revision level layout views netlist; do
  [ -n "$revision" ] || continue
  for mode in $modes; do
    for corner in $corners; do
      echo "$revision $level $mode $corner $layout/reports/6_final_${mode}_${corner}_summary.txt"
    done
  done
done <<< "$sources" > "$checks/cases"

check_case() {
  local log=$checks/$1_$2_$3_$4.log
  if (cd "$root" && LEVEL=$2 FLOW_MODE=$3 FLOW_CORNER=$4 HANDOFF_DIR=$out/$1 FLOW_SUMMARY=$5 \
      ${STA:-sta} -no_init -threads 4 -exit flow/checks/handoff_sdc.tcl) > "$log" 2>&1; then
    grep -E '^pass ' "$log" | sed "s/^/$1 /"
  else
    grep -E '^FAIL ' "$log" | sed "s/^/$1 /"
    echo "$1 FAIL $2 $3 $4: see $log"
    return 1
  fi
}
export -f check_case
export checks root out

if ! xargs -P 3 -L 1 bash -c 'check_case "$@"' check_case < "$checks/cases"; then
  echo "[ERROR] the hand-off constraints do not repeat the flow's final timing"
  exit 1
fi

# ----------------------------------------------------------------------------
# Manifests
# ----------------------------------------------------------------------------
for revision in base eco; do
  (cd "$out/$revision" && sha256sum */* > manifest.sha256)
  echo "[INFO] $out/$revision: $(wc -l < "$out/$revision/manifest.sha256") files in manifest.sha256"
done
