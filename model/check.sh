#!/bin/sh
# usage: model/check.sh
# MODEL_DIR and LIMIT (seconds a run may take) can be overridden
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
models=${MODEL_DIR:-$root/model}
build=$root/build/model
limit=${LIMIT:-300}
threads=2
failures=0

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "check.sh: $tool not found" >&2
    exit 1
  fi
done
mkdir -p "$build" || exit 1

# copy a model into build/model with some constants changed (NAME=VALUE)
configure() {
  name=$1
  model=$2
  shift 2
  if [ ! -f "$models/$model.m" ]; then
    echo "check.sh: $models/$model.m missing" >&2
    return 1
  fi
  cp "$models/$model.m" "$build/$name.m" || return 1
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if [ "$(grep -c "^  $constant : .*;" "$build/$name.m")" != 1 ]; then
      echo "check.sh: $model has no constant $constant" >&2
      return 1
    fi
    sed -i "s/^  $constant : .*;/  $constant : $value;/" "$build/$name.m" || return 1
  done
}

# generate, compile and run one verifier, leaving its output in NAME.log
verify() {
  name=$1
  case $name in
    credit_pipeline*) deadlock=stuck ;;
    *) deadlock=stuttering ;;
  esac
  rumur --threads "$threads" --deadlock-detection "$deadlock" --colour off \
    --output "$build/$name.c" "$build/$name.m" > "$build/$name.rumur.log" 2>&1 || {
    cat "$build/$name.rumur.log" >&2
    return 2
  }
  cc -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c" > "$build/$name.cc.log" 2>&1 || {
    cat "$build/$name.cc.log" >&2
    return 2
  }
  start=$(date +%s)
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
  result=$?
  seconds=$(( $(date +%s) - start ))
  if [ "$result" = 124 ]; then
    return 3
  fi
  if grep -q "No error found" "$build/$name.log"; then
    [ "$result" = 0 ] && return 0
  fi
  return 1
}

report() {
  states=$(grep -o "[0-9]* states, [0-9]* rules fired" "$build/$1.log" | head -n 1)
  printf '%-8s %-40s %6ss  %s\n' "$2" "$1" "$seconds" "${states:-no state count}"
}

# a configuration that must pass
expect_pass() {
  name=$1
  model=$2
  shift 2
  configure "$name" "$model" "$@" || { failures=$((failures + 1)); return; }
  verify "$name"
  case $? in
    0) report "$name" pass ;;
    3) report "$name" FAIL; echo "  did not finish within $limit s" >&2; failures=$((failures + 1)) ;;
    *) report "$name" FAIL; grep -m 3 -E "failed|violated|error|rror" "$build/$name.log" >&2; failures=$((failures + 1)) ;;
  esac
}

# a known-bad choice that the model must reject with the given message
expect_error() {
  name=$1
  model=$2
  message=$3
  shift 3
  configure "$name" "$model" "$@" || { failures=$((failures + 1)); return; }
  verify "$name"
  case $? in
    1)
      if grep -q "$message" "$build/$name.log"; then
        report "$name" caught
      else
        report "$name" FAIL
        echo "  expected \"$message\"" >&2
        grep -m 3 -E "failed|violated|rror" "$build/$name.log" >&2
        failures=$((failures + 1))
      fi ;;
    3) report "$name" FAIL; echo "  did not finish within $limit s" >&2; failures=$((failures + 1)) ;;
    *) report "$name" FAIL; echo "  expected \"$message\", the model passed or did not build" >&2; failures=$((failures + 1)) ;;
  esac
}

# link credit protocol
expect_pass link_credits link_credits
expect_pass link_credits_two_vcs link_credits \
  PORTS=1 VCS=2 GRANT_SHARED=2 MAX_AMOUNT=2 MAX_BEATS=2 RESETS=2
expect_error link_credits_port_loaded link_credits "link credits conserved" POOL_LOADED=false
expect_error link_credits_level_answer link_credits "load with no cr_init outstanding" LINK_ANSWERS_ONCE=false
expect_error link_credits_no_restart link_credits "shared-pool load before a dedicated load" LINK_RESTARTS=false
expect_error link_credits_short_reset link_credits "second buf_init" RESET_REACHES_BOTH=false

# mcr_credit pipeline
expect_pass credit_pipeline credit_pipeline
expect_pass credit_pipeline_paced credit_pipeline \
  PORTS=1 COST=2 MAX_DATA=2 DATA_SHARED=2
expect_error credit_pipeline_late_debit credit_pipeline "receiver pool overrun" LATE_DEBIT=true
expect_error credit_pipeline_lost_return credit_pipeline "link credits conserved" RETURN_LOST_ON_DEBIT=true

if [ "$failures" != 0 ]; then
  echo "check.sh: $failures run(s) failed" >&2
  exit 1
fi
echo "check.sh: all runs as expected"
