#!/bin/bash
# Run cases with egress stalls and report slots over their bound less the stalled cycles
cd "$(dirname "$0")/../.."
run() {
  level=$1; test=$2; tag=$3; shift 3
  dir=build/latency_sweep_4/pressure/$tag
  mkdir -p $dir
  make --no-print-directory sim LEVEL=$level TEST=$test SIM_THREADS=1 "SIM_ARGS=+diagnose $*" SIM_DIR=$dir > $dir/$test.make.log 2>&1
  echo "$level $test $tag [$*]: $(grep -h '^ADJUSTED' $dir/$test.log) | $(grep -h '^LATENCY tightest' $dir/$test.log) | $(grep -h '^BENCH' $dir/$test.log)"
}
export -f run
