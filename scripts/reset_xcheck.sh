#!/bin/bash
# usage: scripts/reset_xcheck.sh mcr_port|mcr_top RTL_FOLDER|NETLIST [PARTITION_NETLIST]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: reset_xcheck.sh mcr_port|mcr_top RTL_FOLDER|NETLIST [PARTITION_NETLIST]"
level=${1:?$usage}
source=$(realpath "${2:?$usage}")
case $level in
  mcr_port|mcr_top) ;;
  *) echo "reset_xcheck: unknown level $level" >&2; exit 1 ;;
esac

work=$root/build/scan/xcheck_$level
mkdir -p "$work"
rm -f "$work"/*

# RTL from a folder, or a gate-level netlist with the kit's cells
if [ -d "$source" ]; then
  sources=("$source"/*.v "$source"/macros/*.v "$root/tb/models/ICGx1_ASAP7_75t_R.v")
elif [ -s "$source" ]; then
  lib_list=$("$root/scripts/cell_models.sh" "$root/build/scan/models")
  sources=("$source" "$root/build/scan/models/cells.v" "$root/build/scan/models/extra.v"
    "$root/rtl/macros/fakeregfile_128x64.v")
  if [ "$level" = mcr_top ]; then
    partition=$(realpath "${3:-$root/build/flow/mcr_port/results/asap7/mcr_port/base/6_final.v}")
    [ -s "$partition" ] || { echo "reset_xcheck: no partition netlist $partition" >&2; exit 1; }
    sources+=("$partition")
  fi
else
  echo "reset_xcheck: no RTL folder or netlist $source" >&2
  exit 1
fi

iverilog -g2005 -o "$work/reset_xcheck.vvp" -s "reset_xcheck_${level#mcr_}" "$root/tests/cases/reset_xcheck_tb.v" \
  "${sources[@]}" > "$work/iverilog.log" 2>&1 || {
  tail -20 "$work/iverilog.log" >&2
  echo "reset_xcheck: compile failed" >&2
  exit 1
}
vvp -n "$work/reset_xcheck.vvp" > "$work/vvp.log" 2>&1 || true
tail -25 "$work/vvp.log"
grep -q "^RESET XCHECK PASS" "$work/vvp.log"
