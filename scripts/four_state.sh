#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# four_state.sh : four-state simulation in Icarus Verilog
# ----------------------------------------------------------------------------
# Usage: scripts/four_state.sh [BUILD_DIR] [PATCH]
# A PATCH against rtl/ is applied to a copy in BUILD_DIR. Exit status 2 means
# that the check could not run.
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"

build=${1:-build/four_state}
patch_file=${2:-}

die() {
  echo "four_state.sh: $*" >&2
  exit 2
}

command -v iverilog > /dev/null || die "iverilog not found on PATH"
command -v vvp > /dev/null || die "vvp not found on PATH"

# Icarus 12 cannot evaluate the constant functions of rtl/bf_csa_tree.sv
# (rows_at, offset_of) in localparams; version 13 can.
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -n 1)
[ -n "$version" ] || die "cannot read the version of $(command -v iverilog)"
[ "$version" -ge 13 ] || die "needs Icarus Verilog 13 or later, $(command -v iverilog) is version $version"

mkdir -p "$build"
build=$(cd "$build" && pwd)
compile_log=$build/compile.log
image=$build/four_state.vvp
rm -f "$compile_log" "$image"

# ---- design sources
rtl_dir=$root/rtl
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || die "no patch file $patch_file"
  patch_file=$(cd "$(dirname "$patch_file")" && pwd)/$(basename "$patch_file")
  rtl_dir=$build/rtl
  rm -rf "$rtl_dir"
  cp -r "$root/rtl" "$rtl_dir"
  patch --batch --forward --no-backup-if-mismatch -p2 -d "$rtl_dir" < "$patch_file" \
    || die "patch $patch_file does not apply to rtl/"
  if diff -rq "$root/rtl" "$rtl_dir" > /dev/null; then
    die "patch $patch_file changes nothing"
  fi
  echo "four_state.sh: simulating rtl/ with $(basename "$patch_file") applied:"
  diff -r "$root/rtl" "$rtl_dir" | grep '^[<>]' || true
fi

sources=("$root/scripts/four_state_cells.v")
sources+=("$rtl_dir"/*.sv)
sources+=("$root"/sim/*.sv)
sources+=("$root/scripts/four_state_tb.sv")

# ---- compile
# Elaboration of the eight partitions takes Icarus 30 to 75 s, most of it in
# its generate-scope search, which grows with the square of the instances.
echo "four_state.sh: compiling with $(iverilog -V 2>&1 | head -n 1)"
if ! iverilog -g2012 -o "$image" -s four_state_tb "${sources[@]}" > "$compile_log" 2>&1; then
  head -n 40 "$compile_log" >&2
  die "compile failed, see $compile_log"
fi
[ -s "$compile_log" ] && cat "$compile_log"
[ -f "$image" ] || die "iverilog wrote no $image"

# ---- run
# Two power-ups: the strobe low, and the strobe high through both resets
# with tref_clk started 4651 ps late, so that its first edge (8.72 ns) comes
# after the core reset has ended. The first that fails gives the verdict.
declare -A plusargs=(
  [strobe_low]=""
  [strobe_high]="+strobe_high +tref_delay_ps=4651"
)
verdict="FOUR-STATE PASS"
for scenario in strobe_low strobe_high; do
  log=$build/four_state_$scenario.log
  rm -f "$log"
  status=0
  timeout 600 vvp -n "$image" ${plusargs[$scenario]} > "$log" 2>&1 || status=$?
  echo "four_state.sh: scenario $scenario"
  cat "$log"

  last=$(tail -n 1 "$log")
  case "$last" in
    "FOUR-STATE PASS")
      [ "$status" -eq 0 ] || die "vvp exited with $status after FOUR-STATE PASS in scenario $scenario"
      ;;
    "FOUR-STATE FAIL"*)
      [ "$verdict" = "FOUR-STATE PASS" ] && verdict=$last
      ;;
    *)
      die "no FOUR-STATE verdict on the last line of $log (vvp exit status $status)"
      ;;
  esac
done

echo "$verdict"
[ "$verdict" = "FOUR-STATE PASS" ]
