#!/usr/bin/env bash
# ============================================================================
# run.sh : the hand-off constraints check fails on bad copies
# ============================================================================
set -u
cd "$(dirname "$0")/../../.."

BUILD_DIR=${BUILD_DIR:-build}
STA=${STA:-sta}
HANDOFF=${HANDOFF:-$BUILD_DIR/handoff/base}
SUMMARY=${SUMMARY:-$BUILD_DIR/msix_bank/reports/6_final_func_SS_summary.txt}
OUT=$BUILD_DIR/checks/handoff_sdc_bad
level=msix_bank
sdc=${level}_func_SS.sdc

rm -rf "$OUT"
mkdir -p "$OUT"
status=0

for input in "$HANDOFF/$level/$sdc" "$HANDOFF/$level/$level.v" "$HANDOFF/$level/${level}_SS.spef" "$SUMMARY"; do
    if [ ! -s "$input" ]; then
        echo "FAIL  no $input"
        exit 1
    fi
done

check() {
    LEVEL=$level FLOW_MODE=func FLOW_CORNER=SS HANDOFF_DIR=$1 FLOW_SUMMARY=$SUMMARY \
        $STA -no_init -threads 4 -exit flow/checks/handoff_sdc.tcl > "$2" 2>&1
}

# A case passes when the check fails on the bad copy and its log holds the
# expected line.
expect() {
    local name=$1 pattern=$2
    if check "$OUT/$name" "$OUT/$name.log"; then
        echo "FAIL  $name: the check passed on the bad copy"
        status=1
    elif ! grep -q -- "$pattern" "$OUT/$name.log"; then
        echo "FAIL  $name: no '$pattern' in $OUT/$name.log"
        status=1
    else
        echo "pass  $name: $(grep -m 1 -- "$pattern" "$OUT/$name.log")"
    fi
}

# Each bad copy links the hand-off netlist and SPEF and holds its own SDC.
copy() {
    mkdir -p "$OUT/$1/$level"
    ln -s "$(realpath "$HANDOFF/$level/$level.v")" "$OUT/$1/$level/$level.v"
    ln -s "$(realpath "$HANDOFF/$level/${level}_SS.spef")" "$OUT/$1/$level/${level}_SS.spef"
}

# ----------------------------------------------------------------------------
# Unchanged copy
# ----------------------------------------------------------------------------
if ! check "$HANDOFF" "$OUT/good.log"; then
    echo "FAIL  the check failed on the unchanged hand-off (see $OUT/good.log)"
    exit 1
fi
echo "pass  unchanged: $(grep -m 1 '^pass .*setup_wns_ps' "$OUT/good.log")"

# ----------------------------------------------------------------------------
# Bad copies
# ----------------------------------------------------------------------------
# The dispatch inputs arrive 100 ps later, which the bank's worst setup
# path sees.
copy disp_budget
sed -E '/^set_input_delay 778\.0000 .* -max .*get_ports \{disp_/ s/^set_input_delay 778\.0000/set_input_delay 878.0000/' \
    "$HANDOFF/$level/$sdc" > "$OUT/disp_budget/$level/$sdc"
changed=$(diff "$HANDOFF/$level/$sdc" "$OUT/disp_budget/$level/$sdc" | grep -c '^>')
if [ "$changed" -eq 0 ]; then
    echo "FAIL  disp_budget: no disp_ input delay of 778 ps in $HANDOFF/$level/$sdc"
    exit 1
fi
echo "      disp_budget: $changed disp_ input delays moved from 778 to 878 ps"
expect disp_budget "^FAIL msix_bank .* setup_wns_ps"

# A reference pin that the netlist does not hold is only a warning to
# OpenSTA, which leaves those ports without a budget.
copy unknown_pin
sed -E '0,/-reference_pin \[get_pins \{[^}]*\}\]/ s/-reference_pin \[get_pins \{[^}]*\}\]/-reference_pin [get_pins {no_such_register\/CLK}]/' \
    "$HANDOFF/$level/$sdc" > "$OUT/unknown_pin/$level/$sdc"
expect unknown_pin "no_such_register"

# No constraints at all
copy missing_sdc
expect missing_sdc "did not read cleanly"

echo
[ $status -eq 0 ] && echo "the hand-off constraints check failed on every bad copy" || echo "BAD CASES FAIL"
exit $status
