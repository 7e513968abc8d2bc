#!/bin/bash
# Equivalence proof of one mutant

set -euo pipefail

usage() {
  echo "usage: tools/mutant_proof.sh --job FILE --work DIR [--threads N] [--wall SECONDS]" >&2
  exit 2
}

# Read the options
job=""
work=""
threads=2
wall=1800
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case $1 in
    --job) job=$2 ;;
    --work) work=$2 ;;
    --threads) threads=$2 ;;
    --wall) wall=$2 ;;
    *) usage ;;
  esac
  shift 2
done
[ -n "$job" ] && [ -n "$work" ] || usage

fail() {
  echo "FAIL: mutant proof $name: $*"
  exit 1
}

# Read the job: KEY=VALUE lines in shell syntax
name=""
top=""
sources=""
edit_file=""
edits=()
holds=""
macros=""
mode="replace"
reset=""
reset_cycles=""
blackboxes=""
golden=reference
coarse_cells=true
clocks="clk"
job_keys=()
[ -f "$job" ] || { echo "FAIL: no job $job"; exit 1; }
# shellcheck disable=SC1090
source "$job"
name=${name:-$(basename "$job" .job)}
[ -n "$top" ] && [ -n "$sources" ] && [ -n "$edit_file" ] && [ ${#edits[@]} -gt 0 ] || fail "incomplete job $job"

# Take the slow LVT cells and the unit's macros
platform=/opt/orfs/flow/platforms/asap7/lib/NLDM
libs=""
for group in INVBUF_LVT_SS_nldm_220122.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz AO_LVT_SS_nldm_211120.lib.gz \
  OA_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib; do
  libs="$libs $platform/asap7sc7p5t_$group"
done
for macro in $macros; do
  libs="$libs $platform/$macro.lib"
done
for lib in $libs; do
  [ -f "$lib" ] || fail "no library $lib"
done

# Work in the real folder, with every input one folder below
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/mutant" "$work/report.json" "$work/eqcheck.log" "$work/differences.vcd" "$work/run.log"
mkdir -p "$work/in" "$work/mutant"
echo "mutant $name: $top, $edit_file"

# Write the mutated copy of one source, refusing a line that no longer reads as expected
echo "writing the mutated source"
mutated_sources=""
edited=0
for source in $sources; do
  if [ "$source" = "$edit_file" ]; then
    edited=1
    copy="$work/mutant/$(basename "$source")"
    python3 - "$source" "$copy" "${edits[@]}" <<'EOF' || fail "the mutation does not apply"
import sys

source, copy, *edits = sys.argv[1:]
lines = open(source).read().split('\n')
for edit in edits:
    line, old, new = edit.split('@@')
    index = int(line) - 1
    if lines[index].count(old) != 1:
        sys.exit(f"line {line} of {source} does not hold '{old}' once: {lines[index].strip()}")
    lines[index] = lines[index].replace(old, new)
    print(f"  {source}:{line}: {lines[index].strip()}")
open(copy, 'w').write('\n'.join(lines))
EOF
    mutated_sources="$mutated_sources $copy"
  else
    mutated_sources="$mutated_sources $source"
  fi
done
[ $edited -eq 1 ] || fail "$edit_file is not among the sources"

# Pass the libraries and boxes to both gatesyn runs
lib_options=()
for lib in $libs; do
  lib_options+=(--lib "$lib")
done
for box in $blackboxes; do
  lib_options+=(--blackbox "$box")
done

# Reference from the original sources
echo "writing the reference from the original sources"
# shellcheck disable=SC2086
gatesyn ref --top "$top" "${lib_options[@]}" --threads "$threads" -o "$work/in/ref.v" --findings "$work/in/ref.findings" \
  --remove-port scan_out $sources > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log"; fail "no reference"; }
grep -E '^(x|z|undriven|full_case|parallel_case|latch) ' "$work/in/ref.findings" | sed 's/^/  finding: /' || true

# Copy a netlist without scan_out, when the unit has it
strip_scan_out() {
  python3 - "$1" "$2" <<'EOF'
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
open_at = re.search(r'^module\s+\S+\s*\(', text, flags=re.M).end()
head_end = text.index(');', open_at)
names = [name.strip() for name in text[open_at:head_end].split(',')]
if 'scan_out' in names:
    kept = [name for name in names if name != 'scan_out']
    text = text[:open_at] + ',\n    '.join(kept) + text[head_end:]
    text = re.sub(r'^(\s*)output(\s*\[\d+:\d+\])?\s+scan_out\s*;', r'\1wire\2 scan_out;', text, count=1, flags=re.M)
open(target, 'w').write(text)
EOF
}

# Netlist of the mutant
echo "synthesizing the mutant"
# shellcheck disable=SC2086
gatesyn --top "$top" "${lib_options[@]}" --threads "$threads" --same-polarity --stages "$work/in/stages" \
  -o "$work/in/net_full.v" $mutated_sources > "$work/synth.log" 2>&1 || { tail -n 20 "$work/synth.log"; fail "no netlist"; }
strip_scan_out "$work/in/net_full.v" "$work/in/net.v" || fail "no copy of the netlist"
rm "$work/in/net_full.v"

# Netlist of the original, where the job compares two netlists
golden_file=ref.v
if [ "$golden" = netlist ]; then
  echo "synthesizing the original"
  # shellcheck disable=SC2086
  gatesyn --top "$top" "${lib_options[@]}" --threads "$threads" --same-polarity \
    -o "$work/in/golden_full.v" $sources > "$work/synth_golden.log" 2>&1 \
    || { tail -n 20 "$work/synth_golden.log"; fail "no netlist of the original"; }
  strip_scan_out "$work/in/golden_full.v" "$work/in/golden.v" || fail "no copy of the original netlist"
  rm "$work/in/golden_full.v"
  golden_file=golden.v
fi

# Write the job
constants="'scan_en': 0"
for hold in $holds; do
  constants="$constants, '${hold%%=*}': ${hold#*=}"
done
{
  echo "input_paths:"
  echo "  - ['in/$golden_file', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo -n "liberty_files: ["
  first=1
  for lib in $libs; do
    [ $first -eq 1 ] || echo -n ", "
    echo -n "'$lib'"
    first=0
  done
  echo "]"
  echo "mode: $mode"
  if [ -n "$reset" ]; then
    echo "reset: {'${reset%%=*}': ${reset#*=}}"
    echo "reset_cycles: $reset_cycles"
  fi
  echo "golden_x: free"
  echo "coarse_cells: $coarse_cells"
  echo -n "clock: ["
  first=1
  for clock in $clocks; do
    [ $first -eq 1 ] || echo -n ", "
    echo -n "'$clock'"
    first=0
  done
  echo "]"
  for key in "${job_keys[@]}"; do
    echo "$key"
  done
  echo "constants: {$constants}"
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: $wall"
  echo "budget_rss_gb: 16"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
  echo "trace_vcd: 'differences.vcd'"
} > "$work/job.yaml"

# Prove, and pass on exit 0 alone
echo "proving the mutant of $top equal to its source"
status=0
(cd "$work" && /usr/bin/time -f "eqcheck $name %e s %M KB" -o time.txt eqcheck --config job.yaml > run.log 2>&1) \
  || status=$?
grep -E 'Verdict|Found difference|diagnosis' "$work/run.log" || true
grep -q Verdict "$work/run.log" || tail -n 20 "$work/run.log"
cat "$work/time.txt"
if [ $status -ne 0 ]; then
  fail "exit $status, see $work/run.log"
fi
echo "PASS: mutant $name changes no output of $top"
