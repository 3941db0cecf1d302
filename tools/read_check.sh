#!/usr/bin/env bash
# Self-test of the bench's register file read check, in Poppy
set -u

# The bench holds every register file's read enable to the plan's read
# stage. This runs the bench on two copies of the delay line, one with a
# register file's read enable stuck at 1 and one with it stuck at 0, and
# each must fail with wrong read enables counted. The run on the RTL as it
# stands must pass with read enables checked.
cd "$(dirname "$0")/.." || exit 2
test_name=${1:-gaps}
cases=${2:-tests/cases}
out=build/bench/read_check_selftest

name=read_check
source tools/bench_inputs.sh

# one run: name, delay line file; prints "<checks> <wrong> <last line>"
run() {
  local name=$1 delay_line=$2 log=$out/$1.log
  poppy sim --timescale 1ns/1ps --threads 1 --build-threads 4 --seed 1 --top louvar_cpr_tb \
    $(echo "$files" | sed "s#rtl/cpr_delay_line.sv#$delay_line#") \
    "+test=$test_name" "+cases=$cases" +period_ns=0.6667 > "$log" 2>&1
  local counts last
  counts=$(sed -n "s/^$test_name: register file read enables: \([0-9]*\) checks on [0-9]* register files, [0-9]* reads, \([0-9]*\) wrong$/\1 \2/p" "$log")
  last=$(grep -v '^\s*$' "$log" | grep -Ev '^(- |FIGURE )' | tail -1)
  echo "${counts:-none none} $last"
}

mkdir -p "$out"
failed=0
good='      .read_enable   (valid[READ_STAGE]),'
for patch in stuck1 stuck0 none; do
  case $patch in
    stuck1) value="1'b1" ;;
    stuck0) value="1'b0" ;;
  esac
  file=rtl/cpr_delay_line.sv
  if [ "$patch" != none ]; then
    file=$out/cpr_delay_line_$patch.sv
    python3 - "$good" "$value" "$file" <<'EOF' || exit 2
import sys
good, value, path = sys.argv[1:]
text = open("rtl/cpr_delay_line.sv").read()
if text.count(good + "\n") != 1:
    sys.exit("read_check: the self-test's patch no longer applies to rtl/cpr_delay_line.sv")
bad = good.replace("(valid[READ_STAGE])", f"((j == 4) ? {value} : valid[READ_STAGE])")
open(path, "w").write(text.replace(good + "\n", bad + "\n"))
EOF
  fi
  result=$(run "$patch" "$file")
  read -r checks wrong last <<< "$result"
  if [ "$checks" = none ]; then
    echo "read_check: $patch: no count of read enable checks in $out/$patch.log (last line '$last')" >&2
    failed=1
  elif [ "$patch" = none ]; then
    if [ "$checks" -gt 0 ] && [ "$wrong" -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
      echo "read_check: the RTL as it stands passes, $checks read enables checked"
    else
      echo "read_check: the RTL as it stands gives $wrong wrong of $checks, last line '$last'" >&2
      failed=1
    fi
  elif [ "$wrong" -gt 0 ] && [ "$last" = "BENCH FAIL" ]; then
    echo "read_check: read enable of register file 4 $patch: caught, $wrong wrong of $checks"
  else
    echo "read_check: read enable of register file 4 $patch: not caught ($wrong wrong of $checks, last line '$last')" >&2
    failed=1
  fi
done
if [ "$failed" -ne 0 ]; then
  echo "read_check: self-test FAIL"
  exit 1
fi
echo "read_check: self-test PASS"
