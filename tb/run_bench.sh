#!/usr/bin/env bash
# Build and run the top-level testbench in Verilator

set -u

usage() {
  echo "usage: tb/run_bench.sh [--build DIR] [--seed N] [--design FILE] [RUN ...]"
  echo "RUN is a test name (axi) or plusargs as listed in the design description"
  echo "(\"+test=resets +seed=2\"). Without RUN every run of the design is taken."
  echo "FILE is the design description, designs/kf_top.json by default."
}

root=$(cd "$(dirname "$0")/.." && pwd)
build=build/bench
seed=1
design=designs/kf_top.json
runs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --build) build=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) runs+=("$1"); shift ;;
  esac
done
cd "$root"
mkdir -p "$build"
build=$(cd "$build" && pwd)

# read sources, period and runs from the design description
mapfile -t sources < <(python3 -c '
import json, sys
d = json.load(open(sys.argv[1]))
for f in d["files"] + d["bench"]["files"]:
    print(f)' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
if [ ${#runs[@]} -eq 0 ]; then
  mapfile -t runs < <(python3 -c '
import json, sys
for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(p)' "$design")
fi

# macro and cell models stand beside the RTL in these runs only
models=(rtl/macros/*.sv tb/cells/*.v)

echo "building the testbench in $build"
start=$(date +%s)
if ! verilator --binary --timing -j 4 --top-module kf_tb --timescale 1ns/1ps \
    --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-INITIALDLY \
    --Mdir "$build/obj" -o bench "${models[@]}" "${sources[@]}" >"$build/build.log" 2>&1; then
  grep -m 10 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

passed=0
failed=0
for run in "${runs[@]}"; do
  case "$run" in
    +*) args=$run ;;
    *) args="+test=$run" ;;
  esac
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="$build/$(echo "$name" | tr '/' '_').log"
  begun=$(date +%s%N)
  # shellcheck disable=SC2086
  "$build/obj/bench" $args +verilator+rand+reset+2 +verilator+seed+"$seed" +period_ns="$period" >"$log" 2>&1
  took=$(( ($(date +%s%N) - begun) / 1000000 ))
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    passed=$((passed + 1))
    printf '%-28s PASS %6d ms\n' "$name" "$took"
  else
    failed=$((failed + 1))
    printf '%-28s FAIL %6d ms  %s\n' "$name" "$took" "$log"
    grep -m 5 'ERROR\|%Error' "$log" | sed 's/^/    /'
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
