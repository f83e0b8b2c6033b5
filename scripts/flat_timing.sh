#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
skew_limit_ps=100

fail() {
    echo "flat_timing: $*" >&2
    exit 2
}

usage="usage: FLAT_TOP_NETLIST=top.v FLAT_PORT_NETLIST=port.v FLAT_TOP_SPEF=top.spef FLAT_PORT_SPEF=port.spef \
[FLAT_CORNER=slow|fast|both] [FLAT_LEVEL=flat|port] [FLAT_PARTITION_DERATE=full|none] [FLAT_OUT=dir] $0"

# inputs
export FLAT_LEVEL=${FLAT_LEVEL:-flat}
# none times the partitions' own cells and nets without the constraints' derate, as write_timing_model does; a
# diagnosis, never a verdict of its own
export FLAT_PARTITION_DERATE=${FLAT_PARTITION_DERATE:-full}
export FLAT_OUT=${FLAT_OUT:-$root/build/flat_timing/$FLAT_LEVEL}
export FLAT_PATHS=${FLAT_PATHS:-5}
export FLAT_MAX_UNANNOTATED=${FLAT_MAX_UNANNOTATED:-5}
export FLAT_ROOT=$root
corner=${FLAT_CORNER:-both}

case $FLAT_LEVEL in
    flat) inputs="FLAT_TOP_NETLIST FLAT_PORT_NETLIST FLAT_TOP_SPEF FLAT_PORT_SPEF" ;;
    port) inputs="FLAT_PORT_NETLIST FLAT_PORT_SPEF" ;;
    *) fail "FLAT_LEVEL is $FLAT_LEVEL, not flat or port" ;;
esac
case $corner in
    both) corners="slow fast" ;;
    slow | fast) corners=$corner ;;
    *) fail "FLAT_CORNER is $corner, not slow, fast or both" ;;
esac
case $FLAT_PARTITION_DERATE in
    full) ;;
    none) [[ $FLAT_LEVEL == flat ]] || fail "FLAT_PARTITION_DERATE=none needs FLAT_LEVEL=flat" ;;
    *) fail "FLAT_PARTITION_DERATE is $FLAT_PARTITION_DERATE, not full or none" ;;
esac
for name in $inputs; do
    [[ -n ${!name:-} ]] || fail "$name is not set; $usage"
    [[ -s ${!name} ]] || fail "$name names ${!name}, which is missing or empty"
done
for name in $corners; do
    "$root/scripts/liberty_set.sh" "$name" > /dev/null || fail "no Liberty set of the $name corner"
done
command -v sta > /dev/null || fail "sta is not on PATH"

rm -rf "$FLAT_OUT/netlist" "$FLAT_OUT/slow" "$FLAT_OUT/fast" "$FLAT_OUT/summary.txt"
mkdir -p "$FLAT_OUT/netlist"

# physical-only cells
# the TAPCELL, FILLER and DECAP cells have no Liberty, and link_design -no_black_boxes would drop them with the same
# warning as a real unlinked cell. They carry no signal, so they are taken out of run-time copies of the netlists.
strip() {
    awk -v physical='^(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*_ASAP7_75t_(L|R|SL)$' '
        skipping { if (/;/) skipping = 0; next }
        $1 ~ physical { count++; if (!/;/) skipping = 1; next }
        { print }
        END { print count + 0 > "/dev/stderr" }
    ' "$1" 2> "$2.count" > "$2"
    echo "flat_timing: $(cat "$2.count") physical-only cells left out of $1"
}
strip "$FLAT_PORT_NETLIST" "$FLAT_OUT/netlist/mcr_port.v"
export FLAT_PORT_NETLIST=$FLAT_OUT/netlist/mcr_port.v
if [[ $FLAT_LEVEL == flat ]]; then
    strip "$FLAT_TOP_NETLIST" "$FLAT_OUT/netlist/mcr_top.v"
    export FLAT_TOP_NETLIST=$FLAT_OUT/netlist/mcr_top.v
fi

