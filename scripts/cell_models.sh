#!/bin/bash
# usage: scripts/cell_models.sh FOLDER
# Writes FOLDER/cells.v (the kit's cells at the typical corner, from Liberty) and FOLDER/extra.v (clock gates from the
# project's model, empty physical cells), and prints the typical Liberty files, one a line.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
folder=${1:?usage: cell_models.sh FOLDER}
mkdir -p "$folder"
kit=$FLOW_HOME/platforms/asap7

list=$("$root/scripts/liberty_set.sh" --no-sram typical) || exit 1
mapfile -t libs <<< "$list"

if [ ! -s "$folder/cells.v" ] || [ ! -s "$folder/extra.v" ]; then
  script=""
  for lib in "${libs[@]}"; do
    script+="read_liberty -ignore_miss_func -ignore_miss_dir $lib; "
  done
  yosys -q -p "$script write_verilog -noattr $folder/cells.v.tmp" > "$folder/yosys.log" 2>&1

  # Liberty gives no model for the clock gates (a statetable) and none for cells without signal pins
  : > "$folder/extra.v.tmp"
  modelled=$(sed -n 's/^module \([A-Za-z0-9_]*\)(.*/\1/p' "$folder/cells.v.tmp" | sort)
  for master in $(awk '$1 == "MACRO" { print $2 }' "$kit"/lef/asap7sc7p5t_28_{L,R,SL}_1x_*.lef | sort -u); do
    if grep -qx "$master" <<< "$modelled"; then
      continue
    fi
    case $master in
      ICG*) sed "s/\bICGx1_ASAP7_75t_R\b/$master/" "$root/tb/models/ICGx1_ASAP7_75t_R.v" >> "$folder/extra.v.tmp" ;;
      DECAP*|FILLER*|TAPCELL*) printf 'module %s ();\nendmodule\n' "$master" >> "$folder/extra.v.tmp" ;;
      *) echo "cell_models: no model for $master" >&2; exit 1 ;;
    esac
  done
  mv "$folder/extra.v.tmp" "$folder/extra.v"
  mv "$folder/cells.v.tmp" "$folder/cells.v"
fi
printf '%s\n' "${libs[@]}"
