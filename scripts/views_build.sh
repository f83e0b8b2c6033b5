#!/bin/bash
# usage: scripts/views_build.sh mcr_port|mcr_top
set -euo pipefail

fail() {
  echo "views_build: $*" >&2
  exit 1
}

[ $# -eq 1 ] || fail "usage: views_build.sh mcr_port|mcr_top"
level=$1
case $level in
  mcr_port | mcr_top) ;;
  *) fail "unknown level '$level'" ;;
esac
cd "$(dirname "$0")/.."
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

flow=build/flow/$level/results/asap7/$level/base
output=build/views/$level
work=build/views-work/$level
odb=$flow/6_final.odb
spef=$flow/6_final.spef

# inputs
inputs=($odb $flow/6_final.gds $spef constraints/$level.sdc)
partition=
if [ $level = mcr_top ]; then
  partition="MCR_PORT_VIEWS=build/views/mcr_port "
  inputs+=(build/views/mcr_port/mcr_port_{slow,typical,fast}.lib)
fi
for file in "${inputs[@]}"; do
  [ -s "$file" ] || fail "missing input $file"
done

rm -rf $output $work
mkdir -p $output $work

# notes for the manifest
declare -A notes
notes[$level.gds]="from the routed layout, dates cleared; the SRAM cells are empty because the kit has no GDS for fakeregfile_128x64"
if [ $level = mcr_top ]; then
  notes[$level.gds]="from the routed layout with the routed partition merged in, dates cleared; the SRAM cells are empty because the kit has no GDS for fakeregfile_128x64"
fi
notes[$level.lef]="abstract written at the slow corner"
notes[${level}_slow.lib]="SS, 0.63 V, 100 C, from the extracted SPEF"
notes[${level}_typical.lib]="TT, 0.70 V, 25 C, from the extracted SPEF"
notes[${level}_fast.lib]="FF, 0.77 V, 0 C, from the extracted SPEF"
notes[$level.v]="without fill, decap and tap cells; tie cells kept"
notes[${level}_physical.v]="every instance, with supply connections"
notes[$level.spef]="the kit's only RC corner (one extraction model, one layer RC set), for slow, typical and fast alike"
notes[${level}_func.sdc]="mode func, reference pins chosen at the slow corner"
notes[${level}_shift.sdc]="mode shift, reference pins chosen at the slow corner"

# Each command is recorded with the views it writes. At most two run at once, each on one thread.
running=()
start() {
  local views=$1 name=$2 command=$3
  for view in $views; do
    printf '%s\t%s\t%s\n' "$output/$view" "$command" "${notes[$view]}" >> $work/commands.tsv
  done
  bash -c "$command" > $work/$name.log 2>&1 &
  running+=("$!:$name:$views")
}
finish() {
  local job pid name views
  for job in "${running[@]}"; do
    IFS=: read -r pid name views <<< "$job"
    if ! wait "$pid"; then
      tail -20 $work/$name.log >&2
      fail "$name failed, see $work/$name.log"
    fi
    for view in $views; do
      [ -s $output/$view ] || fail "$name did not write $output/$view, see $work/$name.log"
    done
  done
  running=()
}

# Liberty a corner, one corner a session, and the LEF
openroad="openroad -no_init -no_splash -threads 1 -exit"
for corner in slow typical fast; do
  views=${level}_$corner.lib
  if [ $corner = slow ]; then
    views="$views $level.lef"
  fi
  start "$views" liberty_$corner "MCR_LEVEL=$level MCR_VIEW_ODB=$odb MCR_VIEW_SPEF=$spef ${partition}MCR_CORNER=$corner \
MCR_VIEW_DIR=$output $openroad flow/views.tcl"
  if [ $corner = typical ]; then
    finish
  fi
done

# netlists
start "$level.v ${level}_physical.v" netlist "MCR_LEVEL=$level MCR_VIEW_ODB=$odb MCR_VIEW_DIR=$output \
$openroad scripts/views_netlist.tcl"
finish

# constraints a mode
for mode in func shift; do
  start ${level}_$mode.sdc sdc_$mode "MCR_LEVEL=$level SIGNOFF_MODE=$mode MCR_VIEW_ODB=$odb MCR_VIEW_SPEF=$spef \
${partition}MCR_VIEW_DIR=$output $openroad scripts/views_sdc.tcl"
done
finish

# parasitics without the extraction date
start $level.spef spef "sed '1,20 s/^\*DATE .*/*DATE \"\"/' $spef > $output/$level.spef"
finish

# GDS last, because make takes it as the sign that the level is complete
start $level.gds gds "cp $flow/6_final.gds $output/$level.gds"
finish
