#!/bin/bash
# Model check of a result buffer mutant as the top reads it

set -euo pipefail

usage() {
  echo "usage: scripts/mutants/result_entry_lemma.sh --job FILE --work DIR [--depth N]" >&2
  exit 2
}

# Read the options
job=""
work=""
depth=6
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case $1 in
    --job) job=$2 ;;
    --work) work=$2 ;;
    --depth) depth=$2 ;;
    *) usage ;;
  esac
  shift 2
done
[ -n "$job" ] && [ -n "$work" ] || usage

# Read the job, the same file as the equivalence proof's
edit_file=""
edits=()
entry=""
[ -f "$job" ] || { echo "FAIL: no job $job"; exit 1; }
# shellcheck disable=SC1090
source "$job"
name=$(basename "$job" .job)
fail() {
  echo "FAIL: model check $name: $*"
  exit 1
}
[ "$edit_file" = rtl/engine/kf_result.sv ] && [ ${#edits[@]} -gt 0 ] && [ -n "$entry" ] \
  || fail "the job must edit rtl/engine/kf_result.sv and name the entry that may differ"

mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/check" "$work"/*.il "$work"/*.ys "$work"/*.sv "$work/check.log"
root=$(pwd)
echo "model check $name: entry $entry may differ outside the buffer's span"

# Write the mutated copy
echo "writing the mutated source"
python3 - "$edit_file" "$work/kf_result_mutant.sv" "${edits[@]}" <<'EOF' || fail "the mutation does not apply"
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

# Build both views with their inner registers as ports
for side in gold gate; do
  if [ $side = gold ]; then
    result=$root/rtl/engine/kf_result.sv
  else
    result=$work/kf_result_mutant.sv
  fi
  cat > "$work/$side.ys" <<EOF
read_slang $root/rtl/lp/kf_pkg.sv $root/rtl/common/kf_clock_gate.sv $result $root/scripts/mutants/kf_result_view.sv $root/scripts/mutants/icg_model.v --top kf_result_view
hierarchy -top kf_result_view
proc
flatten
opt_clean
expose w:u_result.g_entry*.entry w:u_result.buffer_read w:u_result.buffer_write w:u_result.buffer_count w:u_result.staged_valid w:u_result.staged_word w:u_result.error
rename kf_result_view $side
write_rtlil $work/$side.il
EOF
  echo "reading the $side view"
  yosys -q -l "$work/$side.log" "$work/$side.ys" > /dev/null || fail "no $side view, see $work/$side.log"
done

# Write the miter: the ports and the registers of both views, with the lemmas that make it inductive
echo "writing the miter"
python3 - "$work/result_miter.sv" "$entry" <<'EOF'
import sys

target, entry = sys.argv[1], int(sys.argv[2])
inputs = [('clk', 1), ('rst_n', 1), ('scan_en', 1), ('err_clear', 1), ('finish', 1), ('capture', 1),
          ('position', 64), ('slope', 48), ('start', 1), ('start_layer', 6), ('initialized', 1), ('count', 6),
          ('cluster_id', 6), ('tag', 4), ('res_ready', 1)]
outputs = [('res_valid', 1), ('res_data', 126), ('error', 1), ('u_result.error', 1), ('u_result.staged_valid', 1),
           ('u_result.staged_word', 126), ('u_result.buffer_write', 4), ('u_result.buffer_read', 4),
           ('u_result.buffer_count', 5)] + [(f'u_result.g_entry[{e}].entry', 126) for e in range(16)]


def width(bits):
    return '' if bits == 1 else f'[{bits - 1}:0] '


def local(side, port):
    short = port.replace('u_result.', '').replace('g_entry[', 'entry').replace('].entry', '')
    return f'{side}_{short}'


lines = ['// Miter of the result views', '', 'module result_miter (']
lines.append(',\n'.join(f'  input {width(bits)}{port}' for port, bits in inputs))
lines.append(');')
lines.append('')
for side in ('gold', 'gate'):
    for port, bits in outputs:
        lines.append(f'  wire {width(bits)}{local(side, port)};')
for side in ('gold', 'gate'):
    links = [f'    .{port}({port})' for port, _ in inputs]
    links += [f'    .\\{port} ({local(side, port)})' if '.' in port else f'    .{port}({local(side, port)})'
              for port, _ in outputs]
    lines.append('')
    lines.append(f'  {side} u_{side} (')
    lines.append(',\n'.join(links))
    lines.append('  );')
lines.append('')
lines.append(f"  wire spanned = {{1'b0, 4'(4'd{entry} - gold_buffer_read)}} < gold_buffer_count;")
lines.append('')
lines.append('  always @* begin')
lines.append('    assume (!scan_en);')
for port in ('res_valid', 'res_data', 'error', 'staged_valid', 'staged_word', 'buffer_write', 'buffer_read',
             'buffer_count'):
    lines.append(f'    assert (gold_{port} == gate_{port});')
lines.append("    assert (gold_buffer_count <= 5'd16);")
lines.append("    assert (gold_buffer_write == 4'(gold_buffer_read + gold_buffer_count[3:0]));")
for e in range(16):
    if e == entry:
        lines.append(f'    assert (gold_entry{e} == gate_entry{e} || !spanned);')
    else:
        lines.append(f'    assert (gold_entry{e} == gate_entry{e});')
lines.append('  end')
lines.append('')
lines.append('endmodule')
open(target, 'w').write('\n'.join(lines) + '\n')
EOF

# Prove it by induction from a start of zeros
cat > "$work/check.sby" <<EOF
[options]
mode prove
depth $depth
multiclock on

[engines]
smtbmc yices

[script]
read_rtlil gold.il
read_rtlil gate.il
read_verilog -formal -sv result_miter.sv
hierarchy -top result_miter
proc
flatten
setundef -undriven -init -zero
opt_clean

[files]
$work/gold.il
$work/gate.il
$work/result_miter.sv
EOF
echo "proving the miter by induction, depth $depth"
status=0
(cd "$work" && /usr/bin/time -f "sby $name %e s %M KB" -o time.txt sby -f check.sby > check.log 2>&1) || status=$?
grep -E "summary: (engine|successful|  failed|counterexample)|DONE" "$work/check.log" | sed 's/^SBY [0-9:]* //' || true
cat "$work/time.txt"
grep -q "DONE (PASS" "$work/check.log" || fail "no proof (exit $status), see $work/check.log"
echo "PASS: mutant $name changes no word that the top reads"
