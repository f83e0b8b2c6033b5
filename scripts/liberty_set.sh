#!/bin/bash
# usage: scripts/liberty_set.sh [--no-sram] slow|typical|fast
# Prints the kit's Liberty files of one corner, one a line.
set -euo pipefail

usage="usage: liberty_set.sh [--no-sram] slow|typical|fast"
fail() {
  echo "liberty_set: $*" >&2
  exit 2
}

sram=1
if [ "${1:-}" = --no-sram ]; then
  sram=0
  shift
fi
[ $# -eq 1 ] || fail "$usage"
case $1 in
  slow) process=SS ;;
  typical) process=TT ;;
  fast) process=FF ;;
  *) fail "unknown corner '$1'; $usage" ;;
esac
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
folder=$FLOW_HOME/platforms/asap7/lib/NLDM

# The files and dates are those the platform reads. The kit's FF corner also holds a SIMPLE_RVT file of 250407 with
# the same cells, which the platform leaves out, so it is left out here too.
files=()
for vt in LVT RVT SLVT; do
  for group in AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SEQ_220123.lib SIMPLE_211120.lib.gz; do
    files+=("$folder/asap7sc7p5t_${group%%_*}_${vt}_${process}_nldm_${group#*_}")
  done
done

# The SRAM has a typical view only, so every corner reads it.
if [ $sram -eq 1 ]; then
  files+=("$folder/fakeregfile_128x64.lib")
fi

for file in "${files[@]}"; do
  [ -s "$file" ] || fail "missing Liberty file $file"
done
printf '%s\n' "${files[@]}"