# one sta session a corner, both at once
# several corners in one session would share one set of clock latencies in the SDC's port budgets
declare -A session
for name in $corners; do
    mkdir -p "$FLAT_OUT/$name"
    FLAT_CORNER=$name FLAT_OUT=$FLAT_OUT/$name \
        timeout 1800 sta -no_init -exit "$root/scripts/flat_timing.tcl" > "$FLAT_OUT/$name/session.log" 2>&1 &
    session[$name]=$!
done
broken=0
for name in $corners; do
    status=0
    wait "${session[$name]}" || status=$?
    if [[ $status -ne 0 ]] || ! grep -qx 'complete 1' "$FLAT_OUT/$name/summary.txt" 2> /dev/null; then
        echo "flat_timing: the $name session stopped (exit $status); the end of $FLAT_OUT/$name/session.log:" >&2
        grep -v '^Warning 1212' "$FLAT_OUT/$name/session.log" | tail -n 8 | cut -c 1-300 >&2
        broken=1
    fi
done
[[ $broken -eq 0 ]] || fail "no verdict, because a session did not finish"
for name in $corners; do
    reports=hold_paths.rpt
    if [[ $name == slow ]]; then
        reports+=" setup_paths.rpt"
    fi
    for report in $reports; do
        grep -q slack "$FLAT_OUT/$name/$report" || fail "$FLAT_OUT/$name/$report holds no path"
    done
    [[ $(wc -l < "$FLAT_OUT/$name/clock_arrival.txt") -gt 1 ]] || fail "$FLAT_OUT/$name/clock_arrival.txt is empty"
done

# summary
summary=$FLAT_OUT/summary.txt
{
    echo "level $FLAT_LEVEL"
    echo "partition_derate $FLAT_PARTITION_DERATE"
    echo "corners ${corners// /,}"
    echo "skew_limit_ps $skew_limit_ps"
    for count in "$FLAT_OUT"/netlist/*.v.count; do
        echo "physical_cells_left_out_$(basename "$count" .v.count) $(cat "$count")"
    done
    for name in $corners; do
        grep -v '^complete ' "$FLAT_OUT/$name/summary.txt" | sed "s/^/${name}_/"
    done
} > "$summary"

value() {
    local found
    found=$(awk -v key="$1" '$1 == key { print $2 }' "$summary")
    [[ -n $found ]] || fail "$1 is missing from $summary"
    echo "$found"
}

verdicts=()
judge() {
    local what=$1 relation=$3 limit=$4 figure
    figure=$(value "$2")
    if awk -v x="$figure" -v y="$limit" -v r="$relation" 'BEGIN { exit !(r == ">=" ? x >= y : x <= y) }'; then
        verdicts+=("PASS $what $figure ps ($relation $limit)")
    else
        verdicts+=("FAIL $what $figure ps (limit $relation $limit)")
    fi
}

for name in $corners; do
    if [[ $name == slow ]]; then
        judge "setup WNS slow" slow_setup_wns_ps ">=" 0
    fi
    judge "hold WNS $name" "${name}_hold_wns_ps" ">=" 0
    clocks=$(value "${name}_clocks")
    for clock in ${clocks//,/ }; do
        judge "skew $clock $name" "${name}_${clock}_skew_ps" "<=" $skew_limit_ps
    done
done
[[ $corner == both ]] || verdicts+=("NOTE only the $corner corner was run")
[[ $FLAT_PARTITION_DERATE == full ]] || verdicts+=("NOTE the partitions' own cells and nets were timed without derate, a diagnosis and not a verdict")

label=
[[ $FLAT_PARTITION_DERATE == full ]] || label=" DIAGNOSIS (partitions underated)"
printf '%s\n' "${verdicts[@]}" | tee -a "$summary"
if printf '%s\n' "${verdicts[@]}" | grep -q '^FAIL'; then
    echo "FLAT TIMING${label} FAIL" | tee -a "$summary"
    exit 1
fi
echo "FLAT TIMING${label} PASS" | tee -a "$summary"
