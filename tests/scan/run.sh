#!/bin/bash
# ============================================================================
# run.sh : scan shift simulation of the placed or final levels
# ============================================================================

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

stage=5_dplace
cut=0
while [ $# -gt 0 ]; do
  case "$1" in
    --stage) stage=$2; shift 2 ;;
    --cut-chain) cut=1; shift ;;
    *) echo "usage: $0 [--stage 5_dplace|6_final] [--cut-chain]"; exit 2 ;;
  esac
done

build_root=${BUILD_DIR:-build}
build=$build_root/scan/$stage
if [ $cut -eq 1 ]; then
  build=$build_root/scan/${stage}_cut
fi
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
levels="msix_bank msix_frontend msix_top"
mkdir -p "$build/logs" "$build/netlist" "$build/models"
start=$SECONDS

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
for level in $levels; do
  database=$build_root/$level/$stage.odb
  [ -f "$database" ] || { echo "no database $database"; exit 1; }
  SCAN_DATABASE=$database SCAN_NETLIST=$build/netlist/$level.v \
    openroad -exit -no_init -threads 4 tests/scan/write_netlist.tcl > "$build/logs/netlist_$level.log" 2>&1 \
    || { tail -20 "$build/logs/netlist_$level.log"; echo "netlist of $level not written"; exit 1; }
done
netlists=$build/netlist

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Functional models from the typical Liberty of every Vt. read_liberty skips
# the clock gates, whose state table it cannot read, so their model is the
# project's own.
libraries=""
for vt in RVT LVT SLVT; do
  for group in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
               SEQ_${vt}_TT_nldm_220123.lib SIMPLE_${vt}_TT_nldm_211120.lib.gz; do
    file=$platform/lib/NLDM/asap7sc7p5t_$group
    [ -f "$file" ] || { echo "no Liberty $file"; exit 1; }
    libraries="$libraries read_liberty -ignore_miss_func $file;"
  done
done
yosys -q -l "$build/logs/models.log" -p "$libraries write_verilog -noattr $build/models/cells.v" > /dev/null \
  || { tail -20 "$build/logs/models.log"; echo "cell models not written"; exit 1; }
models="$build/models/cells.v tests/models/ICGx2_ASAP7_75t_R.v rtl/macros/fakeram_256x64.v
        rtl/macros/fakeram7_256x34.v rtl/macros/fakeregfile_64x64.v"

# ----------------------------------------------------------------------------
# Cut chain
# ----------------------------------------------------------------------------
# A copy of the netlists with one bank flop's scan input tied low, which
# breaks chains 1, 5, 9 and 13; the run must then fail.
if [ $cut -eq 1 ]; then
  mkdir -p "$build/cut"
  python3 tests/scan/chains.py --netlists "$netlists" --models $models --logs "$build_root" \
    --cut "$build/cut" || { echo "chain not cut"; exit 1; }
  netlists=$build/cut
fi

# Every cell of the netlists needs a model
defined=$(cat $models | sed -n 's/^module[[:space:]]\+\([A-Za-z0-9_]\+\).*/\1/p' | sort -u)
used=$(grep -ohE '^ [A-Za-z][A-Za-z0-9_]* ' $netlists/*.v | tr -d ' ' | grep -vxE 'wire|input|output|inout|assign' | sort -u)
missing=$(comm -13 <(printf '%s\n' $defined $levels | sort -u) <(echo "$used"))
[ -z "$missing" ] || { echo "cells without a model:" $missing; exit 1; }

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
verilator --binary -j 4 --top-module scan_tb -Mdir "$build/obj" -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
  tests/scan/scan_tb.sv $netlists/msix_top.v $netlists/msix_bank.v $netlists/msix_frontend.v $models \
  > "$build/logs/verilator.log" 2>&1 || { tail -30 "$build/logs/verilator.log"; echo "build failed"; exit 1; }
built=$SECONDS
"$build/obj/Vscan_tb" > "$build/logs/sim.log" 2>&1 || { tail -20 "$build/logs/sim.log"; echo "simulation failed"; exit 1; }
simulated=$SECONDS
grep "^SCAN" "$build/logs/sim.log" | grep -v "length" || true

# ----------------------------------------------------------------------------
# Chains against the netlist and the stitcher
# ----------------------------------------------------------------------------
python3 tests/scan/chains.py --netlists "$netlists" --models $models --logs "$build_root" \
  --simulation "$build/logs/sim.log" | tee "$build/chains.txt"
status=${PIPESTATUS[0]}
echo "netlists and build $((built - start)) s, shift $((simulated - built)) s, stage $stage"
exit $status
