#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# mutant_proof.sh : prove a mutant unseen at the ports of its unit
# ----------------------------------------------------------------------------
# Usage: scripts/mutant_proof.sh CASE [BUILD_DIR]
# CASE is a patch against rtl/ that makes the mutant. Its header names the
# harness and the expected outcome. Exit status 0 means the outcome was as
# expected, 1 that it was not, 2 that the proof could not run or was
# undecided.
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"

case_file=${1:?usage: scripts/mutant_proof.sh CASE [BUILD_DIR]}
name=$(basename "$case_file" .patch)
build=${2:-build/mutant_proofs}/$name
seconds=${PROOF_SECONDS:-900}

die() {
  echo "MUTANT PROOF ERROR $name: $*"
  exit 2
}

for tool in yosys sby yosys-abc patch python3; do
  command -v "$tool" > /dev/null || die "$tool not found on PATH"
done
[ -f "$case_file" ] || die "no case file $case_file"

field() {
  sed -n "s/^# $1: *//p" "$case_file" | head -n 1
}

harness=$(field Harness)
pair=$(field "Pair harness")
cut=$(field Cut)
parameter=$(field Parameter)
gate_parameter=$(field "Gate parameter")
multiclock=$(field Multiclock)
multiclock=${multiclock:-off}
engine=$(field Engine)
engine=${engine:-abc pdr}
depth=$(field Depth)
expected=$(field Expected)
[ -n "$harness$pair" ] || die "no '# Harness:' or '# Pair harness:' line in $case_file"
case "$expected" in
  proved|counterexample) ;;
  *) die "'# Expected:' must be proved or counterexample in $case_file" ;;
esac

# ---- mutated copy of the RTL
rm -rf "$build"
mkdir -p "$build"
build=$(cd "$build" && pwd)
cp -r rtl "$build/rtl"
if grep -q '^@@' "$case_file"; then
  patch --batch --forward --no-backup-if-mismatch -p1 -d "$build" < "$case_file" > "$build/patch.log" 2>&1 \
    || die "patch does not apply to rtl/, see $build/patch.log"
  diff -rq rtl "$build/rtl" > /dev/null && die "patch changes nothing"
elif [ -z "$gate_parameter$pair" ]; then
  die "no patch, and neither a gate parameter nor a pair harness in $case_file"
fi
echo "mutant_proof.sh: $name, harness $harness$pair${cut:+, cut $cut}${gate_parameter:+, gate $gate_parameter}"
diff -r rtl "$build/rtl" | grep '^[<>]' || true

# ---- designs
# The harness and models are read with the RTL. Cut instances become outputs
# for their inputs and inputs for their outputs. The flip-flops behind clock
# gates then take the gates' enables, so that one clock remains.
build_design() {
  local design=$1 top=$2 options=$3 sources=$4
  for module in $cut ICGx1_ASAP7_75t_R; do
    options="$options --blackboxed-module $module"
  done
  {
    echo "read_slang --top $top --single-unit$options $root/scripts/mutant_proof_cells.sv $root/scripts/mutant_proof_harness.sv $root/sim/fakeram_256x128.sv $sources"
    echo "hierarchy -top $top"
    echo "proc"
    for module in $cut; do
      echo "expose -evert $top/t:$module"
    done
    echo "expose -input $top/w:*.proof_word"
    echo "expose $top/w:*.proof_seen"
    echo "opt_clean"
    echo "write_json $build/$design.raw.json"
  } > "$build/$design.ys"
  yosys -q -l "$build/$design.log" -s "$build/$design.ys" > /dev/null 2>&1 \
    || die "yosys cannot build the $design design, see $build/$design.log"
  python3 "$root/scripts/mutant_proof_gates.py" "$build/$design.raw.json" "$build/$design.json" "$top" >> "$build/$design.log" 2>&1 \
    || die "$(tail -n 1 "$build/$design.log")"
  tail -n 1 "$build/$design.log"
}

if [ -n "$pair" ]; then
  # The pair harness holds both copies and its own assertions, so the
  # mutated modules are renamed with the suffix _mutant.
  mkdir -p "$build/mutant"
  for file in $(diff -rq rtl "$build/rtl" | sed -n 's/^Files \(rtl\/[^ ]*\) and .*/\1/p'); do
    sed -E 's/\bmodule[[:space:]]+(\w+)/module \1_mutant/' "$build/$file" > "$build/mutant/$(basename "$file")"
  done
  build_design pair "$pair" "${parameter:+ -G $parameter}" "$root/rtl/*.sv $(ls "$build"/mutant/*.sv 2>/dev/null | tr '\n' ' ')"
  script="read_json pair.json
hierarchy -top $pair
setundef -zero -init
prep -top $pair"
  files="$build/pair.json"
else
  build_design gold "$harness" "${parameter:+ -G $parameter}" "$root/rtl/*.sv"
  build_design gate "$harness" "${parameter:+ -G $parameter}${gate_parameter:+ -G $gate_parameter}" "$build/rtl/*.sv"
  # The miter compares every output in every step
  script="read_json gold.json
rename $harness gold
design -stash gold
read_json gate.json
rename $harness gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
setundef -zero -init
prep -top miter"
  files="$build/gold.json
$build/gate.json"
fi

cat > "$build/proof.sby" <<SBY
[options]
mode prove
multiclock $multiclock
timeout $seconds${depth:+
depth $depth}

[engines]
$engine

[script]
$script

[files]
$files
SBY

# ---- run
status=0
(cd "$build" && timeout $((seconds + 120)) sby -f proof.sby > sby.log 2>&1) || status=$?
verdict=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$build/sby.log" | tail -n 1)
time_used=$(sed -n 's/.*summary: Elapsed clock time \[H:MM:SS (secs)\]: .*(\([0-9]*\))/\1/p' "$build/sby.log" | tail -n 1)
grep -h "summary:\|Property proved\|failed assertion\|Status returned" "$build/sby.log" || true

case "$verdict" in
  PASS) outcome=proved ;;
  FAIL) outcome=counterexample ;;
  *) die "no decision (sby status ${verdict:-none}, exit $status), see $build/sby.log" ;;
esac

if [ "$outcome" = "$expected" ]; then
  echo "MUTANT PROOF PASS $name: $outcome as expected, in ${time_used:-?} s"
  exit 0
fi
echo "MUTANT PROOF FAIL $name: $outcome, expected $expected, see $build/sby.log"
exit 1
