#!/usr/bin/env bash
# ============================================================================
# run.sh : every target check fails on its bad copy
# ============================================================================
set -u
cd "$(dirname "$0")/../../.."

BUILD_DIR=${BUILD_DIR:-build}
OPENROAD=${OPENROAD:-openroad}
STA=${STA:-sta}
BANK_DB=${BANK_DB:-$BUILD_DIR/msix_bank/6_final.odb}
TOP_DB=${TOP_DB:-$BUILD_DIR/msix_top/5_dplace.odb}
FLAT_INPUTS=${FLAT_INPUTS:-$BUILD_DIR/flat/5_dplace}
OUT=$BUILD_DIR/checks/targets_bad
CASES=tests/cases/targets

rm -rf "$OUT"
mkdir -p "$OUT"
status=0

# A case passes when its log holds the expected line and the same check on
# the unchanged design did not print that line.
expect() {
    local name=$1 log=$2 good=$3 pattern=$4
    if ! grep -q -- "$pattern" "$log"; then
        echo "FAIL  $name: no '$pattern' in $log"
        status=1
    elif grep -q -- "$pattern" "$good"; then
        echo "FAIL  $name: '$pattern' also on the unchanged design ($good)"
        status=1
    else
        echo "pass  $name: $(grep -m 1 -- "$pattern" "$log")"
    fi
}

for input in "$BANK_DB" "$TOP_DB" "$FLAT_INPUTS/msix_top.v"; do
    if [ ! -e "$input" ]; then
        echo "FAIL  no $input"
        exit 1
    fi
done

# ----------------------------------------------------------------------------
# Utilization, channels and Vt mix
# ----------------------------------------------------------------------------
$OPENROAD -python -exit flow/checks/targets.py "$BANK_DB" "$TOP_DB" > "$OUT/good.log" 2>&1
if ! grep -q "^TARGETS " "$OUT/good.log"; then
    echo "FAIL  the check did not run on the unchanged design (see $OUT/good.log)"
    exit 1
fi

for case in core slvt channel; do
    source_db=$BANK_DB
    [ "$case" = channel ] && source_db=$TOP_DB
    if ! $OPENROAD -python -exit $CASES/bad_copy.py $case "$source_db" "$OUT/$case" > "$OUT/${case}_copy.log" 2>&1; then
        echo "FAIL  $case: no bad copy (see $OUT/${case}_copy.log)"
        status=1
        continue
    fi
    if $OPENROAD -python -exit flow/checks/targets.py "$OUT/$case/$(basename "$source_db")" > "$OUT/$case.log" 2>&1; then
        echo "FAIL  $case: the check passed on the bad copy"
        status=1
        continue
    fi
    case $case in
        core)    pattern="FAIL  msix_bank: utilization at RTL freeze" ;;
        slvt)    pattern="FAIL  msix_bank: SLVT" ;;
        channel) pattern="FAIL  msix_top: plain channel u_bank2 to u_bank3" ;;
    esac
    expect $case "$OUT/$case.log" "$OUT/good.log" "$pattern"
done

# ----------------------------------------------------------------------------
# Clock skew across partition boundaries
# ----------------------------------------------------------------------------
# Flat timing of the placed design, with and without 60 ps of extra latency
# on u_bank2. The skew is a warning, so the warning lines are what counts.
for constraints in constraints/msix_top $CASES/skew; do
    name=$([ "$constraints" = constraints/msix_top ] && echo skew_good || echo skew)
    BUILD_DIR=$OUT/$name FLAT_INPUTS=$FLAT_INPUTS FLAT_CONSTRAINTS=$constraints FLAT_STAGE=5_dplace \
        FLAT_MODE=func FLAT_CORNER=SS $STA -no_init -threads 4 -exit flow/flat_timing.tcl > "$OUT/$name.log" 2>&1
done
for name in skew_good skew; do
    if ! grep -q "^FLAT TIMING " "$OUT/$name.log"; then
        echo "FAIL  flat timing did not run for $name (see $OUT/$name.log)"
        exit 1
    fi
done
for crossing in "top -> u_bank2" "u_bank2 -> top" "u_frontend -> u_bank2" "u_bank2 -> u_frontend"; do
    expect "skew $crossing" "$OUT/skew.log" "$OUT/skew_good.log" "WARN crossing clocks: $crossing skew"
done
warnings=$(grep -c "^WARN crossing clocks" "$OUT/skew.log")
if [ "$warnings" -ne 4 ]; then
    echo "FAIL  skew: $warnings crossing warnings, 4 expected (u_bank2 only)"
    status=1
fi

echo
[ $status -eq 0 ] && echo "every target check failed on its bad copy" || echo "BAD CASES FAIL"
exit $status
