#!/bin/bash
# usage: scripts/ir_map.sh [--out FOLDER] [--vcd FILE] [--odb FILE] [--spef FILE] [--views FOLDER] mcr_port|mcr_top...
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: ir_map.sh [--out FOLDER] [--vcd FILE] [--odb FILE] [--spef FILE] [--views FOLDER] mcr_port|mcr_top..."
out=$root/build/ir
vcd=""
odb=""
spef=""
views=$root/build/flow/mcr_top/abstract
levels=()
threads=2

fail() {
  echo "ir_map: $*" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --out) out=${2:?$usage}; shift 2 ;;
    --vcd) vcd=$(realpath -m "${2:?$usage}"); shift 2 ;;
    --odb) odb=$(realpath -m "${2:?$usage}"); shift 2 ;;
    --spef) spef=$(realpath -m "${2:?$usage}"); shift 2 ;;
    --views) views=$(realpath -m "${2:?$usage}"); shift 2 ;;
    mcr_port|mcr_top) levels+=("$1"); shift ;;
    *) fail "$usage" ;;
  esac
done
[ ${#levels[@]} -gt 0 ] || fail "$usage"
if [ ${#levels[@]} -gt 1 ] && [ -n "$odb$spef" ]; then
  fail "--odb and --spef need a single level"
fi
# the top takes its partitions' power and drop from the partition's run
if [ ${#levels[@]} -gt 1 ] && [ "${levels[0]}" = mcr_top ]; then
  levels=(mcr_port mcr_top)
fi
mkdir -p "$out"
out=$(realpath "$out")

python=${PYTHON_EXE:-python3}
"$python" -c 'import numpy' || fail "$python lacks numpy"
command -v openroad > /dev/null || fail "openroad is not on PATH"
liberty=$("$root/scripts/liberty_set.sh" typical) || fail "no Liberty set of the typical corner"

# activity of the workload run: the top with the ports of every partition, and all of u_port0
if [ -z "$vcd" ]; then
  sim=$out/sim
  rm -rf "$sim"
  mkdir -p "$sim"
  {
    printf '`verilator_config\n'
    printf 'tracing_off -scope "*"\n'
    printf 'tracing_on -scope "mcr_tb.dut*"\n'
    printf 'tracing_off -scope "mcr_tb.dut.u_port*"\n'
    printf 'tracing_on -scope "mcr_tb.dut.u_port0*"\n'
    for port in 1 2 3 4 5 6 7; do
      printf 'tracing_on -scope "mcr_tb.dut.u_port%s" -levels 1\n' $port
    done
  } > "$sim/trace.vlt"

  echo "ir_map: building the bench in $sim"
  verilator --binary --timing --trace-vcd --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MULTITOP -Wno-TIMESCALEMOD -Wno-ZERODLY -j $threads --Mdir "$sim/obj" -o bench \
    -I"$root/tb" -I"$root/rtl" "$sim/trace.vlt" "$root"/rtl/*.v "$root/rtl/macros/fakeregfile_128x64.v" \
    "$root/tb/models/ICGx1_ASAP7_75t_R.v" "$root/tb/mcr_model.sv" "$root/tb/mcr_tb.sv" \
    "$root/tests/cases/ir_map_dump.sv" > "$sim/build.log" 2>&1 || {
    tail -20 "$sim/build.log" >&2
    fail "bench build failed, see $sim/build.log"
  }

  vcd=$sim/workload.vcd
  (cd "$sim" && ./obj/bench +test=workload +period_ns=0.941 +verilator+seed+1 +vcd="$vcd") > "$sim/run.log" 2>&1 || {
    tail -20 "$sim/run.log" >&2
    fail "workload run failed, see $sim/run.log"
  }
  if grep -q -E "ERROR|BENCH FAIL" "$sim/run.log"; then
    grep -m 5 -E "ERROR|BENCH FAIL" "$sim/run.log" >&2
    fail "the workload run reported errors, see $sim/run.log"
  fi
  grep "^ir_map_dump:" "$sim/run.log" || fail "the workload run wrote no activity, see $sim/run.log"
fi
[ -s "$vcd" ] || fail "no activity file $vcd"

verdict=0
for level in "${levels[@]}"; do
  folder=$out/$level
  rm -rf "$folder"
  mkdir -p "$folder"

  database=${odb:-}
  if [ -z "$database" ]; then
    stages=$root/build/flow/$level/results/asap7/$level/base
    for stage in 6_final 5_route 4_cts 3_place; do
      if [ -s "$stages/$stage.odb" ]; then
        database=$stages/$stage.odb
        break
      fi
    done
  fi
  [ -n "$database" ] && [ -s "$database" ] || fail "no placed database of $level"

  block_power=""
  partition_summary=""
  level_liberty=$liberty
  if [ "$level" = mcr_port ]; then
    scope=mcr_tb.dut.u_port0
    pin_layer=M6
  else
    scope=mcr_tb.dut
    pin_layer=M9
    abstract=$views/mcr_port_typical.lib
    [ -s "$abstract" ] || fail "no typical timing view of the partition $abstract"
    level_liberty+=" $abstract"
    partition_summary=$out/mcr_port/summary.txt
    [ -s "$partition_summary" ] || fail "no partition run in $out/mcr_port: run mcr_port first"
    grep -q "^result " "$partition_summary" || fail "the partition's run in $out/mcr_port did not finish"
    block_power=$(awk '$1 == "power_mw" { print $2 }' "$partition_summary")
    [ -n "$block_power" ] || fail "no power_mw in $partition_summary"
    echo "ir_map: each partition at $block_power mW"
  fi

  echo "ir_map: $level from $database"
  IR_LEVEL=$level IR_FOLDER=$folder IR_DATABASE=$database IR_LIBERTY=$level_liberty \
    IR_SDC=$root/constraints/$level.sdc IR_SPEF=$spef IR_VCD=$vcd IR_SCOPE=$scope IR_PIN_LAYER=$pin_layer \
    IR_PARTITION_POWER_MW=$block_power IR_SRAM_POWER_MW=3 IR_SUPPLY=0.7 IR_PYTHON=$python \
    IR_HELPER=$root/scripts/ir_map.py \
    openroad -no_init -no_splash -exit -threads $threads "$root/scripts/ir_map.tcl" > "$folder/openroad.log" 2>&1 || {
    grep -E "ERROR|Error|^ir_map" "$folder/openroad.log" | tail -5 >&2
    fail "openroad stopped on $level, see $folder/openroad.log"
  }
  for net in VDD VSS; do
    [ -s "$folder/$net.csv" ] || fail "psm wrote no voltages of $net, see $folder/openroad.log"
    if [ "$level" = mcr_top ]; then
      [ -s "$folder/$net.ideal_m6.csv" ] || fail "psm wrote no voltages of $net with ideal M6, see $folder/openroad.log"
    fi
  done

  # the limit of 3% of 0.7 V holds at 1.25 times the workload's power, and static drop is linear in current
  status=0
  "$python" "$root/scripts/ir_map.py" report "$folder" 21 1.25 ${partition_summary:+"$partition_summary"} || status=$?
  cat "$folder/summary.txt"
  case $status in
    0) ;;
    1) verdict=1 ;;
    *) fail "no drop map of $level" ;;
  esac
done
exit $verdict
