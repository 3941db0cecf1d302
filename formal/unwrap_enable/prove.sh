#!/usr/bin/env bash
# Unwrap enable mutant proofs

set -u

usage="usage: prove.sh OUT_DIR [--selftest]"
out=${1:?$usage}
selftest=0
if [ $# -gt 1 ]; then
  [ "$2" = "--selftest" ] || { echo "$usage"; exit 2; }
  selftest=1
fi

mkdir -p "$out" || exit 2
out=$(cd "$out" && pwd)
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 2
here=formal/unwrap_enable
source=rtl/cpr_unwrap.sv

# check the tools
for tool in sby yosys yosys-abc yosys-smtbmc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool is not on PATH"
    exit 2
  fi
done

# Each line gives a mutant, the sby task and the status that it must end
# with. The proofs hold scan_en low. The self test asks for a counterexample
# of the stuck-at-0 mutant, and of the stuck-at-1 mutant when tile 7's angle
# register is left ungated.
if [ "$selftest" = 1 ]; then
  runs="enable_low functional FAIL
enable_high ungated FAIL"
else
  runs="enable_high functional PASS
valid20_high functional PASS
valid21_high functional PASS"
fi

failed=0
summary=""

while read -r mutant task expected; do
  work=$out/$mutant
  mutated=$work/cpr_unwrap_mutant.sv
  log=$work/$task.log
  echo "=== $mutant ($task): expecting $expected"
  mkdir -p "$work"

  # copy the RTL with the mutant in, under its own module name
  if ! sed -e 's/^module cpr_unwrap (/module cpr_unwrap_mutant (/' -f "$here/$mutant.sed" \
      "$source" > "$mutated"; then
    echo "FAIL: $here/$mutant.sed did not apply"
    failed=1
    summary+="$mutant $task: no mutant"$'\n'
    continue
  fi

  # An edit that misses its line would leave the original, so exactly the
  # module line and the enable must differ.
  changed=$(diff "$source" "$mutated" | grep -c '^>')
  if [ "$changed" != 2 ]; then
    echo "FAIL: the copy differs from $source in $changed lines, not 2"
    failed=1
    summary+="$mutant $task: no mutant"$'\n'
    continue
  fi
  diff "$source" "$mutated" | sed -n 's/^> */    /p'

  # Prove. The job stops its engine after 300 s with TIMEOUT, and the outer
  # limit catches a hang of sby itself.
  UNWRAP_MUTANT=$mutated timeout 360 \
    sby -f -d "$work/$task" "$here/unwrap_enable.sby" "$task" > "$log" 2>&1
  code=$?
  status=$(cut -d ' ' -f 1 "$work/$task/status" 2> /dev/null)
  [ -n "$status" ] || status="none (exit $code)"
  grep -E 'engine_0: (Property proved|Output .* asserted in frame)|Assert failed' "$log" \
    | sed 's/^.*engine_0: /    /'

  # A failure counts only with its counterexample, and a pass only with exit 0.
  verdict=ok
  case "$expected:$status:$code" in
    PASS:PASS:0) ;;
    FAIL:FAIL:2)
      [ -s "$work/$task/engine_0/trace.vcd" ] || verdict="no counterexample trace"
      ;;
    *) verdict="ended $status with exit $code" ;;
  esac

  if [ "$verdict" = ok ]; then
    echo "    $status as expected"
  else
    echo "FAIL: $mutant ($task) $verdict, see $log"
    failed=1
  fi
  summary+="$mutant $task: $status, expected $expected"$'\n'
done <<< "$runs"

name="unwrap enable proofs"
[ "$selftest" = 1 ] && name="unwrap enable self test"
echo "=== summary"
printf '%s' "$summary"
if [ "$failed" != 0 ]; then
  echo "$name: FAIL"
  exit 1
fi
echo "$name: PASS"
