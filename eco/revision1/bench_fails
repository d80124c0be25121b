#!/usr/bin/env bash
# Release 1.2 bench on release 1.1's register bank

set -o nounset -o pipefail

usage() {
  echo "usage: eco/bench_fails [--work FOLDER] [--out FOLDER]"
  echo "FOLDER of --work is relative to the repository root."
  exit 2
}

fail() {
  echo "FAIL: $*"
  exit 1
}

# Read the options
work=build/rotator_rev1_unpatched_rtl
out=""
while [ $# -gt 0 ]; do
  case "$1" in
    --work) [ $# -ge 2 ] || usage; work="${2%/}"; shift 2 ;;
    --out) [ $# -ge 2 ] || usage; out="$2"; shift 2 ;;
    *) usage ;;
  esac
done
cd "$(dirname "$0")/.."
out="${out:-$work/signoff}"

# Build the sources with the patched bench and model alone
eco/make_source "$work" --unpatched-rtl || fail "eco/make_source stopped"

# Point a copy of the release 1.2 configuration at them
# Its design description is named in the file itself and cannot be set from
# the command line, so the copy differs from it in that line alone.
config="$work/rotator_rev1.toml"
design_line='design = "build/rotator_rev1/design.json"'
[ -f signoff/rotator_rev1.toml ] || fail "signoff/rotator_rev1.toml not found"
grep -q -x -F "$design_line" signoff/rotator_rev1.toml || fail "signoff/rotator_rev1.toml has no line '$design_line'"
sed "s|^$design_line\$|design = \"$work/design.json\"|" signoff/rotator_rev1.toml > "$config"
echo "bench_fails: wrote $config with design = \"$work/design.json\""

# Run sign-off's bench
log="$work/signoff.log"
echo "bench_fails: running signoff run $config --only design,bench --out $out"
signoff run "$config" -j 4 --only design,bench --out "$out" > "$log" 2>&1
cat "$log"

# Judge the outcome
# The run must fail in the bench alone, in the registers test alone, and on
# the REVISION read.
expected="fail run/test=registers: BENCH FAIL .* registers: REVISION after a write: register 0c reads 0000, expected 0001"
if grep -q "^SIGNOFF PASS\|^SIGNOFF PARTIAL\|^SIGNOFF OPEN" "$log"; then
  fail "the bench passed on release 1.1's register bank"
elif ! grep -q "^SIGNOFF FAIL" "$log"; then
  fail "sign-off gave no verdict of FAIL, see $log"
elif ! grep -q "^PASS  design" "$log"; then
  fail "the design description was not accepted, see $log"
elif ! grep -q "^ *$expected" "$log"; then
  fail "the bench failed, but not on the REVISION read"
elif [ "$(grep -c "^ *fail " "$log")" -ne 1 ]; then
  fail "the bench failed on more than the REVISION read"
fi
echo "bench_fails: the bench failed on the REVISION read as expected"
