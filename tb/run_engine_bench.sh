#!/usr/bin/env bash
# Build and run the engine testbench in Verilator, or in the simulator of tools/tools.mk

set -u

usage() {
  echo "usage: tb/run_engine_bench.sh [--build DIR] [--seed N] [--design FILE] [--simulator verilator|team] [RUN ...]"
  echo "RUN is a case name (engine_depths) or plusargs as listed in the design description"
  echo "(\"+test=engine_depths\"). Without RUN every run of the design is taken."
  echo "FILE is the design description, designs/kf_engine.json by default."
  echo "team runs the SIMULATE command of tools/tools.mk, in four states."
}

root=$(cd "$(dirname "$0")/.." && pwd)
build=build/engine_bench
seed=1
design=designs/kf_engine.json
simulator=verilator
runs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --build) build=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    --simulator) simulator=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) runs+=("$1"); shift ;;
  esac
done
case "$simulator" in
  verilator|team) ;;
  *) usage; exit 2 ;;
esac
cd "$root"
mkdir -p "$build"
build=$(cd "$build" && pwd)

# read sources, top, period and runs from the design description
mapfile -t sources < <(python3 -c '
import json, sys
d = json.load(open(sys.argv[1]))
for f in d["files"] + d["bench"]["files"]:
    print(f)' "$design")
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
if [ ${#runs[@]} -eq 0 ]; then
  mapfile -t runs < <(python3 -c '
import json, sys
for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(p)' "$design")
fi

# the regfile models of the sign-off's [[macro]] entries and the clock gate cell
models=(rtl/macros/fakeregfile_64x64.sv rtl/macros/fakeregfile_128x64.sv tb/cells/ICGx1_ASAP7_75t_L.v)

echo "building the engine testbench in $build with $simulator"
start=$(date +%s)
if [ "$simulator" = verilator ]; then
  if ! verilator --binary --timing -j 4 --top-module "$top" --timescale 1ns/1ps \
      --x-initial unique --x-assign unique \
      -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-INITIALDLY \
      --Mdir "$build/obj" -o bench "${models[@]}" "${sources[@]}" >"$build/build.log" 2>&1; then
    grep -m 10 '%Error' "$build/build.log"
    echo "build failed, see $build/build.log"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
  echo "built in $(( $(date +%s) - start )) s"
else
  printf '%s\n' "${models[@]/#/$root/}" "${sources[@]/#/$root/}" >"$build/files.f"
  simulate=$(make --no-print-directory -f tools/tools.mk -f - print CHECK_THREADS=4 <<'EOF'
print:
	@echo '$(SIMULATE)'
EOF
)
  if [ -z "$simulate" ]; then
    echo "no SIMULATE command in tools/tools.mk"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
fi

passed=0
failed=0
for run in "${runs[@]}"; do
  case "$run" in
    +*) args=$run ;;
    *) args="+test=$run" ;;
  esac
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g; s#/#_#g')
  log="$build/$name.log"
  begun=$(date +%s%N)
  if [ "$simulator" = verilator ]; then
    # shellcheck disable=SC2086
    "$build/obj/bench" $args +verilator+rand+reset+2 +verilator+seed+"$seed" +period_ns="$period" >"$log" 2>&1
  else
    command=${simulate//\{files\}/$build/files.f}
    command=${command//\{top\}/$top}
    command=${command//\{seed\}/$seed}
    # shellcheck disable=SC2086
    $command $args +period_ns="$period" >"$log" 2>&1
  fi
  took=$(( ($(date +%s%N) - begun) / 1000000 ))
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|^Error' "$log"; then
    passed=$((passed + 1))
    printf '%-28s PASS %6d ms\n' "$name" "$took"
  else
    failed=$((failed + 1))
    printf '%-28s FAIL %6d ms  %s\n' "$name" "$took" "$log"
    grep -m 5 'ERROR\|%Error\|^Error' "$log" | sed 's/^/    /'
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
