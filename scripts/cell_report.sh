#!/bin/bash
# usage: scripts/cell_report.sh mcr_port|mcr_top DATABASE [SUMMARY] [PARTITION_WIDTH|PARTITION_DATABASE]
set -uo pipefail

usage="usage: cell_report.sh mcr_port|mcr_top DATABASE [SUMMARY] [PARTITION_WIDTH|PARTITION_DATABASE]"
root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:?$usage}
database=${2:?$usage}
export CELL_LEVEL=$level
export CELL_ODB=$(realpath -m "$database")
export CELL_SUMMARY=$(realpath -m "${3:-$root/build/cell_report/$level.txt}")

# the top's die follows from the partition width, given as a number or as the partition's database
partition=${4:-}
if [ "$level" = mcr_top ]; then
  if [ -z "$partition" ]; then
    partition=$root/build/flow/mcr_port/results/asap7/mcr_port/base/6_final.odb
    [ -e "$partition" ] || partition=$root/build/flow/mcr_port/results/asap7/mcr_port/base/3_place.odb
  fi
  if [[ $partition =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
    export CELL_PARTITION_WIDTH=$partition
  else
    export CELL_PARTITION_ODB=$(realpath -m "$partition")
  fi
fi

openroad -no_init -threads 1 -exit "$root/scripts/cell_report.tcl" 2>&1 | grep -v -E '^(OpenROAD|Features|This program|Components) '
exit "${PIPESTATUS[0]}"
