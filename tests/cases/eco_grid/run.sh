#!/usr/bin/env bash
# ============================================================================
# run.sh : the ECO's frozen grid compare fails on a moved strap
# ============================================================================
set -u
if [ $# -ne 2 ]; then
    echo "usage: tests/cases/eco_grid/run.sh BASE.odb OUT_DIR"
    exit 2
fi
base=$(realpath "$1")
out=$(realpath -m "$2")
cd "$(dirname "$0")/../../.."
OPENROAD=${OPENROAD:-openroad}

if [ ! -f "$base" ]; then
    echo "FAIL  no $base"
    exit 1
fi
rm -rf "$out"
mkdir -p "$out"
status=0

# ----------------------------------------------------------------------------
# Moved copy
# ----------------------------------------------------------------------------
# The VDD strap on M5 with the smallest x moves right by 0.048 um, its
# length and width kept. The vias under it stay where they were.
cat > "$out/move_strap.py" <<'PY'
import sys

import odb

source, target = sys.argv[1:]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
step = round(0.048 * block.getDbUnitsPerMicron())

straps = [(box.xMin(), box.yMin(), box) for swire in block.findNet("VDD").getSWires()
          for box in swire.getWires() if not box.isVia() and box.getTechLayer().getName() == "M5"]
if not straps:
    sys.exit("no VDD strap on M5")
box = min(straps, key=lambda strap: strap[:2])[2]
swire, layer, kind = box.getSWire(), box.getTechLayer(), box.getWireShapeType()
old = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
new = (old[0] + step, old[1], old[2] + step, old[3])
odb.dbSBox.destroy(box)
odb.dbSBox.create(swire, layer, *new, kind)
odb.write_db(database, target)
print("base", "wire", kind, *old)
print("new ", "wire", kind, *new)
PY
if ! $OPENROAD -python -exit "$out/move_strap.py" "$base" "$out/moved.odb" > "$out/move_strap.log" 2>&1; then
    echo "FAIL  no moved copy (see $out/move_strap.log)"
    exit 1
fi
old_shape=$(sed -n 's/^base //p' "$out/move_strap.log")
new_shape=$(sed -n 's/^new  //p' "$out/move_strap.log")

# ----------------------------------------------------------------------------
# Compare
# ----------------------------------------------------------------------------
if $OPENROAD -python -exit flow/scripts/eco_patch.py compare "$base" "$base" "$out/same.rpt" > "$out/same.log" 2>&1 \
   && grep -q "^supply_unchanged *yes$" "$out/same.rpt"; then
    echo "pass  base against itself: $(grep '^supply_unchanged' "$out/same.rpt")"
else
    echo "FAIL  base against itself (see $out/same.log)"
    exit 1
fi

if $OPENROAD -python -exit flow/scripts/eco_patch.py compare "$base" "$out/moved.odb" "$out/moved.rpt" \
   > "$out/moved.log" 2>&1; then
    echo "FAIL  the compare passed on the moved strap"
    status=1
elif [ ! -f "$out/moved.rpt" ]; then
    echo "FAIL  the compare stopped without a report (see $out/moved.log)"
    status=1
fi
expect() {
    local label=$1 pattern=$2
    if grep -qx -- "$pattern" "$out/moved.rpt" 2>/dev/null; then
        echo "pass  $label: $(grep -x -m 1 -- "$pattern" "$out/moved.rpt")"
    else
        echo "FAIL  $label: no '$pattern' in $out/moved.rpt"
        status=1
    fi
}
expect "verdict"     "supply_unchanged *NO"
expect "count"       "  supply VDD M5: \([0-9]*\) -> \1 shapes, 1 only in base, 1 only in new"
expect "base strap"  "  supply VDD M5 base $old_shape"
expect "moved strap" "  supply VDD M5 new  $new_shape"
if grep -q "^\[ERROR\] supply changed: VDD M5$" "$out/moved.log"; then
    echo "pass  message: $(grep '^\[ERROR\]' "$out/moved.log")"
else
    echo "FAIL  message: no supply error in $out/moved.log"
    status=1
fi

echo
[ $status -eq 0 ] && echo "ECO GRID PASS" || echo "ECO GRID FAIL"
exit $status
