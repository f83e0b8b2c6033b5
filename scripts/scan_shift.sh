#!/bin/bash
# usage: scripts/scan_shift.sh mcr_port|mcr_top NETLIST [PARTITION_NETLIST]
# SCAN_SIMULATOR=verilator selects Verilator, SCAN_SEED another pattern
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:?usage: scan_shift.sh mcr_port|mcr_top NETLIST [PARTITION_NETLIST]}
netlist=$(realpath "${2:?usage: scan_shift.sh mcr_port|mcr_top NETLIST [PARTITION_NETLIST]}")
case $level in
  mcr_port) partition= ;;
  mcr_top) partition=$(realpath "${3:-$root/build/flow/mcr_port/results/asap7/mcr_port/base/6_final.v}") ;;
  *) echo "scan_shift: unknown level $level" >&2; exit 1 ;;
esac
for file in "$netlist" $partition; do
  [ -s "$file" ] || { echo "scan_shift: no netlist $file" >&2; exit 1; }
done

work=$root/build/scan/shift_$level
models=$root/build/scan/models
mkdir -p "$work" "$models"
rm -rf "$work"/*

# cell models, and the typical Liberty for the stage polarities
lib_list=$("$root/scripts/cell_models.sh" "$models")
mapfile -t libs <<< "$lib_list"
chain_libs=()
for lib in "${libs[@]}"; do
  case $lib in *_INVBUF_*|*_SEQ_*) chain_libs+=("$lib") ;; esac
done

# chains, patterns and bench
python3 "$root/scripts/scan_chains.py" --netlist "$netlist" ${partition:+--partition "$partition"} --top "$level" \
  --models "$models/cells.v" "$models/extra.v" "$root/rtl/macros/fakeregfile_128x64.v" --liberty "${chain_libs[@]}" \
  --out "$work" --seed "${SCAN_SEED:-1}" | tee "$work/chains.txt"

sources=("$work/scan_shift_tb.v" "$netlist")
if [ -n "$partition" ]; then
  sources+=("$partition")
fi
sources+=("$models/cells.v" "$models/extra.v" "$root/rtl/macros/fakeregfile_128x64.v")
# Icarus by default, for four states. Verilator needs 10 minutes at the top, mostly to build, against 20 for Icarus.
case ${SCAN_SIMULATOR:-icarus} in
  icarus)
    iverilog -g2005 -o "$work/scan_shift.vvp" -s scan_shift_tb "${sources[@]}" > "$work/compile.log" 2>&1 || {
      tail -20 "$work/compile.log" >&2
      echo "scan_shift: compile failed" >&2
      exit 1
    }
    vvp -n "$work/scan_shift.vvp" > "$work/simulation.log" 2>&1 || true
    ;;
  verilator)
    verilator --binary --timing -O1 -j 3 --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style \
      -Mdir "$work/verilator" "${sources[@]}" > "$work/compile.log" 2>&1 || {
      tail -20 "$work/compile.log" >&2
      echo "scan_shift: compile failed" >&2
      exit 1
    }
    "$work/verilator/Vscan_shift_tb" > "$work/simulation.log" 2>&1 || true
    ;;
  *)
    echo "scan_shift: unknown simulator $SCAN_SIMULATOR" >&2
    exit 1
    ;;
esac
tail -25 "$work/simulation.log"
grep -q "^SCAN SHIFT PASS" "$work/simulation.log"
